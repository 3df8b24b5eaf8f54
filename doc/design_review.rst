Design review
=============

The architecture plan was reviewed twice before design work, by reviewers
who had no part in it and got only the requirements and the plan. They
worked concrete cases through it and reported only faults that they could
show. Every case below held for the plan as reviewed. The plan and the
interface specification were changed as the table says, and each serious
finding has a bench run or a flow run that covers it. Bench runs are named by
their plusargs (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Three links each receive an 11,454-byte MPDU. Pages were taken as
       words arrived, so the 128 pages filled with three incomplete MPDUs,
       none reached its FCS, and the writers and all credits stopped.
     - serious
     - The store never stalls the decoded path. Words that find no free page
       are not stored, their MPDU is dropped unscored, and the window moves
       past a hole while fewer than 8 pages are free.
     - bench ``store_full``; the message model's deadlock check
   * - 2
     - With the store full, payload backpressure stalled the deframer and the
       last decoded word waited 14 core cycles against a budget of 9.
     - serious
     - Fixed by 1: the decoded path never waits on the store.
     - bench ``store_full`` (ack latency under a full store)
   * - 3
     - Every MPDU started at bank 0 of a new page, so a writer met the reader
       at bank 0 every nine cycles and the top wrote 1.78 words per cycle.
     - serious
     - Each link's stream is written continuously into its own page chain.
       Writers have priority over the reader, and a writer that loses a bank
       to the other writer waits one cycle.
     - bench ``short_mpdu`` (write and release rates)
   * - 4
     - With 256 descriptor rows per link, SN 5 and SN 261 shared a row and a
       buffered descriptor was overwritten.
     - serious
     - One multi-link agreement; the four descriptor banks hold one row for
       each of the 1,024 SNs of the window.
     - bench ``errors`` (SNs 1,024 apart, a hole at the window start)
   * - 5
     - A 72-byte MPDU took 5 stored words for 4.75 decoded words when every
       MPDU started a page, so a partition took 0.95 words per cycle.
     - serious
     - The store holds the decoded stream as it came, one write per word,
       and the release engine realigns each MPDU in 4-byte steps.
     - bench ``short_mpdu``
   * - 6
     - SN 1,033 moved the window start from 0 to 10; word 0 stayed in the
       window and bits 0 to 8 (now SNs 1,024 to 1,032) still read 1.
     - serious
     - Words that leave the window whole are marked stale, and the cut words
       are cleared through masks in the same cycle (see also case 4 of the
       second review).
     - bench ``window`` (moves of every offset class)
   * - 7
     - Link 1 reset with 32 jobs in the pool; the pool's old slot-0 return
       was taken for the new slot-0 job, and a stalled descriptor was
       withdrawn.
     - serious
     - The top counts each link's jobs in the pool through the reset, drops
       their returns with credits, and holds new issue until the count is
       zero. An offered descriptor stays offered.
     - bench ``reset_link``
   * - 8
     - A core reset alone cleared the event FIFO's read pointer only, so five
       old events were replayed.
     - serious
     - A core reset also resets every link side, by a request that is held
       until the link side acknowledges it.
     - bench ``reset_core``
   * - 9
     - About 250 um2 of hold buffers are allowed at the top; SRAM inputs
       alone would take about 185 um2 and partition boundary bits 87 um2.
     - serious
     - SRAM clock pins ahead of their write registers, boundary flops within
       20 ps of the partitions' port registers, HB delay cells freed for
       hold repair.
     - the hold-buffer table by level and cause after the first routed run
       (not run yet)
   * - 10
     - In capture, each partition selected its own ``scan_clk`` pin, so its
       flops were clocked through a route that skipped the top's balanced
       trunk.
     - serious
     - The top's mux selects ``scan_clk`` at the root of the trunk. A
       partition has no ``scan_clk`` pin; its link-clock mux takes the
       ``core_clk`` pin in the test modes.
     - bench ``backpressure`` (capture mode with every link clock stopped:
       the registers answer and every link is out of reset); capture timing
       at placement of both levels; the flat timing run (not run yet)
   * - 11
     - The link clock's mux sat about 100 um from where ``scan_clk`` enters,
       about 50 ps of wire on the link side alone.
     - minor
     - Both trees of a partition are measured from its ``core_clk`` pin,
       with mean arrivals within 20 ps.
     - the insertion and skew script in capture mode (not run yet)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Link 1 scores SNs 100 to 110 and idles while the other links carry the
       rest of the 4,096 SNs. Its window never moved, so the new SN 105,
       which fails its FCS, is acknowledged from the old bit.
     - serious
     - The top broadcasts its window start to every partition, which moves
       its scoreboard there before it scores and reloads it after a link
       reset.
     - bench ``short_mpdu`` (an idle link while the others carry 4,296 SNs)
   * - 2
     - SN 1,030 moves the window start to 7 while SNs 1 to 6 wait for
       release; its record lands in the row of SN 6, which is lost.
     - serious
     - The top also broadcasts ``rel``, its oldest unreleased SN. An MPDU
       1,024 or more ahead of it still moves the window but is dropped
       unscored (verdict far).
     - bench ``errors``; the message model's data check
   * - 3
     - Link 0's FFT descriptor is accepted, its EQ and LDPC are still queued,
       and a link reset clears them; the pool never finishes the job and the
       link's job count never reaches zero.
     - serious
     - The top takes a job only whole, counts it from its first offered
       descriptor and issues the rest through a link reset.
     - bench ``reset_link``
   * - 4
     - The window moves from 10 to 200: words 1 and 2 leave whole, word 3 is
       cut, and word 0 is cut too (bits 10 to 63 leave, 0 to 9 stay), but
       only one word was masked.
     - serious
     - Both cut words are cleared in the same cycle, each with its own mask,
       with a combined mask when they are the same word.
     - bench ``window``
   * - 5
     - Link 0's last words of job 5 wait in the ``dec0`` buffer while job 6
       arrives on an empty ``dec1`` and overtakes them.
     - serious
     - Each buffered word counts the older words of its link still in the
       other buffer, and waits until they are gone.
     - bench ``short_mpdu`` (links moved between ports at every job)
   * - 6
     - A 1 ns core reset between two ``lclk0`` edges, or any core reset with
       ``lclk0`` stopped, cleared the read pointer only.
     - serious
     - The core side of each crossing stays in reset until the link side has
       acknowledged the reset request.
     - bench ``reset_core``

Review of the record back-pressure
----------------------------------

The partition's record queue could overflow when the MAC held
``m_axis_tready`` at 0 while MPDUs of another TID or beyond the window end
kept arriving. The fix, eight records and ``dw_ready`` driven from the queue
so that the pool stops through the decoded-data credits, changed the flow
control, so it was reviewed like the plan: by a reviewer with no part in
it, given the requirements, the changed plan and the interface
specification, without the RTL. The reviewer worked these cases through and
found them to hold: the queue bound (five words in the loop make at most
six records, with eight entries), at most one MPDU end per word, exact
credits through a hold, a core reset during a hold, a link reset of the
held link, the cross-port order rule, far records during a hold, a full
store during a hold, no livelock, the ack latency of PPDUs with no hold on
their path (8 core and 4 ``lclk`` cycles, 13.78 ns), and the rate of 30-byte
and 72-byte MPDUs.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Link A receives MPDUs of another TID faster than the release engine
       places them, with ``m_axis_tready`` at 1. A's held word at the head of
       ``dec0`` keeps link B's last word of a PPDU behind it, so B's bitmap
       is late by the whole hold, and once A's next job moves to ``dec1``
       both ports can stop for all four links.
     - serious
     - Fixed. Each port buffer offers its oldest word whose link may
       leave, so B's words pass A's held words in either buffer, and the
       top's record intake offers a link's oldest record of another TID
       only while the release queue has room for it, so B's records pass
       A's waiting record. Credits are kept for each link and port, three
       each in a buffer of twelve entries, so A's words fill at most A's
       own three entries of each buffer and the pool goes on sending B's
       words on both ports.
     - bench ``hol_latency`` and ``hol_record`` (B's records and words
       taken and acknowledged within the limit while A is held, on random
       ports), ``hol_credit`` (every job on ``dec0``) and ``hol_block``
       (random ports)
   * - 2
     - A word held at its buffer's head would count as a write candidate, so
       the release engine would avoid its bank forever and never release
       the records that end the hold.
     - serious
     - The RTL already takes only delivered heads as candidates
       (``cand_valid`` excludes a held link). The interface specification
       now states it.
     - bench ``mac_stall``
   * - 3
     - With ``ws`` at 100 and ``m_axis_tready`` at 0, link A holds seven
       other-TID records ahead of a keep record for SN 100, which A has
       already scored and acknowledged. A BAR with SSN 110 moves the window,
       SN 100 is not stored and is skipped, and the keep record arrives
       after ``rel`` has passed it and is dropped. A far record of another
       link or a hole skip does the same.
     - serious
     - Fixed. After every move (BAR, far record, hole skip) the release walk
       skips an unstored SN only once every record that a partition scored
       before the move has reached the top, and a keep record that ``rel``
       has not passed is stored. A far record's move waits as one pending
       move, so no record stalls on it.
     - benches ``bar_race`` and ``ack_drop`` (BAR, far MPDU of another link,
       hole timeout)
   * - 4
     - The specification did not say when the flush count closes a job. If
       a job closed on its last word's arrival, a word held behind another
       link's word during a link reset could reach the new partition as the
       return of a new job in the same slot.
     - minor
     - A job closes when its last word leaves the port buffer, kept or
       dropped, which the RTL does; the interface specification now states
       it, and that records still queued in a partition at its link reset
       are lost with it.
     - bench ``reset_link``
   * - 5
     - A run of one-word PPDUs, each cutting off an MPDU, makes a record in
       every word, so the three records inside the deframer keep
       ``dw_ready`` low and the link runs at about half a word per cycle.
     - minor
     - The interface specification states this rate exception. Ten or
       eleven entries would remove it, at about 46 flops each, which the
       partition's outline does not allow.
     - not covered by a bench run

Review of the per-link credits
------------------------------

The decoded-data ports first returned one credit per port, and a held
link's words could take all eight entries of a buffer. Keeping the credits
for each link and port changed the ports that the pool drives, so the change
was reviewed like the plan: by a reviewer with no part in it, given the
requirements, the changed plan and the interface specification, without the
RTL. The first version had twelve entries, three credits for each link and
port, and returned each credit in the cycle after its word left. The
reviewer worked these cases through and found them to hold: twelve entries
against four links of three credits, two links sharing a port without
stalls, one held link released, a held link on both ports, three held links
during their hold, a ready link moving between the ports, a link reset of a
held link, a core reset during a hold, a link reset while the first credits
go out, a word dropped at a flush, and the record queue's bound.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Links A, B and C are held on ``dec0`` with three words each, and D
       runs on ``dec0`` at one word per cycle. When the three are released,
       their nine older words leave first, D's words wait ten cycles in the
       buffer, and D's ack latency reaches 20.4 ns. With four links busy
       on one port the buffer stays full, since each link refills its
       entries as soon as its credits return.
     - serious
     - Fixed. A port returns a credit only while fewer than four words of
       links that may leave are stored, arriving or called by the credit
       that it returns in that cycle, so that words of a busy port wait in
       the pool and not in the buffer. Words stored while their link was
       held are marked late and leave after the ready links' words, with
       one removal in four kept for them, until a newer word of their link
       is stored behind them, and the credit rule counts them as one word.
     - bench ``workload``, ``reset_core`` and ``port_move`` (ack latency
       with several links on a port); ``hol_release`` (three holds
       released at once, 11.89 ns at seed 1 against 20.29 ns before the
       fix)
   * - 2
     - After a core reset every page chain starts at bank 0. With A and B
       alternating word by word on ``dec0`` and C and D on ``dec1``, the
       two heads need the same bank two cycles in three, each buffer fills
       to its credits, and the words wait seven cycles (17.5 ns).
     - serious
     - Fixed for the latency by the credit rule of finding 1, which keeps
       at most four words ahead of a word that a pool without spare
       credits sends, and for the rate by the bank preference of finding 3.
     - bench ``reset_core`` (ack latency after a core reset) and
       ``bank_step`` (11.88 ns, 13.78 ns before the bank preference)
   * - 3
     - In the case of finding 2 the top takes 1.33 words per cycle, not
       two. The plan's statement that the two writers walk the banks in
       step holds only while each port carries one link's words in a row.
     - serious
     - Fixed. Each port buffer prefers, for every outcome of the cycle's
       removals, the words of links whose next bank no candidate of the
       other port and neither of the release engine's next two reads
       needs, and takes the oldest word in the cycle after it passed one.
       The same alternation at full rate on both ports held the release of
       200-byte MPDUs to 0.90 beats per cycle against 0.95, because the
       reader, waiting on written banks, ran out of its eight beat places.
       It has ten.
     - bench ``bank_step`` (2.000 words per cycle, 1.335 before the fix)
       and ``alt_release`` (0.976 to 0.980 beats per cycle at seeds 1 to 3,
       0.853 to 0.900 before)
   * - 4
     - The credit loop covers one word per cycle only if the pool sends in
       the cycle after the edge that samples a credit. A pool that needs
       one cycle more gets 0.75 words per cycle for one link on one port.
     - serious
     - The interface specification states the pool's turnaround.
     - bench ``short_mpdu`` (one word per cycle for each link)
   * - 5
     - The credit timing around a core reset was not stated, so a pool
       could count a credit given in the cycles after ``core_rst_n`` falls,
       or miss the first credits after it rises.
     - serious
     - The interface specification states that the pool clears its counts
       while ``core_rst_n`` is low and counts the credits after it rises.
     - bench ``reset_core`` (credit counts checked after each reset)
   * - 6
     - "Three credits of each link, one per cycle" could be read as all
       four bits for three cycles or as twelve cycles with one link at a
       time.
     - minor
     - Each port returns at most one credit per cycle, taking the owed
       links in turn, and the specification states it.
     - every bench run (the pool checks each link's count)
   * - 7
     - "The older one goes" did not decide between two heads that arrived
       in the same cycle and need the same bank.
     - minor
     - The word of ``dec0`` goes, and the specification states it.
     - not covered by a bench run
