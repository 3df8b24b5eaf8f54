Link partition clock tree and routing
=====================================

These runs took the placed ``mlrx_link`` of run ``link_jobs20_latest``
through the clock tree, routing and finishing, timed and repaired at the
slow and fast corners together, with clock wires estimated on M5 and the HB
delay cells freed for hold repair. The current run is ``link_cts_balanced``
(commit ``afa86e6``), whose shortened detailed route and finishing are run
``link_final_balanced_drt1``. Its tree stage started from the placement of
``link_jobs20_latest``, which was made under the earlier functional
constraints (see the last section).

Clock tree
----------

The tree is built in the functional mode, with the link tree rooted at the
output of the link clock mux (``u_lclk_mux.u_mux/Y``). A first tree built
as the test modes clock the partition, with the mux passing the
``core_clk`` pin, was balanced to the branch through the mux and took
451 ps of insertion at the slow corner, over the 350 ps of the plan.

The functional mode stops ``core_clk`` at the mux, so the builder sees no
tree behind the mux's ``B1`` input and delays it to the core registers.
The first routed run (``link_cts``) took ``B1`` off that chain onto the
first shared net up the tree, which left three misses against the plan:

- In the test modes the link tree followed the core tree by 140 ps at the
  slow corner and 77 ps at the fast one, against 20 ps.
- The ``lclk`` registers' mean arrivals spread over 102 ps at the slow
  corner, against 80 ps.
- Hold buffers took 454 um2 after repair at global route, 8.7% of the
  standard-cell area, against 8%.

Diagnosis
---------

The mean arrival of each clock gate's registers, in the functional mode at
the slow corner, showed where the ``lclk`` spread came from. The 50
ungated registers of the link tree arrive about 90 ps before its gated
ones, while the core tree's ungated registers sit at its mean::

    lclk       mux (ungated)                                     50 mean  145.8
    lclk       u_ingress.u_hold_gate.u_icg                       64 mean  234.5
    lclk       u_ingress.u_event_fifo.g_entry\[3\].u_entry_gate  64 mean  245.9
    core_clk   port (ungated)                                   423 mean  265.9

``B1`` sat on the twelfth buffer of the delay chain that the builder put
in front of the core tree's clock gates, at 189 ps at the slow corner.
Less the link tree's own 227 ps from the mux input, the link tree had to
start about 38 ps after the ``core_clk`` pin to be level with the core
tree. Only the port net arrives that early. Trials on the tree database,
with the link tree already balanced, gave these ``B1`` arrivals (slow
corner, functional mode, ps):

.. list-table::
   :header-rows: 1

   * - ``B1`` driven by
     - ``B1`` arrival
     - ``core_clk`` mean
     - link tree behind core tree, estimated
   * - BUFx4 at the port
     - 107.0
     - 267.2
     - +69
   * - BUFx12 at the port
     - 87.5
     - 268.0
     - +48
   * - BUFx12 50 um up
     - 81.7
     - 268.9
     - +44
   * - the port net itself
     - 54.6
     - 292.8
     - -9

The port net also loads the partition's ``core_clk`` driver with about
110 um of wire, which delays the whole core tree by 25 ps. The test modes
then measured +5 ps at the slow corner, so the estimate from the
functional mode is about 8 ps early.

Of the 6,153 shift hops in the chains stitched at placement, 4,489 joined
flops of different clock gates, and they carried 3,562 of the 4,392 hold
buffers after the tree stage (364 of 448 um2). The 1,664 hops inside one
gate carried 10. A shift hop is timed for hold in every mode, because the
flow leaves ``scan_en`` free, and the gated subtrees' means differ by up to
60 ps.

Fixes
-----

The tree stage now makes three changes, each in its own step:

- Before the tree, each chain is restitched so that the flops of one clock
  gate follow each other in their snake order. The chains keep their flops,
  lengths and last flops; 306 hops cross between gates.
- After the tree, ``B1`` hangs on the ``core_clk`` port net.
- The ungated branch of the link tree is delayed one BUFx4 at a time until
  its mean arrival at the slow corner is within half a buffer of the gated
  registers'. Four buffers were inserted::

      Clock root u_lclk_mux.u_mux/Y: ungated registers 89.6 ps early at slow after 0 buffers
      Clock root u_lclk_mux.u_mux/Y: ungated registers 16.0 ps early at slow after 3 buffers
      Clock root u_lclk_mux.u_mux/Y: ungated registers -8.1 ps early at slow after 4 buffers

The link-side scan ports (``scan_in[7]`` and ``scan_out[7]``) now take the
south budget of 470 ps against ``lclk`` in the functional mode instead of
against ``core_clk``. Their chain holds the link-side flops, which ``lclk``
clocks in that mode. Against ``core_clk`` they were crossings, bounded by
one ``core_clk`` cycle less the reference register's latency, and
``scan_in[7]`` was the worst path at global route (-165 ps). The ports
carry no data in the functional mode, and the shift mode times them
against ``scan_clk``.

Results
-------

Figures from the stage reports of run ``link_cts`` (before) and
``link_cts_balanced`` (after), in ps and at the tree stage unless the row
says otherwise. The test-mode figure is the link tree's mean arrival less
that of the other registers, in the capture-mode tree report.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before, slow
     - Before, fast
     - After, slow
     - After, fast
   * - ``core_clk`` insertion, func
     - 312.3
     - 175.7
     - 341.8
     - 191.6
   * - ``core_clk`` spread of the registers' mean arrivals, func
     - 61.5
     - 35.4
     - 61.6
     - 35.4
   * - ``lclk`` insertion, func
     - 266.4
     - 144.8
     - 261.9
     - 144.9
   * - ``lclk`` spread, func
     - 102.2
     - 56.2
     - 12.6
     - 9.9
   * - link tree behind core tree, test modes
     - +140.1
     - +76.5
     - +5.1
     - -1.6
   * - setup WNS at global route, before repair
     - -165.1
     - 140.7
     - +4.6
     - 290.0
   * - setup WNS at global route, after repair
     - +3.6
     - 221.9
     - +11.4
     - 290.0

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - hold buffers after the tree stage (both modes)
     - 4,392 cells, 448.2 um2, 8.6%
     - 531 cells, 54.2 um2, 1.1%
   * - hold buffers after repair at global route
     - 4,445 cells, 454 um2, 8.7%
     - 575 cells, 58.7 um2, 1.2%
   * - test-mode hold repair
     - 438 buffers
     - 39 buffers
   * - cells after repair at global route
     - 31,761
     - 27,876
   * - utilization after repair at global route
     - 67.8%
     - 62.7%
   * - global route usage of the derated resources
     - 44.6%
     - 39.8%, no overflow

The ``core_clk`` insertion rose by 30 ps at the slow corner because of
the mux input's wire on the port net, and is 8 ps under the 350 ps of the
plan at this stage.

Detailed routing
----------------

Detailed routing is the slowest stage. On the database of ``link_cts``
its first pass took 40 min 43 s (4 h 34 min of CPU on 8 threads) and
ended at 18,636 violations. On that of ``link_cts_balanced`` it took
32 min 34 s and ended at 15,832, most of them end-of-line keep-outs on M2
and spacing on M3::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
    Metal Spacing      244      0    342      0   1810      0    265      0    120
    Short                0      2   1322     54    743     30    225      9     71
    eolKeepOut           0      0   4404      0    837      0    560      0     15

The next two passes of the router rip up every net again, and the second
pass was on course for about 48 minutes, so the full route with its 64
passes did not fit the time of this run. The database that the finishing
stage, the views and sign-off read here therefore comes from the routing
stage run with ``-droute_end_iter 1`` (the first two passes) instead of 64,
as run ``link_final_balanced_drt1``. It is not the committed flow's result
and carries the router's open violations. Global routing left M3 at 60% of
its derated resources and M4 and M5 at 21% and 24%, so a higher layer
adjustment on M2 and M3 is the first thing to try against the router's
time.

Routed figures
--------------

The picture of this run was replaced by that of run ``link_route_first``
(last section).

After two passes the route had 3,818 open violations (``route_drc.rpt``)
and no antenna violation, since the kit's LEFs carry no antenna rules. The
finishing stage filled the rows and wrote ``final.odb``, ``final.def``,
``final.v`` and ``final.gds`` in 92 s. With parasitics extracted by
OpenRCX, one corner to a session, the tree of ``link_final_balanced_drt1``
read (ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - slow
     - fast
   * - ``core_clk`` insertion, func
     - 214.9
     - 126.4
   * - ``core_clk`` spread, func
     - 42.2
     - 28.4
   * - ``lclk`` insertion, func
     - 221.3
     - 126.4
   * - ``lclk`` spread, func
     - 18.8
     - 13.2
   * - link tree behind core tree, capture
     - +10.3
     - +2.9

These tree figures come from a plain OpenSTA session on ``final.odb``. Its
slack disagreed with sign-off's: it read hold misses of up to 62 ps on the
scan inputs (``scan_in[6]`` to ``u_block_ack.u_bitmap_fifo.u_wr_gray_sync.d[0]``,
-42.3 ps at the fast corner), where sign-off's own extraction and timing
found none. The difference was not traced, so only sign-off's slack is
given below.

Sign-off
--------

Sign-off of timing (``signoff run signoff/mlrx_link.toml --only timing -j 4
--out build/signoff/link_backend_timing``) on ``link_final_balanced_drt1``
gave these worst slacks from its reports (ps). Its slack check passed all
45 items:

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
     - +5.3
     - +235.1
     - +296.9
     - +18.7
     - +16.7
     - +7.6
   * - shift
     - +915.1
     - +923.5
     - +927.0
     - +14.6
     - +16.7
     - +3.8
   * - capture
     - +915.1
     - +923.5
     - +927.0
     - +14.6
     - +16.7
     - +3.8

The partition's LEF and its six Liberty views (the commands of ``make
views-link-final``, one session for each corner and view) were written from ``final.odb`` into
``build/mlrx_link/final`` in 271 s.

The electrical check failed one item::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 10 ports meet logic with no buffer or pad between: cfg_req, dw_valid, lnk_rst_n, scan_in[5], scan_in[6] and 5 more

The partition takes no port buffers (its placement settings), so this
stands against that choice. The remaining timing checks (clocks, sdc,
constrained, exceptions) had not finished at the time of this record, and
the layout group was not started, since its routing check must fail on the
router's open violations.

Not checked
-----------

- No detailed route of this partition has run to the end, so there is no
  DRC-clean ``route.odb``. The committed ``make link-route`` with its 64
  passes has not been run on the current tree.
- The stage scripts of this run were called directly, from the tree stage
  on, with the commands of the make file. The constraint and scan-order
  changes are inputs of every stage from the floorplan, so ``make
  link-final`` reruns the placement first. ``make top`` did rebuild this
  placement under the new constraints during the run. Its scan chains and
  netlist, as traced by the scan-chain script, equal those of the placement
  that this run started from. The rebuilt placement's cell positions were
  not compared.
- The restitched chains were traced (8 chains, 6,161 flops, every flop on
  a chain), but the scan shift simulation has not run on the final
  netlist.
- The drc and lvs decks and the layout group of sign-off (placement,
  routing, antenna, power, IR drop) have not run, since the route is not
  clean.
- The ``core_clk`` insertion of 342 ps at the slow corner assumes the SDC's
  BUFx4 driver on the port. At the top the port is driven by the top's
  trunk, and the figure there has not been measured.

Committed route, first full pass
--------------------------------

Run ``link_route_first`` is the committed flow of ``618f3e0`` from synthesis
to GDS. Two changes came from the records above:

- The ports are buffered (placement setting ``buffer_ports``), since
  sign-off's electrical check found ten ports meeting logic unbuffered.
- Global routing keeps 0.45 of M2 and 0.4 of M3, and 0.15 of M4 and M5,
  in place of 0.25 on every layer. With 0.25, M2 and M3 carried 49% and 60%
  of their tracks and M4 and M5 only 21% and 24%, while four in five of the
  router's violations lay on M2 and M3.

The global route moved wire from M2 and M3 to M4 and M5 (demand in global
routing cells)::

    Layer   demand, 0.25 everywhere   demand, this run
    M2             89,868                  71,781
    M3            159,346                 136,733
    M4             44,092                  67,922
    M5             46,440                  72,392

The detailed router was only a little better off for it. Its passes took
32, 52, 44 and 31 minutes on eight threads and left these violation counts:

.. list-table::
   :header-rows: 1

   * - Pass
     - ``link_final_balanced_drt1``
     - ``link_route_first``
   * - 0
     - 15,832
     - 14,236
   * - 1
     - 3,818
     - 3,434
   * - 2
     - not run
     - 2,823
   * - 3
     - not run
     - 185

The flow's setting of three passes (``-droute_end_iter 3``) counts from
pass 0, so four passes ran. The fourth removed nine in ten of what was left, so one or two more
passes would likely have cleaned the route. The 185 left are 78
end-of-line keep-outs, 56 spacing, 24 shorts, 13 end-of-line spacing, 7 cut
spacing and 7 to recheck, and the router found no antenna violation.

Sign-off of the first full pass
-------------------------------

``signoff run signoff/mlrx_link.toml -j 6 --record --out
build/signoff/mlrx_link`` ran every check on the routed partition (run
``link_signoff_first``, 32 minutes) and ended ``SIGNOFF FAIL``, with 18
checks passed and eight failed: gatesim, equiv, rtl, structure, crossings,
routing, drc and lvs. Its figures went into ``runs/signoff.csv``.

Slack passed all 45 items. The worst slack of each mode and corner (ns):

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
     - +0.0098
     - +0.1693
     - +0.2403
     - +0.0143
     - +0.0085
     - +0.0033
   * - shift
     - +0.8956
     - +0.9093
     - +0.9162
     - +0.0137
     - +0.0080
     - +0.0027
   * - capture
     - +0.8956
     - +0.9093
     - +0.9162
     - +0.0137
     - +0.0080
     - +0.0027

The electrical check now passes all 19 items with the port buffers, and
clocks, sdc, constrained, exceptions, power (2.62 mW in the workload at
typical) and IR drop (0.089% on VDD, 0.097% on VSS, against 0.8%) passed.

The failures, and what followed:

- equiv and rtl compared the scan flops, which the RTL lacks, and
  structure found ``jd_slot[5]`` constant (six slot bits for up to 48 slots,
  20 in use) and ``cfg_wdata[31:6]`` unread. crossings found 1,575
  crossings with no entry. The configuration now lists the scan insertion,
  those ports with their reasons and six crossing entries (the reset
  handshake, the Gray pointers, the link reset and the two FIFOs' words).
  structure, equiv and crossings then passed all their 21 items on the same
  layout (run ``link_config``).
- routing, drc and lvs fail on the router's 185 open violations: 22
  shorts, of which lvs counts 8 between nets, and 11 DRC markers in five
  rules on the 36 of 84 windows that the deck ran on.
- gatesim failed all 16 runs, on the synthesized and the final netlist
  alike, at time 0 of each run::

      [0] %Error: mlrx_rob_window.sv:393: Assertion failed in mlrx_tb.dut.u_rob.u_window: 'assert' failed.

  The assertion in the top's reorder window is disabled only while its
  synchronized reset is low, and that reset's flops start at random in
  gatesim, so it is checked before the first reset. This is a fault of the
  assertion, not of either netlist; it needs an RTL change that keeps the
  check off until the first reset, which was not made in this pass.

Layout picture
--------------

.. image:: ../doc/images/mlrx_link_route.png

The routed partition of run ``link_route_first``, drawn by
``scripts/layout_picture.py`` (``make picture-link``).

Second route, to zero violations
--------------------------------

Run ``link_route_second`` built the partition from the RTL of ``ff961a6``
(the eight-entry record queue and its ``dw_ready``, 26,599 cells and 6,349
flops after synthesis) with the flow of ``dad5e24`` at eight threads, while
other runs shared the machine. Three things changed from the first route:

- The detailed route may run 20 passes. The first route's fourth pass had
  removed 2,638 of 2,823 violations, so the limit of four passes, not the
  layout, had stopped it.
- The core margin is two rows (0.54 um) in place of four, which keeps the
  grown partition inside the specification's outline of 8,260 um2: the die
  is 68.688 x 117.720 um, 8,086 um2 (the first route's was 8,130 um2).
- The top reads this route's views; nothing of the partition's own
  placement, tree or global route settings changed, so the pin access and
  density of the first route stand. Its violation map had put most of the
  open violations at M2 end-of-line keep-outs and M3 spacing around the M5
  straps' via stacks in the middle of the core; a denser partition grid
  was not tried, because the 2.7 um straps hold the drop near 0.1% against
  the 0.5% share.

The detailed route converged to zero in thirteen passes and 3 h 28 min::

    pass      0      1      2     3    4    5    6    7    8    9   10   11   12
    left  14407   3491   2704   239   40   20   19   14    2    2    1    1    0

    Routing: 0 violations, 0 antenna violations

The first four passes took 41, 55, 44 and 34 minutes, the rest under nine
minutes each.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless noted, estimated wires)
     - ``link_route_first``
     - ``link_route_second``
   * - die
     - 69.066 x 117.720 um
     - 68.688 x 117.720 um
   * - utilization placed, routed
     - 58.9%, 63.1%
     - 58.9%, 63.2%
   * - cells placed, after the global route repair
     - 26,327, 28,363
     - 26,650, 28,803
   * - setup after the global route repair, slow
     - +14.2 ps
     - +11.9 ps
   * - hold after the global route repair (worst corner)
     - +9.4 ps
     - +10.0 ps
   * - hold buffers
     - 534 (54.4 um2)
     - 617 (62.9 um2)
   * - detailed route
     - 185 violations after four passes
     - 0 after thirteen passes

Sign-off of the second route
----------------------------

Run ``link_signoff_second`` (``signoff run`` in full on the route above)
passed routing, DRC (no marker outside the rules that stock blocks break),
LVS, IR drop (0.137%) and every other check but two:

- slack: func setup at SS missed by 11.6 ps on one endpoint of 12,803::

      fail setup/func/SS: -0.011586 ns (at least 0), score_sn[7]$_SDFF_PP0_/QN to rec_verdict[1]$_SDFF_PN0_/D

  The global route's repair had left it at +11.9 ps on estimated wires.
- gatesim: 15 of 16 items; the backpressure run fails on the final netlist
  (``signoff/pending``).

The scripted ECO stage (``flow/eco.tcl``) then ran on the routed database:
it extracted the wires, read the SPEF into each corner, and swapped the
slowest cell of the worst path to its SLVT flavour until setup met 5 ps::

    ECO: setup WNS before -11.6 ps
    ECO: score_sn\[6\]$_SDFF_PP0_ SDFHx4_ASAP7_75t_L -> SDFHx4_ASAP7_75t_SL
    ECO: score_sn\[7\]$_SDFF_PP0_ SDFHx4_ASAP7_75t_L -> SDFHx4_ASAP7_75t_SL
    ECO: score_sn\[9\]$_SDFF_PP0_ SDFHx3_ASAP7_75t_L -> SDFHx3_ASAP7_75t_SL
    ECO: 3 cells swapped, setup WNS 7.3 ps, hold WNS 5.9 ps

Its first version wrote the extracted database itself, and the GDS streamed
from it lacked seven M2 wires of the database (sign-off's LVS ``gds/wires``
item failed); extraction rewrites the wires that it reads. The swaps are
now applied in a second session to the routed database as it was read. The
resizer's own threshold-voltage swap was tried first and crashed on the
routed database (in the global router's callback, without global routes).

Run ``link_signoff_eco`` on the finished ECO database ended
``SIGNOFF OPEN``: 26 checks passed and gatesim is the one pending item.

.. list-table::
   :header-rows: 1

   * - Figure (run ``link_signoff_eco``)
     - SS
     - TT
     - FF
   * - func setup, hold
     - +7.3, +18.4 ps
     - +148.4, +12.3 ps
     - +223.5, +5.9 ps
   * - shift and capture setup, hold
     - +889.7, +17.4 ps
     - +905.5, +11.3 ps
     - +913.5, +5.5 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - ``link_signoff_first``
     - ``link_signoff_eco``
   * - router violations, DRC markers, LVS shorts
     - 185, 11, 8
     - 0, 0, 0
   * - core_clk insertion and skew (targets table, SS)
     - 322.4, 64.3 ps
     - 323.8, 59.3 ps
   * - lclk insertion and skew
     - 247.7, 12.6 ps
     - 248.3, 14.3 ps
   * - capture: link tree's latest register against the partition's
     - 26.5 ps ahead
     - 26.1 ps ahead (297.7 against 323.8 ps)
   * - hold buffers (share of cell area)
     - 534 (1.12%)
     - 617 (1.27%: crossing 12, scan chain 262, other 343)
   * - SLVT share
     - 8.36%
     - 8.59%
   * - IR drop, power
     - 0.097%, 2.62 mW
     - 0.137%, 2.67 mW
   * - die, utilization
     - 8,130 um2, 63.1%
     - 8,086 um2, 63.2%

The scan shift simulation passes on the final netlist (8 chains, 6,349
flops), and the layout picture was redrawn from it.

Layout picture of the second route
----------------------------------

.. image:: ../doc/images/mlrx_link_route.png

The routed partition of run ``link_route_second``, drawn by
``scripts/layout_picture.py`` (``make picture-link``).

Gate-level simulation and the passing sign-off
----------------------------------------------

In ``link_signoff_eco`` the backpressure run failed on the final netlist
from every start:

.. code-block:: text

   [12265.000 ns] shift: filling link 0's event FIFO with the job ports held
   [13170000] %Error: mlrx_rob_intake.sv:132: Assertion failed in mlrx_tb.dut.u_rob.u_intake.g_check[2]

A probe build of the same netlist showed ``scan_en`` rising at 12,925 ns,
so the assertion fired 245 ns into the scan shift. The partition's
``pd_valid`` flop sits on a chain, and during the shift it took the
previous chain flop's value: it rose at 13,160 ns with its functional D at
0 and no grant outstanding, and the top's intake, which is RTL without
chains in this simulation, took the record into a full queue. The
synthesized netlist has no chains, so it passed. The bench now turns
assertions off for the shift and, where a level has chains, until the next
core reset (``168ecb6``). On the final netlist the run passes from seeds 1
to 3 and from all ones; on the RTL all nine runs pass and checking resumes
right after the shift. A broken intake ready (``pd_ready`` without the
count) still fires the assertion after the shift, on the RTL and on the
netlist.

The full sign-off of the same GDS then ended ``SIGNOFF PASS`` (28 checks;
frozen, macros, antenna, rebuilt, levels and faults not applicable), with
the figures of ``link_signoff_eco`` above: run ``link_signoff_pass``.

Rebuild on a new machine
------------------------

The build folder did not survive a change of machine, so the partition was
rebuilt by ``make link-final`` from the same inputs (RTL of ``ff961a6``,
flow of ``569f974``, which no commit since has changed for the partition)
on eight pinned threads in about 3 h 35 min, of which the detailed route
took 3 h 6 min and went to zero violations (14,407 after its first pass,
then 3,491 and 2,704). The ECO stage made the same three swaps with
the same figures (setup WNS 7.3 ps, hold WNS 5.9 ps). Its full sign-off run,
``link_signoff_rebuilt`` (``signoff run signoff/mlrx_link.toml -j 4``, about
an hour beside other runs), ended::

   SIGNOFF PASS mlrx_link: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with the figures of ``link_signoff_pass`` to the last digit: setup slack
7.319 ps, hold slack 5.542 ps, 4,947.6 um2 of cells, 206,400 um of wire,
2.6663 mW, 26,599 cells after synthesis.

Build of the delimiter and reset-handshake mends
------------------------------------------------

The partition was built from a clean clone of ``fed0e63`` (IEEE 802.11
delimiters, the reset handshake that reaches a cleared link side from any
power-up state) by ``make link link-final`` on cores 0 to 7, beside a CI
run: run ``link_route_delim``, in 1 h 41 min, of which the detailed route
took 73 min (14,201 violations after its first pass, then 3,429, 2,945 and
zero after seven stubborn-tile passes). Synthesis gave 26,724 cells and
6,360 flops (26,599 and 6,349 before), and the floorplan, which sizes the
core for 58% at placement, made the die one site wider, 68.796 x
118.260 um.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow
     - Hold WNS, fast
     - Cells
   * - placement
     - +81.1 ps
     - +9.5 ps (slow)
     - 26,711
   * - clock tree
     - +14.6 ps
     - +10.0 ps
     - 28,809
   * - global route, after repair
     - +10.1 ps (-26.1 ps before)
     - +10.0 ps
     - 28,905
   * - routed, extracted, after the ECO (2 swaps)
     - +5.7 ps
     - +8.0 ps
     - 28,905

The first sign-off run failed two checks. ``crossings`` named the echo of
the core side's link reset by its flop, ``u_reset.link_reset_at_link_n``,
where the settings had the synchronizer's stage name::

   fail unlisted/func: 1 crossings with no [[crossing]] entry: u_reset.link_reset_at_link_n (lclk) to u_reset.u_link_reset_echo_sync.stage1 (core_clk)

and ``record`` found the figures moved (power 2.564 against 2.666 mW,
312 excepted endpoints against 308). With the name mended, the run with
``--record`` (``link_signoff_delim``) ended::

   SIGNOFF PASS mlrx_link: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

Func setup +5.7, +206.5 and +267.4 ps and hold +28.1, +16.2 and +8.0 ps
(SS, TT, FF); shift and capture hold +6.8 ps at FF; port skew 25.0 ps
(``core_clk``) and 10.6 ps (``lclk``); IR drop 0.117%; 2.564 mW. The
targets table gives ``core_clk`` 296.6 ps and 42.4 ps of skew, ``lclk``
251.7 ps and 16.4 ps, SLVT 7.93%, and utilization 63.0%, over the
specification's 58% (listed in ``signoff/pending``). The scan shift
simulation passes on the final netlist (8 chains, 6,360 flops).
