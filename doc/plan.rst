Goldfinch-MLRX design plan
==========================

Goldfinch-MLRX is the receive sequencer of a four-link Wi-Fi 7 client. For
each link it turns the PHY's job events into FFT, equalization and LDPC
descriptors for the shared decoder pool, parses the decoded A-MPDU stream,
checks delimiters and FCS, and keeps the link's block-ack scoreboard. At the
top it orders the links' jobs by ack deadline, stores the decoded stream in
twelve SRAM macros, and releases the MPDUs of all four links to the MAC in
sequence-number order. The block is built in ASAP7 at 1.0625 GHz as one top
level, ``mlrx_top``, that holds four copies of one hardened partition,
``mlrx_link``.

This plan is the specification of the implementation. What you see at the
ports is specified in the interface document (``doc/interface.rst``); the
plan says how the block is built to meet it.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Holds
     - Planned placed cells
   * - ``mlrx_top``
     - 1
     - dispatcher, decoded-data input, reorder buffer with all 12 SRAM
       macros, register port, time base, clock, reset and test control
     - 17,000 of its own
   * - ``mlrx_link``
     - 4 (``u_link0`` to ``u_link3``)
     - one link: ingress, job sequencer, deframer, block-ack unit, link
       registers
     - 26,000 each

The partition is instantiated with no parameter override. Its sizing
parameter ``JOBS`` (job-table slots, 16 to 48) is set once, at the first
synthesis, to bring the placed partition nearest 26,000 cells. The runs
record gives the count and the value chosen.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in the SDC
     - Enters
     - Reaches
   * - ``core_clk``
     - 941 ps
     - south edge, centre
     - every top flop, the SRAMs and the core side of each partition
   * - ``lclk0`` to ``lclk3``
     - 1,562.5 ps
     - north edge, above partition N
     - the link side of partition N only
   * - ``scan_clk``
     - 10 ns
     - south edge, beside ``core_clk``
     - every flop in the test modes

``core_clk`` is 1.0625 GHz rounded down to the picosecond. The three clocks
are asynchronous to each other. The top has one clock mux
(``mlrx_clock_mux``) at the root of its ``core_clk`` tree, selected by
``test_mode``, which puts ``scan_clk`` on the same balanced trunk that feeds
the four partitions. A partition therefore has no ``scan_clk`` pin. Its
link-side clock comes from a second mux that selects the ``core_clk`` pin in
place of ``lclk`` in the test modes, so both of its trees start at the
``core_clk`` pin there.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks timed
   * - ``func``
     - 0
     - 0
     - ``core_clk``, ``lclk0`` to ``lclk3``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk``
   * - ``capture``
     - 1
     - 0
     - ``scan_clk``

Resets
------

Both resets are active low and asynchronous at the ports. Each level
synchronizes each reset into each of its clock domains with
``mlrx_reset_sync``, two plain flops without asynchronous clear, because the
ASAP7 scan flops have no reset pin. Every other flop takes a synchronous
reset.

A core reset also requests a reset of every link side. The request is held
in the core domain until the link side has been reset on its own clock and
has acknowledged it, and the partition's core side stays in reset until
then. This keeps both pointers of every crossing FIFO reset together, even
for a core reset shorter than an ``lclk`` period or while a radio's PLL is
off. A link reset resets the link side and, through a synchronizer, the
whole core side of its partition. The top sees a partition in reset through
its ``st_active`` status flop, so the top needs no ``lclk`` flops and no
synchronizer of the link resets.

Partition ``mlrx_link``
-----------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``mlrx_ingress``
     - ``lclk``
     - event input register, event FIFO to ``core_clk`` (64 bits, 8 deep)
   * - ``mlrx_job_seq``
     - ``core_clk``
     - event decode, job table of ``JOBS`` slots, job records to the top,
       order check and retirement on decoded data, ack deadlines
   * - ``mlrx_deframer``
     - ``core_clk``
     - decoded-word input register, delimiter parse and CRC-8, FCS (CRC-32
       with byte-granular ends, two stages), SN and TID extraction
   * - ``mlrx_block_ack``
     - both
     - 1,024-bit scoreboard, verdicts, window control, bitmap read-out,
       bitmap FIFO to ``lclk``, bitmap output stage
   * - ``mlrx_record_queue``
     - ``core_clk``
     - eight MPDU records toward the top, the stop of the decoded words
       (``dw_ready``), and the safe page for page freeing
   * - ``mlrx_link_regs``
     - ``core_clk``
     - the link registers and counters
   * - ``mlrx_link_reset``
     - both
     - reset request and acknowledgement between the two sides

The deframer reads each 128-bit word as four 4-byte lanes and parses all
four in one cycle. The signature, CRC-8 and length checks of every lane are
computed in parallel, so only the choice of the next delimiter position runs
from lane to lane. Because an MPDU is at least 30 bytes long, at most one
MPDU ends and one starts in any word, and two CRC-32 engines serve the FCS:
one continues the MPDU that ends in the word, the other starts the MPDU that
begins in it.

The top grants MPDU records only while its release engine keeps up. While
the MAC holds the AXI4-Stream, MPDUs of another TID or beyond the window end
leave their records in the partition, so the partition stops its decoded
words before its record queue can overflow. The queue drives ``dw_ready``
to 0 while its records, the records inside the deframer and six more would
not fit in its eight entries. Six records are the most that five words can
make, and five words can still arrive uncounted: the word in the input
register, the word at the port and three that the top sends before it sees
``dw_ready`` fall through its own ready register and word register. A word
ends at most one MPDU, because two MPDU ends lie at least 34 bytes apart.
Only the last word of a PPDU can add a second record, for an MPDU that
begins in it and is cut off, and the word before it then makes none. The
partition takes every word that arrives, whatever ``dw_ready`` is. The top
keeps a stopped link's words in their port buffer and returns no credit of
that link for them. Words stored while their link is stopped are marked
late. Each buffer offers the words of the other links first, oldest first,
and the late words after them, except that one removal in four is kept for
a late word, so that a stopped link's words neither block the ready links
while it is stopped nor get ahead of them when it is released. A link's late
words rejoin the others by age as soon as a word of that link that arrived
after the stop is stored behind them, so that a link stopped for a few cycles
does not keep its next words waiting. Credits are kept for each link
and port, three each, so a stopped link's words fill at most three of a
buffer's twelve entries and the pool goes on sending the other links'
words. Eight record entries are the fewest that leave room for
the two records that 30-byte MPDUs at one word per cycle can have inside
the deframer, so such a link stops only while one of its records waits in
the queue for a grant.

The scoreboard is circular and indexed by the low ten bits of the SN. An
update is a one-cycle decode of a registered 10-bit offset into 1,024 flops,
as the requirements fix. A window move also takes one cycle. Words that
leave the window whole are marked stale, and the words that the old and the
new window start cut are cleared through two masks in the same cycle. The
bitmap is read out as sixteen 64-bit words through a 16:1 word mux, never
through a 1,024-bit shifter.

Top ``mlrx_top``
----------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``mlrx_dec_in``
     - two input ports with 12-entry buffers and three credits for each
       link on each port, per-link arrival order
       across the ports, flush of a reset link's returns, routing to the
       partitions, candidate words for the payload store, credit return
   * - ``mlrx_dispatch``
     - per-link queue of two whole jobs, per job type earliest deadline
       first among the four links, three job port output stages, count of
       each link's jobs in the pool
   * - ``mlrx_rob``
     - payload store (8 banks), descriptor store (4 banks), page chains and
       free list, reorder window, release engine, AXI4-Stream output stage
   * - ``mlrx_regs``
     - register port synchronizer, register file, access to the partitions'
       registers, broadcast of the agreement TID and the window
   * - ``mlrx_timebase``
     - free-running 16-bit count of ``core_clk`` cycles

Both south ports' words are written into the payload store as they arrive,
up to two per cycle, while the partitions parse the same words. The store
holds each link's decoded stream as it came, in that link's own chain of
pages, and never waits for a parse, though a word that its partition holds
(see the partition) is written only when it leaves its port buffer. Each
partition returns one record per
MPDU, which the top writes as the descriptor of that SN. The release engine
reads one word each cycle, follows the page chain, and realigns the MPDU to
byte 0 of the AXI4-Stream in 4-byte steps. Writers have priority over the
reader, and a writer that loses a bank to the other writer waits one cycle.
A port that carries two links in turn writes two page chains at half speed
each, so its banks do not advance in step with the other port's or with the
reader's. Each port buffer therefore prefers, among the words that may
leave, those whose link's next bank no candidate of the other port and
neither of the reader's next two reads needs, and it takes the oldest word
in the cycle after it passed one for its bank. The reader holds ten beat
places. A beat keeps its place from its read through the three read stages
to the output register, and with eight places a reader that waited on
written banks ran out of places and fell to 0.90 beats per cycle.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size
     - Wrapper
     - Address
   * - payload
     - ``fakeram_256x128``
     - 8
     - 16.72 x 84.0 um
     - ``mlrx_sram_payload``
     - bank = word address [2:0]; a page is 16 words (256 bytes), 128 pages
       make 32 KiB
   * - descriptor
     - ``fakeram7_256x32``
     - 4
     - 8.36 x 42.0 um
     - ``mlrx_sram_desc``
     - bank = SN [1:0], row = SN [9:2], one row for each of the 1,024 SNs

Both macros are single-port, with a 218 ps clock-to-output and 50 ps setup
and hold in their only view, which is typical. Timing derates them by 10% on
that account, and every figure that rests on them is an estimate. The read
data is registered before any other logic. The page chain, the free list,
the per-page counts and the 1,024 descriptor-valid bits are flops.

Timing budget
-------------

A ``core_clk`` cycle has 941 ps. Less 30 ps of setup uncertainty and the 5%
late derate on the data path, about 820 ps remain for clock-to-output, logic
and setup at SS, 0.63 V, 100 C. An SRAM read takes its derated 240 ps, which
leaves about 550 ps for the bank mux into a register. Every port of the top
is registered within a few cells of its pin.

.. list-table::
   :header-rows: 1

   * - Port group
     - Outside delay
     - Left inside, of 941 ps
   * - job and decoded-data ports
     - 375 ps
     - 566 ps
   * - AXI4-Stream
     - 520 ps
     - 421 ps
   * - link events and bitmaps (``lclkN``, 1,562.5 ps)
     - 700 ps in, 780 ps out
     - 862 ps in, 782 ps out

Hold at the fast corner is closed with data buffers, not with clock delay,
because the insertion cap leaves no room for it. The HB delay cells, which
the platform bars by default, are freed for hold repair. Hold buffers must
stay under 8% of the standard-cell area in a partition and 10% at the top.
At the top, the global routes' estimate puts the gated ``core_clk`` tree's
long nets 20 to 27% under their extracted capacitance, so capture clocks
arrive up to about 20 ps later routed than estimated at the fast corner
(``runs/top_closure.rst``). The top is therefore routed twice: the first
detailed route is extracted, each hold endpoint's loss from the global
routes to extraction becomes a margin on its register's clock pin, and the
hold repair on the same global routes and a second detailed route follow.
Without an early SRAM clock, the 1,272 SRAM input pins (8 x 138 and 4 x 42)
would each need about two buffers, because a scan flop launches in about
36 ps at the fast corner against 50 ps of macro hold and 10 ps of
uncertainty. The SRAM clock pins are therefore hung on the register tree
about 30 ps ahead of their write registers.

Latency from the last decoded word to the bitmap
-------------------------------------------------

The requirements allow 9 ``core_clk`` and 5 ``lclk`` cycles, 16.28 ns, from
the edge that takes a PPDU's last decoded word at the south edge to the
first bitmap word (the header) at the north edge.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - south port register to the partition's ``dw_`` register, through the
       port buffer
     - 1 to 3 core
   * - partition input register
     - 1 core
   * - delimiter parse and lane select
     - 1 core
   * - FCS stages and verdict
     - 2 core
   * - score update, with the header written into the bitmap FIFO in the
       same cycle
     - 1 core
   * - pointer synchronizer (2), read and output register (1), phase (up to 1)
     - 4 lclk

That is at most 8 core and 4 lclk cycles, 13.78 ns, which leaves one cycle
of each. A word reaches its partition from the head of its port buffer, so
it waits there behind a bank conflict, behind the older words of other
ready links, and for at most one late word in four removals, which a port
counts as one waiting word before it returns a credit. A link's three credits on a port keep at most three of its words in
that buffer, and a credit returns in the cycle after its word leaves, so
that three credits cover the loop through the pool at one word per cycle.
The bench measures the figure in its workload and reset runs. A word held
because its partition's record queue is full waits for as long as the hold
lasts, which the budget does not cover. Words of other links pass it, and
the held link's words take only that link's entries
(design review of the record back-pressure, finding 1).

Floorplan
---------

A partition's core is its placed standard-cell area divided by 0.58. The
first estimate is about 3,800 um2 of cells (about 6,500 flops at 0.36 um2
as scan flops and 19,500 other cells at about 0.075 um2), so about
6,600 um2, shaped about 62 x 107 um. Its south edge carries about 420 pins
and its north edge 135. The four partitions stand in a row along the north
edge with 10 um channels between them, under a 5 um strip of top rows that
holds the north port buffers. The channels carry routing only.

South of the partitions a logic band about 30 um tall holds the top's
partition-facing flops, ``mlrx_dec_in``, ``mlrx_dispatch`` and the reorder
control. Below it the SRAM row stands flush with the south core edge. The
payload banks are placed in four facing pairs, one ``MY`` and one ``R0``, so
that both pin edges face a 15 um channel that holds that pair's write and
read muxes. The four descriptor banks form a fifth group, two high. The row
is about 240 um wide. South port pins sit on M5 and M7 and run north over
the SRAMs to flops in the band. The AXI4-Stream output stage and the
register port sit at the east end of the band, next to their pins. The
first die is about 285 x 240 um; the flow scripts give the outline used.

Clock, scan and power structure
-------------------------------

In the test modes both trees of a partition start at its ``core_clk`` pin.
Their mean arrivals from that pin differ by at most 20 ps, which keeps
capture within the 80 ps skew, and neither exceeds 350 ps. The top runs one
trunk from its mux to the four partition ``core_clk`` pins, in every mode,
and balances its own flops to the partitions' sinks, within 590 ps from the
port and 100 ps of the partitions. The top's flops that face partition
ports are clocked within 20 ps of the mean of those partitions' port
registers.

The latency budget across the levels follows from the partition's own
tree. At the slow corner the partition's registers lie 258 to 322 ps after
its ``core_clk`` pin (insertion 322.4 ps, skew 64.3 ps in run
``link_signoff_first``). With the pin reached at time P from the block's
port, the insertion limit of 590 ps asks P + 322 <= 590, so P <= 268 ps.
Within the 100 ps across the levels, every top register must lie between
P + 322 - 100 and P + 258 + 100, a window 136 ps wide. The trunk of the
first full pass reaches the pins at 186 ps (the port and the mux take
61 ps, the head buffer 32 ps and each tap 93 ps), so the partitions'
registers lie from 444 to 508 ps and the top's registers must lie from 408
to 544 ps. The SRAM clock pins are left out of this window on purpose, about
30 ps ahead of their write registers at the fast corner.

.. list-table::
   :header-rows: 1

   * - Sinks, slow corner
     - Window from the port
   * - partition ``core_clk`` pins
     - at most 268 ps; 186 ps as built
   * - partition registers
     - pin + 258 to pin + 322 ps
   * - top registers
     - pin + 222 to pin + 358 ps, and at most 590 ps
   * - SRAM clock pins
     - about 30 ps (fast corner) ahead of their write registers

The tree builder treats the top's clock gates as macros whose insertion is
their own gated tree. It clusters them by region, at most 40 um across, so
that no leaf wire spans the band, and it balances the ungated registers
against them with delay buffers at their root.

The top's tree is built in three parts. The SRAM and partition clock pins
are taken off the root net first, so that the tree builder balances the
top's own registers and clock gates alone, with SLVT buffers and balanced
gate levels. Each SRAM's clock pin is then hung on the tree net near it
whose arrival at the fast corner lies about 30 ps ahead of the registers
that drive its inputs. The partitions get a trunk of their own from the
root net, one buffer near the mux and one under each partition's
``core_clk`` pin, so that their sinks land near the top's registers.

Scan chains stay within one level and one clock domain and hold at most
1,500 flops: eight in each partition and ten in the top, 42 in all. No
chain ends on a synchronizer's first stage. Clock gates are
``ICGx1_ASAP7_75t_R`` behind ``mlrx_clock_gate``, with ``SE`` on
``scan_en``, on every register group of eight bits or more that has an
enable.

Ten chains of 1,500 bound the top at 15,000 flops. The first full top
needed 12,422 flops against the eight chains it then had, so the per-link
job queues were cut from four jobs to two, which removes about 690 flops.
The queue only orders the links' jobs by deadline, and the partition's job
table still holds the rest, so the bench's release and latency figures held
(run ``top_queue2``). The port buffers' per-link credits then took the top
from 12,000 flops to 13,263, and the top gained its ninth chain on
``scan_in[40]`` and ``scan_out[40]``. The late marks, the bank preference
and the reader's two further beat places then took it to 13,631 flops, and
the top gained its tenth chain on ``scan_in[41]`` and ``scan_out[41]``.

Each partition has M1 and M2 rails and M5 straps, with its supply pins on
M5. The top has rails in its own rows and M5, M6 and M7 straps. M6 straps
join the partitions' M5 pins, M5 straps over each SRAM join its M4 supply
pins, and the block's supply pins are on M7. The static IR drop limit of 2%
per rail is shared as 0.5% in a partition and 1.5% in the top, because the
two levels' drops add. The first split, 0.8% and 1.2%, was moved after the
first full pass, in which a partition dropped 0.1% while the top, which
carries nearly all the current, dropped 3.4%. The top's M5 straps stand
2.7 um apart like the partition's, its M6 straps 5.4 um and its M7 straps,
which are the supply pins, 10.8 um. Signals use M1 to M5 in a partition and M1 to M7 in
the top.

Protocol model
--------------

The block-ack reordering rules were model-checked in Murphi before
``mlrx_rob`` and ``mlrx_block_ack`` were written. ``make model`` runs the
models. What they cover, what they leave out and what they found is in the
protocol model document (``doc/protocol_model.rst``).
