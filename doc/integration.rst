Goldfinch-MLRX integration
==========================

Goldfinch-MLRX is delivered as one hard macro, ``mlrx_top``, of 312 x 245 um
in ASAP7. It holds four copies of the hardened link partition ``mlrx_link``
in a row along its north edge and twelve SRAM macros along its south edge,
and it routes on M1 to M7. You place it with its north edge toward the
radios, its south edge toward the decoder pool and its east edge toward the
MAC. Both levels end ``SIGNOFF PASS`` in the project's build folder; no
release has been made yet. Each figure below that comes from a run names
it: the top level's are from its twelfth build (run ``top_route_twelfth``,
sign-off run ``top_signoff_twelfth``), the partition's from its sign-off run
``link_signoff_rebuilt3`` (``SIGNOFF PASS``), and a few older ones from the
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
all on M5, on a die of 68.688 x 117.720 um (run ``link_route_second``). You need its views only to time
the hierarchy, since it is placed inside the block already.

Supplies
--------

``VDD`` and ``VSS`` are on M7 straps 0.544 um wide, running north to south
over the whole core, which you connect from M8. The flow puts them
10.8 um apart, 29 pin shapes for each rail (run ``top_signoff_twelfth``); the
databases of the first full pass had them 21.6 um apart. The block has one supply domain.

The specification allows 2% static IR drop per rail inside the block,
measured from its M7 supply pins. The block shares it as 1.5% in the top
level's grid, from those pins to its cells and to the partitions' M5 supply
pins, and 0.5% inside each partition. Your grid's own drop up to the M7
pins is outside this budget. The
block's analysis assumes 3.0 mW for each of the eight 256x128 SRAMs and
1.2 mW for each of the four 256x32 SRAMs. Sign-off found 0.566% (3.96 mV)
in the top level (run ``top_signoff_twelfth``), within the share, after the
top's grid was reworked (3.42% on ``VDD`` and 3.48% on ``VSS`` in the first
pass), and 0.137% in the partition (run ``link_signoff_rebuilt3``). The
block drew 99.8 mW in the bench's workload at the typical corner, the
partitions counted at 2.67 mW each from their own run and the SRAM macros
at the power assumed above (run ``top_signoff_twelfth``).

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
     - 492.2 ps
     - 377.3 ps
     - 314.4 ps
     - ``top_signoff_twelfth``
   * - ``scan_clk``, top, shift and capture
     - 518.8 ps
     - 396.7 ps
     - 329.8 ps
     - ``top_signoff_twelfth``
   * - ``lclk``, from the partition pin
     - 222.4 ps
     - 159.0 ps
     - 123.5 ps
     - ``link_signoff_rebuilt3``
   * - ``core_clk``, from the partition pin
     - 277.6 ps
     - 200.2 ps
     - 157.9 ps
     - ``link_signoff_rebuilt3``

Each ``lclkN`` pin reaches its partition's ``lclk`` pin by wire alone, so
the link budgets of the block count from the ``lclkN`` pin itself. At the
slow corner the latest top register sits at 614.1 ps against 590 ps in the
specification and the registers spread over 133.8 ps against 100 ps
(``make targets-top`` and sign-off's clock check on the twelfth build;
603.6 ps and 200.2 ps in the first pass). The port registers lie within
40.6 ps of the mean against the 47.05 ps that sign-off allows, once the
ECO gave the clock gates of two decoded-data buffer entries the SLVT
flavour (53.1 ps before).

Resets
------

``core_rst_n`` and ``lnk0_rst_n`` to ``lnk3_rst_n`` are active low and
asynchronous at the pins. A core reset clears every core-domain state of
the block and resets the link side of every partition through a handshake,
and a reset of link N clears partition N and flushes that link's work in
the top while MPDUs already complete are still released. You must hold a
reset low for at least three cycles of its own domain's clock with that
clock running. No port takes a transfer while the logic behind it is in
reset. After a core reset the block returns eight credits on each
decoded-data port before the pool may send a word. A register request held
high during the reset is served once it ends, unless the block had
acknowledged it before the reset; then it is not served again, and the
block waits for ``reg_req`` to fall before it takes another. At power-up,
``lnkN_evt_ready`` and ``lnkN_bmp_valid`` can show their power-up values for
the first 4 ``lclkN`` cycles after ``lclkN`` starts, so the link's
transmitter must not take a bitmap word in that time. The interface
specification gives what each reset does, when each output falls and the
first access after it (Goldfinch-MLRX interface, Clocks and resets).

Port budgets
------------

The budgets are the outside delays that the block's constraints assume,
against the clock named, and apply at your side of the pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Input delay
     - Output delay
   * - ``lnkN_evt_*``, ``lnkN_bmp_*``
     - func
     - ``lclkN``
     - 700 ps
     - 780 ps
   * - job ports, ``dec0_*``, ``dec1_*``
     - func
     - ``core_clk``
     - 375 ps
     - 375 ps
   * - ``scan_in``, ``scan_out``, except bits 8N+7 below 32
     - func
     - ``core_clk``
     - 375 ps
     - 375 ps
   * - ``scan_in[8N+7]``, ``scan_out[8N+7]``, N from 0 to 3
     - func
     - ``lclkN``
     - 375 ps
     - 375 ps
   * - ``m_axis_*``
     - func
     - ``core_clk``
     - 520 ps
     - 520 ps
   * - every synchronous port
     - shift, capture
     - ``scan_clk``
     - 5,000 ps
     - 5,000 ps

In the functional mode the scan ports carry no data: with ``scan_en`` at 0
no scan input reaches a register, and your logic must not read a scan
output. Their functional budgets therefore bound only hold. Their setup is
timed in shift, on ``scan_clk``.

The register port and the resets are asynchronous. Their wires inside the
block are bounded to one ``core_clk`` cycle without clock latency and have
no hold check. ``reg_ack`` and ``reg_rdata`` reach their pins within one
``core_clk`` cycle of the edge that launches them. The
sign-off drives every input with ``BUFx4_ASAP7_75t_R`` and loads every
output with 5 fF, so your drivers must be at least that strong and your
loads at most that large.

Decoded data and the register port
----------------------------------

Each decoded-data port (``dec0``, ``dec1``) has an 8-entry buffer in the
block and is credited. The pool sends a word only while it holds a credit
for that port, and one ``decN_credit`` cycle returns one credit. The pool's
count is 0 after a core reset, the block returns eight credits on each port
once its core domain leaves reset, and then one for every word it takes out
of the buffer, whether it keeps or drops the word. A link's words must
arrive in job issue order, on one port at a time. When the MAC holds
``m_axis_tready`` low for long, the block can stop returning credits on a
port. The full rules are in the interface specification (Goldfinch-MLRX
interface, Decoded data ports).

The register port is a four-phase handshake without a clock. You raise
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable and
hold them until ``reg_ack`` rises, then lower ``reg_req``, and the block
lowers ``reg_ack``. Every access is acknowledged, including one to an
unmapped address (Goldfinch-MLRX interface, Register port).

Scan
----

The block has 40 scan chains on ``scan_in[39:0]`` and ``scan_out[39:0]``.
Bits 8N to 8N+7 belong to partition N and bits 32 to 39 to the top level.
Chain 8N+7 holds partition N's link-side flops. The lengths below are those
traced and shifted in the first full pass (``make scan-sim`` on the routed
databases). An inverted chain gives out the complement of what was shifted
in.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops each
     - Inverted
   * - 8N to 8N+6, partition N
     - 772, 772, 772, 773, 772, 772, 773
     - 8N+3 and 8N+6
   * - 8N+7, partition N
     - 755
     - yes
   * - 32 to 39, top level
     - 1,481 on chain 32, 1,482 on the others
     - 32

A pattern therefore takes 1,482 shift cycles of ``scan_clk``.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clock on every flop
   * - functional
     - 0
     - 0
     - ``core_clk``, and ``lclkN`` on the link sides
   * - scan shift
     - 1
     - 1
     - ``scan_clk``
   * - scan capture
     - 1
     - 0
     - ``scan_clk``

Views
-----

``make views`` writes the hand-off files into ``build/views`` from each
level's final routed database, its GDS and its netlist. It runs no flow
stage, and stops if a level has not been built. The corners are slow (SS,
0.63 V, 100 C), typical (TT, 0.70 V, 25 C) and fast (FF, 0.77 V, 0 C).

.. list-table::
   :header-rows: 1

   * - File in ``build/views/mlrx_top``
     - Use
   * - ``mlrx_top.gds``
     - layout, with the partitions' layout inside and the SRAM cells
       empty, because the kit's SRAM macros have no layout
   * - ``mlrx_top.lef``
     - abstract for placement and routing over the block, blocking M1 to
       M7 over the full height from 2.16 um to the east edge (the strip
       along the west edge holds no shape and is left open)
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
wrote them.

Each timing model is written in a session with its corner alone loaded,
and from constraints without the port drivers, because the model would
otherwise count the driver into every arc. The block's models contain the
partitions' models of the same corner and mode. The kit has one extraction
model, so the three SPEF files of a level hold the same parasitics. To time
the block flat, you read ``mlrx_top.v`` with ``mlrx_link.v``, and the
partition's SPEF once for each of ``u_link0`` to ``u_link3``.

The SDC files are written by the timer from the files in ``constraints/``
on the routed database, with the clocks propagated. Each budget's
reference register, which those files choose at the register nearest the
mean arrival, is written out by name, as found at the slow corner. The port
driving cell is left out, because your own drivers take its place. The
5 fF output load, the 5% timing derate, the SRAMs' 10% derate, the case
settings and every exception are kept. The written files need no script
of the project. When you time the block flat, apply each copy's partition
constraints too, because the block's own constraints do not hold the
partitions' crossing exceptions. Note that in the shift mode the kit's
clock-gate Liberty passes no rising edge while ``SE`` is 1, so registers
behind a clock gate go untimed unless you remove the ``when`` condition of
the gate's falling arc.

Estimates and open items
------------------------

The SRAM macros have a typical view only, which serves every corner with a
10% derate (0.90 early, 1.10 late). Every timing figure of a path through
an SRAM, at the slow and fast corners alike, is therefore an estimate, and
so is the IR drop, which rests on the assumed macro power above.

The partition is signed off (run ``link_signoff_rebuilt3``, ``SIGNOFF
PASS``), and so is the top level's twelfth build in the build folder (run
``top_signoff_twelfth``, ``SIGNOFF PASS``, ``signoff/pending`` empty). Sign-off
times the shift and capture modes at corners of their own with the
partition's test view. What reaches you:

- Setup and hold are met in every mode and corner with little room: setup
  +2.7 ps at the slow corner, hold +3.5 ps at the fast corner.
- Its latest register and its register skew exceed the specification, as
  given under Clocks.
- Slew and capacitance pass at every corner (worst slew 314.7 ps at the
  slow corner against 320 ps).
- No release has been made: one ``make signoff`` from a clean checkout and
  the release runs are still to come.
- Its routing, DRC (no marker outside the stock rules) and LVS pass, and
  its IR drop is 0.566% against its 1.5%.
- The first full pass's figures (setup -217.7 ps, IR drop 3.42%, 167
  router violations, a 728 ps slew on the clock mux's select) no longer
  hold for the current flow.
