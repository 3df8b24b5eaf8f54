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
registers lie up to 59.6 ps from the mean at the slow corner against the
47.05 ps that sign-off allows, 473 of them behind the decoded-data
buffers' clock gates; at the typical and fast corners they lie within
44.7 and 37.5 ps.

The SRAM macros have a typical view only, which serves every corner with a
10% derate (0.90 early, 1.10 late). Every timing figure of a path through
an SRAM, at the slow and fast corners alike, is therefore an estimate, and
so is the IR drop, which rests on the assumed macro power above.

The partition is signed off (run ``link_signoff_delim``, ``SIGNOFF
PASS``). The top level's thirteenth build is not (run
``top_signoff_thirteenth``, ``SIGNOFF FAIL``; ``signoff/pending`` lists the
misses). Sign-off times the shift and capture modes at corners of their own
with the partition's test view. What reaches you:

- Setup misses by 10.7 ps at the slow corner on five endpoints of the
  decoded-data buffers' head pick (``dec1_tag[7]`` to
  ``u_dec_in.head_entry[8]``), and the port skew misses as given under
  Clocks. Hold is met in every mode and corner, with +2.8 ps at the fast
  corner.
- Its latest register and its register skew exceed the specification, as
  given under Clocks.
- Slew and capacitance pass at every corner.
- No release has been made.
- Its routing, DRC (no marker outside the stock rules) and LVS pass, and
  its IR drop is 0.565% against its 1.5%.
- The first full pass's figures (setup -217.7 ps, IR drop 3.42%, 167
  router violations, a 728 ps slew on the clock mux's select) no longer
  hold for the current flow.
