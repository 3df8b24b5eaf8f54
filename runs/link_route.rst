Link partition clock tree and routing
=====================================

These runs took the placed ``mlrx_link`` (run ``link_jobs20_latest``)
through the clock tree, routing and finishing with ``make link-final``,
timed and repaired at the slow and fast corners together, with clock wires
estimated on M5 and the HB delay cells freed for hold repair.

Clock tree
----------

The first tree was built as the test modes clock the partition, with the
link clock mux passing the ``core_clk`` pin, so that the builder would
balance the link tree against the core tree. It did, but it balanced every
branch to the longest one, which runs through the mux and a clock gate, and
put up to eleven delay buffers in front of each branch::

    core_clk   slow   all          5406     451.0     335.2
    core_clk   fast   all          5406     258.9     194.3

The slow-corner insertion of 451 ps is over the 350 ps of the plan, and the
late port registers failed hold at their inputs by up to 56 ps at the fast
corner. The tree is now built in the functional mode, with the link tree
rooted at the mux output. That tree came out at 312 ps.

The functional mode stops ``core_clk`` at the mux, so the builder put its
``B1`` pin behind a chain of twelve delay buffers, at the core registers'
insertion. In the test modes the link tree then followed the core tree by
400 ps, and capture needed 1,418 more hold buffers on the crossings. The
stage now takes ``B1`` off that chain onto the first net up the tree with
other loads. That left the link tree still 140 ps late at the slow corner
in the test modes (table below), because that net lies below part of the
chain. ``B1`` has to hang on the ``core_clk`` port net itself, which this
run does not yet do.

.. list-table::
   :header-rows: 1

   * - Tree figure (ps, mean arrivals)
     - slow
     - fast
   * - ``core_clk`` insertion, func
     - 312.3
     - 175.7
   * - ``core_clk`` spread of the registers' mean arrivals, func
     - 61.5
     - 35.4
   * - ``lclk`` insertion, func
     - 266.4
     - 144.8
   * - ``lclk`` spread, func
     - 102.2
     - 56.2
   * - link tree mean less core tree mean, test modes
     - +140
     - +77

Routing
-------

Global routing on M2 to M5 at a 0.25 layer adjustment ended with no
overflow after about 30 extra iterations, at 44.6% of the derated
resources. Setup then read -165 ps at the slow corner, all of it on 13
endpoints: the ``scan_in[7]`` input that feeds the link-side chain, which
its budget times from the reference register's latency plus 470 ps, and
north bitmap output registers. Repair on the global routes took that to
+3.6 ps::

    [INFO RSZ-0094] Found 13 endpoints with setup violations.
        0* | ... | -165.112 | ... | u_ingress.u_event_fifo.entry\[73\]$_DFF_P_/SI
    final| ... |   14.954 | ... | u_block_ack.u_bitmap_fifo.entry\[789\]$_DFF_P_/D

The kit's LEFs have no antenna rules and no diode cell, so antenna repair
has nothing to do. The count is recorded.

Detailed routing
----------------

The first detailed route stopped at once on a deprecated option
(``DRT-0509``, layer limits given to ``detailed_route`` itself). The script
now takes the layers from ``set_routing_layers``. Detailed routing was
resumed from the saved global-route database (``route_global.odb``) with
the detailed part of the corrected script, on a machine with a load of
about 13. At the time of this record its first pass had reached 40% with
4,543 open violations, about 12 minutes in, and it had not finished.

Not checked
-----------

The detailed route had not finished, so there is no ``route.odb``,
``final.odb`` or ``final.gds`` from this run, no routed timing, DRC count
or antenna count, and no sign-off run (``signoff run signoff/mlrx_link.toml
--only timing,layout``). The finishing stage (fill, final netlist, KLayout
stream) and the views from the routed database have not run. The full
``make link-route`` has not been rerun with the corrected detailed-route
call.

These are open against the plan:

- Hold buffers take 454 um2 after global-route repair, 8.7% of the
  standard-cell area, over the 8% of the plan. Most of them sit on scan
  hops between flops of different clock-gate subtrees, which the flow
  times with ``scan_en`` free and a 10 ps hold margin.
- The ``lclk`` tree's registers spread over 102 ps of mean arrival at the
  slow corner, over the 80 ps skew of the plan. The builder did not balance
  the link tree's ungated registers against its gated ones.
- In the test modes the link tree follows the core tree by 140 ps at the
  slow corner and 77 ps at the fast one, against 20 ps. Hanging the mux
  input on the ``core_clk`` port net should bring it to about 30 ps early,
  from the functional means (233 ps against 265 ps).
- The top-level parts of the tree stage (SRAM clock pins on the register
  tree, balance to the partitions' pins) are not written, and the top has
  not run.
