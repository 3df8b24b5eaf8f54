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

![Placed top level](doc/images/mlrx_top_place.png)

The picture shows the placed top level of run `top_hold_by_link` (the four
partitions along the north edge, the SRAM row along the south edge), drawn
by `scripts/layout_picture.py`.

**Status: not signed off.** Both levels are synthesized and placed from the
committed scripts. The partition has been taken through its clock tree,
routing and GDS, but only with a detailed route cut short after two of its
64 passes, which left 3,818 router violations; sign-off's timing group
passes its slack in every mode and corner on that database and fails one
electrical item. The top's clock tree stage has run only in trials. Neither
level has a clean GDS or a full sign-off run, and the RTL is not frozen.

## Targets and results

Flow runs are listed in `runs/runs.csv` with their records in `runs/`; bench,
mutant and coverage figures come from sign-off's function runs of both
levels on the bench of commit `eea0f55`.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Partition timing, `core_clk` 941 ps, slow corner, placed | WNS within 5% of the period | WNS +69.7 ps, TNS 0 | run `link_jobs20_latest` |
| Top timing, same | WNS within 5% of the period | WNS -40.7 ps, TNS -0.99 ns in func; shift +2,414 ps, capture +4,155 ps | run `top_hold_by_link` |
| Partition size | 26,000 placed cells, `JOBS` 16 to 48 | 26,270 cells after synthesis, 25,806 placed, at `JOBS` = 20 | run `link_jobs20_latest`, `runs/jobs_sizing.rst` |
| Top size, own cells | 17,000 (estimate); sign-off bar 1.5 times its locked 34,000 | 48,949 cells after synthesis, 52,960 placed, 2.9 times the estimate | run `top_hold_by_link` |
| Partition utilization | 58% | 58.4% | run `link_jobs20_latest` |
| Scan chains | at most 1,500 flops each, 8 per level | partition 8 chains of at most 773; top 8 chains of at most 1,482; every chain of the placed partition and of the placed top of `cbc89b9` shifts in `make scan-sim` | runs `link_jobs20_latest`, `top_hold_by_link`, `runs/own_checks.rst` |
| Ack latency, last decoded word to bitmap header | at most 16.28 ns | 14.31 ns worst in the workload (seed 1); missed on some seeds of the reset run, up to 16.554 ns (`signoff/pending`) | bench `+test=workload`, seed sweep |
| Release rate | at least 95% | 98.3% in the workload, 95.6% with 72-byte MPDUs | bench `+test=workload`, `+test=short_mpdu` |
| Bench runs | every run passes | 8 of 8 at both levels (seed 1) | `make ci` |
| Mutants caught | 85% of 30, 70% of 20 in control | top 28 of 30 and 15 of 20; partition 29 of 30 and 20 of 20 | `make ci` |
| Coverage | 90% of lines and branches | top 99.64% and 99.51%; partition 99.15% and 98.86%; not yet in CI | sign-off `--only coverage` |
| Partition clock tree, slow corner | insertion 350 ps, skew 80 ps, both trees within 20 ps in the test modes | `core_clk` 341.8 ps and 61.6 ps; `lclk` 261.9 ps and 12.6 ps; link tree 5.1 ps behind the core tree (estimated parasitics) | run `link_cts_balanced`, `runs/link_route.rst` |
| Hold buffers, partition | under 8% of standard-cell area | 1.2% (58.7 um2) after global-route repair, with the chains grouped by clock gate; 8.7% before | runs `link_cts_balanced`, `link_route_repair` |
| Partition slack, routed, sign-off's extraction | setup and hold met in every mode and corner | func setup +5.3 ps (slow), hold +7.6 ps (fast); shift and capture setup +915 ps, hold +3.8 ps (fast); on a route cut short with 3,818 router violations | run `link_final_balanced_drt1` |
| SLVT share | at most 32% of cells | partition 7.48% after its tree; top 10.1% after synthesis | targets table, top synthesis |
| Top clock tree, slow corner | insertion 590 ps, skew 100 ps across levels | trial only: top registers 534 ps latest, 268 ps spread; partition registers about 100 ps behind the top's mean | `runs/top_cts.rst`, run `top_cts_trial` |
| Hold buffers, top | under 10% of standard-cell area | trial only: 2,607 buffers, 2.8% | run `top_cts_trial` |
| IR drop, DRC, LVS | the customer requirements | not measured: neither level is routed yet | |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only a `SIGNOFF PASS` from it counts as signed off. It also uses OpenROAD,
Yosys with `read_slang`, Verilator 5, KLayout's Python module, the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and for the protocol
models Debian's `rumur` package.

## Use

| Command | What it does |
| --- | --- |
| `make ci` | the test command: sign-off's lock, design, bench and mutant checks at both levels, the partition through global placement with its constraints and floorplan checks, and the early sign-off of both levels |
| `make bench` | builds the bench with Verilator and runs every test |
| `make model` | runs the Murphi models of the reorder protocol (outside CI, about ten minutes) |
| `make link`, `make top`, `make` | synthesis, floorplan, power grid, scan and placement of each level, with timing reports in `build/` |
| `make link-final`, `make top-final` | clock tree, routing, fill and GDS of each level; the partition's views from its routed database |
| `make signoff` | both levels to GDS, `signoff run` on the partition and then the top, and the project's own scripts below (hours) |
| `make scan-sim LEVEL=...`, `make xcheck` | the scan shift simulation through every chain of a level, and the four-state reset check of the top's netlist |
| `make flat-timing`, `make targets` | flat timing of both netlists in every mode at the slow and fast corners, and each level's table of utilization, insertion, skew, SLVT share and hold buffers by cause |
| `make scan-sim-fault`, `make xcheck-fault`, `make flat-timing-fault`, `make targets-fault`, `make check-floorplan-fault` | each own check on a bad input, which it must fail |

`build/` holds every result and may be a link to a cache folder.

## Open items

- The top is about three times its size estimate (reorder buffer about
  30,000 cells, port buffers and job queues most of the rest), and its
  11,853 flops leave 147 to spare in its eight chains of 1,500.
- The top misses `core_clk` by 40.7 ps at placement, in the dispatcher's
  earliest-deadline selection; this is left to repair after the clock tree.
- Neither level has a clean GDS or a full sign-off run. The committed
  detailed route of the partition takes about 48 minutes a pass and did not
  finish; its GDS comes from a route stopped after two passes (3,818 router
  violations), on which sign-off's timing group fails `port_buffers` (ten
  partition ports reach logic without a buffer) and the layout, DRC and LVS
  checks were not run. The top's clock tree stage has only run in trials
  (`runs/top_cts.rst`); the latest ended at -72.5 ps of setup with hold
  met, but with a 268 ps spread of the top's register arrivals and the
  partitions' registers about 100 ps behind the top's mean.
- The ack latency is missed on some seeds of the reset run (up to
  16.554 ns against 16.28 ns): the last decoded word of a PPDU can wait
  behind other links' words in its port buffer. Seed 30 of the same run
  sees an event ready while the partition is in reset. The bench's results
  also change between builds of the same sources, so the coverage build's
  reset run failed once and passed once (`signoff/pending`). Coverage is
  therefore not in CI yet.
- The four-state reset check deposits known values into the partitions'
  reset-handshake flops, which have no reset (`runs/own_checks.rst`).
- The bench's reset run passes on the earlier, faulty reset handshake; the
  handshake fix rests on a directed simulation (`runs/bench_integration.rst`).
- A clock-gate mutant on a test-enable pin survives at the partition, since
  no run drives `scan_en`.
- The top's early sign-off finds the partitions' `lclk` pins unclocked in
  the test modes, because sign-off reads one partition view per corner for
  every mode, and only the test view shows the link tree on `core_clk`
  there. The flow's own test-mode checks read the test view and are clean.
- The RTL is not frozen.
- If the MAC holds `m_axis_tready` low for long while MPDUs of another TID
  or beyond the window end keep arriving, the top stops granting records and
  a partition's four-record queue can overflow (an assertion reports it in
  simulation).
- The signoff lock gives the partition 52,000 planned cells and the top
  34,000, twice the requirements' 26,000 and 17,000; the size check is
  therefore looser than the requirements.

## Documents

- `doc/plan.rst`: the design plan, with floorplan, clocking and budgets
- `doc/interface.rst`: everything seen at the ports and registers
- `doc/design_review.rst`: review findings and the runs that cover them
- `doc/protocol_model.rst`: the Murphi models and what they found
- `runs/`: the run table and a record of each run that decided something
