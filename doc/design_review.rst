Design review
=============

The plan was reviewed against the statement of work before design work began, by reviewers who had no
part in it and who were given only the requirements and the plan. They worked concrete cases through it
and reported only faults that they could show. A second reading of the plan added cases 18 to 23. Each
row gives the failing case, its severity, the fix now in the specification, and the testbench run
(``+test=NAME``), flow run or script that covers it. A run marked *not built* does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Back-to-back 6-block frames end two every 3 cycles and need four retry-table accesses in 3
       cycles, so a one-port table falls behind and frames are lost.
     - serious
     - The tracker decides from registers. The table is only written, at most once a cycle, and
       register reads take free cycles. A frame is at least four blocks, so at most one ends a cycle.
     - ``short`` (minimum frames on all links, table read back over APB)
   * - 2
     - A later commit overtakes earlier words still in staging or in a sub-bank write queue, and the
       drain reads a stale word.
     - serious
     - Commits travel in frame order with per-bank word counts. The spine applies a commit only when
       that many words of the partition are in each bank's SRAMs, using its mirror of the bank write
       queues, which retire in order.
     - ``short`` (16 sources of equal 32-byte frames) and ``workload``; scoreboard on every byte
   * - 3
     - The last partial word of a frame is never written, and a partial row has no drain size.
     - serious
     - Rows are drained whole. An idle timer or a software flush closes the open row with its byte
       count, shown on ``drain_bytes``.
     - ``queues`` (idle flush, software flush)
   * - 4
     - A rollback loses the committed bytes of the previous frame that shared a word with the failed
       frame.
     - serious
     - Capture keeps each pending frame's partial word as at its start and restores the earliest copy.
     - ``errors`` (CRC errors after a committed frame of the same source), ``workload``
   * - 5
     - Equal frames from 16 sources all start in bank 0, 16 words in 24 cycles against 6 slots.
     - serious
     - Word ``k`` of queue ``q`` lies in bank ``(k + q) mod 4``. Staging is a pool of 16 words
       shared by the banks, derived in the specification.
     - ``short`` and ``workload``; ``FIGURE accepted_blocks_per_cycle``
   * - 6
     - 64-bit deskew entries lose the sync header, so a data block that looks like a start block or an
       invalid header goes unseen.
     - serious
     - A 64x2 flop array beside each deskew SRAM, on the same pointers.
     - ``errors`` (data blocks whose first byte is a control type, invalid headers)
   * - 7
     - With no traffic the clock-gate enables stay low and gated flip-flops never see the synchronous
       reset.
     - serious
     - Every gate enable is forced on during reset. The minimum reset length covers it.
     - ``resets`` from a random start state; ``make four-state`` (the ``resets`` run in four states)
   * - 8
     - A lost retry request followed by idle stops the retry timer, so the request is never repeated.
     - serious
     - The retry clock runs while a request or its timeout is outstanding.
     - ``errors`` (lost request, then idle)
   * - 9
     - A core reset alone returns the expected sequence number to 0, which the target no longer holds.
     - serious
     - After reset the tracker is unsynchronized and adopts the first good frame. A sweep invalidates
       the table.
     - ``resets`` (core reset in mid-traffic, traffic from a non-zero sequence number)
   * - 10
     - A bank needs about one write and one read a cycle, and reads block a quarter of the writes.
     - serious
     - Each bank retires up to three queued writes a cycle on the sub-banks that the read leaves free.
     - ``workload``; ``FIGURE accepted_blocks_per_cycle``
   * - 11
     - Credits are not tied to the programmed queue size.
     - serious
     - Queue enable grants credit of its size, disable takes it back, base and size change only while
       disabled and empty, otherwise PSLVERR.
     - ``queues``
   * - 12
     - With the whole front end running when idle, the idle ratio is about 42%.
     - serious
     - Raw chunks go straight into the deskew FIFOs. Only the input register, narrow watchers, the FIFO
       pointers and the history registers of each lane run when idle.
     - ``idle`` and ``workload`` activity; idle power script on the routed netlists *not built*
   * - 13
     - The top's share of the static drop was too small for the SRAMs' current density.
     - serious
     - 0.6% in the partition and 2.4% at the top, fed at M9 pads at most 50 um apart.
     - sign-off ``ir`` at both levels *not built*
   * - 14
     - The PHY budget was counted whole at both levels, leaving nothing for the top's port buffer.
     - minor
     - The partition's PHY budget leaves about 40 ps for the top's buffer.
     - flat timing in all four placements *not built*
   * - 15
     - At size 2 the gearbox's four phases put the request at cycle 16 or 17.
     - minor
     - The specification merges stages at size 2 so the port is reached at cycle 14.
     - cycle table in the specification; size 2 is not built
   * - 16
     - A replayed duplicate takes credit and the next new frame is dropped.
     - minor
     - Duplicates are judged before credit is taken.
     - ``errors`` (duplicates into a nearly full queue)
   * - 17
     - A core reset clears the APB read data before APB samples it.
     - minor
     - The APB-side holding register has no reset, and the specification orders acknowledge and
       reset status.
     - ``resets`` (core reset in each cycle of an APB read)
   * - 18
     - Words of a failed frame still in staging satisfy the commit of its replay, so corrupt bytes are
       drained.
     - serious
     - Per-bank word streams are in order and commits carry per-bank counts, so a replay's commit
       waits for the replay's own words, which land after the failed ones.
     - ``errors`` and ``workload`` (retries under load, scoreboard on every byte)
   * - 19
     - After idle the descrambler lacks the previous 58 bits and the slip window, and fetching them
       breaks the retry bound.
     - serious
     - Each lane's previous raw chunk and descrambler state are kept in history registers that run
       when idle.
     - ``errors`` (frame with a CRC error after a long idle, request within the bound)
   * - 20
     - A link whose expected frame has left the target's replay window discards every frame for ever.
     - serious
     - After ``RETRY_LIMIT`` unanswered requests, a target restart, or a resynchronize write, a
       sequence gap is recorded and the tracker adopts the next good frame.
     - ``gap``
   * - 21
     - A damaged start block causes no request, because no frame is recognized.
     - serious
     - A stray data block counts as a framing error and causes a request. The watcher wakes the wide
       path on data blocks.
     - ``errors`` (damaged start block)
   * - 22
     - The idle-flush timer stops when the link goes idle, so a source's last bytes stay in capture.
     - serious
     - The flush timer's clock runs while any source has open bytes.
     - ``queues`` (flush after the link goes idle)
   * - 23
     - Disable and re-enable of a queue leaves old bytes and an old word index in capture.
     - serious
     - Enable clears the source's open bytes and position, and disable discards them. The queue reads
       empty only after capture reports no word of it in flight.
     - ``queues`` (disable with open bytes, re-enable)
