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

First full pass
---------------

The scripts ran on the routed databases of runs ``link_route_first`` and
``top_route_first``, with the parasitics that sign-off extracted in runs
``link_signoff_first`` and ``top_signoff_first``.

The scan shift simulation passed on both final netlists::

    SCAN SIM PASS: 8 chains, 6161 flops
    SCAN SIM PASS: 40 chains, 36499 flops

The four-state reset check passed on the frozen RTL (20 control outputs
known from core cycle 0 to 400 after the release).

The targets table first stopped on the top::

    targets: FAIL: clock lclk0 has no tree: its port lclk0 reaches 2 sinks through no buffer

Each ``lclkN`` port of the top goes straight to its partition's ``lclk``
pin, which the script counted twice: once as a partition pin and once as a
register, since the partition's timing model makes it one. Macro clock
pins now count under their own kind only, which also takes the SRAMs out
of the register figures. The tables are in
``build/reports/targets_mlrx_link.csv`` and ``targets_mlrx_top.csv``; their
figures are in the README.

Flat timing ran in all three modes at both corners. In the functional mode
at the slow corner it reads::

    func     slow  core_clk       -373.5    -68002.8   69136    -214.8    -39115.3   69136
    func     slow  lclk0          -768.2    -49848.1    1588      25.6         0.0    1588

The worst paths show that these are not the hierarchy's own misses alone.
The script reads only the top's constraints, so the partitions' crossings,
which their own constraints bound with ``-ignore_clock_latency``, are timed
as synchronous paths inside each copy (``u_link0/core_side_rst_n`` to
``u_link0/u_reset.u_core_up_sync.stage1``, -768.2 ps), and the top's scan
input budgets reach the partitions' scan flops in the functional mode
(``scan_in[24]`` to ``u_link3/jd_deadline[4]``'s scan input, -373.5 ps).
Until the script applies each partition's exceptions to its copies, flat
timing is a measurement, not a check.
