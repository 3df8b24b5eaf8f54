Top RTL fixes for the reset run
===============================

The bench's reset run missed the ack latency on some seeds, and on one build
of the bench it saw an event ready while a partition was in reset. The ack
latency is fixed in the top's decoded-data input. The event ready was traced
to the bench and needs no RTL change. Every figure below comes from the
bench's own FIGURE lines or failure messages at ``+period_ns=0.941``, built
with the flow's Verilator options on the bench of ``1e25bf7``. The RTL before
the fix is that of ``1e25bf7`` and the RTL after it that of ``ac15bf8``.

Ack latency
-----------

On the bench of ``1e25bf7``, four of the 30 seeds of ``+test=reset_core``
failed::

    CHECK FAIL at 10715.074 ns: link 0: ack latency 16.595 ns from the last decoded word at 10698.479 ns, limit 16.282 ns
    CHECK FAIL at 13969.758 ns: link 0: ack latency 16.360 ns from the last decoded word at 13953.398 ns, limit 16.282 ns
    CHECK FAIL at 14815.865 ns: link 3: ack latency 16.508 ns from the last decoded word at 14799.357 ns, limit 16.282 ns
    CHECK FAIL at 1187.186 ns: link 0: ack latency 16.332 ns from the last decoded word at 1170.854 ns, limit 16.282 ns

These are seeds 10, 23, 26 and 28. With the same RTL, the bench of
``50c6a57`` missed on seeds 19 and 27 instead (16.554 ns and 16.445 ns),
because its draws then depended on the build.

A probe in a copy of the port buffers, built with the bench of ``50c6a57``,
logged the port's recent cycles and its fill whenever a job's last word left
it. In the reset storm, links 0 and 3 alternate on port 0 and links 1 and 2
on port 1, and a head stops at a bank conflict about every third cycle, so
each port removes only two words in three cycles. This fits links whose
write pointers stand on the same word of their pages. With the credits held three cycles, the pool could keep words
coming faster than that, and a port buffer still held up to four words when
a job's last word left it (21 of 1,266 last words in seeds 19 and 27 of the
older bench, 84 with three). A typical line, where each character is one
cycle of the port (a digit is a word of that link removed, ``L`` a job's
last word, ``b`` a head stopped by a bank conflict)::

    port 0 link 3 last word fill 4 hist b30bL0b30b3LbL other 21b21b2LbL1b21

The top now holds each returned credit four cycles instead of three
(``mlrx_dec_in``, one more flop on each port). One more credit stays in the loop,
so one fewer word can queue behind the conflicts, and the loop still
carries one word per cycle on each port. A hold of five cycles was tried on
the bench before ``1e25bf7`` and rejected. It lowered ``+test=short_mpdu`` to 0.888 words per cycle on each
link and 94.8% release, below the 95% target, and
``+test=store_full`` failed. The bank conflicts themselves remain. Skewing
the payload bank by page would remove most of them, but it changes the
payload store and the release engine's bank check, so it was left out of
this pass.

The worst ack latency of each seed, in ns, from ``FIGURE
reset_core_ack_latency_ns`` and ``FIGURE ack_latency_ns`` (limit 16.282 ns):

.. list-table::
   :header-rows: 1

   * - Seed
     - Reset run, before
     - Reset run, after
     - Workload, before
     - Workload, after
   * - 1
     - 13.730
     - 13.440
     - 13.684
     - 12.910
   * - 2
     - 15.205
     - 15.205
     - 13.513
     - 13.271
   * - 3
     - 15.008
     - 13.364
     - 14.215
     - 12.742
   * - 4
     - 13.600
     - 13.297
     - 13.658
     - 12.797
   * - 5
     - 13.755
     - 13.455
     - 14.224
     - 12.687
   * - 6
     - 15.549
     - 13.252
     - 13.234
     - 12.763
   * - 7
     - 14.328
     - 13.159
     - 13.436
     - 12.756
   * - 8
     - 15.196
     - 13.625
     - 14.585
     - 12.507
   * - 9
     - 15.061
     - 12.810
     - 13.647
     - 12.830
   * - 10
     - 16.595 (miss)
     - 12.932
     - 13.498
     - 12.823
   * - 11
     - 13.717
     - 12.725
     - 13.647
     - 13.766
   * - 12
     - 15.290
     - 14.776
     - 13.688
     - 13.397
   * - 13
     - 13.611
     - 15.554
     - 15.505
     - 12.701
   * - 14
     - 15.788
     - 13.727
     - 13.480
     - 13.480
   * - 15
     - 14.229
     - 12.686
     - 13.205
     - 12.709
   * - 16
     - 15.308
     - 12.801
     - 13.674
     - 12.625
   * - 17
     - 15.198
     - 12.731
     - 12.674
     - 12.674
   * - 18
     - 16.229
     - 15.556
     - 12.816
     - 13.586
   * - 19
     - 14.338
     - 12.457
     - 13.719
     - 12.810
   * - 20
     - 14.309
     - 15.051
     - 13.436
     - 13.610
   * - 21
     - 15.957
     - 13.096
     - 14.005
     - 12.682
   * - 22
     - 13.559
     - 13.528
     - 14.382
     - 12.317
   * - 23
     - 16.360 (miss)
     - 12.792
     - 12.813
     - 13.562
   * - 24
     - 13.780
     - 12.941
     - 13.745
     - 13.332
   * - 25
     - 14.195
     - 14.507
     - 12.863
     - 12.579
   * - 26
     - 16.508 (miss)
     - 13.572
     - 14.330
     - 12.641
   * - 27
     - 13.703
     - 12.611
     - 13.669
     - 12.831
   * - 28
     - 16.332 (miss)
     - 15.331
     - 13.740
     - 12.105
   * - 29
     - 13.507
     - 13.696
     - 13.399
     - 12.766
   * - 30
     - 14.675
     - 14.708
     - 13.524
     - 14.388

After the fix every one of the 30 seeds passes in both runs. The worst
figure is 15.556 ns in the reset run (seed 18) and 14.388 ns in the workload
(seed 30), against 16.595 ns and 15.505 ns before. Five seeds of each run
are slower than before, because the traffic shifts with the credit timing. The other
runs of seed 1 are:

.. list-table::
   :header-rows: 1

   * - Run (seed 1)
     - Before
     - After
   * - The 8 default runs
     - 8 pass
     - 8 pass
   * - ``workload`` release, words per cycle, ack latency
     - 98.2%, 0.805, 13.684 ns
     - 98.2%, 0.872, 12.910 ns
   * - ``workload`` idle cycles within and between packets
     - 106, 1
     - 105, 2
   * - ``short_mpdu`` write words per cycle, release
     - 2.000, 95.6%
     - 2.000, 95.6%
   * - ``reset_core`` ack latency
     - 13.730 ns
     - 13.440 ns

The top still synthesizes with ``flow/synth.tcl`` (``LEVEL=mlrx_top``, in a
separate build folder)::

    before: mlrx_top: 48949 cells, 11853 flops  (SL 4966 cells, 10.1%)
    after:  mlrx_top: 49342 cells, 11855 flops  (SL 5508 cells, 11.2%)

The 393 extra cells are far more than two flops need. They are likely ABC
mapping the changed netlist differently, since the SLVT share moved too. The total stays under the
51,000-cell bar. Timing was not run on the new netlist. The change adds no
logic to the dispatcher, whose earliest-deadline selection holds the worst
functional path. ``verilator --lint-only -Wall`` on the top reports the same
eight warnings (MULTIDRIVEN, ``mlrx_top``) before and after.

The bench of ``0c756d8``, on the same RTL, passes all 30 seeds of both
runs too, with a worst ack latency of 15.554 ns in the reset run (seed 13)
and 14.388 ns in the workload (seed 30). Its 8 default runs pass, with the
seed-1 figures above except 13.505 ns in the reset run.

Sign-off's bench and mutant groups on ``f546614`` (``signoff run
signoff/mlrx_top.toml --only bench,mutants -j 4``, run ``rtl3_mut``) both
passed::

    PASS  bench        16 of 16 items passed, 167 s
    PASS  mutants      2 of 2 items passed, 1045 s
    93.333 % (at least 85), 28 of 30 caught
    75 % (at least 70), 15 of 20 caught

Of the seven survivors, three are in the port buffers' wait counts
(``mlrx_dec_buffer``), which the bench does not detect. The mutant group
draws its mutants from the whole netlist, and none of them was in
``mlrx_dec_in``, so the credit hold itself was not mutated.

Event ready in reset
--------------------

Seed 30 of the reset run on the bench of ``50c6a57`` failed::

    CHECK FAIL at 11694.998 ns: link 2: event ready while the partition is in reset

The failure is at the same time step as the fall of the 60 ns core reset of
the reset storm (``core reset for 60.000 ns`` at 11694.998 ns), so no logic
could have answered it. A probe in a copy of the bench printed, at that
``lclk2`` edge::

    lclk2 edge: quiet with edges_after_core_fall=100 core_low_edges=1 core_rst_n=0

The bench counts ``lclk`` edges since the core reset fell in a separate
process on the negative edge of ``core_rst_n``. At this time step the link
side's check ran before that process, so it saw the core reset low but still
counted the edge as long after the fall, and it expected the ready to be
already low. The Goldfinch-MLRX interface (Clocks and resets, Transfers
during reset) allows 6 ``core_clk`` plus 4 ``lclkN`` cycles for
``lnkN_evt_ready`` to fall after ``core_rst_n`` falls. The ready falls
through the partition's reset handshake, and a top that held it low at once
would have to gate it with the unsynchronized port reset. The RTL is
therefore unchanged. On the bench of ``1e25bf7`` the check passes on all 30
seeds, before and after the fix. The bench of ``0c756d8`` removes the race:
its tests change the resets only at times when no clock edge falls.

Not run or still open
---------------------

- The timing of the new netlist was not run, and no back-end stage has run
  on it. The other sign-off groups were not run.
- Three surviving mutants in the port buffers' wait counts need a better
  test.
- The Goldfinch-MLRX design plan (Latency from the last decoded word to the
  bitmap) still says that the credit hold is three cycles and that it
  bounds the wait to two words. The probe found four words in a buffer with
  three cycles, and the hold is now four cycles.
- The bank conflicts between links that stand on the same word are not
  removed.

Record queue overflow while the stream is held
----------------------------------------------

A directed test in a copy of the bench of ``43ebac1`` held
``m_axis_tready`` at 0 while links 0 and 1 each sent six PPDUs of thirty
30-byte to 38-byte MPDUs of a TID other than the agreement TID. On the RTL
of ``43ebac1`` the partition's record queue overflowed within a microsecond::

    [774000] %Error: mlrx_record_queue.sv:118: Assertion failed in mlrx_tb.dut.u_link0.u_record_queue: 'assert' failed.

Records of another TID wait for the release engine, so the top stopped
granting them, but the partition's ``dw_ready`` was 1 whenever it was out of
reset and its deframer kept making records from the words that still
arrived. The top would also have dropped a word that reached the head of its
port buffer while ``dw_ready`` was 0, because it treated such a word like
one for a partition in reset.

The partition now drives ``dw_ready`` to 0 while its queued records, the
records inside the deframer and six more would not fit
in the queue. Five words can still make records once ``dw_ready`` has been
decided: the word in the input register, the word at the port and three
that the top sends through ``dw_ready``, its ready register and its word
register. A word makes at most one record, except the last word of a PPDU,
which can also cut off an MPDU that begins in it and then follows a word
without a record, so five words make at most six. The queue grows from
four to eight entries, the fewest that leave room for the two records that
30-byte MPDUs at one word per cycle can have inside the deframer. The
partition takes every word that arrives, whatever ``dw_ready`` is, and
``mlrx_dec_in`` keeps a word whose partition is active but not ready at the
head of its buffer, with its credit. The queue's safe-page search now reads each entry by its
own index instead of through a mux rotated by the head, which cut the
partition's growth from 2,637 cells in the first eight-entry build to 329.

On the same directed test the new RTL raised no assertion, the queues held
at most four records, and all 360 MPDUs left on the stream in order. Its
ack latency check failed seven times (21.0 ns to 31.1 ns) in the
microsecond after ``m_axis_tready`` returned to 1, for PPDUs whose words
were still held while the release engine worked through the backlog.

The assertions of the top and the partition are now also off until the
first synchronized reset of their domain has been seen, through a flag that
exists only when ``SYNTHESIS`` is not defined. ``read_slang`` defines it,
and a synthesis of ``mlrx_rob_queue``, ``mlrx_rob_window`` and
``mlrx_dec_buffer`` gives the same cell counts before and after (98, 10,677
and 3,944 generic cells). With ``-U SYNTHESIS`` the flag's initial block
stops ``read_slang``, so the guard is what keeps it out.

.. list-table::
   :header-rows: 1

   * - Figure (run)
     - ``43ebac1``
     - After
   * - worst ack latency, ``+test=reset_core`` seeds 1 to 30
     - 15.554 ns (seed 13)
     - 15.554 ns (seed 13)
   * - release rate, ``+test=workload``
     - 98.2%
     - 98.2%
   * - release rate and words per cycle per link, ``+test=short_mpdu``
     - 95.6%, 1.000
     - 95.6%, 1.000
   * - partition cells and flops after ``flow/synth.tcl``
     - 26,270 and 6,161
     - 26,599 and 6,349
   * - partition cell area after ``flow/synth.tcl``
     - 3,989.5 um2
     - 4,065.1 um2

All eight runs of the bench of ``43ebac1`` pass on the new RTL, and each
seed of the reset run gives the same worst latency as before.

Not run or still open
~~~~~~~~~~~~~~~~~~~~~

- No placement was run, so the partition's utilization with the 75.6 um2
  of new cells is not measured. At the last floorplan it would rise from
  58.9% to about 60%.
- A monitor in a copy of the bench found ``dw_ready`` at 0 for a few
  cycles in the window run (175 and 65 cycles on links 0 and 1) and the
  short-MPDU run (80 and 158 cycles), outside the measured windows, and
  never in the other six runs. The cause was not traced. One
  record that waits a cycle for a grant is enough, and the top grants a
  link's records in at most four cycles of five.
- No run sends 30-byte MPDUs on one link at one word per cycle, so the
  sizing of the queue for them rests on the count above.
- The ack latency misses of the directed test come from words held after
  ``m_axis_tready`` returned to 1. The same hold happens whenever records of
  another TID or beyond the window end arrive faster than the release engine
  sends them.
- The Goldfinch-MLRX interface (Partition ports) still says that a partition
  holds up to four records and makes at most one record every two cycles. A
  run of one-word PPDUs that each cut off an MPDU makes one record per
  cycle.
- The gate-level simulation was not run with the flag.

Payload read select by pair
---------------------------

The routed top of run ``top_route_first`` carried the payload read word as
an AND-OR of all eight banks, so every bank's 128 read bits crossed the
SRAM row, where only M6 runs across, and its global route overflowed there
until M4 and M6 kept more tracks. Each pair of banks now has its row and
write-data muxes and its read select in a module of its own,
``mlrx_rob_payload_pair``, and ``mlrx_rob_payload`` ORs the four pair words
before its read register. The module is kept whole through synthesis
(``keep_hierarchy``; synthesis reads such a module on its own first,
because the front end otherwise inlines it), so that its 720 cells can be
placed by name.

The registers, their names and the latency are unchanged. A yosys
equivalence of the old and new ``mlrx_rob_payload`` (flattened, SRAMs and
clock gates as ports, ``equiv_simple -seq 2``, ``equiv_induct -seq 2``,
``equiv_status -assert``) proved all 4,880 points, and failed as it must
when bank 1 was gated by bank 0's select. The bench passes unchanged. The
top grows by 332 cells after synthesis (49,674 with the module kept whole).

The intake's reset flag
-----------------------

Sign-off's design check counted the flag that keeps the intake's assertion
off until the first reset as code that one tool reads and another does not,
because it stood alone in a block outside synthesis. It now stands in one
block with the assertion it serves, as in the other modules, and the check
passes (run in a clean clone of ``68ff057``).

The AXI4-Stream output register's load
--------------------------------------

On the global routes of run ``top_route_fourth`` (``c6cbf1b``) the repair
ended with one setup endpoint it could not fix, and a fresh timing session
read it as the worst path of the top at -27.7 ps (slow corner): from
``m_axis_tready`` through a hold buffer, a NOR2, an OR4 and an inverter to
the enable of the output stage's clock gate
(``u_rob.u_axis.u_out_gate.u_icg/ENA``). The specification gives the ready
an input delay of 520 ps from the registers' mean clock arrival, and a
clock gate's enable must settle before the gate's own clock, which the
top's tree brings about 220 ps ahead of the registers (its clock pin at
about 219 ps against about 441 ps at the launching registers, with 67.6 ps
of setup in ``ICGx1``). The enable thus had about 100 ps for the port's
wire and three gates.

The output register (``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tuser``,
162 flops) now loads through a data enable on the free clock, and the clock
gate is gone. Its load is timed against the registers' own clock arrival,
about 220 ps later. The register, its load condition and the stream's
cycles are unchanged. The nine bench runs pass on the new RTL
(``make bench``, same FIGURE values as before: ack latency 12.910 ns,
release 98.2%). No formal equivalence of the old and the new module was
run. Synthesis gives 49,650 cells against 49,630 before, with one clock
gate fewer.

The page chain's free decision, link by link
--------------------------------------------

The top's worst path after placement runs from the page chain's turn
register to its release registers in ``u_rob.u_pages``: -448.3 ps over 22
cells in the placement of the sixth build (``top_route_sixth``, shared
with the fifth), and after routing and the ECO's swaps -29.4 ps on the routed probe
``top_probe_margin10``, all its cells SLVT. The free decision picked the
link's first page by the turn (a 4:1 select of seven bits), looked up that
page's start count among the 128 pages (a 128:1 select of four bits), and
compared it with zero, so the turn register led the whole chain.

``5093052`` works each link's case out beside the others, from its own
first page (a 128:1 select of one bit, the page's count compared with zero
first), and the turn only picks one of the four results. Nothing else in
the module changed, and no register was added.

- Equivalence: Yosys (``read_slang``, ``equiv_make``, ``equiv_simple -seq
  2``, ``equiv_induct -seq 2``, ``equiv_status -assert``) proves all 2,123
  equivalence points between the module before the change (as in
  ``6259ee7``) and the new one,
  with the clock gates as black boxes. The same script on a copy of the new
  module with one term inverted (``hold[k]`` for ``!hold[k]``) leaves one
  point unproven and fails.
- Bench: 9 of 9 runs pass (``make bench`` in a scratch checkout), with the
  same FIGURE lines as before (release 98.2% in the workload, 95.6% with
  72-byte MPDUs).
- Placement (run ``top_place_pages``, a scratch checkout of the new RTL on
  the partition's final views, synthesis to placement with the flow of
  ``4762f91``, whose stages up to placement are those of the sixth
  build): worst setup slack -101.3 ps (depth 17, from the first-page
  registers ``u_rob.oldest_page`` to ``turn_q``), against -448.3 ps
  (depth 22, from ``turn_q``) in the sixth build's placement; TNS -30.5 ns against
  -36.3 ns; 47,454 cells after synthesis against 46,786, 54,714 placed
  against 53,594, utilization 72.8% against 72.7%.
- CI: ``.ci/run`` in a clean clone with an empty HOME, of the same RTL
  change on ``4762f91``, passed (8 passed, 0 failed); the top's mutants 29 of 30 and 17 of 20 in control, coverage
  99.65% of lines and 99.35% of branches.

The top has not been built past placement on this RTL: the sixth build,
routed and signed off at the same time, is of ``6259ee7``.

The record stage's load
-----------------------

On the ninth build the top's worst setup path after the ECO (run
``top_signoff_ninth``, -6.6 ps at the slow corner) ran from
``u_rob.u_window.r_sn_q[1]`` through the window compares, the stall and
``rec_take`` to the enable of the record stage's own clock gate
(``u_rob.u_window.u_record_gate``). The launching register sat behind that
gate, on its tree (130.7 ps after the gate's clock pin on the eighth
build), and every cell of the path but the gate was SLVT after the ECO's
swaps, so the ECO stopped there. The same path led the eighth build
(-29.4 ps, run ``top_signoff_eighth``). A clock gate's enable is captured
at the gate's clock, which the top's tree brings ahead of the registers
behind it, so the loop through the gate's own registers loses that
insertion in every cycle.

The record stage's registers (``r_link_q``, ``r_addr_q``, ``r_lane_q``,
``r_length_q``, ``r_sn_q``, ``r_tid_q``, ``r_verdict_q``) now load through a
data enable (``rec_take``) on the free clock, as the AXI4-Stream output
register does, and the clock gate is gone. Their load condition, their
values and the stage's cycles are unchanged, and no register was added.

- Bench: 9 of 9 runs pass (``make bench``), with the same FIGURE lines as
  before (ack latency 12.910 ns in the workload and 13.505 ns in the reset
  run, release 98.2%, 95.6% with 72-byte MPDUs).
- No formal equivalence of the old and the new module was run: the old
  one holds its value through the gated clock, the new one through the
  enable, and the project's equivalence script compares modules with the
  clock gates as black boxes.
- Synthesis: 50,769 cells and 11,855 flops (50,318 and 11,855 before), one
  clock gate fewer.

Faults at the ports
-------------------

Six faults were seen at the block's ports with legal input. Each now has a
bench case written from the specification, run on the RTL before the mend
(``bf0d49b``) and after it (``10dc4d8``).

.. list-table::
   :header-rows: 1

   * - Fault
     - Mend
     - Bench, before
     - Bench, after
   * - IEEE 802.11 delimiters rejected or misread
     - ``mlrx_delim_check`` and the deframer read the length from bits 3:2
       (high) and 15:4 (low) and compare byte 2 with the complemented,
       bit-reversed CRC register
     - ``std_delim``: link 0 DELIM_ERRORS reads 12, expected 0
     - pass
   * - power-up with a stopped link clock
     - the core side resets the link side through a reset synchronizer on
       ``lclk``, waits for that reset to show back on ``core_clk`` and takes
       only an acknowledge seen low, then high
     - ``link_powerup``: bitmap valid at ``lclk0`` edge 5 with no PPDU sent,
       9 descriptors offered before any event, EVENT_ERRORS 16
     - pass
   * - acknowledged MPDUs dropped by a window move
     - after every move the release walk skips an unstored SN only once the
       records scored before the move have reached the top; a far record's
       move waits as one pending move
     - ``ack_drop``: SNs 11 to 14, acknowledged before a BAR, never released
       (the same after a far MPDU); ``bar_race`` fails
     - pass, 14 of 14 released in each case; ``bar_race`` passes
   * - head-of-line blocking in a port buffer
     - each port buffer offers its oldest word whose link may leave
     - ``hol_latency``: 26 of 28 PPDUs of links 1 and 2 not taken in while
       link 0 was held, link 1 ack latency 1,233.2 ns
     - still fails: 12 of 28 not taken in; the 7 judged latencies are
       within 16.28 ns (worst 11.8 ns)
   * - BAR acknowledged before its move
     - ``reg_ack`` of a BAR waits for the move, or for the SSN to prove
       stale
     - ``bar_ack``: WINDOW shows ``ws`` 1,030 after the first BAR's
       acknowledge, the window ends at 2,430
     - pass, ``ws`` 2,530
   * - register acknowledge after a core reset
     - a flop without reset remembers that the request in progress was
       acknowledged, so it is not served again
     - ``reg_reset``: 10 of 120 timings broken, ID read 0x00000000
     - pass, 0 of 120

On the RTL before the mend every traffic check fails on the delimiter
format first, so the cases other than ``std_delim`` were run there against
a scratch copy of the reference model with the old layout, which is not
kept. The hole-timeout case of ``ack_drop`` did not lose an MPDU on the old
RTL (all 14 released), so it does not show the fault in this form. The
stand-alone checks written beside the mends gave the same picture: the old
handshake failed 92 of 480 power-up starts of ``mlrx_link_reset`` with its
FIFOs, and 20 of 120 of ``mlrx_link`` with no event ever sent; the new one
failed none.

What stays open:

- A held link still fills a port buffer when the pool spends the port's
  credits on its words, and the other links' words then wait in the pool.
  Per-port credits leave the top no way to reserve entries for a link, so
  ``hol_latency`` and ``hol_block`` stay in ``make bench-findings``.
- With flip-flops that have no asynchronous clear, ``lnkN_evt_ready`` and
  ``lnkN_bmp_valid`` show their power-up values for up to 4 ``lclkN``
  cycles after the clock starts (at most edge 4 in the stand-alone check,
  against up to edge 34 before). The interface specification states it.
- A master that raises its next register request less than two
  ``core_clk`` cycles after lowering one whose acknowledge a core reset
  cleared is not seen to end the first; the block then waits. The interface
  specification asks for the two cycles.
- ``link_powerup`` deposits states inside the design, so it runs in a
  build of its own (``make bench``) and not in sign-off's list, which also
  runs on netlists.
- The protocol models were not rerun, and they do not model the pending
  far move or the wait after a move.

Port faults left by the mends
-----------------------------

Five more faults were seen at the ports on the RTL of ``725663a``. Each has a
bench run that fails there and passes on the RTL of ``2637917``, built with
the flow's Verilator options at ``+period_ns=0.941``, seed 1.

.. list-table::
   :header-rows: 1

   * - Fault
     - Mend
     - Bench run on ``725663a``
     - On ``2637917``
   * - a held link's other-TID record stops every link's records in the
       record stage
     - the intake offers a link's oldest record of another TID only while
       the release queue has room for it after the record in the stage, so
       the stage never stalls and the other links' records pass
     - ``hol_record``: link 1 acknowledged 8 times in a 3 us stall (at
       least 26 expected), one PPDU 2,560.5 ns late
     - pass, 55 acknowledged, worst 11.81 ns; ``hol_latency`` passes as well
   * - a link moving between the port buffers loses a cycle at each move
     - the head pick is made with and without the other port's removal, so
       a word that waits for one older word leaves in the cycle after it
     - ``port_move``: 51 of 62 judged PPDUs over the limit, worst 22.93 ns,
       a word waiting 21 cycles for its credit
     - pass, 11.86 ns (one link) and 13.55 ns (one to four links), 7 cycles
   * - a core reset that cuts an acknowledge leaves the register port
       hanging
     - ``reg_ack`` stays at 1 through a core reset until the block sees
       ``reg_req`` low, with ``reg_rdata`` kept
     - ``reg_cut``: 108 of 192 timings (master looking every 8 cycles) never
       see an acknowledge
     - pass, 0 of 192; ``reg_reset`` still passes
   * - a hole skip moves the window one group at a time and waits after
       each step
     - the skip moves ``ws`` to the next stored SN in one move, found by a
       search for the next group with a stored SN (a second move when that
       SN is not the first of its group)
     - ``hole_skip``: SN 1,000 left 1,325 cycles after its PPDU's last word
       (limit 238), five more gaps 1,326 to 1,406 cycles
     - pass, 210 to 226 cycles
   * - words that find no page wait on a payload bank
     - the bank compare of the two heads counts only words that find a
       page, and two words of one link; the release engine avoids only the
       banks of words that find a page
     - ``nopage_bank``: 10 PPDUs over the limit with the store full, worst
       19.30 ns
     - pass, 11.90 ns

The first form of ``port_move`` ran its several-link phase as one stream,
which on the new RTL filled the payload store (words go in at up to two a
cycle and the release engine reads one). Its refused words gave records
with the verdict unstored, the window waited at SN 1,133 for the timeout,
and the reads that the refused words still kept off bank 0 slowed the
release further. The run now sends its traffic in bursts that fit the
store, and the release engine no longer avoids the banks of refused words.

The bench's ``hol_block`` asserted that some of link 2's other-TID MPDUs
were dropped during the stall, which the specification forbids. It now
asserts that every one is released.

What stays open:

- ``hol_credit`` and ``hol_block`` still fail: a held link fills a port
  buffer when the pool spends the port's credits on its words, and the
  other links' words wait in the pool (2 of at least 26 link 1 PPDUs
  acknowledged in ``hol_credit``). Ending it needs a record store at the
  top as large as the payload store's MPDU count or per-link credits.
- Sign-off's bench list now takes 44 s of runs (CI run of ``d721018``) against the 40 s that keeps
  gate-level simulation and mutants quick.
- The protocol models were not rerun on these rules. Both already skip a
  hole in one move and take records in any order between links.

Apply-stage gate enable (``46dd225``)
-------------------------------------

On the fifteenth top build (run ``top_route_fifteenth``) the worst path
after the clock tree ran from the window's record stage
(``u_rob.u_window.r_sn_q``) through the row read at the record's SN
(``stored_at_sn``, a 1,024-way pick) and the store decision
(``keep_store``) to the enable of the apply stage's clock gate, whose clock
the top's tree brings about 270 ps ahead of the registers: -388.8 ps when
the tree stage's repair started and -32.9 ps when it ended. The apply
stage's data (descriptor, SN and TID) is read only together with
``apply_store_q`` or ``apply_other_q``, so it may load on every keep or
other-TID record that leaves the record stage, stored or not. The gate's
enable is now ``done && (is_keep || is_other)``, which depends on the
stage's registers and the release queue's room alone.

Every run of ``make bench`` passed on ``46dd225`` (20 runs and
``link_powerup``), and ``.ci/run`` on a clean clone of it passed (top
mutants 29 of 30 and 20 of 20, lines 99.7%, branches 99.2%). On the
sixteenth top build from that commit (run ``top_route_sixteenth``) the
enable no longer appears among the failing endpoints of the tree stage;
that stage's repair ended at -0.5 ps on one other endpoint.

Late launches, the page release decision and the head pick's fan-out
---------------------------------------------------------------------

The sixteenth top build's first detailed route (run
``top_route_sixteenth``) missed setup by 142.3 ps at the slow corner on 266
endpoints (Top closure, causes and first trials, section "Sixteenth
build"). The changes below take on its three largest groups:

.. list-table::
   :header-rows: 1

   * - Group on the first route
     - Cause
     - Change
   * - ``dw_data``, 117 endpoints, -142.3 ps
     - ``head_entry`` selects all 128 bits of its buffer's head and drives
       them through five buffers (411 ps)
     - Port 1's buffer reads the upper 64 bits of its head through a copy
       of the pick (``head_copy``), which synthesis keeps apart
   * - Record stage (``r_sn_q`` and the rest), 45 endpoints, -87.0 ps
     - The intake's 16 entries sat behind clock gates whose routed branches
       clocked them up to 170 ps after the record stage's early arrival
     - The entries load through a data enable on the free clock
   * - Page release decision, 12 endpoints, -121.3 ps
     - The links' first pages sat behind four gated branches (545 ps
       against 443 ps at the decision's registers), and the decision
       reached every record of the intake and the window and came back in
       one cycle (24 cell levels after placement)
     - The chain ends load on the free clock, and the holds are registered
       in the page chains; a record arriving from a partition in the
       decision's cycle is compared there, and no decision is made in the
       cycle after a release or a page taken

A registered hold covers the records that were in the intake or the window,
or arrived, one cycle earlier, against the first pages of that cycle. Every
record in the top now is among those or arrives now, so while no first page
has moved the registered hold and the comparison with the arriving records
cover them all, as the combinational hold did. A first page moves only on a
release or a page taken, hence the idle cycle after each.

The changes add twelve flops: the copy of port 1's pick (seven, since entry
7's select in the upper half is the absence of the other seven), the four
holds and the idle flag. The top then has 12,000 flops, exactly its eight
scan chains of 1,500, so port 0's buffer gets no copy; its pick led paths
of -94.3 ps on the first route.

``make bench`` passed every run (20 runs and ``link_powerup``) with the
same figures as before, since no change moves a cycle of the records or
the words. Each new guard was taken out in turn in a scratch copy of the
RTL, and ``make bench`` failed each time:

.. list-table::
   :header-rows: 1

   * - Taken out
     - Result
   * - The registered hold (``!hold_q[k]``)
     - 8 of 20 runs fail (``workload``, ``reset_core``, ``reset_link``,
       ``backpressure``, ``mac_stall``, ``bar_ack``, ``port_move`` and
       ``nopage_bank``)
   * - The idle cycle after a release or a page taken (``!moved_q``)
     - ``backpressure`` fails with 4 data errors
   * - The copy's load (``head_copy`` loaded from ``head_entry``, a cycle
       late)
     - The copy's assertion fires in ``workload`` at 744 ns
   * - The comparison with arriving records (``!arrive_hold[k]``)
     - Every run passes: this guard survives

The copy's assertion was at first disabled only until the first reset was
seen. The partition's sign-off in the seventeenth build's clone runs the
bench on the partition's netlists with random initial values, and every
test failed there at 0 ns (seed 3), where that flag is itself random. A
bench build with ``--x-initial unique`` fails ``workload`` the same way on
``7cad76f``. Since ``c43c05d`` the assertion is also off while the core
reset is asserted, like the buffer's other assertions, and that build
passes.

The comparison with arriving records mirrors the term that the intake's
hold had for them. A link's first page is freed only once the partition's
safe page has moved past it, or once the link was reset, and in neither case
does the bench send a record that starts in that page, so no run reaches the
guard. Whether any legal input can is not settled. The guard stays, and the
surviving case is listed among the open items.

Credits by link on the decoded-data ports (``705afc7``)
-------------------------------------------------------

A held link's words could take every entry of a port buffer. Each port had
eight entries and returned one credit for each word that left it, and the
pool may spend any credit on any link. Once a link's partition held
``dw_ready`` at 0, its words stayed in the buffer with their credits, and
the pool went on spending the port's credits on that link until all eight
entries were its words. The ready links then got no word on that port
until the hold ended. On the RTL of ``31b5fa8`` the bench's ``hol_credit``
run (every job on ``dec0``) failed with 2 of at least 26 of link 1's PPDUs
acknowledged during a 3 us stall, and ``hol_block`` failed with ``dec1``
returning no credit for 4,007 cycles and 14 of 32 agreement PPDUs not
delivered by the end of the stall.

The credits are now kept for each link and port, three each, and each
buffer has twelve entries, so a held link fills at most its own three and
the pool runs out of that link's credits alone. The first version returned
each credit in the cycle after its word left. Its review (design review,
section "Review of the per-link credits") showed that a buffer shared by
busy links then stays full, since each link refills its entries as soon as
its credits return, and the bench agreed: ``port_move`` failed on that
version with an ack latency of 16.317 ns, link 3's last word having waited
behind four older words and a bank conflict, six cycles in all. The port
now returns at most one credit per cycle, to the owed links in turn, and
only while fewer than four words of links that may leave are stored,
arriving or called by the credit that it returns in that cycle. A removal
makes its link owed in the same cycle, so a lone link still gets its
credit in the next cycle and runs at one word per cycle on three credits.
The old four-cycle hold of every credit is gone.

.. list-table::
   :header-rows: 1

   * - Bench run (seed 1)
     - ``31b5fa8``, old bench
     - ``705afc7``, bench of ``027af32``
   * - ``hol_credit``
     - fails, 2 PPDUs of link 1 acknowledged in the stall
     - passes, 55 acknowledged, latency 11.812 ns
   * - ``hol_block``
     - fails, ``dec1`` silent for 4,007 cycles
     - passes, latency 13.720 ns, ready links silent at most 4 cycles
   * - ``workload`` ack latency, words per cycle
     - 12.826 ns, 0.766
     - 12.791 ns, 0.886
   * - ``reset_core`` ack latency
     - 12.704 ns
     - 12.814 ns
   * - ``port_move`` latency with one to four links
     - 13.551 ns
     - 14.617 ns

Over seeds 1 to 30 the worst ack latencies were 15.356 ns in
``reset_core``, 15.022 ns in ``port_move`` and 13.749 ns in ``workload``,
and every run passed. The bench now keeps its pool's credits by link and
port and checks from the ports that each link's credits returned less its
words taken stays within 0 to 3 and that a port returns at most one credit
per cycle. An overspending pool and extra credits forced onto ``dec1`` each
made it fail in scratch copies.

The buffers' registers and clock gates grew from 2,579 to 3,872, and the
top from 12,000 flops to 13,267 after synthesis, so the top has a ninth
scan chain
(``scan_in[40]``, ``scan_out[40]``). The first placement of the change
(run ``top_route_eighteenth``) missed setup by 579.9 ps: the fence strip
that holds the buffers' registers at a density of 0.5 grew to 20.25 um, two
thirds of the band's height, and the window's record logic was placed in
the north strip, 125 um from its registers. The strip now has a density of
0.75 (``5d65617``).

Two of the review's findings stay open: words released by a hold of several
links leave ahead of a ready link's words that reach the port after them,
and when one port carries two links' words alternately after a core reset
the two heads need the same bank two cycles in three, so the top writes
about 1.33 words per cycle. The bench runs ``hol_release`` and
``bank_step`` were written for them from the specification, and both fail
on ``4cfa89e`` (``make bench-findings``)::

    CHECK FAIL at 5209.018 ns: link 3: ack latency 16.330 ns from the last decoded word at 5192.688 ns, limit 16.282 ns
    CHECK FAIL at 10148.465 ns: bank_step: top took 1.335 decoded words per cycle with two links alternating on each port, expected two

``hol_release`` reaches 20.29 ns at seed 1 (20.16 to 20.29 ns over seeds
1 to 10), and nothing is lost. ``bank_step`` meets the ack latency
(13.78 ns) at 1.335 words per cycle on every seed from 1 to 10.

The tree stage of the eighteenth build's second try stopped its repair at
-161.7 ps on the credit logic's owed counts, which the late removal from
the payload store's bank arbitration reached through the grant. Since
``4cfa89e`` the grant, the owed counts and the turn are worked out from
registers for a removal and for none, and the removal only selects. The
bench gave the same figures in all 22 runs.

Late words, bank preference and ten beat places (``aff0bf8``)
--------------------------------------------------------------

Three faults of the per-link credits were seen at the ports of the RTL of
``428b828`` with legal input. Words that a hold released left ahead of a
ready link's words that reached the port after them, because each buffer
offered its oldest word whose link could leave, and the credit rule could
not reach words already in the buffer (``hol_release``, 20.29 ns against
16.28 ns). Two links alternating on each port after a core reset kept all
four page chains on the same banks, so the two heads met on a bank two
cycles in three (``bank_step``, 1.335 words per cycle). The same
alternation at full rate on both ports left the release engine waiting on
written banks until its eight beat places were all taken, and it then
stopped taking words (``alt_release``, a new run written from the
specification, 0.853 to 0.900 beats per cycle against 0.95).

The buffers now mark a word late when it is stored while its link is held.
Late words leave after the ready links' words, one removal in four is kept
for them while they wait, and the credit rule counts them as one word. For
each outcome of the cycle's removals, each buffer prefers the words of
links whose next bank is not needed by a candidate of the other port or by
the release engine's oldest waiting read and next word, and it picks by
age in the cycle after it passed an older word. The release engine has ten
beat places. A probe of the reader on ``alt_release`` (scratch, seed 1,
900 cycles) counted 827 reads, 58 cycles lost to written banks and 15 to
full beat places with eight places. With 10, 12 and 16 places the rate was
0.976, 0.976 and 0.981 beats per cycle, and more waiting reads (five in
place of three) changed nothing.

.. list-table::
   :header-rows: 1

   * - Bench run (seed 1)
     - ``428b828``
     - ``aff0bf8``
   * - ``hol_release`` ack latency
     - 20.291 ns, fails
     - 11.870 ns (11.870 to 12.780 ns over seeds 1 to 10); 11.894 ns on
       ``7400b8f``
   * - ``bank_step`` words per cycle, ack latency
     - 1.335, 13.778 ns, fails
     - 2.000, 11.876 ns (2.000 at seeds 1 to 10)
   * - ``alt_release`` beats per cycle
     - 0.853, fails
     - 0.976 (0.974 to 0.981 over seeds 1 to 10)
   * - ``workload`` release, ack latency
     - 98.6%, 12.791 ns
     - 98.8%, 12.650 ns
   * - ``reset_core`` ack latency
     - 12.814 ns
     - 12.814 ns (at most 13.695 ns over seeds 1 to 10)
   * - ``port_move`` latency with one to four links
     - 14.617 ns
     - 13.170 ns (at most 14.416 ns over seeds 1 to 10)

The workload's words per cycle fell from 0.886 to 0.685 at seed 1 (0.678 to
0.932 over seeds 1 to 10). Its measured window opens at the first round
that ends after 1,500 released beats, and with the faster release that
round came later, so the window holds a different stretch of the run; the
release rate, the figure that the specification bounds, rose.

The buffers' pick first chose among three classes with one pick by age for
each class, which gave 66,117 cells after synthesis; choosing the class
before a single pick by age gave 63,193 cells and the same bench figures.
The top then had 13,631 flops after synthesis, over the 13,500 of nine
chains, and gained a tenth chain (``scan_in[41]``, ``scan_out[41]``).

Reasoning about these mends found a case that the bench run
``hol_rejoin`` then measured: a link released after a hold that at once
sends a new in-window PPDU. Its header came up to 47.6 ns after the PPDU's
last word (seeds 1 to 5, 54 cases each), and the run fails
(``make bench-findings``). In every case over the limit the header came
straight after the held PPDU's own 17-word bitmap, which is sent first, so
a PPDU that ends within about 24 ns of that bitmap cannot meet 16.28 ns in
any design; the specification's exemption covers the held PPDU and not the
one behind it. The new PPDU's words also waited for their link's late
words, which left behind two other links' older late words: 12.2 to
13.2 ns when the new PPDU came on ``dec1``, at most 4.7 ns otherwise::

    CHECK FAIL at 7689.163 ns: hol_rejoin: case 3, link 0's new PPDU, last word at 7641.170 ns, answered by the header after the held PPDU's after 47.564 ns, limit 16.282 ns

The bank preference chooses only among stored words, so a word that goes
straight from an empty buffer to its head is not steered.

Two corrections followed (``7bb14f2``, ``7400b8f``). The first placement of
``aff0bf8`` (run ``top_route_nineteenth``) missed setup by 570.6 ps, because
the arriving word's valid chose the late class ahead of the pick by age and
port 0's candidates fed port 1's preference; the pick by age now reads
registers only, and the preference reads which links have words in the
other buffer. A trial that picked with the links' state of the cycle
before failed ``short_mpdu`` (16.915 ns) and was not kept. A sweep of
every run over seeds 2 to 10 then showed that a link held briefly by its
record queue kept its next PPDU waiting behind its own late words
(``short_mpdu`` 17.248 ns at seed 5 on ``7bb14f2``, and at seed 7 on
``aff0bf8``; ``428b828`` passes seeds 1 to 15). A disabled late mark
passed all 15 seeds and a disabled bank preference did not, so a link's
late words now rejoin the others by age once a newer word of that link is
stored behind them. On ``7400b8f`` ``short_mpdu`` passes seeds 1 to 15 and
``make bench`` passes all 27 runs. Over seeds 2 to 10 only ``mac_stall``
fails, at seeds 7 and 8, on a PPDU whose partition held ``dw_ready`` at 0
for 22.6 and 42.3 ns while its last word waited (a scratch probe of
``mlrx_dec_in``'s ports), which the specification exempts and that run's
phase after the stall judges::

    CHECK FAIL at 9467.812 ns: link 1: ack latency 54.739 ns from the last decoded word at 9413.073 ns, limit 16.282 ns

Bank rotation in place of the bank preference (scratch trial)
-------------------------------------------------------------

The bank preference costs the head pick about 300 ps and 4,200 cells
(``runs/top_closure.rst``, probe ``top_probe_nopref``). A scratch copy of
``d2cd225`` switched the preference off and rotated each link's payload
banks by twice its link number (bank = word address [2:0] + 2 x link, in
the write crossbar, in the release engine's reads and in the bank
arbitration), so that four chains that start together after a core reset
stand on four different banks. Two words of different links that both
open a page must still meet, since one page is handed out per cycle; the
first build without that rule released wrong payload in every run.

.. list-table::
   :header-rows: 1

   * - Bench run
     - ``d2cd225`` (preference)
     - rotation, no preference
   * - ``bank_step`` words per cycle, ack latency (seed 1)
     - 2.000, 11.876 ns
     - 2.000, 12.586 ns (2.000 at seeds 1 to 10)
   * - ``alt_release`` beats per cycle, seeds 1 to 10
     - 0.974 to 0.981
     - 0.968 to 0.981
   * - ``short_mpdu``, seeds 1 to 10
     - all pass
     - fails at seed 5 (link 0, 16.554 ns)
   * - ``mac_stall``, seeds 1 to 10
     - fails at seeds 7 and 8 (exempt PPDUs)
     - all pass

Every other run passed at seeds 1 to 10 in both. The rotation reads only
registers and removes the preference's logic, but it misses the ack
latency in ``short_mpdu`` at seed 5, so it was not taken into this RTL; it
is the next change to carry with a cure for that case, judged at
placement. The patch lies outside the tree (scratch) and is described
here only.
