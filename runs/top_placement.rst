Top placement
=============

These runs took ``mlrx_top`` through synthesis, floorplan, global placement
and placement repair (``make top``), with the four partitions as macros from
their placed abstract and timing views, at the slow corner with 5% derates,
10% on the SRAMs and the specification's uncertainties, on ideal clocks.

Size
----

Synthesis gave 49,994 cells and 11,902 flops for the top's own logic,
against 17,000 cells in the plan. A synthesis that kept the module
boundaries and mapped to simple gates counted ``u_rob.u_pages`` (13,436
gates) and ``u_rob.u_window`` (10,211) as the largest units, then the two
decoded-data buffers (``u_dec_in.u_buffer0`` and ``u_buffer1``, 4,102 and
4,452) and ``u_rob.u_payload`` (3,613). The eight top chains hold 1,487 or
1,488 flops each, just under the 1,500 limit, so the top has no room for
more flops without more chains.

The die is 313 x 240 um: four partitions of 69.012 x 117.720 um with
channels of 9.996 um, and the SRAM row of 241.5 um centred on the south
core edge. The standard cells fill 48.5% of the free rows, and cells,
taps and macros 74.4% of the core.

First run: scan ports timed across clocks
-----------------------------------------

The first placed top missed ``lclk0`` to ``lclk3`` by 0.8 to 1.0 ns and
``core_clk`` by 525 ps::

    -982.3     4  scan_in[31]            u_link3/scan_in[7]
    -525.0     5  u_link3/scan_out[7]    scan_out[31]

Each partition's eighth chain holds its link-side flops, so in the
functional view its scan pins are timed against ``lclk``, while the top
budgets its scan ports against ``core_clk``. The scan ports carry chain
data only in shift, which its own mode times. A false path on them was
tried first, but check_setup then listed the partitions' scan pins as
unconstrained, so the functional mode of the top now bounds the paths
between ``core_clk`` and each ``lclkN`` like a crossing (941 ps without
clock latency, no hold check), with a written reason. They are the only
paths between those clocks at the top.

With the scan ports left out, the same placement gave:

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS
     - TNS
   * - ``core_clk``
     - -119.0 ps
     - -136,370 ps
   * - ``lclk0`` to ``lclk3``
     - 370.6 ps
     - 0
   * - maximum delays (register port, resets)
     - 594.4 ps
     - 0

Long paths for the RTL owners
-----------------------------

About 2,100 ``core_clk`` endpoints fail, all in the reorder buffer:

.. list-table::
   :header-rows: 1

   * - Failing endpoints
     - Where
   * - 1,024
     - ``u_rob.u_window.g_valid[*]`` (descriptor-valid bits)
   * - 820
     - ``u_rob.u_pages`` and ``u_rob.u_pages.g_page[*]`` (page counts and
       chain)
   * - 128
     - ``u_rob.u_window.g_valid[*].u_gate`` (clock-gate enables)
   * - about 100
     - ``u_rob.u_window``, ``u_rob.u_release``, ``u_regs``,
       ``u_rob.u_intake``, ``u_dispatch`` and others

Every one of the worst paths starts at ``u_rob.record_sn[0]``, the
registered sequence number of an incoming record, and runs 21 to 24 cells
deep into ``u_rob.u_pages.count_q[*]`` (worst -119.0 ps at
``count_q[309]``) or into ``u_rob.u_window.g_valid[35].group_r[7]``
(-116.7 ps, 22 cells). The record's sequence number is decoded and used in
the same cycle that updates the page counts and the valid bits, so the
decode needs a register stage of its own.

Latest RTL: the chains run over their limit
-------------------------------------------

On the latest top RTL synthesis gave 51,596 cells and 12,422 flops, and the
partitions grew to 69.066 um, so the die is 314 x 240 um. Global placement
then stopped where it stitches the chains::

    Error: global_place.tcl, 23 core_clk needs chains of 1552 flops, over 1500

Eight chains of at most 1,500 flops hold 12,000. The top needs fewer flops
or more chains, and the chain count is fixed by the interface's scan ports
(``scan_in[39:32]``), so this goes back to the RTL and the specification.

To see the timing of that RTL, the same floorplan was placed once more in a
scratch folder with the chain limit raised to 1,600. This run is not a
flow result, and its database is not the build's:

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (scan ports left out)
     - Latest RTL, chains of 1,553
   * - cells after placement
     - 54,539
     - 54,967
   * - standard-cell area
     - about 8,950 um2
     - about 8,950 um2
   * - cells, taps and macros over the core
     - 74.4%
     - 74.2%
   * - ``core_clk`` WNS, func
     - -119.0 ps
     - -88.7 ps
   * - ``core_clk`` TNS, func
     - -136,370 ps
     - -45,902 ps
   * - ``lclk0`` to ``lclk3`` WNS, func
     - 370.6 ps
     - 375.8 ps
   * - link-chain scan ports (maximum delay), func
     - left out
     - 48.2 ps
   * - ``scan_clk`` WNS, shift
     - not run
     - 2,304 ps
   * - ``scan_clk`` WNS, capture
     - not run
     - 4,139 ps
   * - worst hold slack, ideal clocks
     - -2.4 ps
     - -6.0 ps

check_setup was clean in all three modes. Of the 1,330 failing ``core_clk``
endpoints, 1,106 are the descriptor-valid bits and their clock-gate enables
(``u_rob.u_window.g_valid[*]``), 123 are in ``u_rob.u_pages``, 29 in the
dispatch queues and 9 at SRAM inputs. The worst paths:

.. list-table::
   :header-rows: 1

   * - Slack
     - Depth
     - Start
     - End
   * - -88.7 ps
     - 9
     - ``m_axis_tready`` (520 ps input budget)
     - ``u_rob.u_axis.count_q[3]``
   * - -79.9 ps
     - 21
     - ``release_sn[3]`` (release engine's SN register)
     - ``u_rob.u_window.g_valid[118].group_r[6]``

The ready input of the AXI4-Stream port reaches a counter through nine
cells after its 520 ps budget, so it needs a register or a shorter update.
The release SN is decoded into the 1,024 valid bits in the same cycle, as
the record SN was in the first run.

Job queues of two: the top is placed by the flow
------------------------------------------------

Three changes went into the RTL of run ``top_queue2``:

- The per-link job queues hold two jobs in place of four, which takes
  about 690 flops out of the top so that its eight chains fit.
- The AXI4-Stream stage forms its next count and head for both values of
  ``m_axis_tready`` and selects by it last.
- Each group of eight stored-SN bits clears the bit of ``rel`` from its own
  one-hot row bit and the bank check, without the 128-way select of the
  release walk. A clear of a bit that is already clear changes nothing.

A smaller output stage was tried first in the bench alone and dropped: with
seven beat places in place of eight the workload released 94.6% (goal 95),
with five 78.0% and with four 59.5%, because a place stays taken from the
read request through the SRAM and the realignment to the output register.

Synthesis gave 49,025 cells and 11,853 flops, and the eight chains hold
1,481 or 1,482 flops each::

    mlrx_top: 49025 cells, 11853 flops
    Scan chain 0: 1481 flops on core_clk

The full bench passed on this RTL (release 98.3%, 72-byte release 95.6%,
ack latency 14.36 ns), and the flow ran through placement:

.. list-table::
   :header-rows: 1

   * - Figure
     - Latest RTL, scratch (``top_latest_scratch``)
     - ``top_queue2``
   * - cells after synthesis
     - 51,596
     - 49,025
   * - flops
     - 12,422
     - 11,853
   * - cells after placement
     - 54,967
     - 52,720
   * - cells, taps and macros over the core
     - 74.2%
     - 73.8%
   * - ``core_clk`` WNS, func
     - -88.7 ps
     - -36.8 ps
   * - ``core_clk`` TNS, func
     - -45,902 ps
     - -456 ps
   * - ``lclk0`` to ``lclk3`` WNS, func
     - 375.8 ps
     - 375.8 ps
   * - ``scan_clk`` WNS, shift
     - 2,304 ps
     - 2,441 ps
   * - ``scan_clk`` WNS, capture
     - 4,139 ps
     - 4,160 ps
   * - worst hold slack, ideal clocks
     - -6.0 ps
     - -6.0 ps

The slack is now within 5% of the period. The remaining failures start at
the page-freeing turn (``u_rob.hold_link``), which selects a link's oldest
page, reads its start count through a 128-way select and decides the free
in one cycle, 18 cells deep::

    -36.8    18  u_rob.hold_link[1]$_SDFFE_PN0P_/QN   u_rob.u_pages.release_page_q[4]$_DFFE_PP_/D

A registered zero flag for each page's count would cut this path, but it
adds 128 flops, which leaves the chains with 2 flops to spare. The path is
left to timing repair after the clock tree.

Page-freeing hold by link: the current top
------------------------------------------

Three later RTL changes moved the top's placement: the port buffers' clock
gates no longer take the port's valid (a timing fix found in the clock tree
trials), ``m_axis_tlast`` got a reset, and the page-freeing hold now
compares each link's records with that link's own oldest page. Before the
last change the same page-freeing path read -94.4 ps in one placement
(RTL of ``e0a23cf``), because the turn register reached every intake entry
and window stage through three buffer levels::

    -94.4    17  u_rob.hold_link[1]$_SDFFE_PN0P_/QN   u_rob.hold_link[1]$_SDFFE_PN0P_/D

With the change (run ``top_hold_by_link``) synthesis gave 48,949 cells and
11,853 flops, and the placed top:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_queue2``
     - ``top_hold_by_link``
   * - cells after synthesis
     - 49,025
     - 48,949
   * - cells after placement
     - 52,720
     - 52,960
   * - standard-cell area
     - 8,471 um2
     - 8,525 um2
   * - cells, taps and macros over the core
     - 73.8%
     - 73.9%
   * - ``core_clk`` WNS, func
     - -36.8 ps
     - -40.7 ps
   * - ``core_clk`` TNS, func
     - -456 ps
     - -986 ps
   * - ``scan_clk`` WNS, shift
     - 2,441 ps
     - 2,414 ps
   * - ``scan_clk`` WNS, capture
     - 4,160 ps
     - 4,155 ps

The page-freeing paths are gone from the worst list. The worst paths now
run from one link's job queue head key through the dispatcher's earliest
deadline selection into another link's queue head, 16 cells deep::

    -40.7    16  u_dispatch.g_queue[2].u_queue.head_key[39]   u_dispatch.g_queue[0].u_queue.head_valid[2]

Test modes
----------

The partitions' functional views time their north pins against ``lclk``,
which no test mode clocks, so the top's shift and capture checks listed
those pins as unconstrained. The flow now writes a second, test view of the
partition from its capture constraints, in which both trees start at the
``core_clk`` pin, and the top's test-mode checks read it. They are then
clean.

``signoff run --early`` on the scratch placement, with the partition added
as a ``[[macro]]`` (abstract, and functional views at the slow, typical and
fast corners) and test-mode port budgets of half the ``scan_clk`` cycle in a
trial configuration, passed lock, placement and exceptions, and failed two
checks::

    fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 33 more:
         no [[timing.port]] gives input_ns (the SDC has [0, 0.375] ns as written at SS)
    fail clock/shift: 4 register clock pins have no clock:
         u_link0/lclk, u_link1/lclk, u_link2/lclk, u_link3/lclk

The first needs a port entry for the scan ports in the functional mode. The
second comes from sign-off's one view for each corner: in the test modes it
reads the functional view, whose link registers hang on the ``lclk`` pin.

Not checked
-----------

No clock tree, routing, hold repair or fast corner was run at the top, and
no power grid analysis. The top's timing rests on the partitions' views of
their placed, unrouted databases with ideal clocks, and on the SRAMs'
typical view, so every figure here is an estimate.
