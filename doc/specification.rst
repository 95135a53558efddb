SUVA-TDF specification
======================

SUVA-TDF receives trace from four links of eight 64b/66b lanes each, checks and replays the frames that
the targets send over them, and stores each trace source's payload in a 128 KB capture buffer. The
probe's HBM controller drains the buffer one 128-byte row at a time. The block runs at 1.5625 GHz
(640 ps), the lane rate of 51.5625 Gb/s over 33, in ASAP7.

The design has two levels. The partition ``suva_link`` serves one link and holds one quarter of the
capture buffer. It is placed four times, as ``u_link0`` to ``u_link3``, around the spine. The top level
``suva_tdf`` is the spine's own logic (APB slave, registers, crossbar, queue pointers, bank scheduler,
drain engine and reset) plus the four partitions.

This document is the reference for the RTL, the reference model and the testbench. Ports and registers
are listed in the interface description (see *SUVA-TDF interface*). Where a number here differs from a
planning estimate, this document holds.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Logic
   * - ``core_clk``
     - 640 ps
     - 10 ns
     - everything except the APB slave
   * - ``apb_pclk``
     - 10 ns, asynchronous to ``core_clk``
     - 10 ns
     - APB slave, its half of the register handshake, the interrupt output

The two modes are ``func`` (``scan_mode`` = 0, ``scan_en`` = 0) and ``shift`` (``scan_mode`` = 1,
``scan_en`` = 1). The partition has ``core_clk`` alone.

``core_rst_n`` is asserted asynchronously. Its release is synchronized to ``core_clk`` in the spine and
reaches the four partitions through pipeline registers of equal depth, so the spine and all four links
leave reset in the same cycle. Inside the partition the reset is a synchronous input. ``apb_presetn``
resets the APB slave alone. Flip-flops use synchronous resets, because the scan flip-flop has no
asynchronous reset. The two reset synchronizers are the only asynchronously reset flip-flops, and
``scan_mode`` bypasses them.

Every clock-gate enable is forced on while its region is in reset, so that synchronous resets reach
gated flip-flops.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Outcome of this reset alone
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - Every core flip-flop returns to its reset value. Queues are disabled and empty, trackers are
       unsynchronized, lanes are unlocked. ``drain_valid`` and every ``phyN_retry_valid`` are low from
       the first clock edge with the reset asserted until the first frame is decided after release. PHY
       input is discarded. Every APB access to a core register ends with PSLVERR, without waiting, from
       the cycle the APB domain sees the reset until the APB domain sees the end of the hold-off, 45
       ``core_clk`` cycles after ``core_rst_n`` rises and then up to two ``apb_pclk`` cycles.
       ``APB_STATUS`` bit 0 reads 1 for exactly that time. APB-domain registers keep working.
   * - ``apb_presetn``
     - 4 ``apb_pclk`` cycles
     - The APB slave returns to idle with PREADY high. A core-register access in flight is abandoned on
       the APB side. A write that had already reached the core domain completes there, and its outcome
       is not reported. The core domain is not disturbed.

The 16-cycle minimum covers the synchronizer (2 cycles), the reset pipeline to the partitions (3
cycles), the registered clock-gate enables (2 cycles) and the reset of the deepest pipeline (9 cycles).
The 4-cycle minimum for ``apb_presetn`` covers the APB side of the handshake, which waits after release
for the core side's acknowledge to fall before it accepts a core-register access. Until then such an
access is held with PREADY low.

The retry tables are swept after each core reset (256 cycles). A link discards PHY input until its
sweep is done, its lanes are locked and aligned. No port accepts a transfer while the logic behind it is
in reset.

Lane format
-----------

The PHY presents eight 66-bit chunks on ``phy_rx_data[527:0]``, lane ``i`` on bits ``66*i+65`` to
``66*i``, with ``phy_rx_valid`` high. At full rate a beat comes every other cycle, and
``phy_rx_valid`` is not high in two consecutive cycles. Bit 0 of a chunk is the first on the wire, and
the lane's serial stream is the chunks in order of arrival.

A block is 66 consecutive bits of the lane's stream. With slip offset ``o`` (0 to 65) the block
completed by chunk ``n`` starts ``o`` bits before the start of chunk ``n``, so it is
``{chunk[n][65-o:0], chunk[n-1][65:66-o]}``, and offset 0 gives chunk ``n`` itself.

Bits 0 and 1 of a block are its sync header. Bit 0 = 0 and bit 1 = 1 marks a data block, bit 0 = 1 and
bit 1 = 0 a control block. The other two values are invalid headers. Bits 2 to 65 are the 64-bit payload,
payload bit ``j`` being block bit ``j+2``, and payload byte ``k`` is payload bits ``8k+7`` to ``8k``.

Lock
~~~~

Each lane has its own lock state, checked once a beat.

- Unlocked: 64 consecutive valid headers lock the lane. An invalid header slips the lane by one bit
  (``o`` becomes ``(o+1) mod 66``) and restarts the count.
- Locked: headers are counted in windows of 64, and the first window starts with the first header
  after the lane locks. If 16 invalid headers occur within one window, the lane loses lock, slips by
  one bit and starts counting again as unlocked. The count of invalid headers restarts with each
  window.

Scrambling
~~~~~~~~~~

Each lane's payload bits are scrambled by the self-synchronous polynomial x^58 + x^39 + 1. Descrambled
bit ``d[j] = s[j] ^ s[j-39] ^ s[j-58]``, where ``s`` is the lane's stream of scrambled payload bits in
wire order, counted over the payloads of all blocks except alignment markers. Sync headers and
alignment markers are not scrambled, and markers do not advance the scrambler state.

Alignment markers
~~~~~~~~~~~~~~~~~

The target sends an alignment marker on all eight lanes in the same beat. A marker is a control block
whose raw payload is ``{48'hA5C3_965A_3CF0, lane[7:0], 8'h4B}`` (``lane`` is 0 to 7). Markers are at
least 65 beats apart. At 64 beats a lane 32 beats early could be paired with the marker group before
or after its own, and nothing on the wire tells the two apart. A marker whose lane byte does not match its lane is not a marker. The deskew unit aligns each lane's read pointer so that the markers of all lanes
are read in the same beat, and it compensates up to 32 beats of skew between the earliest and the
latest lane. A marker whose lanes no longer line up is counted as an alignment error and the link
realigns on it. When a lane has moved by two beats or more since the last marker, the block behind
the realigning marker on that lane can be descrambled wrongly, so its frame fails and is replayed.
Marker beats are removed from the block stream.

The link is aligned once every lane is locked and has been aligned on one marker. It loses alignment
when any lane loses lock.

Block stream and frames
-----------------------

The link's block stream is the aligned blocks in the order lane 0 to lane 7 of each beat, beats in
order, marker beats left out. Each block's payload is descrambled. Control blocks carry a type in
payload byte 0:

.. list-table::
   :header-rows: 1

   * - Type
     - Block
     - Payload
   * - ``8'h1E``
     - idle
     - bytes 1 to 7 ignored
   * - ``8'h78``
     - frame start
     - byte 1 bits 3:0 source, bits 7:4 zero, bytes 2 and 3 sequence number (byte 2 low), bytes 4 and 5
       payload length in bytes (byte 4 low), byte 6 header check, byte 7 zero
   * - other
     - invalid control block
     - treated as a framing error

The header check is CRC-8 with polynomial x^8 + x^2 + x + 1, reflected, initial value 0 and no final
inversion, over payload bytes 1 to 5 in order (for each byte: ``c ^= byte``, then eight times
``c = (c >> 1) ^ (c & 1 ? 8'hE0 : 0)``). A start block passes its header check when the check matches,
the zero fields are zero and the length lies between 17 and 2048.

A frame is a start block followed by ``D = ceil((L + 4) / 8)`` data blocks, where ``L`` is the payload
length. The data blocks carry the ``L`` payload bytes, then the four trailer bytes, then zero bytes up to
the end of the last block. The trailer is the CRC-32 of the payload bytes (IEEE 802.3: reflected
polynomial ``32'hEDB88320``, initial value all ones, final inversion), least significant byte first. A
frame is therefore 4 to 258 blocks long, so at most one frame ends and one starts in any four
consecutive blocks. Idle blocks fill the gaps between frames.

A frame fails when:

- its start block fails the header check (header error);
- a control block, or an invalid header, falls inside its ``D`` data blocks (framing error, which also
  covers a frame cut short by a following start block);
- its trailer does not match (CRC error).

A frame that fails at a control block or invalid header ends there, and its remaining data blocks are
stray blocks. An invalid header outside a frame is counted only by the lane's lock.

A data block outside a frame is a stray block and counts as a framing error. A link that is not aligned
discards everything, and a frame that is cut by loss of alignment fails as a framing error.

Retry
-----

Each link runs go-back-N replay against its target. The tracker keeps the expected sequence number
``E``, a synchronized flag, the outstanding request and its timer in registers, so it decides each frame
at its end without reading its table. Sequence numbers are 16 bits and compared modulo 2^16. For a frame
with sequence number ``S`` that passes its header check, let ``ahead = (S - E) mod 2^16``. The band of
``ahead`` is judged first, and the CRC and framing checks then decide only for ``S = E``.

.. list-table::
   :header-rows: 1

   * - Tracker state and frame
     - Outcome
   * - after a core reset, frame passes both checks
     - adopted: ``E`` becomes ``S + 1``, synchronized, frame accepted as below
   * - unsynchronized after a gap or resynchronize, ``65280 <= ahead``
     - duplicate: dropped, counted, no request
   * - unsynchronized, any other frame that passes both checks
     - adopted as after a core reset
   * - unsynchronized, frame fails
     - discarded, counted, no request
   * - synchronized, ``S = E``, passes both checks
     - accepted: ``E`` increments, an outstanding request is cleared, the payload is captured if its
       queue has room, otherwise dropped and counted as an overflow
   * - synchronized, ``S = E``, CRC or framing error
     - discarded, request ``E``
   * - synchronized, header error or stray data block
     - discarded, request ``E``
   * - synchronized, ``1 <= ahead < 32768``
     - out of sequence: discarded, request ``E``, with or without a CRC error
   * - synchronized, ``65280 <= ahead``
     - duplicate: dropped before it takes queue space, counted, no request, with or without a CRC error
   * - synchronized, ``32768 <= ahead < 65280``, passes both checks
     - target restart: a sequence gap is recorded and the frame is adopted
   * - synchronized, ``32768 <= ahead < 65280``, fails
     - a sequence gap is recorded, the tracker becomes unsynchronized, the frame is discarded

Each stray data block counts as one framing error. An unsynchronized tracker keeps ``E`` after a gap or
a resynchronize, so a replay still in flight is dropped as duplicates and not accepted twice. Only a
core reset forgets ``E``.

A request is made only when none is outstanding. While one is outstanding, frames other than ``E`` are
discarded without a new request. The request is presented on ``phyN_retry_valid`` with
``phyN_retry_seq`` = ``E`` and held until ``phyN_retry_ready``, even if ``E`` is accepted meanwhile. A
request made while the port still holds such a withdrawn request waits, and it is presented with the
current ``E`` in the cycle after the PHY takes the withdrawn one. If the PHY takes the withdrawn
request in the cycle in which the waiting request's ``E`` is accepted, the waiting request is still
presented in the next cycle, with that ``E``, and counts as withdrawn. If ``E`` has not arrived
``RETRY_TIMEOUT`` cycles after the request was taken, the request is repeated, and the repeat is
presented ``RETRY_TIMEOUT`` + 3 cycles after the take. After ``RETRY_LIMIT``
requests for the same ``E`` without success, a sequence gap is recorded (counter, status and interrupt)
and the tracker becomes unsynchronized, so the link resumes at the next good frame. Software can force
the same with the link's resynchronize bit. The retry timer keeps running while a request is
outstanding, whatever the traffic.

A frame takes queue space at its start block. The start block travels with its phase's record through
the CRC stages and is judged in cycle 12, after the decision of every frame before it, including one
that ends in the same phase. The tracker decides a phase's record in this order, each step from the
registers as the steps before it leave them: the end of the frame open at the phase start, the frames
that start and fail within the phase in lane order, header errors and stray blocks, then the last start
block and the end of its frame if it ends in the phase. Each frame is judged by its own band and counted
in its own counters, so one phase of four blocks can decide up to four frames: the open frame, cut by a
start block on the first lane, and the frames of start blocks on the first three lanes, each cut by the
next start block. A start block takes space when its frame would be
accepted if it passed both checks: for a synchronized tracker ``S = E`` or ``32768 <= ahead < 65280``,
for an unsynchronized one every frame that the table does not drop as a duplicate. A frame is therefore
rolled back only for its own errors, never because a frame ahead of it failed. Only a frame that took
space at its start can be accepted. A resynchronize acts in cycle 12 ahead of that cycle's decisions. A
gap from the retry limit acts after them, and is not recorded in a cycle whose decisions accept a frame
or record a gap. A frame whose start block took queue space is decided by the table as usual, also after
a gap or resynchronize that fell during it. One that took none, and that the table would adopt, is
discarded and recorded as out of sequence. A frame that takes space while the previous frame of its
source is being rolled back is placed where the rollback leaves that source. The retry models check this
pipeline (see *SUVA-TDF retry models*, section Pipeline model).

A target must replay only from its last 256 frames. The tracker cannot detect a target that restarts at
``E``, which looks like the old stream going on, nor one that restarts 1 to 256 behind ``E``, whose
frames up to ``E - 1`` are dropped as duplicates. A restart further back is found by its band, and one
ahead of ``E`` after ``RETRY_LIMIT`` unanswered requests.

The tracker records each frame that passes its header check in its table at index ``S mod 256`` (format
under *SUVA-TDF interface*), in the order in which the frames are decided. The table's single port
writes one record a cycle, so records wait in a queue of 48 in front of it. Every record is written as
long as, in every run of consecutive cycles, the records of the frames decided exceed the number of
cycles by at most 47. At full rate a phase is decided every cycle, so from an empty queue 47 phases in a
row that each decide two frames write every record, and so do 15 in a row that each decide four. Beyond
that limit a record that would leave more than 48 waiting after the cycle's write is not written, the
later records of a phase first. Its table entry keeps its earlier contents, and the frame's counters,
request and capture are as for any other frame. No queue of bounded depth removes the limit, because
start blocks that each cut the one before decide four frames a phase for as long as the target sends
them.

A register read of the table waits until no record waits. Back-to-back frames of 17 to 20 bytes write a
record every cycle, so a read waits for the target's next idle block or marker beat, and after a run of
phases that decide several frames it waits until the queue has drained.

Retry latency is counted from the cycle in which the beat holding a failed frame's last block is on
``phyN_rx_data`` to the first cycle of ``phyN_retry_valid`` for it, with no lane skew, ``phyN_retry_ready``
high and no request outstanding. At ``BLOCKS_PER_CYCLE`` = 4 it is 13 cycles when the last block is on
lanes 0 to 3 and 14 on lanes 4 to 7. It is at most 15 at any legal size.

Capture buffer
--------------

Sources 0 to 15 of link ``N`` own queues ``16N`` to ``16N+15``. The buffer holds 1,024 rows of 128
bytes. A queue is a range of ``QUEUE_SIZE`` rows from ``QUEUE_BASE`` and is used as a ring. The ranges
of enabled queues must not overlap. Each source's
accepted payload bytes form one byte stream, appended frame after frame, and fill its queue's rows in
order. A row is drained whole once all its 128 bytes are committed, or once it has been closed.

A source's open row is closed when the source has received no accepted byte that entered its queue
(the bytes of a frame dropped for overflow do not count) for ``FLUSH_TIME`` cycles
(0 turns this off), or when software writes the queue's number to ``FLUSH``. A source's idle time
counts from its last accepted byte, or from the room check of its first start block that takes space
after its row was closed, whichever is later. A closed row carries the
count of its valid bytes (1 to 127), the source continues at the start of the next row, and a closed
row is drained like a full one. A flush of a source whose frame is in progress takes effect after that
frame is decided, and so does an idle-timer close that falls due during a frame. A frame is in
progress from a start block that took queue space until its decision. A flush of a source
with no open bytes does nothing. The idle timer keeps running
while any source has open bytes, whatever the traffic.

A close takes its place in the source's byte stream in the cycle in which it falls due, whatever the
traffic. It falls due when ``FLUSH_TIME`` runs out, or 5 cycles after a write to ``FLUSH`` reaches the
core clock domain. Every frame whose start block took queue space before that point ends in the closed
row, even one still in progress, and every later frame of the source starts at the next row. Capture
checks a start block's room 14 cycles after its beat is on ``phyN_rx_data`` when it is on lanes 0 to
3, and 15 cycles after when it is on lanes 4 to 7, with no lane skew. So, with the two blocks on the
same half of a beat, a frame whose start block is on the port at most ``FLUSH_TIME`` + 2 cycles after
the last block of the source's last accepted frame ends in the closed row, and a later frame starts
at the next row, when the source's idle time counts from that frame. After a write to ``FLUSH``, frames whose start blocks were on the port 9 or more cycles before the
write reached the core clock domain (10 or more on lanes 4 to 7) end in the closed row, and later
frames start at the next row. If a frame ahead of the close is rolled back, the close moves to that
frame's start, so the frame sent again starts at the next row, and nothing is closed when that start
begins a row.

Two conditions can delay the point at which a close falls due. A source's next close waits until the
drain has read its previous closed row, which happens before that row is presented on
``drain_valid``. A write to ``FLUSH`` waits in the spine while the drain reads a row of the same link
in every cycle.

With no other traffic and ``drain_ready`` high, a closed row is presented on ``drain_valid`` 25 to 30
cycles after its close falls due, or after the decision of a frame then in progress, and 30 to 33
cycles after a write to ``FLUSH`` reaches the core clock domain. A link writes out one closed row a
cycle, taking the sources in turn, so when all 16 sources of a link fall due within 16 cycles the last
row is presented within 45 cycles of the first row. With other traffic a closed row can be presented
later, because its last word waits for a cycle in which the staging pool holds at most 11 words and
the commit events have room, unless the next frame of its source starts first and takes it along.

Word ``k`` of queue ``q`` (counted from its base, 32 bytes a word) lies in bank ``(k + q) mod 4``, so
queues of equal traffic start on different banks. A drain transfer reads the four words of one row,
one from each bank, and rotates them back into order.

A frame's payload enters its queue only when the frame is accepted. A frame takes queue space at its
start block: it is dropped and counted as an overflow when its queue is disabled or lacks room for its
whole payload. Room is counted to the byte: a frame fits when its payload fits in the free bytes of
the source's partly filled word and the free words after it. Words between the queue's head row and
the write position are in use, and so are the unused words of closed rows until they are drained. A
drained row's words are free for every frame whose start block reaches the PHY port once the row has
been presented on ``drain_valid``, and may be free earlier.

Queues and drain
~~~~~~~~~~~~~~~~

Each queue has an enable. ``QUEUE_BASE`` and ``QUEUE_SIZE`` can be written only while the queue is
disabled and empty, and any other write to them ends with PSLVERR and changes nothing. Enabling a queue
whose range does not fit in the buffer (``QUEUE_BASE + QUEUE_SIZE > 1024`` or ``QUEUE_SIZE = 0``) ends
with PSLVERR. Enabling clears the queue's pointers and the source's open bytes, and the queue starts at
word 0 of its base row. Disabling a queue drops the source's frames from the next start block on,
discards its open bytes and its undrained rows, and the queue reads as empty once no word of it remains
in flight.

The drain engine serves the queues that have a complete or closed row, one row a transfer, rows of
one queue in order. The order between queues is free, but while a queue has a row waiting, no other
queue is served more than twice. Each transfer presents
``drain_queue``, ``drain_bytes`` (128, or the valid bytes of a closed row) and ``drain_data``, row byte
``i`` on bits ``8i+7`` to ``8i``, with bytes from ``drain_bytes`` on zero. ``drain_valid`` is held with
its data until ``drain_ready``.

Drain latency is counted from the first cycle in which ``drain_ready`` is high after a time low,
with rows waiting and nothing presented, to the first cycle of ``drain_valid``. The engine issues reads
only while ``drain_ready`` is high, and its issue register loads on the edge that samples
``drain_ready``. The latency is therefore 9 cycles, the same whichever bank holds the row's first word.
The engine also holds its reads while any bank's write queue holds 5 or more words or any partition has
4 or more commit events waiting, so that reads never starve writes. A bank writes each of its four
sub-banks in arrival order, and in every cycle it writes the oldest waiting word of each sub-bank that
the read leaves free. The latency is stated without such
contention. The output FIFO holds 8 rows, which with the output register covers the 9 reads in flight
when ``drain_ready`` falls.

Throughput
----------

Each link accepts a beat every other cycle (four blocks a cycle) when the drain is always ready and
every queue has room. No frame is then lost to the staging between capture and the crossbar when the
frames come from one or two sources with any lengths. None was lost in the runs listed under *Staging
depth* below, in which 16 sources send lengths drawn evenly from 17 to 2048 bytes in random order, the
workload lengths of the top-level testbench, or equal frames in turn. Frames from many sources whose lengths are chosen
to load one bank can fill the staging, and a frame that starts while it is full is dropped and counted
as an overflow.

Staging depth
~~~~~~~~~~~~~

Capture keeps finished words in a pool of 16 words shared by the four banks, with a list for each bank
in push order. A frame start is admitted only while the pool holds at most 11 words, and a closed row's
last word waits for the same unless the next frame of its source starts first and takes it along. The
5 words above the limit are left for the frames already admitted and for those closed rows.

A link produces at most 32 payload bytes a cycle, and its crossbar port serves each bank once in four
cycles. Word ``k`` of queue ``q`` goes to bank ``(k + q) mod 4``, so each source's words visit the banks
in turn. Take any stretch of cycles during which a bank's list is never empty. If ``B`` bytes arrive and
``S`` sources send in it, the bank receives at most ``B/128`` words plus 127/128 of a word for each
source (a word already 31 bytes full at the start, and the bank order at both ends), and it sends at
least one word in every four cycles. With ``B`` at most 32 bytes a cycle, a bank therefore never holds
more than ``S`` words, and the pool never more than ``4S``. One or two sources stay within 8 words,
below the admission limit, whatever their frame lengths.

With more sources the bound is reached only when the frame lengths line the sources up on one bank,
so the other cases were measured, in the capture unit test at full rate with back-to-back frames and in
a model of the same arithmetic:

.. list-table::
   :header-rows: 1

   * - Traffic
     - Most words in one bank
     - Most words in the pool
   * - 16 sources, lengths even from 17 to 2048 bytes, random order, 3,000 frames
     - 5
     - 8
   * - the same in the model, 20 million frames
     - 7
     - 10
   * - the top-level workload's lengths in the model, 20 million frames
     - 7
     - 10
   * - 16 sources, the top-level workload's lengths, 20,000 frames
     - 6
     - 9
   * - 16 sources of 32-byte frames in turn, 3,200 frames
     - 1
     - 3
   * - 16 sources of 129-byte frames, each primed one byte short of a bank-0 word, no admission limit
       (model)
     - 15
     - 17

In the last case each 129-byte frame takes 4.5 cycles and puts two words into bank 0, which drains one
word in four cycles. With the admission limit the unit test drops 3 of 64 such frames and the pool
peaks at 14 words. A pool of 12 words admitting at 7 would drop frames of the random mix at a rate of a
few in 10,000, so 16 is the smallest pool that keeps a margin over these runs, one word over the
model's peak and two over the unit test's.

Cycle tables
------------

Retry at ``BLOCKS_PER_CYCLE`` = 4, cycle 0 being the beat with the failed frame's last block on the PHY
port:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - input register
   * - 1
     - deskew SRAM write, straight from the input register
   * - 2, 3
     - deskew SRAM read, read data register
   * - 4, 5
     - gearbox phase A (lanes 0 to 3), phase B (lanes 4 to 7)
   * - 6
     - slip and lock
   * - 7
     - descrambler
   * - 8
     - frame delineation and byte enables
   * - 9 to 11
     - CRC partial remainders, end-byte combine, compare
   * - 12
     - retry decision from registers
   * - 13
     - request register near the PHY edge
   * - 14
     - ``phyN_retry_valid`` at the port

At ``BLOCKS_PER_CYCLE`` = 2 the gearbox has four phases (cycles 4 to 7). Slip and descrambling share
cycle 8, frame delineation is cycle 9, the CRC uses cycles 10 and 11, the decision cycle 12, the
request register cycle 13, and the port is reached at cycle 14 again. Only size 4 is built and tested.

Drain, cycle 0 being the issue of a row read:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - issue (spine, south)
   * - 1
     - spine, center
   * - 2
     - partition boundary
   * - 3
     - SRAM inputs
   * - 4
     - SRAM read data
   * - 5
     - partition boundary
   * - 6
     - spine, center
   * - 7
     - spine, south
   * - 8
     - drain output register, ``drain_valid``

Size
----

``BLOCKS_PER_CYCLE`` is 4. It cannot go lower, because size 2 halves the lane rate that a link
accepts, and the specification requires four blocks a cycle. The first synthesis of the partition gave
202,424 standard cells, 41,501 of them registers, against the planning estimate of 65,000. Most of the excess
was capture's staging, which now shares one 16-word pool among the four banks. The planned sizes are
corrected to the synthesized counts of commit ``74485f7`` below. They were counted by the flow's synthesis at the slow
corner, with registers kept by name.

.. list-table::
   :header-rows: 1

   * - Level
     - Planning estimate
     - Synthesized cells
     - Registers
   * - partition ``suva_link``
     - 65,000
     - 145,541
     - 31,209
   * - spine's own logic in ``suva_tdf``
     - 35,000
     - 59,280
     - 20,674

The partition is larger than the planned ceiling of 130,000 cells in its sign-off limits, and within
the 1.5 times that the size check accepts.

Interrupt
---------

``irq`` is high while any bit of ``IRQ_STATUS`` and ``IRQ_ENABLE`` are both set. It is driven from an
``apb_pclk`` flip-flop after a two-stage synchronizer, so it follows the status by up to three
``apb_pclk`` cycles.

RTL freeze
----------

The RTL is frozen from commit ``dc15b26``. Each later change is listed with its commits and reason.

.. list-table::
   :header-rows: 1

   * - Change
     - Commits
     - Reason
   * - first
     - ``5db6698``, ``1c7652f``
     - the idle power ratio was above its limit of 15% in the power reports
   * - second
     - ``06e7bae``, ``27138af``
     - two testbench checks failed (``one_row``, ``realign_first_beat``)
   * - third
     - ``d545b7d``, ``e9b07f6``, ``99bd96a``, ``330858a``, ``9fab464``, ``bd7c82e``
     - tests driven from this specification found nine faults on legal inputs
   * - fourth
     - ``62eb4d2``, ``de59c96``, ``95af0e1``, ``dd42f5d``, ``c00f89b``, ``f287ee5``, ``fc61acd``,
       ``c923755``, ``d5b8b24``, ``843742e``
     - tests driven from this specification found a replay lost in a small queue, closes held by
       traffic, and counts and table records lost when a phase decides several frames
   * - fifth
     - ``89dabf7``
     - tests driven from this specification found a frame's last bytes lost to a flush behind a
       start without space, and a copy dropped behind its failed frame when the rollback moved a
       close
   * - sixth
     - ``9b8504e``
     - tests driven from this specification found a source's idle time held at zero while a frame
       that failed had reserved up to the end of a row, which delayed the close of the row ahead of it
   * - seventh
     - ``b4283b4``
     - tests driven from this specification found the close of the row ahead of a failed frame lost
       when that frame had reserved up to the end of a row and its copy followed at once
   * - eighth
     - ``4cd8342``
     - tests driven from this specification found a frame's first bytes OR-ed with bytes of the frame
       ahead of it when that frame ended on a row boundary on which a close waited
