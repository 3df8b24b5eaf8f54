JOBS sizing of the link partition
=================================

The job-table size ``JOBS`` was set from synthesis and placement runs of the
complete partition RTL, with the flow's own scripts (slow corner, 941 ps),
so that the placed partition comes nearest the planned 26,000 cells.

First synthesis
---------------

The first synthesis that linted ran on an early block-ack unit. Every
accepted value was over the plan:

.. list-table::
   :header-rows: 1

   * - ``JOBS``
     - Cells after synthesis
     - Flops
   * - 16
     - 35,005
     - 5,815
   * - 32
     - 36,384
     - 7,024
   * - 40
     - 39,226
     - 7,665
   * - 48
     - 41,704
     - 8,265

A synthesis that kept the module boundaries and mapped to simple gates
(``JOBS`` = 32) put the two window-move clear units (``mlrx_move_clear``,
4,509 gates each) and the job sequencer (11,120) at half of the partition.
The block-ack unit was reworked within the hour, and the sizing was run
again on the new RTL.

Second synthesis and placement
------------------------------

.. list-table::
   :header-rows: 1

   * - ``JOBS``
     - Cells after synthesis
     - Flops
     - Cells after placement
   * - 16
     - 26,138
     - 5,829
     - 25,026
   * - 18
     - 26,890
     - 6,002
     - 25,954
   * - 20
     - 27,141
     - 6,150
     - 26,470
   * - 24
     - 27,956
     - 6,446
     - not placed
   * - 32
     - 30,331
     - 7,038
     - not placed

Placement removes some of the synthesis buffers and adds repair buffers,
so the placed count differs from the synthesized one by a few percent
either way. The runs at 16 and 18 placed the scan enable unbuffered; the
run at 20 and every later run buffer it (about 20 buffers).

Third synthesis and placement
-----------------------------

The block-ack unit changed again during these runs, so the nearest values
were placed once more on the same RTL, each with the scan enable buffered:

.. list-table::
   :header-rows: 1

   * - ``JOBS``
     - Cells after synthesis
     - Cells after placement
     - Off 26,000
   * - 18
     - 25,949
     - 25,481
     - -519
   * - 20
     - 26,190
     - 25,741
     - -259
   * - 22
     - 26,768
     - 26,305
     - +305

``JOBS`` is 20, the RTL default of ``mlrx_link``. At 20 the slot field's top
bit (``jd_slot[5]``) is constant 0 in the netlist, so the partition has a
constant output, and the top holds the copies of it at 0 by case analysis
(``constraints/mlrx_top.common.sdc``) so that the dispatch registers it
feeds are timed.

Not checked
-----------

Each count rests on one run. The RTL was still changing, and one change of
the block-ack unit moved the count by more than the step between two values
of ``JOBS``, so the choice must be checked again at RTL freeze.
