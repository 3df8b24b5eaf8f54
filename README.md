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

The picture shows the placed top level of run `top_queue2` (the four
partitions along the north edge, the SRAM row along the south edge), drawn
by `scripts/layout_picture.py`.

**Status: not signed off.** Both levels have been synthesized and placed;
no clock tree, routing or full sign-off run has been made, and the RTL is not
frozen.

## Targets and results

Flow runs are listed in `runs/runs.csv` with their records in `runs/`; bench
figures come from sign-off's function runs of both levels on commit
`e7b9161`.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Partition timing, `core_clk` 941 ps, slow corner, placed | WNS within 5% of the period | WNS +69.7 ps, TNS 0 | run `link_jobs20_latest` |
| Top timing, same | WNS within 5% of the period | WNS -36.8 ps, TNS -0.46 ns in func; shift +2,441 ps, capture +4,160 ps; all failures in the reorder buffer's page freeing | run `top_queue2`, commit `cbc89b9` |
| Partition size | 26,000 placed cells, `JOBS` 16 to 48 | 26,270 cells after synthesis, 25,806 placed, at `JOBS` = 20 | run `link_jobs20_latest`, `runs/jobs_sizing.rst` |
| Top size, own cells | 17,000 (estimate); sign-off bar 1.5 times its locked 34,000 | 49,025 cells after synthesis, 52,720 placed, 2.9 times the estimate | run `top_queue2` |
| Partition utilization | 58% | 58.4% | run `link_jobs20_latest` |
| Scan chains | at most 1,500 flops each, 8 per level | partition 8 chains of at most 773; top 8 chains of at most 1,482 | runs `link_jobs20_latest`, `top_queue2` |
| Ack latency, last decoded word to bitmap header | at most 16.28 ns | 13.72 ns worst in the workload | bench `+test=workload` |
| Release rate | at least 95% | 98.4% in the workload, 95.6% with 72-byte MPDUs | bench `+test=workload`, `+test=short_mpdu` |
| Bench runs | every run passes | 8 of 8 at both levels | `make ci` |
| Mutants caught | 85% of 30, 70% of 20 in control | partition passes (one survivor); top 25 of 30, open | `make ci` |
| Hold buffers, insertion, skew, SLVT share, IR drop, DRC, LVS | the customer requirements, targets | not measured: no clock tree or routing yet | |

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

`build/` holds every result and may be a link to a cache folder.

## Open items

- The top is about three times its size estimate (reorder buffer about
  30,000 cells, port buffers and job queues most of the rest), and its
  11,853 flops leave 147 to spare in its eight chains of 1,500.
- The top misses `core_clk` by 36.8 ps at placement, on the page-freeing
  decision of the reorder buffer; this is left to repair after the clock
  tree.
- The top's benches miss one mutant of the bar (`signoff/pending`).
- The bench's reset run passes on the earlier, faulty reset handshake; the
  handshake fix rests on a directed simulation (`runs/bench_integration.rst`).
- A clock-gate mutant on a test-enable pin survives at the partition, since
  no run drives `scan_en`.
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
