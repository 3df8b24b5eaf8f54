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

Partition of the second route
-----------------------------

The table of the partition of run ``link_route_second``, after its ECO
stage, with the parasitics of sign-off run ``link_signoff_eco``, built by
``make build/checks/hold_buffers/mlrx_link.csv``:

.. list-table::
   :header-rows: 1

   * - Cause
     - Buffers
     - Area (um2)
     - Share of 4,947.6 um2
   * - Crossing
     - 11
     - 1.12
     - 0.02%
   * - Macro pin
     - 282
     - 28.73
     - 0.58%
   * - Scan chain
     - 252
     - 25.73
     - 0.52%
   * - Other
     - 71
     - 7.25
     - 0.15%
   * - Not attributed
     - 1
     - 0.10
     - 0.00%
   * - All
     - 617
     - 62.94
     - 1.27%, within the budget of under 8%

Top of the twelfth build
------------------------

The table of the top of run ``top_route_twelfth`` (RTL of ``c3ae8e7``,
the flow of ``fd789d7``, which routes the top twice with a second hold
repair between the routes), with the parasitics of its sign-off run
``top_signoff_twelfth``, built by ``make hold-table`` after that sign-off
on the partition of run ``link_signoff_rebuilt3`` (whose own table is the
one above):

.. list-table::
   :header-rows: 1

   * - Cause
     - Buffers
     - Area (um2)
     - Share of 10,037.9 um2
   * - Crossing
     - 2
     - 0.20
     - 0.00%
   * - Macro pin
     - 2,672
     - 270.85
     - 2.70%
   * - Scan chain
     - 1,534
     - 156.48
     - 1.56%
   * - Other
     - 718
     - 73.22
     - 0.73%
   * - Not attributed
     - 2
     - 0.20
     - 0.00%
   * - All
     - 4,928
     - 500.96
     - 4.99%, within the budget of under 10%

Against the eleventh build the top holds 602 more buffers (+61.5 um2), the
second hold repair's, which put margins on the clock pins of 597 registers
and macros from the first route's extraction (``runs/top_closure.rst``):
401 more on scan paths, 148 more on other paths, 51 more at macro pins.
The stage report counts 4,930 hold cells, by name and by delay-cell
master, two more than the table.

Top of the eleventh build
-------------------------

The table of the top of run ``top_route_eleventh`` (the flow of
``d661d43``, RTL of ``c3ae8e7``), with the parasitics of its sign-off run
``top_signoff_eleventh``, built by ``make hold-table`` after that sign-off
on the partition of run ``link_signoff_rebuilt3`` (whose own table is the
one above, with the same counts and areas in every row):

.. list-table::
   :header-rows: 1

   * - Cause
     - Buffers
     - Area (um2)
     - Share of 9,974.4 um2
   * - Crossing
     - 0
     - 0.00
     - 0.00%
   * - Macro pin
     - 2,621
     - 265.65
     - 2.66%
   * - Scan chain
     - 1,133
     - 115.53
     - 1.16%
   * - Other
     - 570
     - 58.11
     - 0.58%
   * - Not attributed
     - 2
     - 0.20
     - 0.00%
   * - All
     - 4,326
     - 439.49
     - 4.41%, within the budget of under 10%

Against the ninth build the top holds 1,023 more buffers (+103.4 um2),
most of them put in on the global routes, where this flow repairs hold
once more after the incremental reroute and holds the registers that
capture from the partitions to a 30 ps margin (``runs/top_closure.rst``).

Top of the ninth build
----------------------

The table of the top of run ``top_route_ninth`` (the flow of ``45986a5``),
with the parasitics of its sign-off run ``top_signoff_ninth``, built by
``make hold-table`` after that sign-off, on the partition above:

.. list-table::
   :header-rows: 1

   * - Cause
     - Buffers
     - Area (um2)
     - Share of 9,950.6 um2
   * - Crossing
     - 7
     - 0.71
     - 0.01%
   * - Macro pin
     - 2,239
     - 227.52
     - 2.29%
   * - Scan chain
     - 809
     - 82.57
     - 0.83%
   * - Other
     - 246
     - 25.07
     - 0.25%
   * - Not attributed
     - 2
     - 0.20
     - 0.00%
   * - All
     - 3,303
     - 336.08
     - 3.38%, within the budget of under 10%

By the ends of each buffer's worst path: 1,250 macro pin buffers run from
a partition output to a top register in ``func``, 529 from a top input
port to a partition input in ``func``, 268 from a partition output to a
top output port in ``shift``, and 192 from a top register to an SRAM
input in ``func``; 804 scan chain buffers fix hops between two top flops
and 5 from a ``scan_in`` port; of the other buffers, 152 run from an input
port to a register in ``capture`` and 94 between two registers in
``func``; the 7 crossing buffers run from a partition output to a top
register in ``shift``. The sessions took 1,143 s (``func``), 884 s
(``shift``) and 1,165 s (``capture``) on one thread each, every buffer
looked up on its own.

The eighth build (run ``top_signoff_eighth``, the flow of ``0f9eb7a``)
gave 3,274 buffers, 333.11 um2, 3.36%: crossing 0, macro pin 2,245, scan
chain 783, other 244, not attributed 2, in 692, 512 and 661 s on two
threads.

The same script on the seventh build's database (run
``top_signoff_seventh``'s parasitics, a copy of the database kept outside
the build folder) gave 3,191 buffers, 325.51 um2, 3.35%: crossing 2, macro
pin 1,971, scan chain 885, other 331, not attributed 2. The targets table
counts the same buffers by what their output reaches, not by their worst
path, and so gives other shares (``runs/top_closure.rst``).

The first full pass's tables follow.

Results of the first full pass
------------------------------

The tables come from the routed databases of runs ``link_route_first`` and
``top_route_first``, with the parasitics that sign-off extracted from
those databases. The partition's table was built by the ``hold-table``
rules, and the top's sessions ran the same script with the same settings
outside make.

Both levels are well within their budgets:

.. list-table::
   :header-rows: 1

   * - Cause
     - ``mlrx_link`` buffers
     - Area (um2)
     - Share
     - ``mlrx_top`` buffers
     - Area (um2)
     - Share
   * - Crossing
     - 16
     - 1.63
     - 0.03%
     - 0
     - 0.00
     - 0.00%
   * - Macro pin
     - 280
     - 28.50
     - 0.59%
     - 1,086
     - 110.88
     - 1.17%
   * - Scan chain
     - 192
     - 19.60
     - 0.40%
     - 1,032
     - 105.19
     - 1.11%
   * - Other
     - 45
     - 4.59
     - 0.09%
     - 835
     - 84.99
     - 0.90%
   * - Not attributed
     - 1
     - 0.10
     - 0.00%
     - 1
     - 0.10
     - 0.00%
   * - All
     - 534
     - 54.43
     - 1.12% (budget under 8%)
     - 2,954
     - 301.17
     - 3.18% (budget under 10%)

The standard-cell area is 4,842.6 um2 in the partition and 9,482.5 um2 at
the top.

In the partition, macro pin buffers sit behind its input ports, whose
budgets allow a minimum input delay of 0. Of the 280, 272 run from an
input port to a register and 8 from a ``scan_in`` port to the first flop of
its chain. The crossing buffers feed synchronizers' first stages in
``shift``, where one scan clock takes both sides: 15 behind the FIFO
pointer and reset handshake registers and one behind ``core_rst_n``. At the top, the macro pin buffers feed the partitions'
inputs (789 from top ports, 185 from top registers) and the SRAMs' inputs
(112). Scan chain buffers fix shift hops between neighbouring flops in both
levels. Of the top's 835 other buffers, 421 follow an input port and 414
lie between two registers. The worst hold paths of 62 top buffers still
miss: 49 from input ports in ``capture`` (worst -46.3 ps, ``dec0_data[102]``
to ``u_dec_in.u_buffer0``), and in ``func`` 11 scan hops, one partition
input and one register to register path.

One buffer in each level is not attributed: ``hold2836`` in the partition
and ``hold15510`` at the top. Each sits on the ``scan_en`` port net, which
every mode holds constant, so no constrained path passes through it. Hold
repair placed it while ``scan_en`` was free.

The first full pass's sessions ran on two threads with the earlier method
(a list of paths, and a lookup for the buffers that it did not settle):

.. list-table::
   :header-rows: 1

   * - Session
     - Time
     - Looked up on their own
     - Settled buffers checked by lookup
   * - ``mlrx_link`` ``func``, ``shift``, ``capture``
     - 148 s, 138 s, 139 s
     - 17, 457, 2
     - 21, 1, 21
   * - ``mlrx_top`` ``func``
     - 445 s
     - 60
     - 116
   * - ``mlrx_top`` ``shift``
     - 988 s
     - 1,827
     - 43
   * - ``mlrx_top`` ``capture``
     - 383 s
     - 60
     - 116

Limits
------

- The modes are timed as their constraints define them, with ``scan_en``
  held at 0 in ``func`` and ``capture``. The repair saw ``scan_en`` free,
  so a buffer that it placed for a path from the ``scan_en`` port has no
  constrained path here and is not attributed.
- The domain test of the test modes covers registers and ports only. A
  path between an SRAM or partition pin and a register of another
  functional domain counts as a macro pin path.
- Sign-off's own list of crossings is not read. Its synchronizers are
  found by the ``*.stage1*`` names, and its qualified words by the domain
  test.
- One extraction serves both corners, as in sign-off.
- The top is timed against the routed partition's views, while its tree
  and route stages repaired hold against the views of the partition's
  global route. A buffer at a partition pin can therefore show another
  slack here than the repair saw.
