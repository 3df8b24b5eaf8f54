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
