Hold buffers by cause
=====================

Hold at the fast corner is closed with data buffers. Hold repair runs after
the clock tree (functional and capture constraints) and again on the global
routes (functional constraints), each time with ``scan_en`` left free, so
that the shift paths are repaired in every mode. It names every buffer it
inserts ``holdN``. Nearly all are ``HB4xp67_ASAP7_75t_R`` delay cells,
and a few are ``BUFx2`` or ``BUFx4`` buffers. Hold buffers must stay under 8% of the standard-cell
area in a partition (``mlrx_link``) and under 10% at the top (``mlrx_top``).
The standard-cell area leaves out taps, end caps, fillers, SRAMs and
partitions, as in the stage reports.

This document shows which paths the buffers of a routed database fix, so
that you can see what to change when the share grows.

How a buffer is given its cause
-------------------------------

``scripts/hold_buffers.tcl`` times the level's database in each mode
(``func``, ``shift`` and ``capture``) with the level's own constraints, at
the slow and fast corners, with sign-off's extracted parasitics. The top
is timed against the routed partition's views, as sign-off times it. Each
buffer is given the worst hold path through its output over the three
modes and both corners. This is the path that the buffer fixes, and its
endpoint, its startpoint with the launch clock and its mode give the cause.

Every buffer is looked up on its own with ``find_timing_paths -through``
its output, one path for each path group, and the worst of them is taken.
Until the seventh top build the script first listed the five worst hold
paths of every endpoint (``-endpoint_path_count 5
-unique_paths_to_endpoint``) and settled a buffer from that list where a
bound allowed it, checking every 25th such buffer by lookup. On the seventh
top build that check stopped the table: the list gave the path from
``u_rob.u_payload.lane_data_q[60]`` through ``hold14611`` to the SRAM pin
``u_rob.u_payload.g_bank[5].u_sram.u_ram/wd_in[60]`` at 62.26 ps, while the
lookup found the same start and end at 57.12 ps, and the endpoint had only
four paths listed. Why the list kept the better of the two was not traced,
so the list is no longer used. The lookup costs about 0.3 s a buffer on two
threads at the top.
Where two modes give the same slack, the first of ``func``, ``shift`` and
``capture`` is taken. In both levels every worst path found lies at the
fast corner.

The causes are tested in the order of the table, and the first that holds
is taken.

.. list-table::
   :header-rows: 1

   * - Cause
     - The buffer's worst hold path
   * - Crossing
     - has a launch clock other than its capture clock, or is a listed
       crossing: it ends at the data pin of a synchronizer's first stage
       (``*.stage1*``), or, in ``shift`` and ``capture``, it runs between
       two registers or ports that ``func`` clocks by different clocks
   * - Macro pin
     - starts or ends at a pin of an SRAM or of a partition instance. In the
       partition, the partition's own ports count as partition pins.
   * - Scan chain
     - ends at a scan flop's ``SI`` pin (a shift hop from the flop before
       it in the chain, or from a ``scan_in`` port)
   * - Other
     - every other path, such as a register to register path inside one
       clock domain
   * - Not attributed
     - none: no constrained hold path passes through the buffer in any mode

A scan hop into a synchronizer's ``SI`` pin counts as a scan chain path,
because the shift does not cross clock domains. A buffer that is not
attributed is counted on its own row, never under another cause.

Running the table
-----------------

``make hold-table`` builds the tables of both levels from
``build/mlrx_link/final.odb`` and ``build/mlrx_top/final.odb`` with the
parasitics in ``build/signoff/LEVEL/parasitics/SS.spef``. Every level takes
one session for each mode and a last step for the table, all in
``build/checks/hold_buffers``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.csv``
     - count, area and share of each cause, and the total against the
       budget
   * - ``LEVEL.rst``
     - the same table as an excerpt for the documents
   * - ``LEVEL.buffers.csv``
     - every buffer with its worst path: mode, corner, slack, startpoint,
       launch clock, endpoint, capture clock and cause
   * - ``LEVEL.MODE.csv``
     - every buffer's worst path in one mode
   * - ``LEVEL.domains.csv``
     - the functional clocks of the registers and ports

Set ``HOLD_RUN_mlrx_link`` and ``HOLD_RUN_mlrx_top`` to the run names
that made the databases, so that the excerpts name them.

The script stops on a missing database, SPEF or mode file, on an
unannotated loaded net, on a database with no cell named like a hold buffer
(``^hold[0-9]+$``, or ``HOLD_PATTERN``), and on a cell with such a name that
is not a buffer or delay cell. ``make hold-table-fault`` renames the first
register of the partition's database to ``hold999999`` in a copy
(``tests/cases/hold_register_named_hold.tcl``) and passes only if the
script stops on it. On the partition of run ``link_route_first`` it
printed::

    hold fault: agreement_tid\[0\]$_DFF_P_ (SDFHx1_ASAP7_75t_L) renamed hold999999
    hold buffers: FAIL: hold999999 matches the hold buffer names (^hold[0-9]+$) but is a SDFHx1_ASAP7_75t_L

Partition
---------

The table of the partition of run ``link_route_delim`` (RTL of ``fed0e63``),
after its ECO stage, with the parasitics of sign-off run
``link_signoff_delim``, built by ``make build/checks/hold_buffers/mlrx_link.csv``:

.. list-table::
   :header-rows: 1

   * - Cause
     - Buffers
     - Area (um2)
     - Share of 4,964.1 um2
   * - Crossing
     - 15
     - 1.53
     - 0.03%
   * - Macro pin
     - 318
     - 32.38
     - 0.65%
   * - Scan chain
     - 300
     - 30.63
     - 0.62%
   * - Other
     - 28
     - 2.86
     - 0.06%
   * - Not attributed
     - 1
     - 0.10
     - 0.00%
   * - All
     - 662
     - 67.50
     - 1.36%, within the budget of under 8%

Top
---

The table of the top of run ``top_route_thirteenth`` (RTL of ``10dc4d8``,
routed twice with a second hold repair between the routes), with the
parasitics of its sign-off run ``top_signoff_thirteenth``, built by
``make build/checks/hold_buffers/mlrx_top.csv``:

.. list-table::
   :header-rows: 1

   * - Cause
     - Buffers
     - Area (um2)
     - Share of 10,041.4 um2
   * - Crossing
     - 9
     - 0.92
     - 0.01%
   * - Macro pin
     - 2,253
     - 227.43
     - 2.26%
   * - Scan chain
     - 1,546
     - 157.82
     - 1.57%
   * - Other
     - 497
     - 50.66
     - 0.50%
   * - Not attributed
     - 1
     - 0.10
     - 0.00%
   * - All
     - 4,306
     - 436.93
     - 4.35%, within the budget of under 10%
