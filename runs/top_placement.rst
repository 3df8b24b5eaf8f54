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

Test modes
----------

The partitions' functional views time their north pins against ``lclk``,
which no test mode clocks, so the top's shift and capture checks listed
those pins as unconstrained. The flow now writes a second, test view of the
partition from its capture constraints, in which both trees start at the
``core_clk`` pin, and the top's test-mode checks read it. Sign-off takes one
view for each corner, so the top's test modes there will see the functional
view until that is settled.

Not checked
-----------

No clock tree, routing, hold repair or fast corner was run at the top, and
no power grid analysis. The top's timing rests on the partitions' views of
their placed, unrouted databases with ideal clocks, and on the SRAMs'
typical view, so every figure here is an estimate.
