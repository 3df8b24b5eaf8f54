Top closure, causes and first trials
====================================

The first full pass (runs ``top_route_first`` and ``top_signoff_first``)
left the top with setup -217.7 ps and hold -45.1 ps, its registers spread
over 200.2 ps with the latest at 603.6 ps, 262 pins over the slew limit and
3.42% of static IR drop. This record traces each class to its cause in that
pass's reports and database, and gives the trials built on them. The
trials ran in a scratch copy of the flow with the routed views of the
partition of ``link_route_first``, at six threads; none of them is a flow
result.

Partition pins at 438 ps
------------------------

The targets table gave the partitions' ``core_clk`` pins 438.2 ps at the
slow corner. Sign-off's own paths give 186 ps::

    0.0928 ^ partition_clk_head/Y (BUFx12_ASAP7_75t_SL)
    0.1855 ^ u_link1_clk_tap/Y (BUFx12_ASAP7_75t_SL)
    0.1859 ^ u_link1/core_clk (mlrx_link)

The table read the partition's placed timing view, whose ``core_clk`` pin
carries every register clock pin of the unbuilt tree, 381.9 fF, against
2.8 fF in the routed view, so the tap buffers drove 0.4 pF in the table
alone. The trunk itself is as built. Every stage of the top, and the table,
now reads the routed partition's views.

Top registers late and spread
-----------------------------

The tree builder took the 279 clock gates as macros with an insertion delay
of their own (their gated trees) and built them a tree of their own beside
the 3,254 ungated registers::

    [INFO CTS-0011]  Clock net "clk" for macros has 279 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 3254 sinks.
    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 235.4 um.

Clusters of gates up to 235 um across hang on long leaf wires, and the
builder then balanced the two trees by putting five delay buffers, 103.5 ps,
at the root of the ungated registers' tree (``delaybuf_59`` to
``delaybuf_63``) and three on the gates' tree. Every ungated register
therefore starts about 100 ps late: the hold misses at the fast corner are
paths from partition outputs, launched at 186 ps plus the partition's
clock-to-output, into top registers clocked at 459 ps at the slow corner.
The gates are now clustered by region (at most 40 um across, twelve to a
cluster).

Setup on the decoded-data port buffers
--------------------------------------

The worst path, ``u_dec_in.u_buffer0.rd[5]`` to ``dw_data[204]`` (-217.7 ps),
spends 218 ps on one wire and 115 ps in a hold buffer, and its launch clock
is 55 ps later than its capture clock. Its cells stand far apart::

    wire15698   (117.0, 14.6)      wire15697   (160.1, 69.1)
    place11506  (214.7, 27.0)      _56985_     (215.4, 32.7)
    place8958   (213.0, 85.3)      _58730_     (167.5, 107.2)

The 1,088 registers of buffer 0 were placed from x 110 to 222 um and y 3 to
55 um, in the payload pairs' channels next to the south pins, and those of
buffer 1 in the other channels and the south-east corner, so the read words
ran about 300 um to the partitions. The buffers' registers are now fenced
into a strip at the foot of the logic band, and each payload pair's muxes
into its own channel.

Slew
----

``test_mode`` drove the clock mux's select (``u_core_clk_mux.u_mux/B2``,
728 ps) and the four partitions unbuffered, because the flow's port
buffering and repair skip a net that case analysis holds constant. The
placement stage now leaves ``test_mode`` free, as it did ``scan_en``.

IR drop
-------

The top's M5 and M6 straps stood 10.8 um apart and its M7 straps 21.6 um,
against 2.7 um for the partition's M5 straps, while the logic band draws
most of the top's 88.8 mW. The grid now has M5 at 2.7 um, M6 at 5.4 um and
M7 at 10.8 um. The power grid analyser of the flow, at its default
activity and with its own source model, compared the first pass's placed
top with the placed top of trial 3 below, which has the new grid. Its
figures are far from sign-off's (other activity, other sources), so only
the ratio per milliwatt is read:

.. list-table::
   :header-rows: 1

   * - ``VDD``, flow's analyser, placed
     - power
     - average drop
     - worst drop
     - average per mW
   * - first pass grid (``top_route_first``)
     - 213 mW
     - 21.9 mV
     - 472 mV
     - 0.103 mV
   * - new grid (trial 3)
     - 424 mW
     - 6.2 mV
     - 112 mV
     - 0.015 mV

The average drop per milliwatt fell about seven times, and the worst about
eight. Scaled so, sign-off's 3.42% would become about 0.5%, under the 1.5%
share, but that is an estimate until sign-off reads a routed top.

Trial 1, band region
--------------------

The first trial held every register of ``mlrx_dec_in`` in a region over the
whole logic band. The global placer keeps a region's group inside it and
every other cell out of it, so the rest of the band's logic was pushed into
the SRAM row and over the partitions, and detailed placement failed::

    [INFO DPL-0034] Detailed placement failed on the following 58 instances:
    [ERROR DPL-0036] Detailed placement failed.

The fence is therefore a strip sized for the buffers' registers alone
(886.6 um2 in 140 x 9.18 um at the foot of the band).

Trial 2, fences for the port buffers and the payload pairs
----------------------------------------------------------

The second trial built the top from the RTL of ``1dcab80`` (record
back-pressure, payload pairs in modules of their own) with the flow of
``15cd2d1``: the decoded-data buffers' 2,438 registers fenced into a strip
at the foot of the band (886.6 um2 in 140 x 9.18 um at 70% density), each
payload pair's 720 cells fenced into its channel, and the clock gates
clustered twelve at a time within 40 um.

Detailed placement could not legalize the fenced database:

.. list-table::
   :header-rows: 1

   * - Setting
     - Detailed placement
   * - strip at 70% density, padding one site
     - ``DPL-0017`` cannot place ``u_dec_in.u_buffer1.entry_data[382]``
   * - strip at 50%, padding one site
     - crashed (segmentation fault in ``dpl::PlacementDRC::checkPadding``)
   * - strip at 50%, no padding
     - ``DPL-0036``, 986 cells not placed, nearly all repair and port
       buffers that the fences kept out
   * - strip at 50%, padding one site, fences taken off before legalizing
     - legal, max displacement 68.4 um

With the fences taken off before legalizing, the placed top missed setup by
far more than the first pass did, on the reorder buffer's page chain, whose
registers the emptied channels had pushed apart:

.. list-table::
   :header-rows: 1

   * - Figure, slow corner, after placement
     - ``top_route_first``
     - Trial 2
   * - WNS, TNS
     - -114.9 ps, -15.3 ns
     - -520.4 ps, -138.7 ns
   * - worst path
     - ``u_rob.u_pages.turn_q[0]`` to ``turn_q[1]``, depth 20
     - ``u_rob.chain_page[1]`` to ``chain_page[2]``, depth 22
   * - cells, utilization
     - 52,908, 73.8%
     - 55,245, 74.4%

The clock tree built on it, with the gates in 30 clusters, came out later
and more spread than the first pass's at the same stage (all 11,871 clock
sinks, macros included, slow corner):

.. list-table::
   :header-rows: 1

   * - Tree
     - latest
     - earliest
     - spread
   * - ``top_route_first``, gates four to a cluster up to 235 um
     - 493.2 ps
     - 187.8 ps
     - 255.4 ps
   * - Trial 2, gates twelve to a cluster within 40 um
     - 585.9 ps
     - 202.9 ps
     - 332.5 ps

The trial was stopped in the tree stage's setup repair, which had reached
-314 ps after 70 passes. The flow keeps the fence strip for the port
buffers' registers and takes the fences off before legalizing, and drops
the pair fences and the gates' clustering setting.

Trial 3, the port buffers' strip alone
--------------------------------------

The third trial kept only the strip fence for the decoded-data buffers'
registers (at 50% density), took it off before legalizing, and left the
gates' clustering to the tree builder. After placement every ``dw_data``
register met setup, the worst by +130.8 ps (the first pass's worst path
ended there at -217.7 ps after routing), and the failing endpoints fell
from the first pass's TNS of -15.3 ns to -4.7 ns. What is left is the page
chain's turn logic in ``u_rob.u_pages``, 60 endpoints:

.. list-table::
   :header-rows: 1

   * - Figure, slow corner, after placement
     - ``top_route_first``
     - Trial 3
   * - WNS, TNS
     - -114.9 ps, -15.3 ns
     - -260.5 ps, -4.7 ns
   * - worst path
     - ``u_rob.u_pages.turn_q[0]`` to ``turn_q[1]``, depth 20
     - ``u_rob.u_pages.turn_q[1]`` to itself, depth 21
   * - ``dw_data`` endpoints failing
     - not measured at this stage
     - 0 (worst +130.8 ps)
   * - cells, utilization
     - 52,908, 73.8%
     - 53,453, 74.0%

Its tree, with the builder's own clustering of the gates, reached 472.1 ps
latest and 227.0 ps of spread over all clock sinks at the slow corner,
against 493.2 ps and 255.4 ps in the first pass at the same stage. After
the tree stage's setup and hold repair it stood closer to closure than the
first pass at the same stage:

.. list-table::
   :header-rows: 1

   * - After the tree stage, estimated wires
     - ``top_route_first``
     - Trial 3
   * - setup WNS, TNS (slow)
     - -87.4 ps, -2,685.8 ps
     - -32.2 ps, -611.3 ps
   * - setup WNS (fast)
     - not recorded
     - +61.2 ps
   * - hold WNS (slow, fast)
     - +2.5 ps (worst of both)
     - +12.4 ps, +7.0 ps
   * - hold buffers
     - 2,375, 242 um2
     - 2,001, 204.2 um2 (2.2% of 9,396 um2)
   * - utilization
     - not recorded
     - 75.1%

The stage then stopped at its last report, which reads the partition's own
tree report from the partition's build folder, absent in the scratch copy,
so no database of this stage was saved. Not run: the top's global and
detailed route, its IR drop on the new grid, and its sign-off.

Second build on the routed partition
------------------------------------

Run ``top_route_second`` (flow of ``15b15c4``, RTL of ``168ecb6``) built
the top from synthesis with every stage reading the routed partition's
views, the strip fence for the port buffers' registers and the new grid,
at eight threads. It was stopped in the global-route stage's repair.

.. list-table::
   :header-rows: 1

   * - Stage, slow corner
     - setup WNS, TNS
     - hold WNS (slow, fast)
     - cells, utilization
   * - placement
     - -204.7 ps, -5,230.2 ps
     - not repaired
     - 53,487, 74.2%
   * - tree stage, estimated wires
     - -92.4 ps, -228.1 ps (4 endpoints)
     - +8.4 ps, +9.1 ps
     - 58,780, 75.4%
   * - global route, before repair
     - -170.4 ps, -29,727.3 ps
     - -87.7 ps, -110.1 ps
     - 58,808, 75.4%

The placement's worst path is again the page chain's turn logic
(``u_rob.u_pages.turn_q[1]`` to ``release_link_q[0]``, 22 cells). The tree
stage's setup repair brought every functional path to within its margin,
and the four endpoints left are scan inputs that meet the first flop of a
chain across the die: ``scan_in[38]`` enters at the south-west corner and
runs through 345 ps of wire buffers to ``m_axis_tdata[102]`` at the east
end. The repair spent most of its 2,500 passes on them. The global-route
repair later stalled the same way on ``scan_out[30]`` (-127.7 ps), the
long top net from partition 3's chain to the south-west pins. In the
functional mode ``scan_en`` is 0, so no scan input reaches a register, and
the chip reads no scan output. The functional constraints now drop these
ports' setup checks and keep their hold checks, and shift times them on
``scan_clk``.

Hold buffers after the tree stage were 2,203 (224.8 um2, 2.4% of
9,425 um2). The partitions' clock pins arrived at 214.5 to 227.3 ps, so
their registers sit at about 512 to 525 ps against the top registers' mean
of 454.4 ps. Read register by register on the tree stage's database, the
late arrivals at the slow corner lie between 425 and 575 ps, and 166 port
registers are more than 47 ps from the mean, nearly all of them the
AXI4-Stream output stage behind its clock gate (``m_axis_tdata[102]`` at
429.6 ps late, 373.5 ps early). The builder's balancing of the clocked
gates against the ungated registers was 22.8 ps apart on average, so the
spread comes from single gates, not from the two branches.

Global routing ended its 15 overflow passes with 413 overflows (M2 54, M3
6, M4 171, M5 5, M6 174, M7 3), all but a few horizontal, between x = 120
and 200 um: in the band around the port buffers' strip and over the SRAM
columns below it. Hold fell from +9 ps after the tree to -110.1 ps on
global routes, which the flow's estimate of the clock wires did not
foresee; the paths were not traced before the run was stopped. No detailed
route was started, since the route had overflow and hold misses.

Trial 4, early leaves
---------------------

The tree builder ignores latency set on pins, so the fix is a step after
it: each leaf net whose registers arrive on average more than 20 ps before
the top registers' mean gets one ``BUFx2_ASAP7_75t_SL`` in front of those
registers, and the step repeats up to six times. A trial on the
placement of ``top_route_second`` (scratch copy, three threads):

.. list-table::
   :header-rows: 1

   * - Pass
     - registers delayed
     - mean
     - earliest, latest
     - 1% to 99%
   * - builder
     - 
     - 438.3 ps
     - 382.7, 471.9 ps
     - 387.5 to 466.8 ps
   * - 1
     - 1,330 on 172 leaves
     - 441.4 ps
     - 406.4, 471.9 ps
     - 413.1 to 466.8 ps
   * - 3
     - 423 on 61 leaves
     - 443.6 ps
     - 415.4, 471.9 ps
     - 423.3 to 466.8 ps
   * - 6
     - 63 on 12 leaves
     - 444.1 ps
     - 415.4, 474.4 ps
     - 424.3 to 466.9 ps

The arrivals are those of the registers before the SRAMs and the
partitions are hung on the tree. Two trials of ``-delay_buffer_derate``
(0.5 and 0.3) left the builder's 74 delay buffers unchanged: its command
tests the key with a malformed ``info exists``, and setting the derate
directly changed nothing either. The trial was stopped in the tree stage's
setup repair, once the flow had taken the step.

Third build, early leaves and scan ports
----------------------------------------

Run ``top_route_third`` (``d721ad4``) rebuilt the top from its floorplan
with the early-leaf step and the functional constraints that leave the scan
ports' setup to shift. Its placement is that of ``top_route_second``
(-204.7 ps, TNS -5,230.2 ps). The early-leaf step, at eight threads:

.. list-table::
   :header-rows: 1

   * - Pass
     - registers delayed before it
     - mean
     - earliest, latest
     - 1% to 99%
   * - builder
     - 
     - 445.5 ps
     - 392.2, 493.6 ps
     - 396.2 to 476.9 ps
   * - 1
     - 1,599 on 194 leaves
     - 449.2 ps
     - 413.6, 493.6 ps
     - 422.4 to 476.9 ps
   * - 6
     - 56 on 7 leaves
     - 452.9 ps
     - 426.1, 493.6 ps
     - 433.1 to 477.1 ps

.. list-table::
   :header-rows: 1

   * - After the tree stage, estimated wires
     - ``top_route_second``
     - ``top_route_third``
   * - setup WNS, TNS (slow)
     - -92.4 ps, -228.1 ps
     - -4.1 ps, -4.1 ps
   * - setup WNS (fast)
     - +11.3 ps
     - +162.8 ps
   * - hold WNS (slow, fast)
     - +8.4 ps, +9.1 ps
     - +5.1 ps, +6.2 ps
   * - hold buffers
     - 2,203, 224.8 um2
     - 2,327, 237.4 um2 (2.5% of 9,479 um2)
   * - top registers' mean arrival (slow)
     - 454.4 ps
     - 434.8 ps
   * - partition pins, their registers (slow)
     - 214.5 to 227.3 ps, 512 to 525 ps
     - 189.5 to 200.8 ps, 487 to 498 ps
   * - cells, utilization
     - 58,780, 75.4%
     - 59,423, 75.4%

Its global route ended the 15 overflow passes with 521 overflows (M2 130,
M3 2, M4 184, M5 7, M6 198), all but a few horizontal and again between
x = 120 and 200 um and y = 40 and 120 um: the band's middle, where the port
buffers' strip, the intake and the release engine meet, and the SRAM
columns below it. On global routes, before repair, setup fell from -4.1 to
-220.2 ps at the slow corner (TNS -20.3 ns) and hold from +5.1 and +6.2 to
-69.9 and -88.3 ps (TNS -4.8 and -15.2 ns), while setup at the fast
corner held at +138.4 ps. The run was stopped in the repair that follows:
with overflow and hold misses of this size no detailed route was to be
started.

.. list-table::
   :header-rows: 1

   * - Global route, before repair
     - ``top_route_second``
     - ``top_route_third``
   * - overflow (M2, M4, M6)
     - 413 (54, 171, 174)
     - 521 (130, 184, 198)
   * - setup WNS, TNS (slow)
     - -170.4 ps, -29.7 ns
     - -220.2 ps, -20.3 ns
   * - hold WNS (slow, fast)
     - -87.7 ps, -110.1 ps
     - -69.9 ps, -88.3 ps

Clock arrivals on global routes
-------------------------------

A probe routed the third build's tree-stage database globally again (its
own copy, eight threads, the flow's layer settings and 15 overflow passes)
and read every top register's clock arrival against the same database on
estimated wires. On global routes the registers' late arrivals rose by
39.1 ps on average at the fast corner (49.7 ps at the slow corner), but by
100 to 130 ps for 908 registers, 560 of them the job queues of
``u_dispatch`` and 63 the page chain of ``u_rob.u_pages``. The worst hold
path (-86.9 ps at the fast corner, ``u_dispatch.g_queue[1]``'s
``in_param[27]`` to ``entry_param[27]``) launches on the ungated branch at
277.5 ps and captures behind a clock gate at 398.4 ps, and 153.1 ps of that
is one net:

.. code-block:: text

   17.59  164.60 ^ clkbuf_3_2_0_clk/Y (BUFx12_ASAP7_75t_SL)
  153.05  317.65 ^ clkbuf_leaf_4_clk/Y (BUFx8_ASAP7_75t_SL)

``clknet_3_2_0_clk`` runs about 97 um west along the band from its driver at
x = 145.9 um to leaf buffers at x = 49 to 68 um, and global routing put it
mostly on M4 (172 of its 268 guides), through the congested middle of the
band. The flow estimates every clock wire at M5's resistance and lets the
tree use M4 to M7. The long nets of the clock gates' tree, which the
builder clusters like macros up to 235 um across, therefore arrive far
later on routes than on the estimate that the tree stage balanced and
repaired against, and hold repair on the estimate cannot see it.

A second probe routed the second build's tree-stage database with 50
overflow passes in place of 15, at three threads; it was stopped after 38
passes, about five minutes each by then, without a result.

Not yet tried: the top's clock nets on M6 and M7 only (the top's settings
can set ``clock_layers`` after the shared default), smaller clusters for
the clock gates judged on global routes rather than on estimated wires
(trial 2 judged them on estimates), and relief of the band's horizontal
congestion around the port buffers' strip.

Fourth build, band and clock layers
-----------------------------------

Run ``top_route_fourth`` rebuilt the top from its synthesis (``c9de335``,
then ``c6cbf1b`` for the global route) with three changes aimed at the
third build's global route:

- The die takes the outline's limit in height, 245 um in place of 240 um
  (312 x 245 um, 76,440 um2 against 76,500 um2), and the logic band
  between the SRAM row and the partitions grows from 27.6 to 32.7 um
  (87.16 to 119.88 um).
- The global placer's target density falls from 0.60 to 0.56, nearer the
  cells' own share of the free area (0.49 before repair), so that the
  band's middle is packed less tightly against its light ends. The placer
  also runs routability-driven, but its congestion estimate stood at 1.03
  and it inflated 4.4 um2 (0.05%) of cells: that mode did next to nothing
  here. A scratch trial with the router's own estimate
  (``-routability_use_grt``) inflated 122 um2 (1.5%) at best and reverted
  to its first congestion of 1.028; it was stopped in its tree stage and
  is no flow result.
- The top's clock routes on M5 to M7, where the tree stage estimates it on
  M5's resistance, and leaves M4 to the signals.

Placement density, as the share of each 20 x 10 um window's area that cells
take, now runs 49 to 65% across the band's width (``place.odb``), with the
SRAM row's east margin, where the release engine and the AXI4-Stream
output sit, at 48 to 58%.

.. list-table::
   :header-rows: 1

   * - Stage (slow corner unless named)
     - ``top_route_third``
     - ``top_route_fourth``
   * - global placement setup WNS, TNS
     - -295.5 ps, -26.2 ns
     - -386.1 ps, -7.1 ns
   * - placement setup WNS, TNS
     - -204.7 ps, -5.2 ns
     - -343.6 ps, -7.5 ns
   * - tree stage setup WNS, TNS
     - -4.1 ps, -4.1 ps
     - -12.4 ps, -63.8 ps
   * - tree stage setup WNS (fast)
     - +162.8 ps
     - +155.3 ps
   * - tree stage hold WNS (slow, fast)
     - +5.1 ps, +6.2 ps
     - +13.4 ps, +7.3 ps
   * - hold buffers after the test-mode step
     - 2,327, 237.4 um2
     - 1,985, 202.5 um2
   * - registers after the early-leaf step
     - 426.1 to 493.6 ps, mean 452.9 ps
     - 395.5 to 462.1 ps, mean 418.7 ps
   * - partition pins, their registers
     - 189.5 to 200.8 ps, 487 to 498 ps
     - 187.1 to 199.1 ps, 484 to 496 ps
   * - cells, utilization
     - 59,423, 75.4%
     - 58,954, 73.8%

Its first global route (``c9de335``, M6 adjusted by 10%) ended the 15
overflow passes with 270 overflows, 252 of them on M6, against 521 in the
third build; M2 and M4 had 4 and 6 left. The router's two-dimensional map
held only 13, in twelve cells at the mouth of payload pair 2's channel
(x = 156 to 172 um, y = 84 to 90 um); M6 was 29% used over the die, and
the router proposed::

    [WARNING GRT-0704] Try reduce the layer adjustment from 10% to 0%

Before repair, setup was -199.5 ps (slow) and hold -22.0 and -42.8 ps,
against -220.2, -69.9 and -88.3 ps in the third build. The repair was
stopped. A probe routed the same tree-stage database globally in a scratch
copy with M6 at its full track count and nothing else changed: no overflow
on any layer, 932,706 um of wire against 983,027 um, setup -137.0 ps and
hold -22.5 and -26.7 ps before repair. The flow now leaves M6 unadjusted
(``c6cbf1b``). Only the global route stage reads the adjustments, so the
tree stage's database was kept and its stamp renewed.

The probe also read every top register's clock arrival on its global
routes against the tree stage's estimated wires. With the clock on M5 to
M7 and the band relieved, the late arrivals rose by 12.8 ps on average at
the slow corner (at most 61.8 ps) and by 8.4 ps at the fast corner (at
most 49.0 ps), against 49.7 and 39.1 ps on average, and 100 to 130 ps for
908 registers, in the third build. 11,871 registers were read.

The flow's own global route (``c6cbf1b``) then ran on the kept tree-stage
database: no overflow on any layer after 6 min 38 s on eight threads.
Before repair, setup was -143.5 ps (TNS -11.9 ns) at the slow corner and
hold -15.8 and -13.6 ps at the slow and fast corners. After the repair on
global routes:

.. list-table::
   :header-rows: 1

   * - After repair on global routes
     - ``top_route_fourth``
   * - setup WNS, TNS (slow)
     - -34.9 ps, -145.7 ps
   * - setup WNS (fast)
     - +137.6 ps
   * - hold WNS (slow, fast)
     - +4.3 ps, +0.3 ps
   * - hold buffers
     - 2,297, 234.4 um2
   * - cells, utilization
     - 59,475, 73.86%

The repair ended with one endpoint it could not fix, the enable of the
AXI4-Stream output's clock gate (``u_rob.u_axis.u_out_gate.u_icg/ENA``).
A fresh timing session on ``route_global.odb`` read the worst setup paths
as:

- -27.7 ps: ``m_axis_tready`` through a hold buffer and a NOR2, OR4 and
  inverter to that clock gate's enable. The gate's clock arrives at about
  219 ps against about 441 ps at the registers the path starts from, and
  its setup is 67.6 ps: the enable has half a cycle less the early gate
  clock.
- -20.4 ps: ``dec1_last`` through a hold buffer (``HB4xp67``, 251 ps,
  395 ps of output slew on 16.9 fF, an electrical miss as well) to the
  record queue's ``head_last``.
- then -17.4, -15.9, -13.1 and -8.7 ps on the decoded-data ports.

Hold in that session read -5.0 ps at the fast corner (``dec0_data`` to
``u_buffer0.entry_data``), where the repair's own session had read +0.3 ps.
The detailed route was started on this database and reached about 21,500
router violations at 90% of its first pass when the machine stopped; it
left no result, and the build folder did not survive. The next build of
the top starts again from its synthesis on the partition's rebuilt final
views.

Fifth build probe, clock structure
----------------------------------

The machine that held the fourth build was replaced, and its build folder
with it, so the partition is rebuilt from its unchanged inputs (about four
hours, most of it detailed routing). While it routed, a probe
(``top_probe_fifth``) built the top in a scratch copy of ``4d07731`` up to
global route, with the rebuilt partition's global-route views standing in
for its final views. It is no flow result: sign-off reads the top only on
the partition's final views.

.. list-table::
   :header-rows: 1

   * - Stage (slow corner unless named)
     - ``top_route_fourth``
     - ``top_probe_fifth``
   * - placement setup WNS, TNS
     - -343.6 ps, -7.5 ns
     - -276.5 ps, -7.2 ns
   * - tree stage setup WNS
     - -12.4 ps
     - +5.5 ps
   * - tree stage hold WNS (slow, fast)
     - +13.4 ps, +7.3 ps
     - -4.3 ps, -26.1 ps
   * - global route overflow, wire
     - 0, 932,706 um (probe)
     - 0, 895,533 um
   * - before repair: setup WNS; hold WNS (fast)
     - -143.5 ps; -13.6 ps
     - -289.3 ps; -28.7 ps
   * - after repair: setup WNS, TNS
     - -34.9 ps, -145.7 ps
     - -14.9 ps, -15.3 ps
   * - after repair: hold WNS (slow, fast)
     - +4.3 ps, +0.3 ps
     - +12.3 ps, -1.0 ps
   * - hold buffers after repair
     - 2,297, 234.4 um2
     - 2,457, 250.6 um2 (2.7% of 9,365 um2)

The probe's tree stage put the top's own tree behind delay buffers at the
root (flow change of this build, one buffer too many in this probe: six of
``BUFx4_ASAP7_75t_SL``, about 20.6 ps each), so that its registers lay near
the partitions' registers. The worst paths left after the repair on global
routes were the enable of the reorder window's clock gate
(``u_rob.u_window.u_apply_gate``, -14.5 ps) and, before it, the
AXI4-Stream output registers, now loaded through a data enable. On those
registers the tree stage could not repair hold at the fast corner
(``m_axis_tready`` to ``m_axis_tkeep[7]``, -26.1 ps), because the port's
budget counts from a reference register behind a clock gate (chosen by
sign-off's ``at_mean_arrival``) that arrives 57 ps earlier at the fast
corner, derates included, than the ungated output registers, while the same
path had +5.5 ps of setup at the slow corner with a 133 ps ``HB4xp67`` hold
buffer on it.

Clock arrivals on the probe's global routes (``mean_arrival`` of the tree
stage's scripts, slow corner):

- the partition pins at 251.4 to 266.5 ps, against 208 to 220 ps on the
  tree stage's estimate. The head buffer drove one net to the four taps,
  about 290 um of wire from (160, 62) um to the row at y = 117.5 um, and
  that one stage took 155 to 170 ps;
- the top's registers from 497.2 ps (1%) to 585.1 ps (99%), at most
  597.6 ps, mean 525.3 ps, against 489.5 to 541.6 ps and at most 546.6 ps
  on the estimate: the latest was past the 590 ps insertion limit. The late
  tail is the reorder window's intake entries (up to 69 ps after the mean)
  and the register port's configuration registers (up to 45 ps), behind
  builder delay buffers that drive long nets (one took 66 ps);
- at the typical corner, 195 register clock pins on 27 leaves had more than
  the 60 ps of clock slew that sign-off allows, up to 112 ps. Twelve of the
  leaves were the early-leaf step's ``BUFx2`` delay buffers, which that step
  placed at the leaf's old driver, 26 to 66 um from their registers; the
  others were builder buffers whose leaves spanned 70 to 138 um along the
  port buffers' strip or sat up to 73 um from their registers.

The tree stage now (``7d7840b``) builds the partition trunk with a rise
buffer below the partitions' row and a branch buffer for each half of the
row, splits every leaf whose registers span more than 60 um (half-perimeter)
with a copy of its buffer at each half's centre, places the early-leaf
delay buffers among their registers and makes them ``BUFx4``, and stops the
top tree's delay at the buffer count nearest its target. A scratch run of
only the tree building on the probe's placement, then a global route of it
(``tree_only.tcl`` and ``gr_only.tcl`` in the scratch copy, not flow
scripts), read:

- 10 leaves split in three passes; five delay buffers at the root;
- the partition pins at 224.5 to 225.4 ps on the estimate and 230.8 to
  234.1 ps on global routes, against 251.4 to 266.5 ps with the single
  trunk net;
- the top's registers from 466.4 ps (470.4 ps at 1%) to 572.2 ps (564.5 ps
  at 99%), mean 500.6 ps, on global routes at the slow corner, and the
  partitions' registers at about 489 to 556 ps (pin plus 258 to 322 ps).
  Every sink is inside 590 ps, but the top's own registers spread over
  106 ps, above the 100 ps across levels, because of the same late tail.
  That tail is open.

A further scratch step was tried on the same placement and not taken: after
the trunk and the delay at the root, route the tree globally once, and give
every leaf more than 15 ps early on those routes as many more ``BUFx4``
delay buffers as come nearest the mean (``cts_top_routed_leaf.tcl`` in the
scratch copy). On its own routes it read the top's registers at 458.6 to
571.7 ps (mean 496.1 ps) and delayed 2,130 registers with 322 buffers of
27.2 ps each. A fresh global route of the result then read them at 479.6 ps
(486.5 ps at 1%) to 585.6 ps (576.6 ps at 99%), mean 510.5 ps, and the
partition pins at 234.9 to 245.1 ps: the earliest registers rose by 13 ps,
the latest by as much, and the latest came within 5 ps of the 590 ps limit.
The spread stayed at 106 ps, so the step is not in the flow.

The probe's detailed route and ECO
----------------------------------

The probe was then routed in detail by the flow's route stage (end
iteration 19, eight threads) in 1 h 46 min. Violations after each pass::

   31431  7598  6511  678  138  52  21  4  4  9  2  2  2  2  2  2  2  2  2  2

The two left were M4 spacing, each between a lower descriptor bank's
obstruction and the upper bank of its stack's ``rdata[0]`` route, at the
upper bank's foot (for example at (253.28, 44.16) um, bank 0 against bank
1's ``rdata[0]``). The stacked banks abutted; the floorplan now sets them
two rows apart (``stack_gap_rows``, ``e473a3a``), which lowers the
logic band's bottom edge by 0.54 um.

The ECO stage then ran on the routed probe (``flow/eco.tcl`` and
``flow/eco_hold.tcl``, extracted parasitics):

- setup WNS -84.2 ps before, against -14.9 ps on the global routes after
  repair; the decision step swapped 195 cells to SLVT and stopped at
  -3.9 ps with no cell left to swap on the worst path;
- hold WNS -32.3 ps, against -1.0 ps on the global routes after repair.
  The worst is a scan hop into ``u_rob.u_write.g_link[3].page_r[5]``; then
  -12.0 to -4.0 ps on about 30 inputs of the job queues' entries
  (``u_dispatch.g_queue[*]``) and the decoded-data buffers' entries. The
  hold step kept 7 swaps and then found no cell of another flavour with
  setup room on the 50 worst hold paths: their hold buffers were already
  RVT, the slowest flavour, and hold stayed at -32.3 ps.
- A second run of the hold step that let the launching registers be
  swapped too took back all 15 of its swaps and still ended with the
  session's setup WNS at -854.6 ps; the step leaves registers out again.
  The cause of that timing state was not traced, and the step's reversal
  of a refused swap has not been seen to restore the timing in full.

The flow's hold repair on global routes now keeps a 25 ps margin at the
top, set through a wrapper of the repair command in the top's settings
(the shared stages set their own 10 ps after reading them). A repair that
inserts buffers on the routed database, with an incremental detailed
route, is what the routed misses need, and the flow has none.

Fifth build, tree stage
-----------------------

Run ``top_route_fifth`` builds the top on the rebuilt partition's final
views with the flow of ``c18bfcc`` (clock tree changes, descriptor banks
two rows apart, 25 ps hold margin on global routes). Figures so far, slow
corner unless named:

- placement: 53,594 cells, utilization 72.65%, setup WNS -448.3 ps, TNS
  -36.3 ns (ideal clocks);
- tree building: no leaf wider than 60 um, so none was split; the early-leaf
  step delayed 1,142 registers on 157 leaves in its first pass and left the
  registers at 365.5 to 413.8 ps (mean 389.1 ps); five delay buffers at the
  root brought the top's registers to 482.8 ps against a target of
  481.3 ps; the partition pins at 213.6 to 214.5 ps (130.2 to 131.1 ps
  fast), their registers at about 511 to 512 ps on average;
- after the tree stage's repair: setup WNS +3.8 ps (slow), +148.5 ps
  (fast); hold WNS +12.3 ps (slow), +9.3 ps (fast); 2,629 hold buffers,
  268.3 um2 (2.8% of 9,479.7 um2); 59,499 cells, utilization 73.82%.

Its global route and detailed route had not run when this record was
written.

Hold repair by delay cells on the routed probe
----------------------------------------------

``flow/eco_hold_route.tcl`` (``495604b``) was run on the fifth build's
routed probe after its ECO (scratch copy, eight threads pinned, seven
cores). It reads the decision step's extracted parasitics, times the
functional mode at both corners with ``scan_en`` left free, and lets the
resizer insert delay cells:

- the resizer found 203 endpoints under its 5 ps hold margin and took the
  worst hold slack from -32.3 ps to -3.3 ps on those parasitics (new nets
  unrouted), with setup unchanged at -3.9 ps; 97 cells were added and
  373 nets changed, 180 of which had wires to clear;
- the first detailed route stopped with DRT-1231 (no access point) on the
  scan-enable pins of two registers that the repair had not touched
  (``u_rob.u_pages.g_page[55].next_r[3]``, ``u_rob.u_intake.entry[691]``);
  the step cleared those two nets' wires and ran the route again, as it
  now does by itself;
- the second detailed route rerouted the whole top from its guides:
  31,853 violations after its first pass and 7,291 after its second, the
  course of a first detailed route (31,431 and 7,598). It was stopped
  there, so the repaired hold was not measured on extracted parasitics.

An incremental route that keeps the untouched wires is therefore as long
as the first detailed route (1 h 46 min). The step passes the database on
unchanged when hold is met after the threshold-voltage swaps.

The worst miss of the probe is a port path: ``scan_in[38]`` is timed from
the reference register of the mean clock arrival (``rob_pd_sn[37]``,
305.6 ps at the fast corner), and its capturing register
``u_rob.u_write.g_link[3].page_r[5]`` is clocked at 382.0 ps, behind a
clock gate whose branch runs through two of the builder's delay buffers
(``delaybuf_42_core_clk`` alone 64.1 ps, driving 32.9 fF). The miss comes
from the top registers' late tail, not from the data wires, and a hold
margin on every endpoint mends it only by buffering all of them.

Fifth build, global route
-------------------------

Global route (``route.log`` of ``top_route_fifth``): 61,598 nets, 0
overflow on every layer after the congestion passes, 935,827 um of wire,
M6 26.6% and M5 16.8% used. Before repair, setup WNS -56.9 ps (slow, TNS
-3.0 ns), hold WNS -28.0 ps (slow) and -25.4 ps (fast); 2,908 hold cells
from the tree stage.

The global route's hold repair with the 25 ps margin found 11,624
endpoints under the margin; it advanced 60 to 85 endpoints a minute on
eight threads, with the worst hold slack held at +9.1 ps by one scan input
(``u_rob.u_payload.lane_data_q[171]``) that setup left no room to delay,
and ended after over two hours. After the repair and the reroute of what
moved:

- setup WNS -136.9 ps at the slow corner (TNS -1.86 ns), +169.6 ps fast;
- hold WNS +25.0 ps (slow), +4.8 ps (fast);
- 13,090 hold cells, 1,334.5 um2: 12.6% of the 10,590.9 um2 of cells,
  over the top's 10% budget; 70,174 cells, utilization 75.3%;
- the incremental global route ended with congestion (GRT-0115).

The result was not routed in detail. The hold margin goes back to the
shared 10 ps (``33a06af``), and the routed misses go to the ECO stage.

Clock wires on the global routes. The top's registers arrive at 481.0 to
568.5 ps at the slow corner on this build's global routes (1% 483.8,
mean 509.4, 99% 544.5 ps), against 493.9 to 554.8 ps with the tree
stage's estimate; 72 registers are more than 40 ps after the mean. Their
branches' longest stage delays grow most on three nets of the ungated
registers' tree: ``clknet_4_9_0_clk_regs`` (+20.2 ps over the estimate),
``clknet_4_8_0_clk_regs`` (+17.0 ps) and ``clknet_5_16__leaf_clk_regs``
(+15.8 ps). The first joins its driver at (212.1, 51.7) um to a buffer
at (168.7, 66.8) um, 58.5 um apart, but its global route climbs north to
about y = 99 um and comes back in a staircase of one-gcell M5 and M6
steps: about 196 um of guides (M5 114, M6 60, M7 22 um). The clock may use
only M5 to M7, and the core grid's M5 straps stand 2.7 um apart over the
band; whether their tracks force the detour has not been measured.

Clock nets across the SRAM row: two trials
------------------------------------------

Two scratch trials on the fifth build's placement (flow of ``33a06af``
with one more step at the start of the tree stage) split every clock net
whose pins lie in two or more of the SRAM row's channels (the spaces
between the banks below the row's top edge), moving each channel's sinks,
but the driver's own, to a copy of the driver fed from the same net:

- copies at the channel's mouth, just above the row: the first pass moved
  247 sinks to 75 copies, the second found none; the early-leaf step then
  read the top's registers at 397.6 to 657.6 ps at the slow corner (mean
  448.3 ps, 99% 517.2 ps), against 340.1 to 413.8 ps (mean 386.0 ps)
  without the split;
- copies among the channel's sinks, the nets above split in turn: eight
  passes (80, 58, 36, 32, 29, 27, 18 and 9 copies) and still splitting,
  with the registers at 708.4 to 990.6 ps (mean 797.9 ps).

Both were stopped in the tree stage and the step is not in the flow. Why
the second keeps splitting up the tree and adds about 400 ps was not
traced. The crossings stay open (clock row of ``signoff/pending``).

Probe with the 10 ps hold margin, routed
----------------------------------------

Run ``top_probe_margin10`` is a scratch copy of the flow of ``33a06af``
(hold margin on global routes back at 10 ps) on the fifth build's tree
stage database, which the flow rebuilds identically (the rerun of the tree
stage in the build folder gave the same cells, hold cells and arrivals to
the last digit). It is not a flow result: its stages were called by hand,
in order, with the flow's scripts and eight threads.

- Global route and repair (25 min): 0 overflow; after repair setup WNS
  -42.1 ps at the slow corner on one endpoint (``dw_data[389]``, the next
  -6.5 ps; TNS -56.2 ps), hold +1.9 ps (slow) and -0.8 ps (fast); 3,155
  hold cells, 321.3 um2 (3.4% of 9,577.8 um2); 60,239 cells, utilization
  73.95%. The repair found 439 endpoints under the margin and inserted 242
  hold buffers.
- Detailed route (1 h 23 min): violations after each pass::

     33385  8491  7537  811  242  82  59  42  41  41  24  20  20  0

  0 violations and 0 antenna violations.
- ECO on extracted parasitics (``flow/eco.tcl``, ``flow/eco_hold.tcl``):
  setup WNS -107.6 ps before, -29.4 ps after 30 swaps to SLVT, where no
  cell was left to swap on the worst path (TNS -633.3 ps); the worst
  endpoints are the page chain's release registers in ``u_rob.u_pages``
  (-29.4 to -21.2 ps) and the partitions' decoded-data registers
  ``dw_data`` (-28.6 ps). Hold WNS -4.7 ps on 8 endpoints, the same with
  ``scan_en`` free: a scan hop into ``u_rob.u_pages.count_q[511]``
  (-4.7 ps) and the release block's word counters ``u_rob.u_release.words_q``
  (-2.8 to -2.0 ps), registers in the SRAM row's channels, then -0.8 ps
  and above. The hold step kept 4 swaps and found no cell with setup room
  on the 50 worst hold paths.

The delay-cell step (``flow/eco_hold_route.tcl``) was not run on it: it
would reroute the whole top (about 1 h 25 min), which did not fit the
session. The layout picture of the routed probe, drawn by
``scripts/layout_picture.py`` from its ECO database's DEF, is
``doc/images/mlrx_top_probe_margin10_route.png``.

Sign-off's timing and layout groups on the routed probe
-------------------------------------------------------

The routed probe ``top_probe_margin10`` was finished (fill, netlist, GDS;
``flow/finish.tcl``) and sign-off run on it with ``--only timing,layout``
(``signoff 1.6d``, eight jobs, scratch copy; its pending list was that of
``33a06af``). The verdict lines of the checks that ended within the
session:

- ``placement`` PASS (4 of 4), ``grid`` PASS (7 of 7), ``corners`` PASS
  (14 of 14), ``antenna`` N/A (the kit has no antenna rules);
- ``routing``: every item passed; it fails only on its pending row, under
  which nothing fails. ``macros``: the same (15 of 16, the 16th the
  pending row);
- ``slack`` OPEN (47 of 54): func setup -29.4 ps at SS (47 endpoints,
  ``u_rob.u_pages.turn_q[0]`` to ``release_link_q[1]``); hold -3.2 ps at SS
  (``dec0_data[84]`` to ``u_dec_in.u_buffer0.entry_data[84]``) and -4.7 ps
  at FF (into ``u_rob.u_pages.count_q[511]``'s scan input), -6.3 ps at SS
  in shift and capture (7 to 9 endpoints);
- ``electrical`` OPEN (9 of 19): 159 pins over the 320 ps slew limit at SS
  (38 at TT, 37 at FF), worst the data inputs of
  ``u_dec_in.u_buffer0.entry_data`` at 441 ps; ``scan_in[38]`` meets logic
  with no buffer;
- ``power`` ERROR and ``parasitics`` FAIL (0 of 3): the root delay buffers
  of the top's tree and their nets shared names (``top_clk_lag_0`` to
  ``_4``), so the final netlist was illegal Verilog for Yosys and the five
  nets had no parasitics; ``ir`` OPEN for want of the power figure. The
  nets are renamed in ``ccb3dae``.

- ``sdc`` PASS (34 of 34), ``exceptions`` PASS (3 of 3);
- ``clocks`` OPEN (12 of 15): register clock latency 491.7 ps and skew
  107.0 ps at the slow corner, port registers within 55.1 ps; at TT 29 of
  11,855 register clock pins over the 60 ps slew limit, worst 145.3 ps at
  ``u_rob.u_release.start_q[5]``, a register in the SRAM row's channels on
  a clock net that crosses the banks;
- ``constrained`` OPEN (19 of 26), under its ``tool:`` row.

The run's verdict line: ``SIGNOFF FAIL mlrx_top (not signed off): 5
passed; failed: macros, routing, power, parasitics; open: ir, slack,
clocks, electrical, constrained`` (macros and routing only on their
pending rows). ``drc``, ``lvs`` and the function and logic groups were not
run on the probe.

The constrained row's tool reason, tried again
----------------------------------------------

Sign-off reads one Liberty view of a hardened block for each corner, in
every mode, so the partition's test view cannot serve the shift and
capture modes (the ``tool:`` row of ``mlrx_top:constrained``). A trial at
``signoff 1.6d`` (run ``tool_mode_vars``, scratch copy of the routed probe)
named the partition's views through a variable that each ``[[mode]]`` sets
(``vars = { LINKVIEW = "_test" }`` in shift and capture, empty in func,
and ``lib = { slow = "build/mlrx_link/final/mlrx_link$LINKVIEW_slow.lib",
... }``). ``signoff validate`` accepted the file; the run of
``--only constrained`` stopped at once::

    ERROR constrained  0 of 1 items passed, 18 s
            error run: corner SS: there is no file build/mlrx_link/final/mlrx_link$LINKVIEW_slow.lib

A mode's variables reach its constraints (and Tcl), not the paths of a
macro's views, so the row stays as it was, with this trial added to it.

ECO stage: port buffers, upsizing and slew repair
-------------------------------------------------

The routed probe ``top_probe_margin10`` left four classes that the ECO's
threshold-voltage swaps cannot mend: setup -29.4 ps at SS with no faster
flavour left on the worst paths, 159 data pins over the 320 ps slew limit
at SS, ``scan_in[38]`` meeting a scan flop with no buffer between, and
hold -4.7 ps on 8 endpoints. The last step of the top's ECO
(``flow/eco_hold_route.tcl``), which already inserted delay cells and
routed the changed nets again, now repairs all four before its one
incremental route, since the detailed router reroutes the whole top
whatever the number of changed nets.

Causes read on the probe's extracted parasitics (scratch, single-thread
STA on ``eco.odb`` and ``eco.spef``):

- Slew: each pin over the limit is a data input of
  ``u_dec_in.u_buffer0.entry_data``. The worst, ``entry_data[178]``, sits
  on ``net10588``, driven by the port buffer ``input10588`` (BUFx2) at the
  south edge (216, 2 um), with its eight loads at (153 to 160, 88 um), on
  the far side of the SRAM row: 33.9 fF of wire, 254 ps at the buffer and
  441 ps at the registers (134 ps on the wire). The placement estimate of
  the same net was 26.4 fF, and placement's repair saw no violation there.
- Port buffer: the tree stage regroups the scan chains by clock gate
  (``flow/scan.tcl``) and connects each chain's new first flop to the
  ``scan_in`` port's own net, ahead of the port's buffer. In the probe all
  eight of the top's ``scan_in`` ports (32 to 39) met a second load beside
  their buffer: for seven it was a buffer that repair had put on the port's
  net, which sign-off counts as a buffer, and for ``scan_in[38]`` the
  scan input of ``job_ldpc_desc[9]``.
- Setup: the worst ``dw_data`` path (-28.6 ps into ``dw_data[215]``) runs
  from ``u_dec_in.u_buffer1.rd[5]`` through an INVx1 and an AO21x1 that
  drive 19.8 and 16.8 fF of routed wire at 222 and 265 ps of slew
  (107 and 160 ps of delay); the page chain's worst path (-29.4 ps,
  ``u_rob.u_pages.turn_q[0]`` to ``release_link_q[1]``) has 22 cells,
  all SLVT, with a launch clock 67 ps later than the capture clock.

The step, in order:

- moves every load of an input port other than the port's buffer behind
  the buffer;
- upsizes in place: each round takes the worst path whose endpoint still
  has a candidate and gives the cell with the longest stage delay on it a
  larger size of its function and flavour, if the larger outline fits in
  the free sites on its right with the placement padding kept; the size is
  kept if the endpoint gains at least 0.5 ps and the worst slack does not
  fall;
- repairs slew and capacitance to 10% under the limits, with the
  specification's 320 ps set on every pin (the kit's Liberty gives it to
  its own cells only). The resizer may resize drivers as it buffers; a
  resize that fits in place is kept and any other is undone, since the
  kit's Liberty has no footprints (the resizer's footprint rule let a
  BUFx2 become any buffer up to BUFx12f) and a cell kept from resizing
  stops any buffer before its inputs (RSZ-3006 in the first trial);
- repairs hold to 5 ps with 0 ps of setup room, as before;
- legalizes the new cells only, clears the wires of every net that gained
  or lost a pin or meets a resized cell, and routes them again.

On the routed probe (run ``top_probe_eco``, scratch copy of the probe's
``eco.odb``, the step's first three parts without the port move, eight
threads beside the flow's detailed route):

- before: setup -29.4 ps, hold -4.7 ps, 267 pins over 320 ps of slew at
  the slow and fast corners (every pin counted, partition and SRAM pins
  included);
- 68 cells upsized in 68 rounds, setup WNS -21.1 ps (``dw_data`` from
  -28.6 to above 0, the page chain's release registers left at -21.1 ps,
  where no cell on the path had room to grow);
- electrical repair: 227 nets found, 206 buffers in 213 nets, 47 drivers
  resized, of which 38 fit in place and 9 were given their old size back;
  30 pins still over the limit on the estimates of the new nets;
- hold repair: 109 endpoints under the 5 ps margin, 50 delay cells, hold
  WNS +5.2 ps, setup WNS unchanged at -21.1 ps;
- 256 cells added, 4,122 nets changed, 3,864 routed nets cleared; the
  detailed router stopped once on a pin without access
  (``u_dec_in.u_buffer0.entry_data[414]``'s ``SE``), the step cleared that
  net (the scan enable's, ``net1736``) and ran it again: 0 violations after
  the full reroute (1 h 37 min elapsed on eight threads beside the flow's
  own detailed route).
