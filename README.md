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

The picture shows the routed top level of the twelfth build,
`top_route_twelfth` (the four partitions along the north edge, drawn as
their abstracts, the band of top logic under them, filled, and the SRAM row
along the south edge), drawn by `scripts/layout_picture.py` from its final
DEF. The sixth build's picture, drawn before fill, is
`doc/images/mlrx_top_sixth_route.png`; the routed partition of run
`link_route_second` is in `doc/images/mlrx_link_route.png`.

**Status: both levels end `SIGNOFF PASS` in the build folder; no release
has been made.** The partition `mlrx_link` was rebuilt from the RTL of
`ff961a6`, routed to zero violations and brought to setup by the scripted
ECO stage, and its full sign-off run `link_signoff_pass` ends `SIGNOFF
PASS` (28 checks, gate-level simulation included). Rebuilds of it from
unchanged inputs on replaced machines gave the same figures, and their
sign-off runs also end `SIGNOFF PASS` (`link_signoff_rebuilt`,
`link_signoff_rebuilt2` at `4e5ab86`, `link_signoff_rebuilt3` at
`d661d43`; `runs/link_route.rst`). The top `mlrx_top`, in its twelfth flow
build (`top_route_twelfth`, RTL of `c3ae8e7`, flow of `fd789d7`, sign-off
settings of `55c8ef4`), ends `SIGNOFF PASS` in run `top_signoff_twelfth`: 29 checks
pass, among them setup and hold in all three modes at every corner (func
setup +2.7 ps at SS, hold +3.5 ps at FF), the port skew (40.6 ps against
47.05 ps), slew and capacitance, DRC, LVS, IR drop (0.57%), gate-level
simulation and the partition's own pass (`levels`). The twelfth build
routes the top twice: the first detailed route is extracted, and each hold
endpoint's loss from the global routes to extraction (up to 51.6 ps,
mostly in capture clocks behind the gated tree's long nets) becomes a
margin on its register's clock pin in a second hold repair on the same
global routes, before the second detailed route (`runs/top_closure.rst`).
The test modes are now timed at corners of their own with the partition's
test view, which closed the `constrained` row that stood as a tool
limitation. Not yet done: one `make signoff` from a clean checkout (the
twelfth build reused the eleventh build's tree, global routes and first
detailed route, whose inputs are unchanged, and the partition's fourth
rebuild), and the release runs of version 1.0. Two serious findings of the
back-pressure review stay open, each with a bench run that fails on the
current RTL (`make bench-findings`). `signoff/pending` is empty.

## RTL freeze

The RTL of both levels is frozen at commit `ac15bf8`. An RTL change from
now on needs a reason from a report, a review finding or a failing test,
given in its commit message and in the run record that shows it. Since the
freeze, six changes were made, each with its reason in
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

## Targets and results

Flow runs are listed in `runs/runs.csv` with their records in `runs/`.
Partition figures come from run `link_route_second` and its sign-off runs
`link_signoff_eco` and `link_signoff_pass` (`build/signoff/mlrx_link`),
on the RTL of `ff961a6` and the flow of `569f974`; the two runs share the
GDS and differ only in the bench.
Top figures come from the twelfth flow build and its sign-off, runs
`top_route_twelfth` and `top_signoff_twelfth`, on the RTL of `c3ae8e7`
and the flow of `fd789d7`, where a row names no other run; rows from the first full
pass (`top_route_first`, `top_signoff_first`, RTL of `ac15bf8`) say so. Bench, mutant and coverage
figures come from `link_signoff_eco` and from a clean-clone run of
`.ci/run` on `5daa7ef`.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Partition timing, routed, extracted | setup and hold met in every mode and corner | met after the ECO stage: func setup +7.3 ps (SS), +148.4 (TT), +223.5 (FF); hold +18.4, +12.3, +5.9 ps; shift and capture setup +889.7 ps (SS), hold +5.5 ps (FF) | run `link_signoff_eco` |
| Top timing, routed, extracted | setup and hold met in every mode and corner | met: func setup +2.7 ps (SS), +113.4 ps (TT), +154.8 ps (FF); func hold +9.7, +12.3, +3.5 ps (SS, TT, FF); shift and capture setup +712.1 ps (SS), hold +6.9, +11.7, +3.5 ps; the eleventh build missed hold by 13.3 ps (func) and 14.5 ps (test modes) at FF | run `top_signoff_twelfth` |
| Partition size | 26,000 placed cells, `JOBS` 16 to 48 | 26,599 cells after synthesis, 26,650 placed, at `JOBS` = 20 | run `link_route_second` |
| Top size, own cells | 17,000 (estimate, corrected to about 50,000 at its first synthesis); sign-off bar 1.5 times its locked 34,000 | 50,769 cells after synthesis, 64,380 placed and routed, 3.0 times the first estimate | run `top_signoff_twelfth` |
| Partition utilization | 58% | 58.9% placed, 63.2% routed | run `link_route_second` |
| Partition die | 62 x 107 um (plan); at most 8,260 um2 (outline goal) | 68.688 x 117.720 um, 8,086 um2 | run `link_signoff_eco` |
| Top die | 285 x 240 um (plan, first estimate); at most 76,500 um2 | 312 x 245 um, 76,440 um2 (first pass: 314 x 240 um, 75,360 um2) | runs `top_route_fourth` (`c9de335`), `top_signoff_first` |
| Channels between partitions | at most 10 um | 9.98 um | targets table (`make targets-top` on the twelfth build) |
| Scan chains | at most 1,500 flops each, 8 per level | partition 8 chains of at most 800 (6,349 flops); top 8 of at most 1,482; the 8 chains of the routed partition (`link_route_second`) and the 40 of the first pass's routed top shift in `make scan-sim` | `runs/own_checks.rst`, `runs/link_route.rst` |
| Ack latency, last decoded word to bitmap header | at most 16.28 ns | 12.91 ns in the workload, 13.51 ns in the reset run (seed 1); 15.55 ns worst over seeds 1 to 30 of the reset run | run `link_signoff_eco`, `runs/rtl_fixes.rst` |
| Release rate | while `m_axis_tready` is 1 and MPDUs wait: at least 95% of one beat per cycle for MPDUs of 200 bytes or more; at least 85% for 72-byte MPDUs with both south ports writing at full rate | 98.2% in `+test=workload` (four links, MPDUs of 200 to 1,600 bytes, the pool sending on a port in 55% of the cycles in which it holds a credit, 0.872 words per cycle taken); 95.6% in `+test=short_mpdu` (72-byte MPDUs on two links, one per south port, 2.000 words per cycle written); both with `m_axis_tready` at 1, seed 1, `core_clk` at 0.941 ns, counted as beats over the cycles in which the next MPDU in SN order has had its last word taken more than 32 cycles before | run `link_signoff_eco`, `runs/rtl_fixes.rst` |
| Bench runs | every run passes | 9 of 9 in sign-off's list; the two runs of the open review findings, `hol_block` and `bar_race`, fail (`make bench-findings`) | run `link_signoff_pass` |
| Gate-level simulation | the bench passes on both netlists | partition: 16 of 16; top: 18 of 18 on the twelfth build's synthesized and final netlists | runs `link_signoff_pass`, `top_signoff_twelfth` |
| Mutants caught | 85% of 30, 70% of 20 in control | pass at both levels; partition 30 of 30 and 20 of 20 in the first pass; top 29 of 30 and 18 of 20 on the RTL of `c3ae8e7`; survivors listed under Open items | `.ci/run` on `5daa7ef` and on `d661d43`, runs `link_signoff_eco`, `top_signoff_twelfth` |
| Coverage | 90% of lines and branches | pass at both levels, in CI | `.ci/run` on `5daa7ef` |
| Partition clock tree, slow corner, extracted | insertion 350 ps, skew 80 ps, both trees within 20 ps in the test modes | `core_clk` 323.8 ps and 59.3 ps; `lclk` 248.3 ps and 14.3 ps; in capture mode the link tree's latest register 26.1 ps ahead of the partition's latest | targets table, run `link_signoff_eco` |
| Top clock tree, slow corner, extracted | insertion 590 ps, skew 100 ps across levels | latency 518.8 ps, skew 133.8 ps (over the 100 ps); latest register 614.1 ps (over the 590 ps), partition pins 215.7 ps (within 12.2 ps), SRAMs 525.7 ps (targets table); port registers within 40.6 ps of the mean arrival at SS after the ECO gave two clock gates the SLVT flavour (53.1 ps before), 35.1 ps at TT, 34.5 ps at FF, none over 47.05 ps; register clock slew passes (43.7 ps at TT) | sign-off's clocks check, run `top_signoff_twelfth`; `make targets-top` on the twelfth build |
| Hold buffers | under 8% of standard-cell area in a partition, 10% at the top | partition 617, 62.94 um2 (1.27%): crossing 11, macro pin 282, scan chain 252, other 71, not attributed 1; top 4,928, 500.96 um2 (4.99%): crossing 2, macro pin 2,672 (2.70%), scan chain 1,534 (1.56%), other 718 (0.73%), not attributed 2 | `make hold-table` on `link_signoff_rebuilt3` and `top_signoff_twelfth` (`doc/hold_buffers.rst`) |
| SLVT share | at most 32% of cells | partition 8.59%; top 15.32% | targets table (`make targets-top` on the twelfth build) |
| IR drop, static | 0.5% in a partition, 1.5% in the top | partition 0.137%; top 0.566% (3.96 mV) | runs `link_signoff_eco`, `top_signoff_twelfth` |
| Routing, DRC, LVS | clean | partition: 0 router violations, no DRC marker outside the stock rules, LVS clean; top: 0 router violations after the second detailed route's 12 passes, 0 antenna violations, DRC pass (no marker outside the stock rules), LVS pass (metal traced, no device extraction) | runs `link_signoff_eco`, `top_signoff_twelfth` |
| Flat timing, both netlists | every mode, slow and fast corners | with each partition's exceptions in its copies, on the first pass's netlists: func setup -373.5 ps (a long top net into `u_link3`'s scan input), hold -40.2 ps (fast) inside the decoded-data buffers; crossings met (`runs/own_checks.rst`) | `make flat-timing` |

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
| `make bench` | builds the bench with Verilator and runs every test |
| `make bench-findings` | runs `hol_block` and `bar_race`, the bench runs of the two open review findings, which fail on the current RTL |
| `make model` | runs the Murphi models of the reorder protocol (outside CI, about ten minutes) |
| `make link`, `make top`, `make` | synthesis, floorplan, power grid, scan and placement of each level, with timing reports in `build/` |
| `make link-final`, `make top-final` | clock tree, routing, fill and GDS of each level; the partition's views from its routed database, which every stage of the top reads; the top is routed twice, with a hold repair between the routes on margins from the first route's extraction (`flow/route_hold.tcl`) |
| `make signoff` | both levels to GDS, `signoff run` on the partition and then the top, the hand-off views and the project's own scripts below (hours); `RECORD=1` renews `runs/signoff.csv` |
| `make views` | the hand-off views of both levels in `build/views/`: GDS, LEF, Liberty at three corners, netlist, SPEF and the constraints of the three modes (`doc/integration.rst`) |
| `make hold-table` | each level's hold buffers by cause, from its final database (`doc/hold_buffers.rst`) |
| `make scan-sim LEVEL=...`, `make xcheck` | the scan shift simulation through every chain of a level, and the four-state reset check of the top's netlist |
| `make flat-timing`, `make targets` | flat timing of both netlists in every mode at the slow and fast corners, with each partition's own exceptions applied in its copies, and each level's table of utilization, insertion, skew, SLVT share and hold buffers |
| `make scan-sim-fault`, `make xcheck-fault`, `make flat-timing-fault`, `make targets-fault`, `make hold-table-fault`, `make check-floorplan-fault` | each own check on a bad input, which it must fail; the inputs that the project writes for them are in `tests/cases/` |

`build/` holds every result and may be a link to a cache folder.

## Open items

Every miss of a sign-off run stands in `signoff/pending` with its figure;
the list is empty since run `top_signoff_twelfth`. In short:

- Neither level has yet been built and signed off by one `make signoff`
  from a clean checkout, and the release runs of version 1.0 have not been
  made. The top's `SIGNOFF PASS` (`top_signoff_twelfth`) comes from the
  build folder, where the twelfth build reused the eleventh build's tree,
  global routes and first detailed route (unchanged inputs; the first
  route's extraction read the eleventh build's figures to 0.1 ps) and the
  partition's fourth rebuild.
- The top's hold closes with little room: +3.5 ps at FF (func, shift and
  capture), +9.7 ps at SS, and setup +2.7 ps at SS after the ECO, whose
  decision step ended with no cell left to swap on the worst path (a clock
  gate's enable, `u_rob.u_release.g_read[1].u_gate`). The hold margins of
  the second hold repair come from the first route's extraction; the
  repaired paths' own new nets are not known ahead, and a 5 ps target
  covers them (`runs/top_closure.rst`).
- The top's registers spread over 133.8 ps (sign-off's skew) against the
  plan's 100 ps across levels, and the latest sits at 614.1 ps against
  the 590 ps target (targets table); the tree took five lag buffers behind
  the root. The port registers sit within 40.6 ps of the mean at SS only
  because the ECO gave the clock gates of `u_dec_in.u_buffer1.g_entry[2]`
  and `g_entry[3]` the SLVT flavour: those gated branches hang at the end
  of a 182 um level-3 net of the tree (53.1 ps late before the swaps).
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
- The design review of the record back-pressure left two serious findings
  open (`doc/design_review.rst`): a held word delays other links' words
  behind it in its port buffer without bound, and a keep record held
  during a BAR or window move can be dropped after it was acknowledged.
  Bench runs `hol_block` and `bar_race` show both and fail on the current
  RTL; they run by `make bench-findings`, outside sign-off's list. A
  prototype of the proposed fix lost other-TID MPDUs in bursts with the
  MAC ready and was not taken.
- The payload pairs' read select is built per pair, but the pairs are not
  fenced into their channels: fencing them emptied the channels of other
  logic and pushed the page chain apart (-520.4 ps after placement).
- The record queue's mutant "pop inverted in the full test" survives,
  because with the back-pressure the queue never fills, so no test can
  tell it apart. The control survivors in the port buffers' wait counts
  (`mlrx_dec_buffer`) and in the job table's slot match stay as before.
- Flat timing (`make flat-timing`) does not run on the twelfth build's
  netlists: it stops, as it must, on 4,460 drivers without parasitics, the
  cells of the payload pairs' module (since `1dcab80`), whose names hold a
  '/' (`u_rob.u_payload.g_pair[0].u_pair/_0320_`) that the top's SPEF
  leaves unescaped. A copy of the SPEF with those names escaped was read
  with the same result and was not kept; the naming is not yet solved.
  Flat timing with the partitions' own exceptions was last run on the
  first pass's netlists, where it missed func setup by -373.5 ps on a long
  top net into `u_link3`'s `scan_in` (a scan-port setup that the
  functional constraints now leave to shift), -220.4 ps from the
  decoded-data buffers to `dw_data`, and hold by -40.2 ps inside the
  decoded-data buffers (`runs/own_checks.rst`).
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
  11,855 flops leave 145 to spare in its eight chains of 1,500.
- The four-state reset check deposits known values into the partitions'
  reset-handshake flops, which have no reset (`runs/own_checks.rst`).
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
