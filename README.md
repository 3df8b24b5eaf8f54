# Goldfinch-MLRX

Goldfinch-MLRX is the four-link receive sequencer of a Wi-Fi 7 client. For
each link it turns the PHY's job events into FFT, equalization and LDPC
descriptors for the shared decoder pool, parses the decoded A-MPDU stream,
checks delimiter CRC-8 and FCS, and keeps the link's 1,024-bit block-ack
scoreboard, whose bitmap it streams back to the link's transmitter. At the
top it orders the links' jobs by ack deadline, stores the decoded stream in
eight 256x128 payload banks, and releases the MPDUs of all four links in
sequence-number order on a 128-bit AXI4-Stream. It is built in ASAP7 at
1.0625 GHz as one top level, `mlrx_top`, holding four copies of the
hardened partition `mlrx_link` and all twelve SRAM macros.

![Routed top level](doc/images/mlrx_top_route.png)

The picture shows the routed top level of the thirteenth build,
`top_route_thirteenth` (the four partitions along the north edge, drawn as
their abstracts, the band of top logic under them, filled, and the SRAM row
along the south edge), drawn by `scripts/layout_picture.py` from its final
DEF. The placed top of the current RTL (run `top_route_nineteenth`, third
try, with the decoded-data registers' fence strip at the foot of the band)
is `doc/images/mlrx_top_nineteenth_place.png`, drawn by the same script
from a DEF of its placed database (`make picture`). The sixth build's
picture, drawn before fill, is
`doc/images/mlrx_top_sixth_route.png`; the routed partition of run
`link_route_second` is in `doc/images/mlrx_link_route.png`.

**Status: not signed off; no release has been made.** The current RTL,
`d2cd225`, keeps the decoded-data credits per link and port (three per link
in 12-entry port buffers). Its port buffers deliver a ready link's words
ahead of the words that a hold released, steer each port off the payload
banks that the other port and the release engine need, and its release
engine holds ten beat places, so `hol_release`, `bank_step` and the new
`alt_release` pass and are in sign-off's bench list
(`runs/rtl_fixes.rst`). It also carries every earlier mend seen at the
ports (`10dc4d8` to `28229e5`: IEEE 802.11 delimiters, the reset handshake
at power-up, acknowledged MPDUs dropped by a window move, the BAR
acknowledge, the register acknowledge through a core reset, a held link's
waiting record, port moves, hole skips, words that find no page and the
per-link credits), each with a bench run that failed before its mend.
No layout of this RTL has finished. Its top build (run
`top_route_nineteenth`, third try) placed at -480.7 ps, ended its tree
stage at -285.9 ps at SS, worst on the port buffers' head pick through the
bank preference, with hold met after the test modes, and its first global
routes overflowed on 472 edges at the west end of the decoded-data fence
strip, where the port buffers' age matrices cross it; their repair was
running when this pass landed. The second try, on `7400b8f`, ended
its global routes with 539 overflowed edges at the west end of the
decoded-data fence strip and setup held at -272.3 ps on the same pick
(`runs/top_closure.rst`). The last finished top layout is the sixteenth
build (run `top_route_sixteenth`, RTL of `46dd225`), routed to GDS and
ending `SIGNOFF FAIL` in run `top_signoff_sixteenth` on setup (-92.2 ps at
SS), hold (-6.4 ps at FF), one slew and a routing hotspot (41 rule
violations, 2 shorts). The last top layout whose routing, DRC and LVS are
clean is the thirteenth build (run `top_route_thirteenth`, RTL of
`10dc4d8`), which ends `SIGNOFF FAIL` on setup (-10.7 ps at SS) and on the
port-register skew and carries none of the later mends. The partition
`mlrx_link`, whose RTL is unchanged since `fed0e63`, ends `SIGNOFF PASS` in
run `link_signoff_delim` (26 checks) and again in the clones of later top
builds, last in run `link_signoff_nineteenth` on `d2cd225` (26 checks,
whose figures now stand in `runs/signoff.csv`). Layout figures below are of the
thirteenth build unless a row names another run. `signoff/pending` lists
every miss of the sign-off runs and of the project's own scripts.
While a row stands, the design is not signed off.

## RTL freeze

The RTL of both levels is frozen at commit `ac15bf8`. An RTL change from
now on needs a reason from a report, a review finding or a failing test,
given in its commit message and in the run record that shows it. Since the
freeze, twelve changes were made, each with its reason in
`runs/rtl_fixes.rst` and its commit:

- `ff961a6`: the partition holds its decoded words while its record queue
  could overflow (failing bench run `mac_stall`), and every assertion is
  off until its domain's first reset (gate-level report).
- `1dcab80`: each payload pair's muxes and read select are a module of
  their own, so that one word per pair leaves the SRAM row (routed top).
- `68ff057`: the top's intake keeps its reset flag beside its assertion
  (sign-off's design check).
- `f145528`: the AXI4-Stream output register loads through a data enable
  instead of a clock gate, whose early clock left the late `m_axis_tready`
  too little time (global-route timing of the fourth top build).
- `5093052`: the page chain decides each link's page release beside the
  others and its turn picks one result, shortening the top's worst path
  at placement (-101.3 ps against -448.3 ps, run `top_place_pages`).
- `c3ae8e7`: the window's record stage loads through a data enable
  instead of a clock gate, whose enable, fed back from the stage's own
  registers behind that gate, was the top's worst setup path on the
  eighth and ninth builds (runs `top_signoff_eighth`, `top_signoff_ninth`).
- `fed0e63`: the partition reads IEEE 802.11 MPDU delimiters, and its
  reset handshake reaches a cleared link side from any power-up state with
  `lclk` stopped (bench runs `std_delim`, `link_powerup`).
- `10dc4d8`: window moves wait for the records scored before them, a
  BAR's acknowledge waits for its move, the register port does not serve
  an acknowledged request again after a core reset, and the port buffers
  let words of other links pass a held link's words (bench runs
  `ack_drop`, `bar_race`, `bar_ack`, `reg_reset`, `hol_latency`).
- `4189a9c` to `2637917`: the record intake passes a link whose oldest
  record waits for the other-TID queue, a word that moves between the port
  buffers leaves in the cycle after the older word, `reg_ack` stays at 1
  through a core reset until `reg_req` falls, a hole skip moves the window
  to the next stored SN in one move, a word that finds no page needs no
  payload bank, and the port buffers' entries are gated per 32-bit slice
  (bench runs `hol_record`, `port_move`, `reg_cut`, `hole_skip`,
  `nopage_bank`).
- `46dd225`: the window's apply stage loads on every keep or other-TID
  record that leaves the record stage, so that its clock gate's enable no
  longer runs through the row read at the record's SN (the fifteenth top
  build's worst path after the tree, -32.9 ps).
- `7cad76f`: the record intake's entries and the page chains' ends load
  through data enables, the page release decision reads registered holds,
  and port 1's buffer reads the upper half of its head through a copy of
  the pick (the sixteenth top build's three worst groups after its first
  detailed route, -142.3 ps).
- `705afc7`: the decoded-data ports keep their credits per link, three
  for each link and port in 12-entry buffers, and return at most one per
  cycle while fewer than four deliverable words wait (failing bench runs
  `hol_credit` and `hol_block`); the top gains a ninth scan chain.

## Targets and results

Flow runs are listed in `runs/runs.csv` with their records in `runs/`.
Partition figures come from run `link_route_delim` and its sign-off run
`link_signoff_delim`, on the RTL of `fed0e63`. Top figures come from the
thirteenth flow build and its sign-off, runs `top_route_thirteenth` and
`top_signoff_thirteenth`, on the RTL of `10dc4d8`, both built in one clean
clone. Rows from other builds name their runs. Bench, mutant and coverage
figures come from a clean-clone run of `.ci/run` on `b164ffd`.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Partition timing, routed, extracted | setup and hold met in every mode and corner | met after the ECO stage: func setup +5.7 ps (SS), +206.5 (TT), +267.4 (FF); hold +28.1, +16.2, +8.0 ps; shift and capture setup +884.8 ps (SS), hold +6.8 ps (FF) | run `link_signoff_delim` |
| Top timing, routed, extracted | setup and hold met in every mode and corner | func setup -92.2 ps at SS on 68 endpoints (`u_rob.u_intake.entry[138]` to `u_rob.u_window.r_sn_q[3]`), +87.8 ps (TT), +159.3 ps (FF); func hold +7.7, +5.3, -6.4 ps (SS, TT, FF; 3 endpoints at FF); shift and capture setup +565.6 ps (SS_test), hold -6.4 ps (FF_test). The thirteenth build: func setup -10.7 ps at SS, hold met | run `top_signoff_sixteenth` (RTL of `46dd225`); run `top_signoff_thirteenth` |
| Partition size | 26,000 placed cells, `JOBS` 16 to 48 | 26,724 cells after synthesis, 26,711 placed, at `JOBS` = 20 | run `link_route_delim` |
| Top size, own cells | 17,000 (estimate, corrected to about 50,000 at its first synthesis); sign-off bar 1.5 times its locked 34,000 | 51,516 cells after synthesis, 64,357 placed and routed, 3.0 times the first estimate | run `top_route_thirteenth` |
| Partition utilization | 58% | 58.7% placed, 63.0% routed (over; listed in `signoff/pending`) | run `link_route_delim`, `make targets-link` |
| Partition die | 62 x 107 um (plan); at most 8,260 um2 (outline goal) | 68.796 x 118.260 um, 8,136 um2 | run `link_signoff_delim` |
| Top die | 285 x 240 um (plan, first estimate); at most 76,500 um2 | 312 x 245 um, 76,440 um2 | run `top_route_thirteenth` |
| Channels between partitions | at most 10 um | 9.97 um | `make targets-top` |
| Scan chains | at most 1,500 flops each, 8 per partition; the top as many as its flops need | partition 8 chains of at most 801 (6,360 flops); top 10 of 1,363 or 1,364 (13,631 flops) as stitched at global placement in run `top_route_nineteenth`; the partition's 8 chains shift in `make scan-sim` on its final netlist; the top's chains were last shifted on the thirteenth build (its own 8 and the four partitions' 32, 37,419 flops) | `make scan-sim`, runs `link_route_delim`, `top_route_thirteenth`, `top_route_nineteenth` |
| Ack latency, last decoded word to bitmap header | at most 16.28 ns, except PPDUs of a link whose own partition held `dw_ready` at 0 while its words waited | 12.65 ns in the workload, 12.81 ns in the reset run, 11.86 ns with a link moving between the ports, 12.82 ns with one to four links on random ports, 11.90 ns with the store full, 11.61 to 13.72 ns for the ready links while one link is held (`hol_record`, `hol_credit`, `hol_block`), 11.86 ns while three are held (`hol_three`), 11.89 ns for a ready link while three held links are released on its port (`hol_release`), 11.88 ns with two links alternating on each port (`bank_step`), all at seed 1; over seeds 1 to 10 at most 13.70 ns (`reset_core`), 14.67 ns (`port_move`), 12.82 ns (`workload`), 12.78 ns (`hol_release`), 12.71 ns (`bank_step`); `mac_stall` fails at seeds 7 and 8 (40.5 and 54.7 ns) on PPDUs whose partition held `dw_ready` at 0 while they waited, which its last phase judges (Open items) | `make bench` on `d2cd225`, seeds 2 to 10 by single runs of its build |
| Release rate | while `m_axis_tready` is 1 and MPDUs wait: at least 95% of one beat per cycle for MPDUs of 200 bytes or more; at least 85% for 72-byte MPDUs with both south ports writing at full rate | 98.8% in `+test=workload` (four links, MPDUs of 200 to 1,600 bytes, the pool sending on a port in 55% of the cycles in which it holds a credit); 96.5% in `+test=short_mpdu` (72-byte MPDUs on two links, one per south port, 2.000 words per cycle written); 0.976 beats per cycle in `+test=alt_release` (200-byte MPDUs, two links alternating on each port, both ports writing in every cycle; 0.974 to 0.981 over seeds 1 to 10); all with `m_axis_tready` at 1, seed 1 unless stated, `core_clk` at 0.941 ns, counted as beats over the cycles in which the next MPDU in SN order has had its last word taken more than 32 cycles before | `make bench` on `d2cd225` |
| Bench runs | every run passes | all 28 runs of `make bench` (42.5 s beside two layout runs) and `link_powerup` in its own build; `hol_rejoin` (`make bench-findings`) fails (Open items); sign-off's list holds the 28 in 12 runs (its limit), `hol_release` there with 12 of its 46 cases, which took 30.1 s and 32.9 s in the bench check of `.ci/run` on `739cf20` and `b2e2cc0` (8 of 8 groups passed, in 18.7 min on five cores and 13.1 min on seven); the partition's list holds 9 of them in 8 | `make bench` on `75e7daa` |
| Gate-level simulation | the bench passes on both netlists | partition 16 of 16; top 24 of 24 on the synthesized and final netlists | runs `link_signoff_delim`, `top_signoff_thirteenth` |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 30 of 30 and 20 of 20; top 29 of 30 and 20 of 20; the survivor is listed under Open items | `.ci/run` on `739cf20` and `b2e2cc0` |
| Coverage | 90% of lines and branches | partition 99.2% and 98.2%; top 99.7% and 99.4% | `.ci/run` on `739cf20` and `b2e2cc0` |
| Partition clock tree, slow corner, extracted | insertion 350 ps, skew 80 ps | `core_clk` 296.6 ps and 42.4 ps; `lclk` 251.7 ps and 16.4 ps | `make targets-link` after run `link_signoff_delim` |
| Top clock tree, slow corner, extracted | insertion 590 ps (240 ps to a partition's pins), skew 100 ps across levels | registers 603.5 ps latest and 115.1 ps of skew (both over); partition pins 243.6 ps (over the 240 ps; with the partition's 296.6 ps its registers sit at 540.2 ps); SRAMs 503.8 ps; capture mode: registers 621.8 ps, partition pins 261.9 ps; port registers up to 59.6 ps from the mean arrival at SS on the thirteenth build, 473 of 3,043 over the 47.05 ps that sign-off allows; on the sixteenth build (entries gated per 32-bit slice) up to 32.6 ps, none over | `make targets-top` after run `top_signoff_thirteenth`, sign-off's clocks check in runs `top_signoff_thirteenth` and `top_signoff_sixteenth` |
| Hold buffers | under 8% of standard-cell area in a partition, 10% at the top | partition 662, 67.50 um2 (1.36%): crossing 15, macro pin 318, scan chain 300, other 28, not attributed 1; top 4,306, 436.93 um2 (4.35%): crossing 9, macro pin 2,253, scan chain 1,546, other 497, not attributed 1 | `make hold-table` (`doc/hold_buffers.rst`), `make targets-top` |
| SLVT share | at most 32% of cells | partition 7.93%; top 16.57% | `make targets-link`, `make targets-top` |
| IR drop, static | 0.5% in a partition, 1.5% in the top | partition 0.117%; top 0.565% (3.96 mV); power 99.77 mW (TT, workload) | runs `link_signoff_delim`, `top_signoff_thirteenth` |
| Routing, DRC, LVS | clean | partition: 0 router violations, no DRC marker outside the stock rules, LVS clean; top: 0 router violations after the second detailed route's 10 passes, 0 antenna violations, DRC pass (no marker outside the stock rules), LVS pass (metal traced, no device extraction) | runs `link_signoff_delim`, `top_signoff_thirteenth` |
| Flat timing, both netlists | every mode, slow and fast corners | on the thirteenth build's netlists, functional mode only: setup met (+5.1 ps slow), hold missed by 20.7 ps (slow) and 16.9 ps (fast) on `core_clk`; the shift and capture modes were not run | `make flat-timing FLAT_MODES=func` |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only a `SIGNOFF PASS` from it counts as signed off. It also uses OpenROAD,
Yosys with `read_slang`, Verilator 5, KLayout's Python module, the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and for the protocol
models Debian's `rumur` package.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks at both levels, the partition through global placement with its constraints and floorplan checks, and the early sign-off of both levels |
| `make bench` | builds the bench with Verilator and runs every test; `link_powerup`, which sets power-up states inside the design, runs in a build of its own |
| `make bench-findings` | runs `hol_rejoin`, the bench run of an open finding, which fails on the current RTL |
| `make model` | runs the Murphi models of the reorder protocol (outside CI, about ten minutes) |
| `make link`, `make top`, `make` | synthesis, floorplan, power grid, scan and placement of each level, with timing reports in `build/` |
| `make link-final`, `make top-final` | clock tree, routing, fill and GDS of each level; the partition's views from its routed database, which every stage of the top reads; the top is routed twice, with a hold repair between the routes on margins from the first route's extraction (`flow/route_hold.tcl`) |
| `make signoff` | both levels to GDS, `signoff run` on the partition and then the top, the hand-off views and the project's own scripts below (hours); `RECORD=1` renews `runs/signoff.csv` |
| `make views` | the hand-off views of both levels in `build/views/`: GDS, LEF, Liberty at three corners, netlist, SPEF and the constraints of the three modes (`doc/integration.rst`) |
| `make hold-table` | each level's hold buffers by cause, from its final database (`doc/hold_buffers.rst`) |
| `make scan-sim LEVEL=...`, `make xcheck`, `make xcheck-stopped` | the scan shift simulation through every chain of a level, and the four-state reset check of the top's netlist with every flop unknown at the start, with the clocks running and with the link clocks stopped at power-up |
| `make flat-timing`, `make targets` | flat timing of both netlists in every mode at the slow and fast corners, with each partition's own exceptions applied in its copies, and each level's table of utilization, insertion, skew, SLVT share and hold buffers |
| `make scan-sim-fault`, `make xcheck-fault`, `make flat-timing-fault`, `make targets-fault`, `make hold-table-fault`, `make check-floorplan-fault` | each own check on a bad input, which it must fail; the inputs that the project writes for them are in `tests/cases/` |

`build/` holds every result and may be a link to a cache folder.

## Open items

Every miss of a sign-off run and of the project's own scripts stands in
`signoff/pending` with its figure. In short:

- The sixteenth top build (runs `top_route_sixteenth` and
  `top_signoff_sixteenth`, RTL of `46dd225`) misses setup by 92.2 ps at SS
  on 68 endpoints after its ECO and hold by 6.4 ps at FF on 3, has one pin
  over the slew limit (326.2 ps), and its second detailed route left 41
  rule violations with 2 shorts beside the record intake. Its port
  registers pass sign-off's port-skew check, which the thirteenth build
  missed (59.6 ps against 47.05 ps): the port buffers' entries are gated
  per 32-bit slice. Its worst paths ran from registers behind clock gates
  whose branches the router took 2 to 3 times their span on M6, the only
  horizontal clock layer among M5 to M7, into registers on the ungated
  tree; clocks up to M8 ended the detours in a scratch global route, but
  the specification limits the top to M7 (`runs/top_closure.rst`).
- The RTL of `7cad76f` takes the intake entries and the page chains' ends
  off their gated branches, registers the page release decision's holds
  and splits port 1's head read. Its seventeenth build placed at -145.8 ps
  (the page chains' next pointers now lead) and routed globally with one
  overflowed edge, setup +5.2 ps and hold -25.4 ps at FF after repair. It
  stopped in its first detailed route, when the machine that held its build
  folder was replaced, and was not resumed, since `705afc7` changes the
  RTL. The new comparison of arriving records in the page release decision
  survives its removal in every bench run (`runs/rtl_fixes.rst`).
- The top's registers sit at 603.5 ps latest against 590 ps and spread over
  115.1 ps against 100 ps; the partitions' clock pins at 243.6 ps against
  the 240 ps left beside the partition's 350 ps; the partition's
  utilization is 63.0% routed against 58% (`make targets`).
- Flat timing now reads every driver's parasitics (the copies of the top's
  netlist and SPEF turn the '/' in the payload pairs' cell names into
  '_'); in the functional mode it misses hold by 20.7 ps (slow) and
  16.9 ps (fast) on `core_clk`, and its shift and capture sessions were
  not run on this build.
- No `make signoff` has run from start to end: both levels were built
  and signed off step by step in one clean clone (link at `fed0e63`, top
  at `10dc4d8` with the next commit's floorplan), and the hand-off views
  (`make views`) and `make xcheck-fault` were not run on this build.
- The ECO's functional session read a setup WNS of -1037.3 ps after some
  of its hold swaps in trials on the eleventh build's database, where a new
  session with the same swaps read +5.3 ps, and refused six swaps on that
  figure. The cause was not traced; the twelfth build's own ECO needed no
  hold swap in that session.
- The ECO's repair-and-reroute step (`flow/eco_hold_route.tcl`) stays out
  of the flow: on the sixth build's probe its slew buffers cost 70 ps of
  setup, and on the seventh and eleventh builds' ECO databases (scratch,
  electrical repair off) its detailed reroute stalled at 1,194 and 695
  violations (probe `top_probe_eco_route`, 150 hold cells). The top's
  wrapper of the global routing stage's last reroute (`flow/backend_top.tcl`)
  also runs its repair passes in that step's session, where it stopped the
  probe's first try (`RSZ-0074`); it must be limited to the routing stage
  before the step can be used.
- A link released after a hold that at once sends a new in-window PPDU
  gets its bitmap late: in the bench run `hol_rejoin` (`make
  bench-findings`, outside sign-off's list) the new PPDU's header came up
  to 47.6 ns after its last word (seeds 1 to 5 on `7bb14f2`, 8 or 9 of 45
  or 46 judged cases over 16.28 ns by the first header after the PPDU, 23
  or 24 by the header after the held PPDU's; 47.6 ns again at seed 1 on
  `7400b8f`). Two causes add up. The held PPDU's
  own 17-word bitmap is sent first, so a PPDU that ends within about 24 ns
  of it cannot meet 16.28 ns in any design, and the specification's
  exemption does not name that case. The new PPDU's words also wait for
  their link's late words, which leave behind other links' older late
  words (up to 13.2 ns when the new PPDU came on `dec1`; 14.1 ns on
  `7400b8f`). Both are open. The bench run `mac_stall` judges every PPDU in
  its phase after the stall, where other-TID records can still hold a
  partition; at seeds 7 and 8 (not the default seed) it fails on a PPDU
  whose partition held `dw_ready` at 0 for 22.6 and 42.3 ns while its last
  word waited, which the specification exempts (seen with a scratch probe
  of the ports of `mlrx_dec_in`).
  The bank preference chooses only among stored words, so a word that goes
  straight from an empty buffer to its head is not steered. The change to
  the buffers' order (`aff0bf8` to `d2cd225`) was checked by the bench runs
  named above and was not reviewed apart from them. In one bench trial on
  an earlier RTL with three links held on `dec0` and the fourth sending
  PPDUs of four 30-byte MPDUs, the fourth link's ack latency reached 18.8
  to 26.7 ns during the hold. Whether its own partition held `dw_ready` at
  0 then (which the specification exempts) was not traced, and no bench
  run covers that case.
- The port buffers' bank preference, which `bank_step` needs, costs the
  head pick about 300 ps of setup and about 4,200 cells: the nineteenth
  build's tree stage ended at -285.9 ps on it, and a probe with the
  preference off (`top_probe_nopref`) had no port-buffer path among its 40
  worst. A per-link bank rotation in its place passed `bank_step` (2.000
  words per cycle) and `alt_release` in a scratch trial but missed the ack
  latency in `short_mpdu` at seed 5 (16.554 ns), so it was not taken
  (`runs/rtl_fixes.rst`). The reorder buffer's record stage stays the other
  setup limit (-480 to -590 ps after placement on every try).
- At power-up, `lnkN_evt_ready` and `lnkN_bmp_valid` can show their
  power-up values for up to 4 `lclkN` cycles after `lclkN` starts, because
  no flip-flop has an asynchronous clear; the interface specification
  states it. The four-state reset check with the link clocks stopped
  (`make xcheck-stopped`) cannot settle the handshake's echo synchronizer
  while `lclk` is stopped and leaves 15 of 20 control outputs unknown; the
  bench's `link_powerup` case powers up from 16 known start states in
  two-state simulation and passes.
- The hole-timeout case of the bench run `ack_drop` did not lose an MPDU on
  the RTL before the mend, so it does not show that fault; the BAR and
  far-MPDU cases do. The pipeline protocol model's release walk waits after
  a move only for the one record in its check register, where the RTL waits
  at least six cycles and then for the intake's owed counts.
- The payload pairs' read select is built per pair, but the pairs are not
  fenced into their channels: fencing them emptied the channels of other
  logic and pushed the page chain apart (-520.4 ps after placement).
- The record queue's mutant "pop inverted in the full test" survives,
  because with the back-pressure the queue never fills, so no test can
  tell it apart. It is the only survivor of sign-off's mutant check once
  the bench has `port_fill`, which catches the port buffers' two (Bench
  integration, Port buffer survivors in a full buffer).
- The scripted ECO stage (`flow/eco.tcl`, with `flow/eco_hold.tcl` at the
  top) swaps threshold-voltage flavours on the routed database; on the sixth
  build it took setup from -107.5 to -29.4 ps in 34 swaps, on the
  seventh from -101.6 to -3.5 ps and hold from -16.4 to +0.9 ps in 216,
  on the eighth from -66.8 to -29.4 ps and hold from -22.2 to -3.1 ps
  in 63, and on the ninth from -38.5 to -6.6 ps and hold from -21.1 to
  -7.7 ps in 62, each time until no cell was left to swap; on the tenth
  from -79.5 to -19.1 ps, with hold met in the functional mode, and on the
  eleventh from -50.6 to +5.3 ps (setup met) and hold from -20.6 to
  -13.2 ps in 102; on the twelfth, after the second hold repair, from
  -73.0 to +2.7 ps with hold met (+2.9 ps at FF) in 40. Its functional session now goes on past a worst path
  with no cell left to swap, endpoint by endpoint (58 further swaps on the
  probe `top_probe_grviews`, which left one endpoint under 5 ps). The top's
  repair-and-reroute step (`flow/eco_hold_route.tcl`, set by
  `TOP_ECO_ROUTE`) is out of the flow: on the probe `top_probe_eco` it met
  hold (+2.3 ps) but left setup at -99.0 ps, because its slew buffers were
  legalized up to 57 um from their nets (`runs/top_closure.rst`).
- A hold margin of 25 ps on the top's global routes (fifth build) added
  10,182 hold buffers, 12.6% of the cell area against the 10% budget, and
  left setup at -136.9 ps; the margin is back at the shared 10 ps. The
  second hold repair of the twelfth build puts margins on 597 registers
  alone, from the first route's extraction (603 hold cells).
- The top's clock nets that join points on both sides of an SRAM bank are
  routed up over the SRAM row, which the tree stage's estimate does not
  see: on the fifth build's global routes 21 of the 31 clock arcs more
  than 8 ps over the estimate cross a bank (up to 31.6 ps). Two trials
  that split such nets by channel made the tree later (mean register
  arrival 448.3 and 797.9 ps against 386.0 ps) and were not taken
  (`runs/top_closure.rst`).
- The top is about three times its size estimate (reorder buffer about
  30,000 cells, port buffers and job queues most of the rest), and its
  13,631 flops (synthesis of `7400b8f`, 62,613 cells) fill its ten chains
  of 1,500 to 91%.
- The bench's reset run passes on the earlier, faulty reset handshake,
  which fails only on link resets of one or two `lclk` cycles, shorter than
  the three cycles the interface specification requires
  (`runs/bench_repeatability.rst`).

## Documents

- `doc/plan.rst`: the design plan, with floorplan, clocking and budgets
- `doc/interface.rst`: everything seen at the ports and registers
- `doc/design_review.rst`: review findings and the runs that cover them
- `doc/integration.rst`: what the chip's integrator needs, and the hand-off files
- `doc/hold_buffers.rst`: hold buffers by cause at each level
- `doc/protocol_model.rst`: the Murphi models and what they found
- `runs/`: the run table and a record of each run that decided something
