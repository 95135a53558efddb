SUVA-TDF retry models
=====================

The retry tracker (``link_retry``) keeps the order and replay rules of each link, so its protocol is
model-checked in Murphi. The models were meant to come first, but the tracker's first RTL was written
from the specification while they were still running, and it was then brought in line with their
findings. Two models cover it. ``model/retry_protocol.m`` holds the messages between a target's replay
buffer and the link's tracker. ``model/retry_pipeline.m`` holds the tracker's own pipeline cycle by
cycle, from the records of frame delineation to capture's answer and the table write. The rules that the
models check are those of the specification, section Retry, with the decisions listed under *Findings*
below.

Running the models
------------------

You run both models with ``make model``. The target generates each verifier with rumur (Debian
package ``rumur``) into ``build/model/``, compiles it with ``cc -O2 -mcx16`` and runs it for at most
five minutes. A model fails when the verifier reports an error, runs out of time or prints no
summary. The target is not part of CI.

.. list-table::
   :header-rows: 1

   * - Model
     - Threads
     - States
     - Rules fired
     - Run time
     - Result
   * - ``retry_protocol``
     - 4
     - 6,431,908
     - 54,841,836
     - 87 s
     - no error
   * - ``retry_pipeline``
     - 3
     - 64,887
     - 6,035,469
     - 32 s
     - no error

Run times were measured on a shared machine and vary with its load. Both runs use deadlock detection in its ``stuck`` form, so a state without any enabled rule is an
error. Unused fields (empty channel slots, a request register that holds nothing, an E that a core
reset has cleared) are undefined so that they do not multiply the states.

Protocol model
--------------

The target sends frames from a go-back-N replay buffer over an ordered link. The link can deliver a
frame whole, with a CRC error, with a framing error or with a header error, or lose it. The tracker
judges each frame by the outcome table of the specification and presents a request in a register
that the PHY takes when it has room. Requests travel to the target over an ordered back channel that
can lose them. The retry timer can expire at any time after the PHY has taken a request, which covers
a round trip longer than ``RETRY_TIMEOUT``, and requests repeat up to ``RETRY_LIMIT``. The target
also releases its oldest frame at any time, and it can restart once at any sequence number. Software
can write resynchronize, and the link can be reset once alone.

Each frame carries a ghost number (its sequence number modulo 16 and the target's restart count) that
the tracker never reads, so the checks can tell an old frame from a new one with the same sequence
number.

.. list-table:: Sizes in the protocol model
   :header-rows: 1

   * - Quantity
     - Specification
     - Model
   * - sequence numbers
     - modulo 65536
     - modulo 8
   * - out of sequence, ``ahead``
     - 1 to 32767
     - 1 to 3
   * - target restart, ``ahead``
     - 32768 to 65279
     - 4 and 5
   * - duplicate window
     - 256
     - 2
   * - target replay window
     - at most 256 frames (see finding 6)
     - 2
   * - ``RETRY_LIMIT``
     - 1 to 16
     - 2
   * - frames in flight, requests in flight
     - set by the round trip
     - 2 and 2

The sequence space keeps the proportions that matter. The restart band is wider than any run of
frames the link can lose, so the model loses at most one frame or header in a row, which stands for
the 32512 numbers of the full band. The target stops seven frames past the last accepted frame while
the tracker is synchronized, which stands for the half of the sequence space that the full-size target
cannot cross unseen. After a recorded gap the target may go on, and the next adoption is then not
checked for age.

.. list-table:: Checks in the protocol model
   :header-rows: 1

   * - Check
     - Meaning
   * - frame accepted out of order or lost without a gap
     - a synchronized tracker accepts exactly the successor of the last accepted frame of the same
       stream, unless a gap, a restart or a resynchronization came between them
   * - frame accepted twice
     - every frame accepted is newer than the last accepted frame of its stream
   * - old stream accepted after a restart
     - no frame from before a target restart is accepted after one from after it
   * - request in the register is for E
     - a request that the tracker owns is presented with ``phyN_retry_seq`` = E
   * - request waits only behind a withdrawn one
     - a new request waits only while the register still holds a withdrawn request
   * - timer runs only after the PHY took the request
     - the timer runs only for a request that the PHY has taken
   * - only a synchronized tracker owns a request
     - no request is outstanding while the tracker is unsynchronized
   * - retry count within the limit
     - the count is 0 exactly when no request is outstanding
   * - frame outside every band
     - a frame that no row of the outcome table covers is an error
   * - tracker accepts a frame or records a gap
     - from every state the tracker can still accept a frame or record a gap (liveness)
   * - deadlock
     - every state has a next step

The model leaves out the capture buffer, so an accepted frame is never dropped for overflow, and it
leaves out the table, the counters and the interrupt. Time is not modelled, so the timeout can expire
before a replay that is still in flight, which is more than the hardware allows. Header checks and
CRCs are assumed to catch every corruption. A core reset of the link starts a new accepted history,
because the reset empties every queue.

Pipeline model
--------------

The model follows the tracker's pipeline at ``BLOCKS_PER_CYCLE`` = 4, one step a ``core_clk`` cycle.
Frame delineation (cycle 8) makes one record for each phase of four blocks, and the CRC stages (cycles
9 to 11) pass it on to the tracker. No stage before cycle 12 reads the tracker's state or is read by
it, so the model draws each record when it reaches the tracker. A record holds one of these:

.. list-table::
   :header-rows: 1

   * - Record
     - Blocks of the phase
   * - nothing decided
     - idle blocks, or data blocks of a frame that goes on
   * - start
     - a start block whose frame outlasts the phase
   * - end, or end and start
     - the last data block of the open frame or the block that cuts it, alone or followed by a start
       block
   * - whole frame
     - a frame of four blocks
   * - end and whole frame
     - an open frame cut by the start block of a frame of four blocks
   * - fault, or end and fault
     - a header error or a stray block, alone or after the end of the open frame
   * - short frame, or end, short frame and start
     - a frame that starts and fails within the phase, alone or between the end of the open frame and
       a start block

In cycle 12 the tracker decides the record from its registers (E, synchronized, E known since the
reset, request outstanding) in the order that the specification gives, each step reading the registers
as the steps before it leave them. That is the tracker's bypass, and it gives the start block's
verdict (``start_take``) after the decision of a frame that ends in the same phase:

.. list-table::
   :header-rows: 1

   * - Registers after the decisions ahead of the start block
     - ``start_take``
   * - synchronized, ``S = E`` or ``S`` in the restart band
     - 1
   * - synchronized, any other ``S``
     - 0
   * - unsynchronized, ``E`` unknown or ``S`` not a duplicate
     - 1
   * - unsynchronized, ``E`` known and ``S`` a duplicate
     - 0

A resynchronize acts ahead of the record's decisions. A gap from the retry limit acts after them,
only while a request is outstanding and not in a cycle whose decisions withdrew it. Either can fall in
any cycle, so a frame can meet one between its verdict and its decision.

The frame events reach capture in cycle 13, the end of a whole frame one cycle after its start, and
capture answers a start with room in cycle 14. The model has two sources at capture and counts positions
in frames, relative to the bytes that each source has committed. Capture ends the older frame first, by
a commit or a rollback to its start, and then places a new frame at its source's reserved position. That
is the bypass from a rollback to the next frame of its source. Whether a frame fits in its queue is left
free. Each decided frame that passed its header check gives a table record, held in cycles 13 and 14
until capture has answered. The record of a frame end takes the answer held since its start, and that of
a whole frame the answer that capture gives in cycle 14. The records then enter a queue of four in
front of the table's single port, which writes one a cycle and serves a register read in a cycle in
which the queue is empty. There is no other stall. The RTL's queue holds 48 records (see *SUVA-TDF
specification*, section Retry).

Sequence numbers are kept modulo 8 relative to E (out of sequence 1 to 3, restart 4 and 5, duplicates 6
and 7), as in the protocol model, because at most one frame is between its verdict and its decision. A
start block continues the target's stream, skips one number (a lost frame), replays from E, repeats the
number one behind E, or restarts at either edge of the restart band. A start block behind a frame that
starts and fails in the same phase continues the stream.

.. list-table:: Checks in the pipeline model
   :header-rows: 1

   * - Check
     - Meaning
   * - frame without space acceptable without a gap
     - the table accepts a frame that took no space only after a gap or a resynchronize that fell
       during the frame
   * - accepted frame took no space at its start block
     - every frame that the tracker accepts took space at its start block
   * - frame that took space refused by its sequence band
     - a frame that took space is accepted or fails its own checks, so no frame is rolled back because
       a frame ahead of it failed
   * - committed frame does not follow its source's committed bytes
     - each source's frames are committed in order, without a hole or an overlap
   * - rollback leaves a later frame of its source holding space
     - no frame of a source holds space behind one that is rolled back
   * - a frame at capture holds space below its source's reserved position
     - space is taken only at the reserved position, which then moves past it
   * - end event without a frame at capture
     - every end event reaches capture after the start event of its frame
   * - table record disagrees with capture on room
     - the record of an accepted frame is an overflow exactly when capture gave the frame no room
   * - table record lost
     - every record reaches the queue in front of the table port
   * - table read starved
     - a waiting register read is held off at most 6 cycles, provided that the phases decided after it
       has been held off twice hold no record
   * - only a synchronized tracker has a request outstanding
     - ownership of the request
   * - deadlock
     - every state has a next step

The pipeline model leaves out the request register and timer, which the protocol model covers, the
frame lengths and byte enables, the CRC and framing errors as separate outcomes, because they act alike
on the tracker, the fields of a table record other than capture's answer, the counters, and a second or
third frame that starts and fails in the same phase, which the tracker judges after the first in the
same way. While a read waits, only the pattern of phases varies, since the table port never changes a
decision. A phase that decides two frames (an end and a whole frame, or an end and a short frame)
comes only after a phase without a record since the last such phase. Without that limit the queue of
four overflows and the model fails *table record lost*, for example after two such phases in a row, one
phase without a record and a third such phase.

Findings
--------

Each finding gives the case that the model found or that had to be decided while writing it, and the
decision taken.

1. **Replays after a gap or a resynchronization.** A replay caused by a repeated request can still be
   in flight when the tracker records a gap or software writes resynchronize. An unsynchronized
   tracker that adopts the next good frame then accepts a frame a second time, or an older frame after
   a newer one. Decision: an unsynchronized tracker keeps E after a gap, a detected target restart or a
   resynchronization, and still drops frames 1 to 256 behind E as duplicates. It adopts any other
   frame that passes both checks. Only a core reset clears E.
2. **Undetected target restart.** A restart is found only from the distance of the new numbers to E.
   A target that restarts at E is taken as the old stream going on, and one that restarts 1 to 256
   behind E has its frames up to E - 1 dropped as duplicates before it goes on. No gap is recorded in
   either case, and a resynchronization does not help in the second case, because of finding 1. A
   restart 1 to 32767 ahead of E is found after ``RETRY_LIMIT`` unanswered requests. Decision: the
   tracker cannot tell these cases apart from its own stream, so the specification states them as a
   limit.
3. **Core reset with a replay in flight.** After a core reset of the link alone, the first good frame
   is adopted even if it is a replay of a frame accepted before the reset. Decision: accepted, because
   the reset empties every queue, and the link discards PHY input until its sweep, lock and alignment
   are done.
4. **Errors in frames whose header passed.** The outcome table does not say which row holds for a
   duplicate or an out of sequence frame that also has a CRC or framing error. Decision: the sequence
   band of a passing header decides first. Duplicates are dropped without a request, failed frames in
   the restart band record a gap and are discarded, and out of sequence frames request E. The CRC
   and framing rows apply to ``S = E``. A header error or a stray block requests E.
5. **Request register.** Acceptance of E clears the outstanding request, but a request already on
   ``phyN_retry_valid`` stays there with its number until ``phyN_retry_ready``, as after a
   resynchronize. A request made while the register still holds such a withdrawn request waits and is
   presented with the current E in the cycle after the PHY takes the withdrawn one. The replay caused
   by the withdrawn request arrives as duplicates and is dropped.
6. **Replay window of the target.** A target that replays from further back than the duplicate window
   makes the tracker see a restart and accept an old frame again (seen with a replay window of 3 and a
   duplicate window of 2). Decision: the specification requires a target to replay only from its last
   256 frames.
7. **Space at the start block.** A frame takes queue space at its start block, and the frame ahead of
   it can end in the same phase. Judged from the registers before the decisions of its own record, the
   start block behind a frame that is adopted there takes space for a number that the adoption makes
   out of sequence. A frame that takes space while the previous frame of its source is being rolled
   back, such as a copy of E right behind its failed copy, is left holding space behind the rolled back
   frame if capture places it before the rollback. Decision: the start block is judged in cycle 12 from
   the record that carries it, after the decision of every frame before it, so a frame takes space
   exactly when it would be accepted if it passed both checks, and it is rolled back only for its own
   errors. Capture places a frame that takes space while the previous frame of its source is being
   rolled back where the rollback leaves that source.
8. **Gap while a frame is in flight.** A gap from the retry limit or a resynchronization between a
   frame's start block and its decision can make the outcome table adopt a frame that took no space.
   Decision: a frame whose start block took queue space is decided by the table as usual, also after a
   gap or resynchronize that fell during it. One that took none, and that the table would adopt, is
   discarded and recorded as out of sequence, and the next good frame is adopted.
9. **Table read.** Frames of 17 to 20 bytes are four blocks long, so back to back they end one a cycle
   and every cycle writes a record. A register read then waits until the stream holds an idle block or
   a marker beat, and without one it waits for ever. Decision: the read keeps waiting for a cycle
   without a record, as planned. The wait is bounded only by the target's idle and marker spacing.
10. **Two decisions in one cycle.** A phase can hold a frame end and then a failed start block, so both
    are decided in the same cycle 12. Decision: the frame end is decided first and the failed start
    second, so a request that follows an accepted E is for the new E. Every frame that passes its
    header check writes its record through the record queue, so a cycle can decide several records,
    and the table takes one a cycle (specification, section Retry).

Failure runs
------------

Each check was seen to fail once on a copy of a model with one rule broken. The pipeline model runs
on three threads, so its state counts at a failure vary from run to run.

.. list-table::
   :header-rows: 1

   * - Check
     - Broken rule
     - Result
   * - out of order or lost without a gap
     - out of sequence frames accepted
     - failed after 595 states
   * - accepted twice
     - no duplicate band while unsynchronized (finding 1)
     - failed after 10,535 states
   * - accepted twice
     - replay window 3 against a duplicate window of 2 (finding 6)
     - failed after 22,221 states
   * - accepted twice
     - a core reset keeps the accepted history (finding 3)
     - failed after 8,473 states
   * - old stream accepted after a restart
     - the link delivers the newest frame first
     - failed after 146 states
   * - order across a restart
     - the new stream must continue the old one (finding 2)
     - failed after 89 states
   * - request in the register is for E
     - acceptance does not clear the request
     - failed after 1,580 states
   * - request waits only behind a withdrawn one
     - every new request waits
     - failed after 106 states
   * - timer runs only after the PHY took the request
     - the timer starts when the request is made
     - failed after 88 states
   * - only a synchronized tracker owns a request
     - resynchronize keeps the request
     - failed after 214 states
   * - retry count within the limit
     - the count is not cleared
     - failed after 185 states
   * - frame outside every band
     - the duplicate band removed
     - failed after 413 states
   * - numbers normalized
     - a restart leaves the numbers unshifted
     - failed after 3 states
   * - liveness
     - frames ignored while a request is outstanding, no gap at the limit, no resynchronize
     - violated after 79,942 states (deadlock detection off), deadlock with it on
   * - deadlock (protocol)
     - the target never passes the bound after a gap
     - failed after 55,024 states
   * - frame without space acceptable without a gap
     - no space for the restart band while synchronized
     - failed after 436 states
   * - accepted frame took no space at its start block
     - a frame without space adopted after a gap (finding 8)
     - failed after 2,837 states
   * - frame that took space refused by its sequence band
     - the start block judged from the registers before its own record's decisions (finding 7)
     - failed after 2,860 states
   * - frame that took space refused by its sequence band
     - space for ``S = E + 1`` while synchronized
     - failed after 758 states
   * - committed frame does not follow its source's committed bytes
     - a rollback keeps the reserved position
     - failed after 12,820 states
   * - rollback leaves a later frame of its source holding space
     - capture places a new frame before it ends the older one (finding 7)
     - failed after 862 states
   * - a frame at capture holds space below its source's reserved position
     - space taken without moving the reserved position
     - failed after 29 states
   * - end event without a frame at capture
     - the end of a whole frame sent in the cycle of its start
     - failed after 1,932 states
   * - table record disagrees with capture on room
     - the record of a frame end takes the answer of its own cycle
     - failed after 10,660 states
   * - table record lost
     - a queue of two records
     - failed after 37,752 states
   * - table read starved
     - no phase without a record guaranteed (finding 9)
     - failed after 70,522 states
   * - only a synchronized tracker has a request outstanding
     - a gap from the retry limit keeps the request
     - failed after 3,211 states
   * - deadlock (pipeline)
     - no cycle while a request is outstanding
     - failed after 3,195 states

Cases for the testbench
-----------------------

Each case is run on one link at full rate with the other links idle. Sequence numbers are given as
the testbench sends them, and E is the tracker's expected number before the case starts.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected outcome
   * - replay after a resynchronize (finding 1)
     - ``RETRY_TIMEOUT`` = 16. Send 10 and 11, then 12 with a CRC error and 13. Take the request for 12
       and let it repeat once. Answer the first request with 12, 13, 14, then write resynchronize, then
       answer the second request with 12, 13, 14, 15.
     - 10 to 15 are each captured once. The second 12, 13 and 14 count as duplicates. No sequence gap.
   * - restart at E (finding 2)
     - After 100 to 104 are accepted, send a new stream from 105 with other payloads.
     - The new frames are accepted as 105 onward. No sequence gap.
   * - restart behind E (finding 2)
     - With E = 106, send a new stream from 50.
     - 50 to 105 count as duplicates, 106 onward are accepted. No sequence gap.
   * - restart in the restart band (finding 2)
     - With E = 106, send a new stream from 65342 (E - 300).
     - One sequence gap and interrupt, 65342 is adopted and accepted, the stream goes on.
   * - restart ahead of E (finding 2)
     - ``RETRY_LIMIT`` = 2, small ``RETRY_TIMEOUT``. With E = 106, send a new stream from 200 and
       ignore the requests.
     - Requests for 106, repeated once. Then one sequence gap, and the next good frame is adopted.
   * - core reset during a replay (finding 3)
     - With a request for 40 outstanding, reset the core for 16 cycles, then send 40, 41 after the
       sweep and alignment.
     - 40 is adopted, 40 and 41 are captured, counters count from 0.
   * - errors outside E (finding 4)
     - With E = 20, send 18 with a CRC error, 19 with a framing error, 22 with a CRC error, then E - 300
       with a CRC error, then 500 good.
     - 18 and 19 count as duplicates with no request. 22 requests 20. The frame at E - 300 records a
       gap and is discarded, 500 is adopted. Table status 4, 4, 3, 1, 0.
   * - request withdrawn by acceptance (finding 5)
     - Hold ``phyN_retry_ready`` low. With E = 60, send 61 (request for 60), then 60 and 61 good, then
       62 with a CRC error. Raise ``phyN_retry_ready``.
     - ``phyN_retry_seq`` stays 60 until taken, the next cycle presents 62. A replay from 60 counts as
       duplicates until 62.
   * - replay from the window's edge (finding 6)
     - With E = 1000, send 744 (E - 256), then 743 (E - 257), then 744.
     - The first 744 counts as a duplicate. 743 records a sequence gap and is adopted, and the
       second 744 is accepted, which is why a target must not replay from further back.
   * - copy behind a failed frame (finding 7)
     - Frames of 17 bytes from one source, each starting in the second block of a phase, so that it
       starts in the phase in which the one before it ends. With E = 30, send 30 with a CRC error, then
       30 good, 31, 32.
     - The first 30 requests 30 and is rolled back. The second 30, 31 and 32 take space and are
       captured, the second 30 where the first one started.
   * - restart next to the duplicates (finding 7)
     - Back-to-back frames of 17 bytes. With E = 1000, send 743 (E - 257), then 744.
     - One sequence gap, 743 and 744 are captured.
   * - bypass from the decision (finding 7)
     - Send 40 ending in the first block of a phase and 41 starting in the second block of that phase,
       so that 41's start block is judged in the cycle in which 40 is decided.
     - 41 takes space and is captured.
   * - resynchronize while a frame is in flight (finding 8)
     - With a request for E outstanding, send E + 3 of 2048 bytes, and write resynchronize so that it
       lands after E + 3's start block is judged and before its end is decided. Then send E + 4.
     - E + 3 is discarded and recorded as out of sequence. E + 4 is adopted and captured.
   * - table read during short frames (finding 9)
     - Read ``TABLE_LOW`` over APB during a run of 1,000 back-to-back 17-byte frames, then idle.
     - The read completes only after the run ends and returns the entry as of the cycle it is made
       in. No frame of the run is lost.
   * - frame end and failed start in one phase (finding 10)
     - With E = 60, send 60 ending in the first half of a phase, followed in that phase by a start
       block with a bad header check.
     - 60 is accepted and captured, a request for 61 follows, and the table holds one new entry.
