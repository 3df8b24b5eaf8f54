Goldfinch-MLRX integration
==========================

Goldfinch-MLRX is delivered as one hard macro, ``mlrx_top``, of 312 x 245 um
in ASAP7. It holds four copies of the hardened link partition ``mlrx_link``
in a row along its north edge and twelve SRAM macros along its south edge,
and it routes on M1 to M7. You place it with its north edge toward the
radios, its south edge toward the decoder pool and its east edge toward the
MAC. The partition ends ``SIGNOFF PASS``; the top does not yet (it misses
setup by 10.7 ps and the port skew at the slow corner), and no release has
been made. Each figure below that comes from a run names it: the top
level's are from its thirteenth build (run ``top_route_thirteenth``,
sign-off run ``top_signoff_thirteenth``), the partition's from its sign-off
run ``link_signoff_delim`` (``SIGNOFF PASS``), and a few older ones from the
first full pass (runs ``link_route_first``, ``top_route_first``,
``link_signoff_first`` and ``top_signoff_first``). The open items at the
end say what is still missed.

What the ports carry, cycle by cycle, is specified in the interface
specification (Goldfinch-MLRX interface). This guide gives what you need to
place, supply, clock, constrain and test the block, and the files that
``make views`` writes for you.

Pins
----

Every signal pin is a shape 0.288 um deep on the die edge. Pins of one
group follow the order given below, buses from bit 0 up, and where an edge
has two layers the pins alternate between them. The counts are read from
the routed database of run ``top_route_first``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Ports, in order
   * - north
     - M5
     - 540
     - four groups of 135, each above its partition, link 0 at the west:
       ``lnkN_evt_valid``, ``lnkN_evt_ready``, ``lnkN_evt_data``, ``lclkN``,
       ``lnkN_rst_n``, ``lnkN_bmp_valid``, ``lnkN_bmp_ready``,
       ``lnkN_bmp_last``, ``lnkN_bmp_data``
   * - south
     - M5 and M7 (281 and 280)
     - 561
     - west to east: ``scan_in``, ``scan_out``, the three job ports,
       ``test_mode``, ``scan_en``, ``scan_clk``, ``core_clk``,
       ``core_rst_n``, then ``dec0`` and ``dec1``
   * - east
     - M4 and M6 (124 each)
     - 248
     - south to north: ``m_axis_*``, then the register port ``reg_*``
   * - west
     - none
     - 0
     -

The partition has 135 pins on its north edge and 417 on its south edge,
all on M5, on a die of 68.796 x 118.260 um (run ``link_route_delim``). You need its views only to time
the hierarchy, since it is placed inside the block already.

Supplies
--------

``VDD`` and ``VSS`` are on M7 straps 0.544 um wide, running north to south
over the whole core, which you connect from M8. The flow puts them
10.8 um apart, 29 pin shapes for each rail (run ``top_signoff_thirteenth``); the
databases of the first full pass had them 21.6 um apart. The block has one supply domain.

The specification allows 2% static IR drop per rail inside the block,
measured from its M7 supply pins. The block shares it as 1.5% in the top
level's grid, from those pins to its cells and to the partitions' M5 supply
pins, and 0.5% inside each partition. Your grid's own drop up to the M7
pins is outside this budget. The
block's analysis assumes 3.0 mW for each of the eight 256x128 SRAMs and
1.2 mW for each of the four 256x32 SRAMs. Sign-off found 0.565% (3.96 mV)
in the top level (run ``top_signoff_thirteenth``), within the share, after the
top's grid was reworked (3.42% on ``VDD`` and 3.48% on ``VSS`` in the first
pass), and 0.117% in the partition (run ``link_signoff_delim``). The
block drew 99.8 mW in the bench's workload at the typical corner, the
partitions counted at 2.56 mW each from their own run and the SRAM macros
at the power assumed above (run ``top_signoff_thirteenth``).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Source
     - Used in
   * - ``core_clk``
     - south, middle
     - 941 ps (1.0625 GHz)
     - the SoC PLL, shared with the decoder pool and the MAC
     - functional mode
   * - ``lclk0`` to ``lclk3``
     - north, above partition N
     - 1,562.5 ps (640 MHz)
     - the PLL of link N's radio, asynchronous to every other clock
     - functional mode
   * - ``scan_clk``
     - south, beside ``core_clk``
     - 10 ns (100 MHz)
     - the tester
     - shift and capture

The block has one root clock mux, ``u_core_clk_mux``, at the root of its
``core_clk`` tree. ``test_mode`` at 0 selects ``core_clk`` and at 1 selects
``scan_clk``, which then runs on the same trunk to every top register and
to the four partitions' ``core_clk`` pins. Inside each partition a second
mux takes the ``core_clk`` pin in place of ``lclk`` while ``test_mode`` is
1, so ``lclkN`` is unused in the test modes. Both muxes are plain AND-OR
gates without glitch protection, so you must change ``test_mode`` only
while both of its clocks are stopped.

The port budgets below count from the clock edge as it arrives at the
block's port registers, at their mean arrival. Your registers that talk to
the block must therefore be clocked at that insertion to use the whole
budget. The mean arrivals that sign-off measured are:

.. list-table::
   :header-rows: 1

   * - Clock at the port registers
     - Slow
     - Typical
     - Fast
     - Run
   * - ``core_clk``, top
     - 499.6 ps
     - 377.9 ps
     - 311.3 ps
     - ``top_signoff_thirteenth``
   * - ``scan_clk``, top, shift and capture
     - 516.6 ps
     - 389.8 ps
     - 319.4 ps
     - ``top_signoff_thirteenth``
   * - ``lclk``, from the partition pin
     - 224.2 ps
     - 160.0 ps
     - 124.2 ps
     - ``link_signoff_delim``
   * - ``core_clk``, from the partition pin
     - 258.2 ps
     - 186.4 ps
     - 147.4 ps
     - ``link_signoff_delim``

Each ``lclkN`` pin reaches its partition's ``lclk`` pin by wire alone, so
the link budgets of the block count from the ``lclkN`` pin itself. At the
slow corner the latest top register sits at 603.5 ps against 590 ps in the
specification and the registers spread over 115.1 ps against 100 ps
(``make targets-top`` after run ``top_signoff_thirteenth``). The port
registers lie within 32.6 ps of the mean at the slow corner against the
47.05 ps that sign-off allows, and within 28.3 and 26.3 ps at the typical
and fast corners (run ``top_signoff_sixteenth``).

Resets
------

The resets are active low and asynchronous at the pins. Each pin meets
only a two-flop synchronizer on the clock of its own domain, and the flops
have no asynchronous clear, so a reset acts only while that clock runs.

.. list-table::
   :header-rows: 1

   * - Pin
     - Hold low for at least
     - Clears
   * - ``core_rst_n``
     - 3 ``core_clk`` cycles
     - every core-domain state of the top and of the four partitions, and
       through a handshake the link side of every partition
   * - ``lnk0_rst_n`` to ``lnk3_rst_n``
     - 3 ``lclkN`` cycles
     - both sides of partition N and the records still queued in it. In
       the top it discards link N's jobs with no descriptor offered yet and
       its partial MPDU, while MPDUs that link N has already delivered
       complete are still released.

A core reset needs no minimum length in ``lclkN`` cycles, because the
handshake holds it until each link side has taken it on its own clock. A
link side whose ``lclkN`` is stopped takes it when the clock starts, and
the partition's core side waits until then. No port takes a transfer while
the logic behind it is in reset. At power-up, ``lnkN_evt_ready`` and ``lnkN_bmp_valid`` can show
their power-up values for the first 4 ``lclkN`` cycles after ``lclkN``
starts, so the link's transmitter must not take a bitmap word in that time.

The block has no scan reset. Every flop, the synchronizers included, is a
scan flop on a chain, so a pattern loads every flop through the chains.
The interface specification gives when each output falls and the first
access after a reset (Goldfinch-MLRX interface, Clocks and resets).

Port budgets
------------

The budgets are the outside delays that the block's constraints assume,
against the clock named, and apply at your side of the pin. The minimum
delays are 0 in every mode.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Input delay
     - Output delay
   * - ``lnkN_evt_*``, ``lnkN_bmp_*``
     - functional
     - ``lclkN``
     - 700 ps
     - 780 ps
   * - job ports, ``dec0_*``, ``dec1_*``
     - functional
     - ``core_clk``
     - 375 ps
     - 375 ps
   * - ``scan_in``, ``scan_out``, except bits 8N+7 below 32
     - functional
     - ``core_clk``
     - 375 ps
     - 375 ps
   * - ``scan_in[8N+7]``, ``scan_out[8N+7]``, N from 0 to 3
     - functional
     - ``lclkN``
     - 375 ps
     - 375 ps
   * - ``m_axis_*``
     - functional
     - ``core_clk``
     - 520 ps
     - 520 ps
   * - every synchronous port
     - shift, capture
     - ``scan_clk``
     - 5,000 ps
     - 5,000 ps

In the functional mode the scan ports carry no data. With ``scan_en`` at 0
no scan input reaches a register, and your logic must not read a scan
output. Their functional budgets therefore bound only hold, and their setup
is timed in shift, on ``scan_clk``.

The register port and the resets are asynchronous. Their wires inside the
block are bounded to one ``core_clk`` cycle (941 ps) without clock latency
and have no hold check. ``reg_ack`` and ``reg_rdata`` reach their pins
within one ``core_clk`` cycle of the edge that launches them. The sign-off
drives every input with ``BUFx4_ASAP7_75t_R`` and loads every output with
5 fF, so your drivers must be at least that strong and your loads at most
that large.

Decoded data and the register port
----------------------------------

Each decoded-data port (``dec0``, ``dec1``) has a 12-entry buffer in the
block, and its credits are kept for each link. Your pool keeps a count for
each link and port and sends a word of link N on a port only while it holds
a credit of link N for that port. A cycle with bit N of ``decN_credit[3:0]``
at 1 returns one credit of link N. The pool's counts are 0 after a core
reset, and no credit is returned while the core domain is in reset. The
block then returns three credits of each link on each port, and one more
for every word of that link it takes out of the buffer, whether it keeps or
drops the word. A link's words must arrive in job issue order, on one port
at a time. When the MAC holds ``m_axis_tready`` low for long, the block can
hold a link's words in the buffer and return no credit of that link for
them. The held link then runs out of credits, while the other links' words
go on flowing on both ports. The full rules are in the interface
specification (Goldfinch-MLRX interface, Decoded data ports).

The register port is a four-phase handshake without a clock. You raise
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable and
hold them until ``reg_ack`` rises, then lower ``reg_req``, and the block
lowers ``reg_ack``. Every access is acknowledged, including one to an
unmapped address. Once ``reg_ack`` has risen it stays at 1 until the block
sees ``reg_req`` low, through a core reset too, so you never miss an
acknowledge. A request held high during a core reset that was not yet
acknowledged is served once the reset ends. At power-up, ``reg_req`` must
stay low for the first cycles of the power-up reset (Goldfinch-MLRX
interface, Register port, which gives the limit).

Scan
----

The block has 42 scan chains on ``scan_in[41:0]`` and ``scan_out[41:0]``.
Bits 8N to 8N+7 belong to partition N and bits 32 to 41 to the top level.
Each chain holds the flops of one clock domain, and chain 8N+7 holds
partition N's link-side flops. The partition's lengths below were traced
and shifted on the final netlist of run ``link_route_delim`` (``make
scan-sim``). The top's rows are those of run ``top_route_thirteenth``,
whose RTL had eight top chains. The present RTL has 13,631 top flops after
synthesis, for ten chains of about 1,363 each, and no finished layout of it
has been traced yet. An inverted chain gives out the complement of what was
shifted in.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops each
     - Inverted
   * - 8N to 8N+5, partition N
     - 800
     - no
   * - 8N+6, partition N
     - 801
     - yes
   * - 8N+7, partition N
     - 759
     - yes
   * - 32, 33, 35, 36 and 38, top level
     - 1,497
     - yes
   * - 34, 37 and 39, top level
     - 1,498
     - no

A pattern therefore takes 1,498 shift cycles of ``scan_clk``. You select
the mode with two pins:

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
   * - functional
     - 0
     - 0
   * - scan shift
     - 1
     - 1
   * - scan capture
     - 1
     - 0

Views
-----

``make views`` writes the hand-off files into ``build/views`` from each
level's final routed database, its GDS and its netlist. It runs no flow
stage, and stops if a level has not been built. It has not yet been run on
the thirteenth build. The corners are slow (SS, 0.63 V, 100 C), typical
(TT, 0.70 V, 25 C) and fast (FF, 0.77 V, 0 C).

.. list-table::
   :header-rows: 1

   * - File in ``build/views/mlrx_top``
     - Use
   * - ``mlrx_top.gds``
     - layout, with the partitions' layout inside and the SRAM cells
       empty, because the kit's SRAM macros have no layout
   * - ``mlrx_top.lef``
     - abstract for placement and routing over the block, with the layers
       that the block uses blocked
   * - ``mlrx_top.v``
     - final netlist, without fill, tap and end-cap cells, with the
       partitions as instances of ``mlrx_link``
   * - ``mlrx_top_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model of the functional mode, one corner each
   * - ``mlrx_top_test_slow.lib``, ``_test_typical.lib``, ``_test_fast.lib``
     - timing model of the test modes, from the capture mode
   * - ``mlrx_top_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics of the top level's own wires
   * - ``mlrx_top.func.sdc``, ``.shift.sdc``, ``.capture.sdc``
     - constraints of each mode

``build/views/mlrx_link`` holds the same set for the partition:
``mlrx_link.gds``, ``.lef`` and ``.v``, the six timing models
``mlrx_link_slow.lib``, ``_typical.lib``, ``_fast.lib``, ``_test_slow.lib``,
``_test_typical.lib`` and ``_test_fast.lib``, the three SPEF files and the
three SDC files. ``build/views/logs`` holds the log of each session that
``make views`` runs.

Each timing model is written in a session with its corner alone loaded,
and from constraints without the port drivers, because the model would
otherwise count the driver into every arc. The block's models contain the
partitions' models of the same corner and mode. The kit has one extraction
model, so the three SPEF files of a level hold the same parasitics.

The SDC files are written by the timer from the files in ``constraints/``
on the routed database, with the clocks propagated. Each budget's
reference register, which those files choose at the register nearest the
mean arrival, is written out by name, as found at the slow corner. The port
driving cell is left out, because your own drivers take its place. The
output load, the derates, the case settings and every exception are kept.
The written files need no script of the project.

To time the block flat, you read ``mlrx_top.v`` with ``mlrx_link.v``, the
partition's SPEF once for each of ``u_link0`` to ``u_link3``, and each
copy's partition constraints as well, because the block's own constraints
do not hold the partitions' crossing exceptions. Some cell names of the top
hold a '/' (``u_rob.u_payload.g_pair[0].u_pair/_0320_``), which a SPEF
reader can take for a hierarchy divider. ``make flat-timing`` therefore
reads copies of the top's netlist and SPEF in which that '/' is turned into
'_'. Note that in the shift mode the kit's clock-gate Liberty passes no
rising edge while ``SE`` is 1, so registers behind a clock gate go untimed
unless you remove the ``when`` condition of the gate's falling arc. Timed
flat in the functional mode, the thirteenth build meets setup (+5.1 ps at
the slow corner) but misses hold on ``core_clk`` by 20.7 ps at the slow
corner and 16.9 ps at the fast corner, although each level meets hold on
its own (``make flat-timing`` on run ``top_route_thirteenth`` with the
parasitics of runs ``top_signoff_thirteenth`` and ``link_signoff_delim``).
The shift and capture modes have not been timed flat on this build.

Estimates and open items
------------------------

The SRAM macros have a typical view only, which serves every corner with a
10% derate (0.90 early, 1.10 late). Every timing figure of a path through
an SRAM, at the slow and fast corners alike, is therefore an estimate, and
so is the IR drop, which rests on the assumed macro power above.

The partition is signed off (run ``link_signoff_delim``, ``SIGNOFF
PASS``). The top level is not: its latest sign-off run,
``top_signoff_sixteenth`` on the RTL of ``46dd225``, ends ``SIGNOFF FAIL``,
and ``signoff/pending`` lists the misses. Sign-off times the shift and
capture modes at corners of their own with the partition's test view. What
reaches you:

- Setup misses by 92.2 ps at the slow corner on 68 endpoints, from the
  record intake into the window's record stage, and hold by 6.4 ps at the
  fast corner on three endpoints (seven in the shift and capture modes).
- The port registers lie within 32.6 ps of the mean arrival at the slow
  corner, against the 47.05 ps that sign-off allows.
- Its latest register and its register skew exceed the specification, as
  given under Clocks.
- One pin exceeds the slew limit at the slow corners (326.2 ps against
  320 ps). Capacitance passes.
- Routing, DRC and LVS fail in one spot beside the record intake (41 rule
  violations, 4 DRC markers and 2 shorts). The IR drop is 0.565% against
  its 1.5%.
- No release has been made.
- The first full pass's figures (setup -217.7 ps, IR drop 3.42%, 167
  router violations, a 728 ps slew on the clock mux's select) no longer
  hold for the current flow.
