Link partition placement
========================

These runs took ``mlrx_link`` from the RTL through synthesis, floorplan,
global placement and placement repair (``make link``), at the slow corner
with 5% derates and the specification's uncertainties, on ideal clocks.

First run: the scan enable was left unbuffered
----------------------------------------------

The first full run (``JOBS`` = 16) met the functional mode, but the shift
mode missed by 14.9 ns::

    scan_clk      WNS  -14896.3 ps  TNS  -58909732.6 ps

    Startpoint: scan_en (input port clocked by scan_clk)
      5926 6957.38 28261.39 15288.38 20288.38 ^ scan_en (in)

The functional constraints hold ``scan_en`` at 0, and repair never buffers
a net that case analysis holds constant, so its 5,926 loads hung on the
port. The placement scripts now free the scan enable after reading the
constraints and hold it again for the checks. The tree then has about 20
buffers, and shift has 3.3 ns of slack.

The shift check also showed an OpenSTA fault: it stops the clock at an ICG
whose ``SE`` is held at 1, so the gated registers lose their clock and
their scan inputs show as unconstrained. The shift check of the flow frees
``scan_en`` after reading the constraints; sign-off times those registers
itself.

Power grid pitch
----------------

On the first placed netlist, in which a throwaway stand-in held the place
of the block-ack unit that was not yet written, with M5 straps 5.4 um apart, ``analyze_power_grid`` at the slow corner and
the default activity gave::

    Worstcase IR drop: 4.93e-03 V     (VDD, 0.78 %)
    Worstcase IR drop: 6.26e-03 V     (VSS, 0.99 %)

The partition's share is 0.8%, so the straps now stand 2.7 um apart. On
the complete partition at ``JOBS`` = 16 the same analysis gave 0.37% on
VDD and 0.45% on VSS, at 20.5 mW before the clock tree. These figures use
the default activity, not the workload's, and are estimates.

Current run
-----------

``JOBS`` = 20 on the latest block-ack unit, die 69.066 x 117.720 um
(core 66.906 x 115.560 um). The middle column is the run at ``JOBS`` = 18
on an earlier block-ack unit.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (``JOBS`` 16)
     - ``JOBS`` 18
     - Current run (``JOBS`` 20)
   * - cells after synthesis
     - 26,138
     - 25,949
     - 26,270
   * - flops
     - 5,829
     - 6,004
     - 6,161
   * - cells after placement
     - 25,026
     - 25,481
     - 25,806
   * - standard-cell area
     - about 4,220 um2
     - 4,431 um2
     - 4,519 um2
   * - utilization of the core
     - 56.9%
     - 58.4%
     - 58.4%
   * - ``core_clk`` WNS, func
     - 22.4 ps
     - 85.3 ps
     - 69.7 ps
   * - ``lclk`` WNS, func
     - 447.3 ps
     - 452.1 ps
     - 463.0 ps
   * - ``scan_clk`` WNS, shift
     - -14,896 ps
     - 3,291 ps
     - 3,313 ps
   * - ``scan_clk`` WNS, capture
     - 4,380 ps
     - 4,385 ps
     - 4,396 ps
   * - TNS, every mode
     - 0 except shift
     - 0
     - 0
   * - worst hold slack, ideal clocks
     - -9.5 ps
     - -9.4 ps
     - -9.4 ps

The worst functional paths (``build/mlrx_link/place.long_paths.rpt``) run
from the window-move register ``u_block_ack.u_move_clear.new_start[7]`` to
the bitmap FIFO entries (``u_block_ack.u_bitmap_fifo.entry[*]``), 12 cells
deep with 70 ps to spare. In the run at ``JOBS`` 18 they started at the
score interface register (``score_sn[6]``, the deframer's output toward the
block-ack unit) and ended in the same FIFO and in the verdict register
(``rec_verdict[1]``, 15 cells). Nothing fails at placement, but the clock
tree and its skew still have to come out of that margin, so these are the
paths that the block-ack unit should shorten first.

``signoff run --early`` on ``build/mlrx_link/place.odb`` passed lock,
placement, exceptions, constrained and sdc (SIGNOFF PARTIAL) with the port
budgets of the partition added to its configuration as
``[[timing.port]]`` entries; without them the sdc check fails, because the
locked limits give the partition no port budgets.

Not checked
-----------

No clock tree, routing, hold repair or fast corner was run. The slacks
rest on placement parasitics and ideal clocks.
