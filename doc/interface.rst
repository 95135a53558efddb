SUVA-TDF interface
==================

This is what you see of SUVA-TDF at its ports and registers. The formats and rules behind them are in
the specification (*SUVA-TDF specification*). ``N`` is a link number, 0 to 3.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 640 ps
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous assertion
     - core reset, active low
   * - ``phyN_rx_valid``
     - in
     - 1
     - ``core_clk``
     - a beat is on ``phyN_rx_data``
   * - ``phyN_rx_data``
     - in
     - 528
     - ``core_clk``
     - eight 66-bit lane chunks, lane ``i`` on bits ``66i+65:66i``
   * - ``phyN_retry_valid``
     - out
     - 1
     - ``core_clk``
     - replay request
   * - ``phyN_retry_ready``
     - in
     - 1
     - ``core_clk``
     - the PHY takes the request
   * - ``phyN_retry_seq``
     - out
     - 16
     - ``core_clk``
     - sequence number from which the target replays
   * - ``drain_valid``
     - out
     - 1
     - ``core_clk``
     - a row is presented
   * - ``drain_ready``
     - in
     - 1
     - ``core_clk``
     - the HBM controller takes the row
   * - ``drain_data``
     - out
     - 1024
     - ``core_clk``
     - row bytes, byte ``i`` on bits ``8i+7:8i``
   * - ``drain_queue``
     - out
     - 6
     - ``core_clk``
     - queue of the row
   * - ``drain_bytes``
     - out
     - 8
     - ``core_clk``
     - valid bytes of the row, 1 to 128
   * - ``apb_pclk``
     - in
     - 1
     -
     - APB clock, 10 ns
   * - ``apb_presetn``
     - in
     - 1
     - asynchronous assertion
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``apb_pclk``
     - APB4 control
   * - ``apb_paddr``
     - in
     - 16
     - ``apb_pclk``
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_pclk``
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - ``apb_pclk``
     - byte lanes written
   * - ``apb_pprot``
     - in
     - 3
     - ``apb_pclk``
     - ignored
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_pclk``
     - read data
   * - ``apb_pready``
     - out
     - 1
     - ``apb_pclk``
     - transfer ends
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_pclk``
     - transfer failed
   * - ``irq``
     - out
     - 1
     - ``apb_pclk``
     - interrupt, active high
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     -
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40 each
     - ``core_clk`` or ``apb_pclk``
     - scan chains, bits 6:0 the spine's ``core_clk`` chains, bit 7 its ``apb_pclk`` chain, bits
       ``8N+15:8N+8`` link ``N``

APB transfers
-------------

Every register is 32 bits wide at a word address. A write changes only the byte lanes that
``apb_pstrb`` selects. ``apb_pprot`` is ignored. An access to an unmapped address ends with PSLVERR and
reads 0. A write to a read-only register is ignored and ends without PSLVERR. Bits outside a
register's fields read 0. Registers in the ``apb_pclk`` domain (``ID`` and ``APB_STATUS``) answer in the
access phase's first cycle. An access whose setup phase is in the first ``apb_pclk`` cycle after
``apb_presetn`` rises is held one cycle with PREADY low. A core-domain register is reached through a
four-phase handshake and answers within 16 ``apb_pclk`` cycles (more while a link's table read waits for
a free cycle). While the core domain is in
reset, a core-register access ends with PSLVERR in its first access cycle and has no effect.

Registers
---------

Spine registers:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x5354_4446``
     - identification
   * - ``0x0004``
     - ``APB_STATUS``
     - RO
     - 1
     - bit 0 core domain in reset
   * - ``0x0100``
     - ``FLUSH_TIME``
     - RW
     - ``0x0000_1000``
     - bits 15:0 idle cycles before a source's open row is closed, 0 turns it off. A new value
       applies also to a timer already running.
   * - ``0x0104``
     - ``FLUSH``
     - WO
     - 0
     - writing bit 31 = 1 closes the open row of queue bits 5:0; reads 0
   * - ``0x0108``
     - ``RETRY_TIMEOUT``
     - RW
     - ``0x0000_0800``
     - bits 15:0 cycles before a request is repeated, all links. A new value applies also to a timer
       already running.
   * - ``0x010C``
     - ``RETRY_LIMIT``
     - RW
     - 8
     - bits 3:0 requests for one sequence number before a sequence gap, 0 means 16. A new value
       applies also to a count already running.
   * - ``0x0110``
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - bits 3:0 sequence gap on link ``N``, bits 7:4 lock lost on link ``N``, bits 11:8 overflow drop
       on link ``N``
   * - ``0x0114``
     - ``IRQ_ENABLE``
     - RW
     - 0
     - bits 11:0 enable the matching ``IRQ_STATUS`` bits
   * - ``0x1000 + 16q``
     - ``QUEUE_CONTROL``
     - RW
     - 0
     - bit 0 enable of queue ``q`` (0 to 63)
   * - ``0x1004 + 16q``
     - ``QUEUE_BASE``
     - RW
     - 0
     - bits 9:0 first row
   * - ``0x1008 + 16q``
     - ``QUEUE_SIZE``
     - RW
     - 0
     - bits 10:0 rows, 1 to 1024
   * - ``0x100C + 16q``
     - ``QUEUE_STATUS``
     - RO
     - ``0x8000_0000``
     - bits 9:0 head row in the buffer, as ``QUEUE_BASE``, bits 26:16 rows ready to drain, bit 31
       empty

Link registers, at ``0x2000 + 0x400*N``:

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x000``
     - ``LINK_STATUS``
     - RO
     - 0
     - bits 7:0 lane locked, bit 8 aligned, bit 9 tracker synchronized, bit 10 request outstanding, bit
       11 table sweep done, bits 31:16 expected sequence number
   * - ``0x004``
     - ``LINK_CONTROL``
     - WO
     - 0
     - writing bit 0 = 1 makes the tracker unsynchronized and records no sequence gap; reads 0
   * - ``0x010``
     - ``FRAMES_ACCEPTED``
     - RO
     - 0
     - frames accepted, captured or dropped for overflow
   * - ``0x014``
     - ``CRC_ERRORS``
     - RO
     - 0
     - frames failed on their trailer, whatever the frame's sequence band
   * - ``0x018``
     - ``HEADER_ERRORS``
     - RO
     - 0
     - start blocks failed on their header check
   * - ``0x01C``
     - ``FRAMING_ERRORS``
     - RO
     - 0
     - framing errors and stray blocks, whatever the frame's sequence band
   * - ``0x020``
     - ``SEQUENCE_ERRORS``
     - RO
     - 0
     - frames discarded out of sequence, or while a request was outstanding
   * - ``0x024``
     - ``DUPLICATES``
     - RO
     - 0
     - duplicates dropped
   * - ``0x028``
     - ``OVERFLOW_DROPS``
     - RO
     - 0
     - accepted frames dropped because their queue was disabled or full
   * - ``0x02C``
     - ``RETRY_REQUESTS``
     - RO
     - 0
     - requests taken by the PHY
   * - ``0x030``
     - ``SEQUENCE_GAPS``
     - RO
     - 0
     - sequence gaps recorded
   * - ``0x034``
     - ``LOCK_LOSSES``
     - RO
     - 0
     - times any lane lost lock
   * - ``0x038``
     - ``ALIGN_ERRORS``
     - RO
     - 0
     - alignment markers that did not line up
   * - ``0x080``
     - ``TABLE_INDEX``
     - RW
     - 0
     - bits 7:0 retry table entry to read
   * - ``0x084``
     - ``TABLE_LOW``
     - RO
     - 0
     - bits 31:0 of the entry at ``TABLE_INDEX``
   * - ``0x088``
     - ``TABLE_HIGH``
     - RO
     - 0
     - bits 63:32 of the entry at ``TABLE_INDEX``

Counters are 32 bits, wrap, and are cleared only by the core reset.

Retry table entry, 64 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - valid
   * - 62:60
     - status: 0 accepted and captured, 1 CRC error, 2 framing error, 3 out of sequence, 4 duplicate,
       5 overflow drop
   * - 51:48
     - source
   * - 47:32
     - sequence number
   * - 31:20
     - payload length in bytes, bits 11:0
   * - 16:0
     - buffer address of the first payload byte (row times 128 plus byte), valid for status 0

Other bits read 0. After a core reset every entry reads invalid, with every field 0, once
``LINK_STATUS`` bit 11 is set.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - APB write to a core register while the core reset is asserted, or until the APB domain sees the
       end of the hold-off, 45 ``core_clk`` cycles after ``core_rst_n`` rises and then up to two
       ``apb_pclk`` cycles (``APB_STATUS`` bit 0 reads 1 for exactly that time)
     - PSLVERR, no effect
   * - Core reset asserted while a core-register access waits
     - ends with PSLVERR; a read returns the value captured before the reset if the acknowledge came
       first, else 0
   * - ``apb_presetn`` asserted while a core-register access waits
     - the access is abandoned; a write may still take effect in the core domain
   * - Write to ``QUEUE_BASE`` or ``QUEUE_SIZE`` while the queue is enabled or not empty
     - PSLVERR, no change
   * - ``QUEUE_CONTROL`` enable written with ``QUEUE_BASE + QUEUE_SIZE > 1024`` or ``QUEUE_SIZE = 0``
     - PSLVERR, queue stays disabled
   * - ``QUEUE_CONTROL`` disable while a frame of that source is in progress
     - the frame is decided as usual; if accepted, its bytes are discarded with the queue's rows
   * - ``FLUSH`` of a source whose frame is in progress
     - the row closes after the frame is decided, and holds the frame's bytes if it was accepted
   * - ``FLUSH`` and the idle timer on the same source in the same cycle
     - one close
   * - ``FLUSH`` of a disabled queue or of one with no open bytes
     - no effect
   * - Commit of a row and a drain read of the same row
     - the row is read only after its last word is in its SRAM, so the drain always sees the
       committed bytes
   * - Retry request outstanding when the replayed frame arrives as a duplicate of an earlier one
     - a frame behind ``E`` is dropped as a duplicate and does not clear the request; only ``E`` does
   * - Two frames end within four blocks
     - only frames that fail can, since a frame that passes is at least four blocks long; each is judged
       by its own band, counted and recorded in stream order
   * - ``LINK_CONTROL`` resynchronize while a request is outstanding
     - a request already on the port stays until the PHY takes it, no further request is made,
       frames 1 to 256 behind ``E`` are still dropped as duplicates, and the next other good frame is
       adopted
   * - Request on the port when ``E`` is accepted, and a new request for the next ``E``
     - the old request stays until taken, and the new one follows in the next cycle
   * - Table read while frames are recorded
     - the read waits for a cycle with no record; the entry read is the table's state at that cycle
