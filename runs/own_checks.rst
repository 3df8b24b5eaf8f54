Own checks
==========

These runs are the project's own scripts beside sign-off: the scan shift
simulation (``make scan-sim``), the four-state reset check (``make
xcheck``), flat timing (``make flat-timing``) and the targets table (``make
targets``). Each has a fault target that must fail.

Scan shift simulation
---------------------

``scripts/scan_chains.tcl`` traces every chain of a database through its SI
and QN pins, and ``scripts/scan_sim.sh`` shifts a pseudo-random sequence of
its own through each chain in Icarus, with the kit's cells read from their
Liberty. A chain passes when its ``scan_out`` shows the sequence, with the
chain's inversion, after exactly its traced length.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - ``mlrx_link``, placed
     - pass: 8 chains of 772, 772, 772, 773, 772, 772, 773 and 755 flops
     - 1 min 10 s
   * - ``mlrx_link``, clock tree stage
     - pass, same lengths
     - 1 min 22 s
   * - ``mlrx_top``, placed (RTL of ``cbc89b9``)
     - pass: 40 chains, 36,497 flops; the top's own chains hold 1,481 or
       1,482
     - 16 min
   * - fault ``cut`` (one SI left open), partition and top
     - fails the one faulty chain, 128 of 128 bits wrong
     - 2 min, 29 min
   * - fault ``bypass`` (one flop skipped), partition and top
     - fails the one faulty chain, 60 to 62 of 128 bits wrong
     - 2 min, 29 min

The scan simulation has not run on routed databases.

Four-state reset check
----------------------

``scripts/xcheck.sh`` simulates the top's synthesized netlist with the
partitions' netlists in Icarus, every flop starting unknown and every input
idle, holds all resets for 16 core cycles and checks that each of the 20
one-bit outputs is known from the release on, for 400 cycles.

The first run failed on ``m_axis_tlast``, which had no reset. After the fix
(commit ``e0a23cf``) the check passes::

    XCHECK PASS: 20 control outputs known from core cycle 0 to 400 after the release

The fault run takes the reset of ``hold_valid`` out of ``mlrx_ingress`` and
must leave an output unknown that the clean run keeps known; it printed
``unknown only with the fault: job_eq_valid job_fft_valid job_ldpc_valid``.

The check is weaker than it reads in one place. The flops of each
partition's reset handshake (``mlrx_link_reset``) have no reset, and in the
netlist their state decoders hold an unknown start, so without help 17 of
the 20 outputs stay unknown to the end. The check therefore deposits random
known values into those 20 flops of each partition during reset. Their
reset behaviour rests on the RTL's default branches, which move any
unknown or unused state into the freeze state, and is not shown by this
check.

Flat timing and targets table
-----------------------------

``scripts/flat_timing.tcl`` links both levels' netlists in OpenSTA, reads
each partition copy's parasitics with its instance path, and reports setup
and hold per clock in every mode at the slow and fast corners, one session
each. ``scripts/targets_table.tcl`` writes utilization, insertion, skew,
SLVT share and hold buffers by cause for one level. Both have run on the
partition's clock tree stage with estimated parasitics only:

.. list-table::
   :header-rows: 1

   * - Partition, clock tree stage (estimated parasitics)
     - Figure
   * - ``core_clk`` insertion and spread, slow
     - 312.3 ps, 61.5 ps
   * - ``lclk`` insertion and spread, slow
     - 266.4 ps, 102.2 ps
   * - utilization
     - 67.7%
   * - SLVT share of cells
     - 7.48% (limit 32%)
   * - hold buffers
     - 4,392 cells, 8.62% of standard-cell area (limit 8%)
   * - of which scan chain, crossing, other, macro pin
     - 7.02%, 0.66%, 0.94%, 0.00%
   * - flat func, slow: ``core_clk``, ``lclk``, crossing bounds
     - +32.1 ps, +125.2 ps, -150.2 ps

The crossing misses were the link-chain scan input, whose functional budget
counted from ``core_clk`` (since moved to ``lclk``), and one bitmap output
behind test-mode hold buffers. Neither script has run on routed databases
or on sign-off's extracted parasitics, and the top has no routed database
yet. The fault targets failed as they must: flat timing on a missing top
SPEF, a SPEF cut after its first net and a partition copy left without one;
the targets table on a database without a clock tree and with an unknown
hold-buffer name.
