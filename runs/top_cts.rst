Top clock tree trials
=====================

These runs built the top's clock tree in a scratch copy of the flow, on
placed top databases, to find how the tree builder handles the top before
the stage went into the flow. None of them is a flow result, and none went
on to routing. The partitions were read through views of their own clock
tree stage, with estimated parasitics, except in the first two runs.

Stock tree
----------

With every clock pin on the root net, the builder put the 12 SRAMs, the
4 partitions and the 279 clock gates on one macro tree and the 3,251
ungated registers on another, and built each gated branch after them::

    core_clk   slow   all   11869   1319.1   568.2   633.4   1095.4

(latest, earliest, spread of the registers' mean arrivals, mean, in ps.)
The latest arrival is more than twice the 590 ps of the specification.

Blocks off the root net
-----------------------

Taking the SRAM and partition clock pins off the root net before the build
and balancing the gate levels (``-balance_levels``) gave 594 ps latest and a
133 ps spread at the slow corner with the LVT buffers of the partition's
tree, and 513 ps and 98.5 ps with SLVT buffers (332 ps and 79.6 ps at the
fast corner). The flow now builds the top's tree that way.

Partition trunk
---------------

The first trunk, one buffer near the root and one under each partition pin,
brought the partition pins in at 405 to 420 ps at the slow corner, where
about 206 ps was wanted (the top's mean register arrival less the
partition's own 265 ps). The placed partition view gives its ``core_clk``
pin 381.9 fF, every register clock pin of the unbuilt tree. The view of the
partition's built tree gives 21.9 fF, so the top's tree stage must read the
partition's routed views; the make file's top stages do.

SRAM clock pins
---------------

Each SRAM was hung on the tree net near it whose fast-corner arrival lay
closest to 30 ps ahead of the registers driving its pins. In the first try
half of them landed on nets below clock gates, such as
``clknet_2_1_0_u_rob.u_payload.g_lane[1].lane_clk``, which stop when the
gate closes. The stage now takes only nets that reach the root through
buffers alone.

Flow stage on the top
---------------------

The stage itself, run on the top placed from the RTL of ``e0a23cf`` with
the partition's clock-tree views, gave after the SRAMs and partitions were
hung::

    core_clk   slow   all   11869    574.0   214.6   305.4    458.4
    core_clk   fast   all   11869    364.6   139.8   191.1    284.4

Setup repair then started at -254.9 ps with 1,912 failing endpoints, most of
them clock-gate enables, whose clock arrives ahead of the registers', and
ports budgeted from the registers' mean arrival. After 125 iterations it
stood at -100.3 ps (``scan_out[26]`` and ``u_rob.u_release.g_read[0]``'s
gate enable) and was stopped to free the machine. The spread of 305 ps is
three times that of the tree before the blocks were hung, and was not
explained in this run.

Flow stage on the current top
-----------------------------

The same stage, with SRAMs hung on ungated nets only, ran once more on the
top placed from the RTL of ``bddfd2b`` (run ``top_hold_by_link``), again
with the partition's clock-tree views. Setup repair ended at -72.5 ps, with
``scan_out[26]`` the worst endpoint, and hold repair met both corners:

.. list-table::
   :header-rows: 1

   * - Figure
     - slow
     - fast
   * - setup WNS, TNS
     - -72.5 ps, -6,431.6 ps
     - +80.5 ps, 0
   * - hold WNS
     - +12.7 ps
     - +4.5 ps
   * - top registers: latest, spread, mean arrival
     - 534.1, 268.0, 434.1 ps
     - 340.2, 169.0, 266.3 ps
   * - partition ``core_clk`` pins
     - 233.0 to 244.4 ps
     - 150.9 to 161.5 ps
   * - partition registers, pin plus their own mean
     - about 526 to 537 ps
     - about 316 to 326 ps

The stage left 2,607 hold buffers (266.0 um2, 2.8% of the 9,375 um2 of
standard cells) and a utilization of 75.0%. The top's registers stay
within the 590 ps insertion, and the latest partition register, at about
244 + 342 ps, just within it. The spread of the top's registers (268 ps)
is far over the 100 ps between levels, and the partitions' registers sit
about 100 ps behind the top's mean, which the pin cannot reach earlier: the
root net itself arrives 100 ps after the port, through the mux.

Not done
--------

No top tree has been built with the routed partition views, no test-mode
hold repair ran at the top, and the top has not been routed.

The flow's own tree stage on the top of ``ac15bf8``, with an SRAM clock
buffer each, and the route that followed are in ``runs/top_route.rst``
(run ``top_route_first``).
