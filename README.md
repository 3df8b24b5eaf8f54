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

The picture shows the placed top level of run `top_placement` (partitions
along the north edge, SRAM row along the south edge); it is drawn by
`scripts/layout_picture.py`.

**Status: not signed off.** The design is placed at both levels, not yet
clock-tree built, routed or run through the full sign-off. The RTL is not
frozen.

## Targets and results

Figures come from the runs named, on the commit that carries this README;
`runs/runs.csv` lists every run.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| `core_clk` period | 941 ps | placed WNS, slow corner: partition LINK_WNS, top TOP_WNS | runs `link_jobs20`, `TOP_RUN` |
| Partition size | 26,000 placed cells, `JOBS` 16 to 48 | LINK_CELLS placed cells at `JOBS` = 20 | run `link_jobs20`, `runs/jobs_sizing.rst` |
| Top size, own cells | 17,000 (estimate) | TOP_CELLS placed cells | run `TOP_RUN` |
| Partition utilization | 58% | LINK_UTIL | run `link_jobs20` |
| Ack latency, last decoded word to bitmap header | at most 16.28 ns | ACK_NS ns worst in the workload | bench `+test=workload` |
| Release rate | at least 95% | RELEASE_PCT% in the workload | bench `+test=workload` |
| Bench | every run passes | BENCH_STATUS | `make ci` |
| Hold buffers, insertion, skew, SLVT share, IR drop, DRC, LVS | requirements section 6 | not measured yet: no clock tree or routing | |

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

## Documents

- `doc/plan.rst`: the design plan, with floorplan, clocking and budgets
- `doc/interface.rst`: everything seen at the ports and registers
- `doc/design_review.rst`: review findings and the runs that cover them
- `doc/protocol_model.rst`: the Murphi models and what they found
- `runs/`: the run table and a record of each run that decided something
