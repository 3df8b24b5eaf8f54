Goldfinch-MLRX interface
========================

Goldfinch-MLRX receives the decoded data of four simultaneous Wi-Fi 7 links,
issues the decoding jobs of each link to the shared decoder pool, scores each
link's MPDUs for block acknowledgement, and releases the MPDUs of all four
links to the MAC in sequence-number order. This document specifies what you
see at the ports of the block (``mlrx_top``) and of its partition
(``mlrx_link``), so that you can verify either from it. The reference model in
``tb/mlrx_model.sv`` follows it.

Byte order is little-endian everywhere: byte 0 of a 128-bit word is bits
[7:0], and byte 0 of a 64-bit word is bits [7:0]. Sequence numbers (SN) are
12 bits, and all SN arithmetic is modulo 4,096. For two SNs ``a`` and ``b``,
``a`` is *ahead of* ``b`` when ``(a - b) mod 4096`` lies in 1 to 2,047.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - 1.0625 GHz (941 ps), shared with the decoder pool and the MAC
   * - ``lclk0`` to ``lclk3``
     - in
     - 640 MHz (1,562.5 ps), one per link, asynchronous to each other and to ``core_clk``
   * - ``scan_clk``
     - in
     - 100 MHz, used only while ``test_mode`` is 1
   * - ``core_rst_n``
     - in
     - core reset, active low, asynchronous at the port
   * - ``lnk0_rst_n`` to ``lnk3_rst_n``
     - in
     - link reset of link N, active low, asynchronous at the port
   * - ``test_mode``
     - in
     - 0 in functional operation
   * - ``scan_en``
     - in
     - scan shift enable, 0 in functional operation
   * - ``scan_in[41:0]``, ``scan_out[41:0]``
     - in, out
     - scan chains; bits 8N+7 to 8N belong to link partition N, bits 41 to 32 to the top

Every reset is synchronized into each clock domain by two flip-flops, so a
reset must be held low for at least three cycles of the clock of its own
domain (``core_clk`` for ``core_rst_n``, ``lclkN`` for ``lnkN_rst_n``), with
that clock running. A core reset reaches the link sides by the handshake
below, so it has no minimum length in ``lclkN`` cycles. A domain takes its
reset only while its clock runs. A link side whose ``lclkN`` is stopped takes
a core reset when the clock starts again, and the core side of that partition
waits for it. From any power-up state, and also when ``lclkN`` is stopped at
power-up, the link side (its event FIFO and bitmap output) is cleared before
the partition's core side runs, so no event, job or counter update comes
from a link before its PHY sends an event. The flip-flops have no
asynchronous clear, so ``lnkN_evt_ready`` and ``lnkN_bmp_valid`` can show
their power-up values for the first 4 ``lclkN`` cycles after ``lclkN``
starts. The transmitter must not take a bitmap word in that time, for
example by keeping its own side in reset for those cycles.

Reset of the core domain (``core_rst_n``)
   Clears every core-domain state of the top and of the four partitions:
   job tables, dispatch queues, reorder window, payload and descriptor
   bookkeeping, counters and registers. It also requests a reset of the link
   side of every partition. The request is held until the link side, on its
   own ``lclkN``, has been reset and has acknowledged it, so that both
   pointers of every crossing FIFO are always reset together, even for a
   reset pulse shorter than an ``lclkN`` period or while ``lclkN`` is
   stopped. Until that acknowledgement, the partition's core side stays in
   reset. After a core reset the window start and the oldest unreleased SN
   are 0.

Reset of link N (``lnkN_rst_n``)
   Clears the link side of partition N and, through a synchronizer, its
   core side: its job table, deframer, scoreboard and counters. In the top it
   discards link N's jobs that have no descriptor offered yet and link N's
   partial MPDU (the pages that hold it are freed). MPDUs that link N has
   already delivered complete stay in the reorder buffer and are released as
   usual, but MPDU records still queued in partition N are lost with it. A job with at least one descriptor offered keeps its place: its
   remaining descriptors are still issued, because the pool would otherwise
   never finish it. The top counts link N's jobs that were offered to the
   pool and not yet closed by their last decoded word, which closes a job when
   it leaves its port buffer, kept or dropped. While that count is not
   zero after a link reset, the top drops every decoded word of link N and
   returns its credit of link N, and issues no new job of link N, so that an old return
   is never taken for a new job. After the reset, the partition's scoreboard
   takes the shared window start from the top before it scores anything.

   The partition's core side and its registers take the reset within 4
   ``core_clk`` plus 3 ``lclkN`` cycles after ``lnkN_rst_n`` falls, and the
   top has discarded link N's jobs with no descriptor offered and is flushing
   its words within 7 ``core_clk`` plus 3 ``lclkN`` cycles.

Transfers during reset
   No port accepts a transfer while the logic behind it is in reset:
   ``lnkN_evt_ready`` is 0 while the link side of partition N is in reset
   and until both of its sides are out of reset,
   ``lnkN_bmp_valid``, ``job_*_valid``, ``m_axis_tvalid`` and ``reg_ack`` are
   0 while their domain is in reset, except for an acknowledge already given,
   which stays until ``reg_req`` falls as Register port describes (a core-domain output falls at the
   latest 4 ``core_clk`` cycles after ``core_rst_n`` falls, the time its
   synchronizer and the reset register take, and a packet or descriptor cut
   off so is abandoned), and no credit is returned on ``dec*``
   until the core domain has left reset. A descriptor that was already
   offered on a job port when a link reset came stays offered, unchanged,
   until it is accepted.

   ``lnkN_evt_ready`` and ``lnkN_bmp_valid`` fall within 4 ``lclkN`` cycles
   after ``lnkN_rst_n`` falls. A core reset reaches a link side through two
   synchronizers, so they fall within 6 ``core_clk`` plus 4 ``lclkN`` cycles
   after ``core_rst_n`` falls. An event accepted in that time is discarded,
   and a bitmap being sent stops without its last word.

Link events (north edge, ``lclkN`` domain)
------------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``lnkN_evt_valid``
     - in
     - event valid
   * - ``lnkN_evt_ready``
     - out
     - event accepted when valid and ready are both 1 at a rising ``lclkN`` edge
   * - ``lnkN_evt_data[63:0]``
     - in
     - event word

The PHY of link N sends one event for each decoding job. The event word is:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [63:60]
     - kind
     - 1: job. 0: no operation, accepted and ignored. Any other value is
       accepted, counted as an event error and ignored.
   * - [59]
     - ppdu_last
     - this job is the last job of its PPDU
   * - [58:48]
     - budget
     - time to the ack deadline, in units of 16 ``core_clk`` cycles
   * - [47:32]
     - ldpc_param
     - copied into the LDPC descriptor
   * - [31:16]
     - eq_param
     - copied into the EQ descriptor
   * - [15:0]
     - fft_param
     - copied into the FFT descriptor

A job event takes a free slot of the link's job table. The job's ack
deadline is ``time + 16 * budget`` modulo 65,536, where ``time`` is the
16-bit time base (a free-running count of ``core_clk`` cycles since the core
reset) when the event reaches the job sequencer. The job table has ``JOBS``
slots (20 as built, of the 16 to 48 that the parameter takes) and the
register ``JOB_LIMIT`` can lower the number in use. While every usable slot
is taken, the partition takes up to 11 more events before ``lnkN_evt_ready``
goes to 0. They wait in the event FIFO, which holds 8, and in the registers
on either side of it.

Job ports (south edge, ``core_clk``)
------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``job_fft_valid``, ``job_eq_valid``, ``job_ldpc_valid``
     - out
     - descriptor valid
   * - ``job_fft_ready``, ``job_eq_ready``, ``job_ldpc_ready``
     - in
     - descriptor accepted when valid and ready are both 1
   * - ``job_fft_desc[63:0]``, ``job_eq_desc[63:0]``, ``job_ldpc_desc[63:0]``
     - out
     - descriptor

Once valid is 1, it stays 1 and the descriptor stays unchanged until the
descriptor is accepted. The descriptor is:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [63:62]
     - link
     - link number
   * - [61:56]
     - slot
     - job table slot; ``{link, slot}`` is the tag that the pool returns
   * - [55:40]
     - deadline
     - ack deadline, 16-bit time base
   * - [39:38]
     - type
     - 0 FFT, 1 EQ, 2 LDPC
   * - [37:16]
     - reserved
     - 0
   * - [15:0]
     - param
     - the event's parameter field for this type

The top holds the jobs of each link in a queue of two and takes a job from
a partition only as a whole, with its three descriptors. A job leaves the
queue once each of its three descriptors has been offered. Each job port
issues, among the four links, the descriptor of its type with the earliest
deadline. Deadlines are compared as ``(deadline - time)`` read as a signed
16-bit number; on a tie the lower link number goes first. Within one link,
each port issues its type in job order. The three descriptors of a job are
independent of each other and can be issued in any order. The top counts a
job as issued to the pool from its first offered descriptor, because an
offered descriptor stays offered until the pool accepts it, even through a
link reset.

Decoded data ports (south edge, ``core_clk``)
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``dec0_valid``, ``dec1_valid``
     - in
     - word valid; every valid word is taken
   * - ``dec0_data[127:0]``, ``dec1_data[127:0]``
     - in
     - decoded bytes, byte 0 first
   * - ``dec0_tag[7:0]``, ``dec1_tag[7:0]``
     - in
     - ``{link[1:0], slot[5:0]}`` of the job that the word belongs to
   * - ``dec0_last``, ``dec1_last``
     - in
     - last word of the job
   * - ``dec0_credit[3:0]``, ``dec1_credit[3:0]``
     - out
     - bit N returns one credit of link N for that port in each cycle in
       which it is 1

Credits are kept for each link and port. Each port has a 12-entry buffer,
and each link has three credits on each port. The pool may send a word of
link N on a port only while it holds a credit of link N for that port, and
spends one of them for each such word. The pool clears its counts while
``core_rst_n`` is low and counts the credits that come after it rises.
After the core domain leaves reset, the top owes every link three credits
on each port, and it owes one more credit of link N on a port for every
word of link N that it takes out of that port's buffer, whether it keeps or
drops the word. A link's words can therefore never fill more than three
entries of a buffer, and the entries and credits of the other links stay
free for them.

Each port returns at most one credit per cycle, with one bit of
``decN_credit`` at 1. Among the links that it owes, it takes them in turn
(link 0, 1, 2, 3, then 0 again, starting after the link last served), and a
word that leaves the buffer makes its link owed in the same cycle, so that
credit can be returned in the next cycle. The port returns a credit only
while fewer than four words are stored in its buffer (not counting words of
held links, and counting the late words described below as one), arriving
on the port, or called by the credit it returns in that cycle. The initial credits therefore take twelve cycles. With a pool
that can send a word in the cycle after the edge at which it samples a
credit, three credits carry one link at one word per cycle on one port.

The pool returns each link's words in job issue order (the order of the LDPC
descriptors), and sends a link's words on one port at a time. It may move a
link to the other port between two jobs. The top delivers each link's words
to the partition and to the payload store in the order in which they arrived
at the south edge, whichever port carried them: a word waits while the other
port's buffer still holds an earlier word of the same link, and may leave in
the cycle after that word leaves. Words of different links are independent.

Each partition takes one word per cycle and the top writes up to two words
per cycle into the payload store. Two words of different links in the two
buffer heads are taken in the same cycle unless they need the same payload
bank, in which case the older one goes and the other waits one cycle. Of two
such words that arrived in the same cycle, the word of ``dec0`` goes. A word
that finds no page needs no bank. To keep such meetings rare when a port
carries two links in turn, a buffer that holds words of several ready links
may deliver a younger word whose bank is free ahead of an older one, but
never twice in a row.

A partition stops taking words when the top stops taking its MPDU records,
which happens when the MAC holds ``m_axis_tready`` at 0 for long while MPDUs
arrive whose records wait for the release engine (MPDUs of another TID,
which leave in arrival order). Records of the other links pass a record
that waits so. The top then keeps that link's words in the
port buffer that holds them and returns no credit of that link for them.
A word of a link whose partition is ready is not held behind a held word,
in the same buffer or in the other one. A word that was in a buffer while
its link was held is late. Once its link is ready again, the buffer
delivers the other links' words ahead of it, except that one of every four
words that leave the buffer is a late word while late words wait, so the
words that a hold released neither delay a ready link nor wait for ever. Once a
word of the same link that arrived after the hold is stored behind them, that
link's late words are delivered with the other links' words in arrival order. The held link's words fill at most
its own three entries of each buffer, so the pool runs out of that link's
credits and goes on sending the other links' words on both ports. A held
word is not a write candidate: it takes no part in the bank arbitration of
the payload store until it is delivered.
No word, record or MPDU is lost or dropped because of such a stall: once the
MAC takes beats again, the records drain, the partition takes words again,
and they follow in their order. The same hold can occur with
``m_axis_tready`` at 1 while such records arrive faster than the release
engine places them. The ack latency of a PPDU of the held link is longer by
the hold (see Latency and rate). A run of one-word PPDUs whose
words each cut off an MPDU makes a record in every word, and such a link
takes about one word every two cycles.

A word is dropped, with its credit returned, when its link is being flushed
after a link reset (see above) or when its partition is in reset. A word
whose slot is not the oldest job issued on its link is still delivered and
counted as an order error in the partition.

Decoded stream format
~~~~~~~~~~~~~~~~~~~~~

The words of the jobs of one PPDU, in order, form the PPDU's A-MPDU. The
A-MPDU starts at byte 0 of the PPDU's first word. It is a sequence of
delimiters, each on a 4-byte boundary and followed by its MPDU, padded to the
next 4-byte boundary. The delimiter is the MPDU delimiter of IEEE 802.11 for
VHT, HE and EHT PPDUs. Its bits are numbered as in the 32-bit little-endian
word of its four bytes, so bit B0 is bit 0 of byte 0 and B31 is bit 7 of
byte 3, which is also the order in which they are sent.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - B0
     - EOF
     - end of frame, ignored
   * - B1
     - reserved
     - ignored
   * - B3:B2
     - length high
     - bits [13:12] of the MPDU length
   * - B15:B4
     - length low
     - bits [11:0] of the MPDU length
   * - B23:B16
     - CRC
     - CRC-8 of B0 to B15
   * - B31:B24
     - signature
     - 0x4E

The MPDU length is 14 bits and counts the MPDU's bytes, FCS included.

The CRC-8 is the HT-SIG CRC, with the polynomial x^8 + x^2 + x + 1. The
register (c7 to c0) is preset to ones and takes B0 to B15 in that order. For
each bit, the feedback is c7 XOR the data bit, the register shifts left by
one, and if the feedback is 1 it is XORed with 0x07. The final register is
complemented and sent c7 first, so B16 is the complement of c7 and B23 the
complement of c0. Because an octet is sent bit 0 first, byte 2 holds the
complemented register in reversed bit order. The null delimiter (length 0,
EOF 0) is thus the word 0x4E140000, bytes 00 00 14 4E.

A delimiter is valid when its signature and CRC-8 match and its length is 0
or lies in 30 to 11,454. A length of 0 is a padding delimiter: the parser
steps over its 4 bytes. An invalid delimiter is counted as a delimiter error,
and the parser steps 4 bytes ahead and looks for a delimiter there. Parsing
ends at the PPDU's last word. An MPDU that the PPDU's end cuts off is
counted as truncated.

An MPDU's last four bytes are its FCS: the CRC-32 of the bytes before it, as
in IEEE 802.3 (reflected polynomial 0xEDB88320, register started at all ones,
result complemented), stored least significant byte first. Bytes 22 and 23
of the MPDU hold the sequence control field: the SN is bits 4 to 15 of that
16-bit little-endian value. Bits 0 to 3 of byte 24 (the QoS control field)
hold the TID.

Block-ack bitmap (north edge, ``lclkN`` domain)
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``lnkN_bmp_valid``
     - out
     - bitmap word valid
   * - ``lnkN_bmp_ready``
     - in
     - word taken when valid and ready are both 1 at a rising ``lclkN`` edge
   * - ``lnkN_bmp_data[63:0]``
     - out
     - header or bitmap word
   * - ``lnkN_bmp_last``
     - out
     - last word of the bitmap

Once valid is 1 it stays 1 with the word unchanged until the word is taken.
When the last word of a job marked ``ppdu_last`` has been parsed and scored,
partition N sends one bitmap of 17 words: a header, then 16 bitmap words.

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - header
     - [11:0] window start ``ws``, [15:12] TID of the agreement, [27:16] SN
       of the first bitmap bit, that is ``ws`` rounded down to a multiple of
       64, [63:28] 0
   * - bitmap word k (k = 0 to 15)
     - bit i stands for the SN ``first + 64k + i``: 1 if an MPDU with that SN
       was scored on this link while it was inside the window, else 0.
       Bits of word 0 below ``ws`` are sent as 0, and so are the SNs at the
       top of the window that share word 0 with ``ws``.

A bitmap's words are read from the scoreboard one per cycle, so an MPDU that
is scored while the bitmap is being sent can show in its later words. A
bitmap that is requested while another is being sent is sent after it, and
several such requests are merged into one.

Scoring
~~~~~~~

Each partition keeps a 1,024-bit scoreboard of its own link. Its window
covers ``ws`` to ``ws + 1023``. The top broadcasts its window start and the
oldest SN that it has not yet released (``rel``) to every partition. A
partition's ``ws`` is the later of the broadcast value and its own, and it
moves to a broadcast value as soon as that value is ahead of its own. The
broadcast reaches the scoring stage within 4 cycles.

For each MPDU that the partition parses, the first matching row of this
table gives the verdict, with ``d = SN - ws`` and ``r = SN - rel``:

.. list-table::
   :header-rows: 1

   * - Case
     - Verdict
     - Scoreboard
   * - PPDU ended inside the MPDU
     - truncated
     - unchanged
   * - FCS bad
     - FCS bad
     - unchanged
   * - TID is not the agreement TID
     - other TID if every word was stored, else unstored
     - unchanged
   * - d >= 2,048
     - old
     - unchanged
   * - 1,024 <= d < 2,048
     - far
     - the window moves so that SN is its last: ``ws = SN - 1023``, and
       every bit that leaves the window is cleared
   * - SN's bit set
     - duplicate
     - unchanged
   * - r >= 1,024
     - far
     - unchanged
   * - a word of the MPDU was not stored
     - unstored
     - unchanged
   * - otherwise
     - keep
     - SN's bit set

Because ``rel`` never passes ``ws``, an MPDU beyond the window end always
has ``r >= 1,024``. It moves the window but is dropped unscored, so the
originator sends it again, and the copy then falls inside the window. This
costs one retransmission per such move and keeps a descriptor row from being
taken while the SN 1,024 below it still waits for release. Since ``rel``
only moves forward, a partition that still holds an older broadcast value
errs on the safe side.

A window move clears every SN that leaves the window, including both ends of
a move that cuts two 64-bit words of the scoreboard. The verdict goes with
the MPDU's record to the top.

Reorder buffer and MPDU release
-------------------------------

The top stores every decoded word of a link, in arrival order, in that
link's chain of 256-byte pages in the payload store (128 pages, 32 KiB).
When no page is free, the word is not stored, and an MPDU with any word not
stored gets the verdict *unstored*. Each partition sends one record for
each MPDU that it parses, and the top acts on it:

.. list-table::
   :header-rows: 1

   * - Record
     - Action
   * - keep
     - stored under its SN, unless the SN is already stored (a duplicate
       from another link) or ``rel`` has passed it, and then dropped
   * - far
     - dropped, and the window moves if the SN lies from ``ws + 1024`` to
       ``ws + 2047`` of the top's own ``ws``
   * - duplicate, old, unstored
     - dropped
   * - other TID
     - released in arrival order, not scored
   * - FCS bad, truncated
     - dropped

The window (``ws``) moves:

- by one for each SN released in order, while the SN at ``ws`` is stored;
- to ``SN - 1023`` when a record with the verdict far has an SN from
  ``ws + 1024`` to ``ws + 2047``;
- to ``SSN`` when you write the ``BAR`` register with an ``SSN`` ahead of
  ``ws``, and ``reg_ack`` of that write comes once this move is made,
  including any wait below;
- past a hole, to the next stored SN, when a later SN of the window is
  stored and either the timeout of ``REORDER_TIMEOUT`` cycles has expired or
  fewer than 8 pages are free. The timeout counts from the first cycle in
  which a later SN of the window is stored while the SN at ``ws`` is missing.
  When the next stored SN lies beyond the group of eight SNs (aligned to
  eight) that holds ``ws`` and is not the first SN of its own group, the skip
  takes two moves: to the start of that group, and to the SN once ``rel``
  has reached the group.

SNs that a move passes are released in SN order if stored, and skipped if
not. A move never drops an SN whose keep record a partition still holds
(its bit set in that link's bitmap, its record not yet at the top). After a
move the release walk skips an SN only once every record that a partition
scored before the move has reached the top, and a keep record that ``rel``
has not passed is stored, so every acknowledged MPDU is released once, in
SN order, before the SNs that the move leaves. Until the release engine has passed them,
``rel`` stays behind ``ws``, and a new MPDU whose SN is 1,024 or more ahead
of ``rel`` is dropped unscored (verdict far), because its descriptor row is
still in use. A duplicate is dropped however it was found, by a partition's
scoreboard or by the top finding the SN already stored.

Two limits keep the partitions' view of the window safe. No move may leave
``ws`` 2,048 or more ahead of ``rel``: such a move, a BAR included, waits
until the release engine has caught up. A far record is dropped at once and
its move waits as one pending move, which a later far record whose SN lies
ahead of it replaces. The window moves by a record, a
BAR or a hole skip at most once in three cycles, so that every partition
has taken one broadcast value before the next.

With ``REORDER_TIMEOUT`` at 0, an MPDU stored behind a hole waits until a
BAR, an MPDU beyond the window end or store pressure moves the window.
Store pressure alone never moves the window while no later SN is stored,
so a store full of incomplete MPDUs drains by dropping their words, not by
running the window away.

Pages
~~~~~

The top frees the pages of a link's chain in chain order. A page is freed
once no stored MPDU starts in it and the partition's safe page
(``st_safe_page`` with ``st_safe_valid`` at 1) lies beyond it. While
``st_safe_valid`` is 0 no page of that link is freed; it never means that
every page is free. An idle partition keeps the page of its last stored
word as its safe page, so each link holds its current page until its next
word arrives. At a link reset, the pages written before the reset are freed
in chain order once no stored MPDU starts in them, without waiting for the
safe page, and the link's next word starts a new page. A page in which only
MPDUs start that will be dropped, because a word of theirs was not stored,
can be freed before their records are taken.

An SN counts as released once the release engine has taken its descriptor.
The engine holds a few descriptors ahead of the stream, so while
``m_axis_tready`` is 0 the window stops a few SNs ahead of the last packet
sent, and records of SNs inside the window are still stored.

The MPDUs of the agreement TID leave in SN order. MPDUs of other TIDs leave
in the order in which their records reached the top. How the two kinds
interleave is free, but MPDUs never interleave within a packet.

AXI4-Stream output (east edge, ``core_clk``)
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``m_axis_tvalid``
     - out
     - beat valid
   * - ``m_axis_tready``
     - in
     - beat taken when valid and ready are both 1
   * - ``m_axis_tdata[127:0]``
     - out
     - MPDU bytes, byte 0 of the MPDU in bits [7:0] of its first beat
   * - ``m_axis_tkeep[15:0]``
     - out
     - all ones, except on the last beat, where bits 0 to n-1 are set for n
       valid bytes
   * - ``m_axis_tlast``
     - out
     - last beat of the MPDU
   * - ``m_axis_tuser[17:0]``
     - out
     - ``{link[1:0], tid[3:0], sn[11:0]}``, constant over the packet

One packet carries one MPDU, FCS included and delimiter and padding
excluded. Once ``m_axis_tvalid`` is 1, it stays 1 and the beat stays
unchanged until the beat is taken.

The release engine reads up to one payload word per cycle, up to three words
ahead of address order, and never reads a bank that a write candidate can
take. It holds up to ten beats between their first read and the output
register. It sends one beat for each word it reads, except that an MPDU which
starts in lane 1, 2 or 3 needs one more read than it has beats when its
last bytes spill into a further word. An
MPDU is
released as soon as its record has reached the top and every earlier SN
has been released or passed; this does not wait for the end of its PPDU.

Register port (east edge, asynchronous)
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``reg_req``
     - in
     - request
   * - ``reg_write``
     - in
     - 1 for a write, 0 for a read
   * - ``reg_addr[15:0]``
     - in
     - byte address, a multiple of 4
   * - ``reg_wdata[31:0]``
     - in
     - write data
   * - ``reg_ack``
     - out
     - acknowledge
   * - ``reg_rdata[31:0]``
     - out
     - read data, valid while ``reg_ack`` is 1

The port uses a four-phase handshake. You raise ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and hold them until
``reg_ack`` rises. You then lower ``reg_req``, and the block lowers
``reg_ack``. A new request may start once ``reg_ack`` is 0. The block
synchronizes ``reg_req`` into ``core_clk`` with two flip-flops and samples
the other inputs after that. Every access is acknowledged, including one to
an unmapped address, which reads 0 and ignores a write. A request gets
one acknowledge, and ``reg_ack`` never rises while ``reg_req`` is low. A
core reset does not cut an acknowledge: once ``reg_ack`` has risen it stays
at 1, through a core reset, until the block sees ``reg_req`` low, with
``reg_rdata`` unchanged. A request that is high while the core domain is in
reset and has not been acknowledged is served after the reset ends.
At power-up, keep ``reg_req`` low until ``core_rst_n`` has been low for 4
``core_clk`` cycles: a request already high can find ``reg_ack`` at its
power-up value of 1 and keep it as an acknowledge.

Bits outside the fields listed in the register tables read 0 and ignore
writes.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - ``ID``
     - RO
     - 0x4D4C5258
     - block identifier
   * - 0x0004
     - ``CTRL``
     - RW
     - 0
     - [3:0] TID of the block-ack agreement
   * - 0x0008
     - ``REORDER_TIMEOUT``
     - RW
     - 0x4000
     - [19:0] hole timeout in ``core_clk`` cycles, 0 for none
   * - 0x000C
     - ``BAR``
     - WO
     - --
     - write [11:0] with the SSN of a block-ack request; reads 0.
       ``reg_ack`` rises once ``ws`` has moved to the SSN, or at once if the
       SSN is not ahead of ``ws``
   * - 0x0010
     - ``WINDOW``
     - RO
     - 0
     - [11:0] ``ws``, [27:16] ``rel``
   * - 0x0014
     - ``FREE_PAGES``
     - RO
     - 128
     - [7:0] free pages of the payload store; each link can hold its
       current write page, so an idle store reads 124 to 128
   * - 0x0018
     - ``RELEASED``
     - RO
     - 0
     - MPDUs released on the AXI4-Stream
   * - 0x001C
     - ``DROPPED``
     - RO
     - 0
     - MPDU records that reached the top and were not released. Records
       lost in a partition at its link reset are not counted.
   * - 0x0020
     - ``UNSTORED_WORDS``
     - RO
     - 0
     - decoded words not stored for lack of a free page
   * - 0x0024
     - ``FLUSHED_WORDS``
     - RO
     - 0
     - decoded words dropped during a link flush or a partition reset
   * - 0x0028
     - ``HOLE_SKIPS``
     - RO
     - 0
     - window moves past a hole by timeout or store pressure
   * - 0x002C
     - ``SCRATCH``
     - RW
     - 0
     - no function

Counters are 32 bits, count up and wrap, and clear only on a core reset.

Link registers
~~~~~~~~~~~~~~

The registers of link N are at ``0x1000 + 0x100 * N`` plus the offset below.
They clear on a core reset and on a reset of link N. A write while the
partition is held in reset is ignored.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``LINK_STATUS``
     - RO
     - 0
     - [0] 1 when the partition is out of reset on both sides, [27:16] its ``ws``
   * - 0x04
     - ``JOB_LIMIT``
     - RW
     - ``JOBS``
     - [5:0] slots in use, 1 to ``JOBS``. Only bits [5:0] are written. 0
       reads 1, and a value above ``JOBS`` reads ``JOBS``.
   * - 0x08
     - ``EVENTS``
     - RO
     - 0
     - job events taken from the event FIFO by the job sequencer
   * - 0x0C
     - ``EVENT_ERRORS``
     - RO
     - 0
     - events of an unknown kind
   * - 0x10
     - ``JOBS_ISSUED``
     - RO
     - 0
     - jobs handed to the top
   * - 0x14
     - ``JOBS_RETIRED``
     - RO
     - 0
     - jobs closed by their last decoded word
   * - 0x18
     - ``JOBS_LATE``
     - RO
     - 0
     - jobs closed after their ack deadline
   * - 0x1C
     - ``ORDER_ERRORS``
     - RO
     - 0
     - decoded words whose slot is not the oldest job in flight
   * - 0x20
     - ``MPDUS``
     - RO
     - 0
     - MPDUs parsed, truncated ones included
   * - 0x24
     - ``DELIM_ERRORS``
     - RO
     - 0
     - invalid delimiters
   * - 0x28
     - ``FCS_ERRORS``
     - RO
     - 0
     - complete MPDUs with a bad FCS (truncated ones are not counted)
   * - 0x2C
     - ``SCORED``
     - RO
     - 0
     - MPDUs with the verdict keep
   * - 0x30
     - ``BITMAPS``
     - RO
     - 0
     - bitmaps sent
   * - 0x34
     - ``JOBS_IN_FLIGHT``
     - RO
     - 0
     - slots in use

Latency and rate
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - decoded words taken
     - one per cycle per partition, two per cycle at the top
   * - release rate
     - while ``m_axis_tready`` is 1 and MPDUs wait: at least 95% of one
       128-bit beat per cycle for MPDUs of 200 bytes or more, and at least
       85% for MPDUs of 72 bytes with both south ports writing at full rate
   * - release walk
     - ``rel`` passes at least one SN per cycle, and a group of eight SNs
       (aligned to eight) with none stored in one cycle, except that after a
       move it waits at an SN that is not stored until the records that the
       partitions scored before the move have reached the top
   * - payload store
     - the south ports can write up to two words per cycle and the release
       engine reads one, so a sustained input of more than one word per
       cycle fills the store; words that then find no page are not stored
   * - ack latency
     - from the rising ``core_clk`` edge that takes a PPDU's last decoded
       word at the south edge to the ``lclkN`` edge at which the first word
       of its bitmap (the header) is valid at the north edge: at most 9
       ``core_clk`` and 5 ``lclkN`` cycles, 16.28 ns, for every PPDU except
       one of a link whose own partition held ``dw_ready`` at 0 while the
       PPDU's words waited

Partition ports
---------------

``mlrx_link`` has the north ports of one link with the prefix ``lnk_`` in
place of ``lnkN_`` (``lclk``, ``lnk_rst_n``, ``lnk_evt_*``, ``lnk_bmp_*``),
and on its south edge the ports below, all in the ``core_clk`` domain. Each
of them is driven straight from a flip-flop and received straight into one,
on both sides of the boundary.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``, ``core_rst_n``
     - in
     - core clock (``scan_clk`` through the top's mux in the test modes) and
       the top's synchronized core reset
   * - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, in, out
     - test
   * - ``dw_valid``, ``dw_ready``
     - in, out
     - decoded word; ``dw_ready`` is 0 while the core side is in reset and
       while the record queue is too full to take the records of more words
   * - ``dw_data[127:0]``, ``dw_tag[5:0]``, ``dw_last``
     - in
     - word, slot and last flag, as on the south edge
   * - ``dw_stored``, ``dw_addr[10:0]``
     - in
     - 1 when the word was written to the payload store, at word address
       ``{page[6:0], word[3:0]}``
   * - ``pd_valid``, ``pd_ready``
     - out, in
     - MPDU record
   * - ``pd_addr[10:0]``, ``pd_lane[1:0]``
     - out
     - word address of the MPDU's first byte and its 4-byte lane in that
       word. For an MPDU with no byte in the PPDU, they give its delimiter's
       place.
   * - ``pd_length[13:0]``, ``pd_sn[11:0]``, ``pd_tid[3:0]``
     - out
     - MPDU length, FCS included, and its SN and TID
   * - ``pd_verdict[2:0]``
     - out
     - 0 keep, 1 duplicate, 2 old, 3 far, 4 unstored, 5 other TID (FCS good,
       stored), 6 FCS bad, 7 truncated
   * - ``jd_valid``, ``jd_ready``
     - out, in
     - job record, taken whole by the top
   * - ``jd_slot[5:0]``, ``jd_deadline[15:0]``, ``jd_param[47:0]``
     - out
     - slot, deadline and the event's three parameter fields
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr[7:0]``, ``cfg_wdata[31:0]``
     - in
     - register access, one cycle per access
   * - ``cfg_tid[3:0]``, ``cfg_ws[11:0]``, ``cfg_rel[11:0]``
     - in
     - agreement TID, window start and oldest unreleased SN, broadcast
   * - ``time_base[15:0]``
     - in
     - time base
   * - ``st_active``
     - out
     - 1 when both sides of the partition are out of reset
   * - ``st_ack``, ``st_rdata[31:0]``
     - out
     - register access done, two cycles after ``cfg_req``, with read data
   * - ``st_safe_page[6:0]``, ``st_safe_valid``
     - out
     - the oldest page in which an MPDU may still start whose record has
       not been taken on ``pd_``; the top frees no page of this link from
       that page on

``dw_ready`` and ``st_active`` fall within 4 ``core_clk`` cycles after
``core_rst_n`` falls.

On ``pd_`` and ``jd_`` the ready input of the partition is a grant. The
partition sends a record, with valid at 1 for one cycle, only in the cycle
after it has sampled ready at 1, and in that cycle it sends its oldest
record if it holds one. The top takes every record sent. A partition scores
an MPDU against the ``cfg_ws`` that it sampled in the cycle before, and the
record enters its queue in the next cycle. Because
ready is registered on both sides, up to three records can be on the way
when the top lowers ready, and the top keeps room for them.

A record leaves the partition after the MPDU's last word, and records of one
link keep their MPDUs' order. A partition holds up to eight records. An MPDU
of at least 30 bytes and its 4-byte delimiter take more than two words, so
two MPDU ends lie at least two words apart, but the last word of a PPDU can
also cut off an MPDU that begins in it, so a run of one-word PPDUs can make
a record in every cycle. The top grants records as fast as its release
engine places them, and it can hold ``pd_ready`` at 0 for as long as the MAC
holds ``m_axis_tready`` at 0 (see the decoded data ports). The partition then holds ``dw_ready`` at 0 from
the cycle in which its record queue, counted with the MPDUs that the words
already taken can still end, has no room for the records that the words on
the way can add. No record is ever lost: an overflow of the queue is a
design error, which an assertion in the partition reports. The partition's
register path runs
on the core reset alone, so its registers answer while the rest of the
partition is held in reset, with their reset values.

RTL freeze
----------

The RTL of both levels is frozen at commit ``ac15bf8``, which the first full
pass through layout and sign-off was built from. From then on an RTL change
needs a reason from a report, a review finding or a failing test, and that
reason goes in its commit message and in the run record that shows it. The
known limits that the frozen RTL keeps are listed with the open items of the
README.
