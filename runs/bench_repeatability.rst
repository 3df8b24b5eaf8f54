Bench repeatability
===================

The bench draws the PHY's event timing, the transmitters' bitmap ready, the
job consumers' ready, the MAC's ``tready``, the decoder pool's sends and the
tests' own choices (MPDU lengths, reset lengths and offsets) at random, and
the run's seed (``+seed``, 1 unless given) is meant to fix every draw. Until
commit ``50c6a57`` it did not: the same sources and seed gave different
traffic in different builds, so sign-off's coverage build of the reset run
missed the ack latency in one run (16.302 ns) and passed in another.

Cause
-----

Every draw came from ``$urandom``, which a Verilator model serves from one
sequence shared by all processes. Several draws sat behind a short-circuit
operator, for example in the PHY's event driver::

    if (phy_q[n].items.size() > 0 && phy_enable[n] && ($urandom % 100) < phy_rate[n])

Verilator 5.046 may compile such a condition as a bitwise AND, which draws
even when the queue is empty, and it does not decide this the same way in
every verilation. Two verilations of the coverage build of ``50c6a57``, with
sign-off's command line unchanged, differ in exactly this condition for links
1 and 2 (generated C++)::

    <  ->__PVT__items.size()) & ((IData)(vlSelfRef.__PVT__phy_enable) >> 2U))
    <  & (VL_MODDIV_III(32, (IData)(VL_RANDOM_I()), (IData)(0x00000064U))
    ---
    >  ->__PVT__items.size()) && (1U & ((IData)(vlSelfRef.__PVT__phy_enable) >> 2U)))
    >  && (VL_MODDIV_III(32, (IData)(VL_RANDOM_I()), (IData)(0x00000064U))

The first plain build kept the short circuit for all four links, and a
second verilation of it dropped it for link 0. A trace of every ``$urandom``
call, taken with a patched copy of the Verilator runtime, shows the plain
build's first draw after the seed at 12.954 ns and the coverage build's at
1.311 ns, made by link 1's event driver with nothing queued. One extra
draw moves every later draw of every process, so the whole run changes.

Fix
---

The bench no longer calls ``$urandom``. It draws from streams of its own
(``RandomStream`` in the reference model's package, xorshift64* seeded from
the run's seed and the stream's number): one for each link side, one for
the core side's consumers and pool, one for the tests' choices and one for
MPDU payloads. Each clocked process takes its draws at the start of every
cycle, before any condition, so that the number of draws never depends on
how a condition is compiled or on the order in which processes wake at one
time step.

Resets at a clock edge
----------------------

A second, rarer cause sat in the reset checks. The old sweep's failure on
seed 30 (``lnk2_evt_ready`` high while partition 2 is in reset) is stamped
with the very time at which the bench lowered ``core_rst_n``::

    [11694.998 ns] core reset for 60.000 ns
    CHECK FAIL at 11694.998 ns: link 2: event ready while the partition is in reset

No design can answer a reset in the time step that applies it. The bench
lowered the reset from a test, at the same time step as a rising ``lclk2``
edge, and a separate process marked the start of the reaction window on the
reset's falling edge. When the link-side check ran between the two, it saw
the reset low with no window open and expected ``lnk2_evt_ready`` to be 0
already. Which process runs first at one time step is the simulator's
choice, so this result, too, could change between builds. Seed 6 of the
reset run failed the same way on the earlier reset handshake (last section)
before this change.

Every clock generator of the bench now notes when it wakes. The tests
change the resets, ``test_mode`` and the clock controls only at times when
no generator wakes, stepping 1 ps at a time past any edge, and a test that
waits for a ``core_clk`` edge resumes just after it. A test therefore never
shares a time step with a clocked process of the bench or of the design.

Results
-------

Both builds use sign-off's own Verilator command lines, the plain one with
sign-off's clock probes and the coverage one with ``--coverage-line``, on the
RTL of ``50c6a57``. The workload figures are for seed 1, and the misses are
those of seeds 1 to 30 of ``+test=reset_core``.

.. list-table::
   :header-rows: 1

   * - Bench and build
     - Worst ack latency, workload
     - Words per cycle, workload
     - Reset run seeds that fail
   * - ``50c6a57``, plain
     - 14.355 ns
     - 0.844
     - 3, 6, 17, 24
   * - ``50c6a57``, coverage
     - 14.148 ns
     - 0.897
     - 5, 15, 18, 24, 30
   * - ``50c6a57``, coverage, verilated again
     - 12.954 ns
     - 0.812
     - 5, 10, 19
   * - own streams, plain
     - 13.684 ns
     - 0.805
     - 10, 23, 26, 28
   * - own streams, coverage
     - 13.684 ns
     - 0.805
     - 10, 23, 26, 28

With the streams, every one of the eight runs printed the same log in the
plain and the coverage build for each of seeds 1 to 5 (40 pairs, compared
line by line apart from the simulator's closing time lines), and the reset
run gave the same figures in both builds for all 30 seeds.

With the resets also moved off the clock edges, on the RTL of ``ac15bf8``
(credits held four cycles), the eight runs again print the same logs in the
plain and the coverage build for seeds 1 to 3, and in a third build
verilated with ``-O0``, which orders the processes differently, for seed 1.
All 30 seeds of the reset run pass in both builds, with the same figures.

.. list-table::
   :header-rows: 1

   * - Bench and RTL
     - Worst ack latency, workload, seed 1
     - Worst ack latency, reset run, seed 1
     - Worst ack latency, reset run, seeds 1 to 30
     - Reset run seeds that fail
   * - own streams, off-edge resets, ``ac15bf8``
     - 12.910 ns
     - 13.505 ns
     - 15.554 ns (seed 13)
     - none

The spread that remains is the design's. Four reset-run seeds miss the ack
latency limit of 16.282 ns in both builds::

    seed 10: CHECK FAIL at 10715.074 ns: link 0: ack latency 16.595 ns from the last decoded word at 10698.479 ns, limit 16.282 ns
    seed 23: CHECK FAIL at 13969.758 ns: link 0: ack latency 16.360 ns from the last decoded word at 13953.398 ns, limit 16.282 ns
    seed 26: CHECK FAIL at 14815.865 ns: link 3: ack latency 16.508 ns from the last decoded word at 14799.357 ns, limit 16.282 ns
    seed 28: CHECK FAIL at 1187.186 ns: link 0: ack latency 16.332 ns from the last decoded word at 1170.854 ns, limit 16.282 ns

Seed 1, which sign-off runs, passes with a worst ack latency of 13.730 ns,
now printed as ``FIGURE reset_core_ack_latency_ns``. These four misses are
gone on the RTL of ``ac15bf8``, as the table above shows. The second
verilation of the old coverage build also saw ``event ready while the
partition is in reset`` on link 0 with seed 5, at the time step of a core
reset's fall, which is the race described above.

Not checked: the gate-level runs and the mutant builds were not compared
across builds, and only Verilator 5.046 was used.

Coverage in CI
--------------

Both levels' function steps in ``scripts/ci.sh`` now run sign-off's
coverage check beside the bench and the mutants. The figures below come
from sign-off's own runs ``--only design,bench,coverage -j 3`` on the RTL
of ``ac15bf8`` and the bench of ``00c3bb8``.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Wall time, design, bench and coverage
   * - ``mlrx_link``
     - 99.15% (700 of 706)
     - 98.48% (259 of 263)
     - 5 min 50 s
   * - ``mlrx_top``
     - 99.64% (1,648 of 1,654)
     - 99.35% (612 of 616)
     - 5 min 41 s

The eight runs took 29.9 s of simulation together. Both levels print the
same bench figures (workload ack latency 12.910 ns, reset run 13.505 ns),
as the plain build does. The same four branches stay unreached at both
levels:

.. list-table::
   :header-rows: 1

   * - Place
     - Branch
   * - ``mlrx_bitmap_readout.sv:144``
     - ``window_passed`` set while a bitmap is read with ``start_offset[5:4]`` not 0
   * - ``mlrx_block_ack.sv:115``
     - the verdict for an MPDU of another TID that the top did not store
   * - ``mlrx_link_reset.sv:100``
     - a core reset that comes while the core side releases
   * - ``mlrx_link_reset.sv:143``
     - a link reset that comes while the link side acknowledges

CI itself was not run with the change.

Shift mode
----------

Every clock gate has its ``SE`` pin on ``scan_en``, so in shift mode each
gated register group is clocked on every ``scan_clk`` cycle. No run drove
``scan_en``, and sign-off's partition mutant with ``SE`` stuck at 0 on the
gate of entry 2 of link 0's event FIFO survived. The backpressure run now
shifts after its capture phase. It sets link 0's ``JOB_LIMIT`` to 1, holds
the job ports and sends events until the event FIFO is full, then holds
``scan_en`` at 1 for 16 ``scan_clk`` cycles with a marker event at the port.
The RTL has no chains, so each register loads its own input while shifting
and the marker replaces every queued event. After the shift the job ports
are released, and the run fails if an event queued before the shift comes
out on the FFT port or if fewer marker descriptors than queued events come
out.

.. list-table::
   :header-rows: 1

   * - RTL (``ac15bf8``)
     - Events queued
     - Marker descriptors
     - Stale descriptors
     - Result
   * - as committed
     - 11
     - 11
     - 0
     - pass
   * - ``SE`` of event FIFO entry 2 tied to 0 (hand-made copy)
     - 11
     - 9
     - 2
     - fail

The mutant copy fails with::

    CHECK FAIL at 13245.000 ns: shift: event 0x902, queued before the shift, came out after it (FFT descriptor 0x0180a40000001902)

Sign-off's own mutant run of the partition on the bench of ``00c3bb8``
catches the same drawn mutant in the backpressure run and now catches 30 of
30 drawn mutants and 20 of 20 in control logic (29 of 30 and 20 of 20
before)::

    1,all,caught,test=backpressure,rtl/common/mlrx_clock_gate.sv:10: u_block_ack.g_word[0].u_word.u_word_gate.scan_en stuck at 0 at pin SE of u_ingress.u_event_fifo.g_entry[2].u_entry_gate.u_icg

The top's mutant run on the same bench and RTL catches 28 of 30 and 15 of
20 in control logic, within the bars of 26 and 14, in 13 min 58 s on six
threads. Its seven survivors are untouched by this change and still need
better tests:

.. list-table::
   :header-rows: 1

   * - Draw
     - Mutant
   * - all
     - ``mlrx_record_queue.sv:127``, bit 1 of ``entry_verdict`` select inverted (``u_link2``)
   * - all
     - ``mlrx_rob_intake.sv:113``, bit 0 of link 3's ``in_flight`` sum stuck at 0
   * - control
     - ``mlrx_rob_write.sv:93``, link 3's ``hit0`` stuck at 1
   * - control
     - ``mlrx_dec_buffer.sv:143``, ``wait_count[12]`` of buffer 0 stuck at 1
   * - control
     - ``mlrx_job_seq.sv:362``, slot 19's head match stuck at 0 (``u_link0``)
   * - control
     - ``mlrx_dec_buffer.sv:143``, the removal match of buffer 1 inverted
   * - control
     - ``mlrx_dec_buffer.sv:249``, buffer 1's stay term stuck at 0

Earlier reset handshake
-----------------------

The reset run passes on the reset handshake that the partition had before
commit ``19f292c`` (freeze both sides before either clears its pointers).
That handshake was put back, on the RTL of ``ac15bf8``, by reversing
``19f292c`` in a scratch copy, and driven with the committed bench and with
scratch variants of it that add a stimulus or print internal state. None of
those variants is committed.

.. list-table::
   :header-rows: 1

   * - Stimulus
     - Earlier handshake
     - Current RTL
   * - ``+test=reset_core``, seeds 1 to 60 (30 for the current RTL)
     - pass
     - pass
   * - reset storm of 200 rounds, seeds 1 to 6 (1,200 random core and link resets)
     - pass
     - not run
   * - link 0 reset from 5.5 ns before to 24 ns after a core reset's rise, in 0.5 ns steps
     - pass
     - pass
   * - link 0 reset held for 3 ``lclk0`` cycles after a bitmap, 40 phases
     - pass, no stale word
     - pass
   * - the same, held for 2 cycles, 20 phases
     - fail, more than 40 check failures
     - pass
   * - the same, held for 1 cycle, 20 phases
     - fail, more than 40 check failures
     - pass

The earlier handshake fails only when a link reset is shorter than three
``lclkN`` cycles. The link side then leaves reset before it has seen its
core side enter reset, reads the bitmap FIFO against the core side's old
write pointer and sends stale words::

    CHECK FAIL at 1107.422 ns: link 0: bitmap word 0 has last = 1

With a link reset of three cycles or more the round trip through the core
side always ends first, by about 0.3 ns by calculation at the bench's clock
periods, and no
stale word leaves the FIFO. The interface specification asks for every
reset to be held low for at least three cycles of its own clock, so a run
that fails the earlier handshake needs a stimulus that the specification
rules out. The reset run's checks were therefore not changed for this, and
the fix of ``19f292c`` still rests on the directed simulation described in
the bench integration record. If the specification states that a link
reset of any length that its synchronizer captures is served in full, as
the current RTL does with its held request, the reset run can add link
pulses of one and two cycles, which fail the earlier handshake.
