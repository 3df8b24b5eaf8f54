Bench integration
=================

The first build of the whole RTL with the bench, which was written from the
interface specification alone, failed seven of its eight runs. These runs
decided the changes below. Each figure comes from the bench's own FIGURE
lines or failure messages, seed 1, ``+period_ns=0.941``.

Ack latency
-----------

The workload and short-MPDU runs reported::

    CHECK FAIL at 1338.894 ns: link 0: ack latency 17.480 ns from the last decoded word at 1321.414 ns, limit 16.282 ns

A probe of every stage showed two causes. The block-ack unit wrote the
bitmap header one cycle after the score stage, and the last decoded word of
a PPDU waited up to 13 cycles in its south port buffer: every bank conflict
left one more word in the buffer, and with the pool sending at full rate the
backlog never drained until the credits ran out. The header is now written
in the score cycle, and the top holds each returned credit three cycles, so
that at most two words wait in a port buffer.

Release rate
------------

::

    CHECK FAIL at 14457.304 ns: release rate 89.0% of core_clk cycles with tready high, below 95%

The release engine read one word per cycle in address order, and each read
that met a writer's bank left a bubble inside a packet (707 idle cycles
inside packets in the measured window). It now reads up to three words
ahead and reads the oldest whose bank no write candidate can take, and the
output queue puts the words back in beat order.

Reset handshake
---------------

::

    CHECK FAIL at 2068.618 ns: link 1: bitmap header 0x0000000000000000 at 2068.618 ns without a PPDU end to answer

A core reset cleared the bitmap FIFO's write pointer while the link side,
two synchronizer stages behind, still read it, so the link side read stale
entries. Both sides of every crossing now freeze first, and the pointers
clear only once each side knows that the other is frozen. The bench's
reset check was relaxed at the same time to the reaction times that the
specification now states, and the final bench passes the earlier handshake
too, so the fix rests on a directed simulation of one-cycle core resets,
stopped link clocks and 2,000 random resets, which the earlier handshake
failed.

Bench faults
------------

Five failures were the bench's own and were fixed there against the
specification: it registered an MPDU only at the end of its PPDU, assumed
that the store never fills, expected the window to catch up at once after a
BAR, used a release threshold that the specification did not state, and
printed one FIGURE line with two numbers.

.. list-table::
   :header-rows: 1

   * - Figure
     - First integrated run
     - Final run
   * - runs passing
     - 1 of 8
     - 8 of 8
   * - worst ack latency, workload
     - 17.48 ns
     - 13.72 ns (sign-off run of ``mlrx_top``)
   * - release rate, workload
     - 89.0%
     - 98.4%
   * - release rate, 72-byte MPDUs
     - 84.5%
     - 95.6%

Not checked: the bench runs one seed per test; other seeds were run only
while debugging the reset handshake and the release engine.

MAC stall
---------

The interface specification (Decoded data ports) now states that a
partition stops taking words while the top holds its MPDU records, and that
no word, record or MPDU is lost because the MAC holds ``m_axis_tready`` at 0.
The ``mac_stall`` run checks this. With ``m_axis_tready`` at 0, link 0 stores
24 SNs at the window start and then sends eight MPDUs beyond the window end,
each 300 SNs further, with ten SNs inside the window after each of the first
three. The third move from the end would leave ``ws`` 2,048 ahead of
``rel``, so it waits for the release engine. All four links meanwhile send
120 MPDUs of other TIDs each at full rate, and ``m_axis_tready`` stays at 0
for 5,000 cycles. The run then requires that no word went in during the
last 1,000 of those cycles while the pool still held words, and that one port
had no credit left. Once ``m_axis_tready`` is 1 again, every MPDU must leave
with its exact bytes, the agreement TID in SN order and the others in their
link's arrival order, ``DROPPED`` must count only the eight MPDUs beyond the
window end, and ``UNSTORED_WORDS`` and ``FLUSHED_WORDS`` must stay at 0.
Traffic on every link follows to show that the partitions take words again.
The ack latency is not judged during the stall and its drain, because the
specification applies that limit only while ``m_axis_tready`` is 1.

On the committed RTL the run stops 105 ns into the stall::

    [1944000] %Error: mlrx_record_queue.sv:118: Assertion failed in mlrx_tb.dut.u_link2.u_record_queue: 'assert' failed.
    %Error: /var/cache/scratch/h2_rtl_head/rtl/link/mlrx_record_queue.sv:118: Verilog $stop

Scan shift in test mode
-----------------------

The capture-mode step of the ``backpressure`` run held ``scan_en`` at 1 for
16 cycles and expected each register to load its own input, which is true
only of the RTL. A netlist shifts its chains instead, so the step failed on
the final netlists with 0 FFT descriptors of the marker event, where 11 were
expected. The step now shifts a random pattern into all 40 ``scan_in`` bits
for 1,600 cycles, more than the 1,500 flops that a chain can hold, and looks
for each pattern at the ``scan_out`` bits of the same level. A level whose
outputs carry the pattern must carry it on all eight, and a level whose
outputs carry none has no chains. When no level has chains the step judges
the marker event as before. Either way a core reset and traffic on every
link follow, with a full checkpoint.

.. list-table::
   :header-rows: 1

   * - Build
     - Result of the scan step
   * - committed RTL
     - 0 of 40 outputs carry the pattern, 11 FFT descriptors of the marker, run passes in 3.55 s
   * - committed RTL, clock gate ``SE`` tied to 0
     - 11 events queued before the shift come out after it, 0 descriptors of the marker, run fails

Surviving mutants of the port buffers and the job table
-------------------------------------------------------

Sign-off's mutant check left five mutants alive on the current RTL. Two new
phases now target three of them, and each mutant was simulated with the
mutated expression switched on by a plusarg in a copy of the RTL. Both new
phases pass on the unmutated RTL, and every run still passes (errors
4.20 s, mac_stall 2.32 s, no run above 11.5 s).

The ``errors`` run returns the job in the last slot of link 0 (slot 19 with
``JOBS`` at 20) ahead of the job issued just before it, so that slot closes
out of order and must be freed once it becomes the oldest job. Link 0 then
fills its table again with its returns held, and the bench requires 20 jobs
in the pool, a descriptor with slot 19 and ``JOBS_IN_FLIGHT`` at 20.

The ``mac_stall`` run holds ``m_axis_tready`` at 0 while link 2 sends
other-TID MPDUs on port 0, using at most half of that port's credits, until
port 0 returns no credit for 64 cycles. Link 0 then sends one 200-byte MPDU
in one-word jobs that alternate between the ports, so its word on port 1
arrives while its earlier word waits in port 0 behind link 2's held head.
Once ``m_axis_tready`` is 1 again every MPDU must leave with its exact bytes
and ``ORDER_ERRORS`` must stay at 0.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Result
   * - 100, ``head_slot == slot`` at 0 for slot 19 of link 0's job table
     - killed by ``errors``
   * - 104, port 1's wait count counting down on the wrong cycles
     - killed by ``mac_stall``, by the existing stall phase and by the new phase
   * - 105 and 110, ``stay_one`` at 0 in port 1 and port 0
     - not killed
   * - 22, ``pop`` inverted in the record queue's push
     - not killed, equivalent under every legal input

The failures were::

    CHECK FAIL at 23943.997 ns: errors: 19 jobs of link 0 in the pool with its returns held, expected a full table of 20
    CHECK FAIL at 23954.817 ns: register link 0 JOBS_IN_FLIGHT with the table full again (0x1034) reads 0x00000013, expected 0x00000014 under mask 0xffffffff
    CHECK FAIL at 25371.494 ns: after the stall: traffic did not finish within 20000 cycles (descriptors owed 0 0 0 0, events queued 0 0 0 0, pool 0 0 0 0, releases outstanding 4, bitmaps owed 0 0 0 0)
    CHECK FAIL at 45980.335 ns: after the port move behind a held link: traffic did not finish within 20000 cycles (descriptors owed 0 0 0 0, events queued 0 0 0 0, pool 0 0 0 0, releases outstanding 1, bitmaps owed 0 0 0 0)

Mutant 104 already fails the existing stall phase in this simulation,
although sign-off reported it alive. How sign-off's mutant check applies the
mutation was not examined. The new phase fails on its own, after the core
reset that follows the broken phase. Its failure shows as an MPDU of link 0
that is never released, not yet as an ``ORDER_ERRORS`` mismatch, because
the wait for a quiet block gives up first.

Mutants 105 and 110 only delay a waiting head by one cycle. With
``stay_one`` at 0 the entry's wait flag still becomes 1 in the same cycle,
so the head leaves in the next cycle and the order of every word is kept.
The specification gives no cycle count for this wait at the ports. The only
bound that covers it is the ack latency limit, and the worst ack latency of
13.72 ns leaves more than two ``core_clk`` cycles of margin, so no legal
stimulus was found that fails on a single extra cycle. Both mutants pass
``mac_stall`` with the new phase.

Mutant 22 differs from the RTL only when a record arrives while the queue
already holds eight. The partition lowers ``dw_ready`` while its queue,
counted with the records that the words already taken can still end, leaves
fewer than six entries free. At most five words can still arrive after
that, and five words end at most six MPDUs, because two MPDU ends lie at
least 34 bytes apart and only the last word of a PPDU can add a second
record after a word with none. Queued and arriving records therefore never
exceed eight, so a record never meets a full queue under any legal input
and no test can kill this mutant. A probe in the same simulation copy
agrees: in all nine runs with the mutant switched on, at most four records
were queued in any partition, no record met a full queue, and every run
passed. This argument rests on the partition's count of five words on the
way, which the RTL states and no run measured directly.

Port buffer survivors in a full buffer
--------------------------------------

Sign-off's mutant check left two mutants of the port buffers alive beside
mutant 22. Mutant 5 sets ``chosen[3]`` to 0 in the term that decides
whether entry 11 of port 1 is the oldest candidate, in the case in which
port 0 removes its head and port 1 keeps its own. Mutant 93 loads bit 0 of
entry 7's wait count in port 0 as 1 in every cycle in which the entry is
neither written nor counted down. Each was simulated with the mutated
expression switched on in a copy of the RTL, with the RTL's assertions left
out as sign-off leaves them out, and every run of sign-off's list passed
with either. Set to 0 in the term of every entry, ``chosen[3]`` fails six
of the twelve runs. In one term at a time it fails some run for entries 0,
1, 2 and 4 and none for entries 5 to 11, whose words are stored only while
most credits of dec1 are spent.

Mutant 5 needs the two oldest candidates of port 1 in entries 3 and 11, and
both must become ready when port 0 removes the word that they wait for
while port 1 has no head. Entry 11 is written only while every other entry
is in use, so all twelve credits of dec1 must be spent. Both words then
leave in one removal and the link gets one credit back for the two. Its
count of words in dec1 stays one too high, so its later words on dec0 wait
for ever. Mutant 93 needs a word in entry 7 of port 0 that arrives while
two older words of its link wait in dec1. Its count turns from 2 to 3 in
the next cycle without a removal, so it waits for one removal more than
dec1 can give, and its link stops on both ports. A probe in the simulation
copy showed both: entries 3 and 11 of port 1 selected together for link 3,
and entry 7's count going from 2 to 3 and then stopping at 1.

The new run ``port_fill`` holds each link in turn with ``m_axis_tready`` at
0 by other-TID MPDUs in one-word jobs. It sends a link's next word only
once the previous word's credit is back, until a credit stays out for 64
cycles, so each held link has one word in the buffers. Sixteen more words
follow one at a time in a fixed order until dec1 holds twelve. The fourth
and the last word stored in dec1 belong to link 3 and wait for its one word
in dec0, and link 1's word in dec0 waits for two of its three words in
dec1. The run checks the credits that the pool holds after the fill and
requires every credit back within 3,000 cycles of ``m_axis_tready`` rising,
with no word sent meanwhile. Every MPDU must then leave and every other-TID
MPDU must be released. It is the third test of sign-off's
``std_delim,port_move`` run, so the list keeps its twelve runs.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Bench before
     - With ``port_fill``
   * - 5, ``chosen[3]`` at 0 in port 1's pick for entry 11
     - survived
     - caught by ``std_delim,port_move,port_fill``
   * - 93, bit 0 of entry 7's wait count in port 0 held at 1
     - survived
     - caught by ``std_delim,port_move,port_fill``
   * - 22, ``pop`` inverted in the record queue's push
     - survived
     - survived
   * - Whole draw
     - 28 of 30, control 19 of 20
     - 29 of 30, control 20 of 20

Sign-off's own runs of mutants 5 and 93 failed with::

    CHECK FAIL at 32316.074 ns: port_fill: credits still out 3000 cycles after tready rose with no word sent since (credits of links 0 to 3 on dec0 3 3 3 3, on dec1 3 3 3 2)
    CHECK FAIL at 32316.074 ns: port_fill: credits still out 3000 cycles after tready rose with no word sent since (credits of links 0 to 3 on dec0 3 2 3 3, on dec1 3 2 3 3)

Both runs then failed the checkpoint after 20,000 cycles, with 33
descriptors owed to link 3 and to link 1, and 9 and 16 of 104 other-TID
MPDUs never released.

Without a mutant, ``port_fill`` passes at seeds 1 to 8 and ``make bench``
passes all 28 runs (43.85 s) and ``link_powerup``. The new test starts at
28,128 ns of its list run and ends it at 30,556 ns, and took 0.21 s in
``make bench``. On a shared and loaded machine, six alternating runs of
the list run took 2.91 to 4.21 s before (median 3.92 s) and 3.58 to
4.51 s after (median 4.18 s). Under that load the whole list took 51.8
and 52.2 s before and 47.7 and 49.3 s after, against 32.6 s before on a
quieter machine, so its total was not compared under equal load.
Gate-level simulation of the new run was not done.
