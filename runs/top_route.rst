Top routing, first pass
=======================

Global route trial
------------------

A first global route of the top ran in a scratch copy of the flow, on the
tree database of run ``top_cts_trial`` (stage settings of ``50c6a57``:
0.25 on every layer, the tree's root nets with their double-spaced rule).
After 16 of its 50 overflow passes, about two minutes each, it was stopped.
A second session with two passes and ``-allow_congestion`` spent its passes
taking the rule off root nets one at a time::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_regs
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_dec_in.u_buffer1.g_entry\[4\].u_gate.gated_clk

A third, with the rule taken off all 596 nets first, finished and located
the overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              842303        238832           28.35%             3 /  0 / 661
    M4              836944        248389           29.68%             3 /  0 / 3387
    M6             1016868        361535           35.55%             4 /  0 / 1842
    Total          6065347       1340253           22.10%            10 /  8 / 5900

Nearly all of it lay over payload banks 3 to 7 and the channels between
them (x from 120 to 216 um, y below 60 um), on the horizontal layers. The
nets there are the banks' read data and the bits of the read word
(``u_rob.u_payload.g_bank[5].u_sram.rdata[53]``,
``u_rob.u_payload.read_word[48]``): the read word is an AND-OR of all eight
banks, so each bit gathers its eight inputs from four channels across the
row, and over a bank only M6 runs across.

With 0.15 on M4 and 0.1 on M6 and no tree rules, the same trial ended with
54 overflows (39 on M6). The flow takes those settings for this pass, caps
the global route at 15 overflow passes and lets it end with overflow. The
cause stays: the plan puts each pair's read mux in its channel, and the
flat netlist does not keep that structure.

Clock tree
----------

The stage ran on the top placed from the RTL of ``ac15bf8`` (placement:
52,908 cells, 73.8%, ``core_clk`` WNS -114.9 ps and TNS -15.3 ns at the
slow corner on estimated wires, worst path in ``u_rob.u_pages``), with the
partition's global-route views. Each SRAM clock pin now has its own BUFx8
beside the tree net it hangs from, and the tree has no non-default rules::

    SRAM u_rob.u_payload.g_bank[7].u_sram.u_ram: 284 registers at 248.5 ps (fast), buffered from delaynet_25_core_clk at 194.7 ps
    SRAM u_rob.u_desc.g_bank[3].u_sram.u_ram: 50 registers at 257.5 ps (fast), buffered from clknet_leaf_38_clk at 210.4 ps

    clock      corner group       sinks    latest  earliest    spread      mean
    core_clk   fast   all         11871     304.4     129.3     144.8     245.4
    core_clk   slow   all         11871     493.2     187.8     255.4     388.2

    u_link3/core_clk at 213.8 ps, its registers at about 507.1 ps
    u_link0/core_clk at 214.8 ps, its registers at about 508.1 ps

The SRAM buffers took the spread of the top's registers from 268.0 ps (run
``top_cts_trial``) to 255.4 ps only, so the SRAM pins were not its main
cause. The spread, 2.6 times the 100 ps between levels, was not traced in
this pass. The partitions' registers stand about 120 ps behind the top's
mean at the slow corner.

Global and detailed route
-------------------------

The global route ended with no overflow after its 15 passes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              842162        245731           29.18%             0 /  0 /  0
    M4              931676        256903           27.57%             0 /  0 /  0
    M6             1249884        355174           28.42%             0 /  0 /  0
    Total          6392954       1390252           21.75%             0 /  0 /  0

Timing on the global routes was far worse than after the tree. Before
repair the slow corner read -378.8 ps of setup and the fast corner -127.3 ps
of hold, and after repair -184.3 ps (TNS -8.2 ns) and -58.6 ps (TNS
-1.0 ns), with 2,954 hold buffers (301 um2, 3.2% of the standard-cell
area). The worst setup paths run from the decoded-data port buffers
(``u_dec_in.u_buffer0``) to the ``dw_data`` registers in front of the
partitions, across the band, where single nets took 200 to 250 ps::

     4   19.83   43.43  206.83  744.55 ^ wire15697/Y (BUFx16f_ASAP7_75t_R)
     1    0.91   28.73  252.01 1260.02 v _59214_/Y (AND2x2_ASAP7_75t_R)
                               -184.30   slack (VIOLATED)

The worst hold misses are shift hops inside those port buffers, whose gated
subtrees reach across the band: two tree stages of
``u_dec_in.u_buffer0.g_entry[4]`` took 71 ps each at the fast corner.

The detailed route's four passes (end iteration 3, as in the partition)
took 22, 21, 13 and 5 minutes and left 28,473, 5,136, 4,077 and 167
violations. The last 167 are 75 end-of-line keep-outs, 33 shorts, 23
spacing, 19 end-of-line spacing, 12 to recheck and 5 cut spacing. The
router found no antenna violation, since the kit's LEFs carry no
antenna rules. The top's GDS was streamed with the routed partition's GDS
and LEF.

Sign-off of the first full pass
-------------------------------

``signoff run signoff/mlrx_top.toml -j 8 --record --out
build/signoff/mlrx_top`` ran every check on the routed top (run
``top_signoff_first``), with the routed partition's views, LEF and GDS.
Its worst slack of each mode and corner (ns), from the slack check:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - -0.2177
     - +0.0418
     - +0.1287
     - -0.0373
     - -0.0406
     - -0.0451
   * - shift
     - +0.6867
     - +0.7406
     - +0.7638
     - -0.0373
     - -0.0406
     - -0.0451
   * - capture
     - +0.6863
     - +0.7400
     - +0.7637
     - -0.0373
     - -0.0406
     - -0.0451

The run took 74 minutes and ended ``SIGNOFF FAIL``, with 16 checks passed
(among them bench, coverage at 99.64% of lines and 99.35% of branches,
mutants at 28 of 30 and 15 of 20, equiv, rtl, power at 88.8 mW in the
workload at typical, grid and placement) and 13 failed: gatesim, structure,
crossings, macros, routing, ir, drc, lvs, slack, clocks, electrical,
constrained and levels.

The other failures:

- structure found 70 constant outputs, the reserved and type bits of the
  three job descriptors, and crossings found the reset, register-port and
  link-reset crossings unlisted. With an [[allow]] entry and four crossing
  entries, both checks passed on the same layout (run ``top_config``).
- electrical: 262 pins over the slew limit at the slow corner, the worst
  on the port buffers' scan inputs (``u_dec_in.u_buffer0.entry_link[11]``,
  749 ps) and on the clock mux's ``scan_clk`` input (728 ps), which has no
  buffer; one hold buffer over its capacitance limit (30 fF, limit 23 fF).
- clocks: 249 register clock pins over 60 ps of slew at typical (worst
  417 ps, in ``u_dec_in.u_buffer1``), and about 130 port registers more than
  47 ps from the mean arrival (worst 146 ps).
- constrained: in the shift and capture modes the partitions' ``lclk``
  pins have no clock and the ``lclkN`` ports no input delay. Sign-off reads
  one partition view per corner for every mode, and the functional view
  has ``lclk`` as a clock pin, while in the test modes the partition runs
  its link tree from ``core_clk``. The flow's own test-mode stage reads the
  test view and met hold there (+17.2 ps slow, +10.0 ps fast after the tree).
- macros: the partition's final LEF differs from the one the top was placed
  and routed with (obstructions on the threshold-voltage layers and six
  more). The top's physical stages read the partition's placed LEF.
- ir: 3.42% drop on VDD and 3.48% on VSS against 1.2%, worst at
  ``partition_clk_head`` (160.5, 62.4 um), fed from 15 M7 pin shapes.
- gatesim: 15 of 16 runs pass. The backpressure run fails on the final
  netlist from every start: its test-mode step holds ``scan_en`` high for
  16 cycles, which on the final netlist shifts the scan chains and scrambles
  the state that the run then checks. The step suits the RTL only.
- lvs: 15 shorts, routing the router's 167 open violations, and drc 26
  markers in three rules (M4.AUX.3 8, M4.S.1 14, M4.S.2 4) on the 154 of 768
  windows that the deck ran on.
- levels: the partition's own run did not pass, so no run at its level has
  judged its GDS.

Layout picture
--------------

.. image:: ../doc/images/mlrx_top_route.png

The routed top of run ``top_route_first``, drawn by
``scripts/layout_picture.py`` (``make picture-top``), with the partitions
as their abstracts.

Not done
--------

- The detailed routes of both levels stopped after four passes with open
  violations, so no level has a clean GDS.
- Flat timing ran, but without the partitions' own exceptions (see
  ``runs/own_checks.rst``).
- The register spread at the top, the partition trunk's arrival in the
  routed top (438 ps at the partition pins against 214 ps estimated after
  the tree) and the port buffers' long nets were found, not fixed.
