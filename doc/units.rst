SUVA-TDF units
==============

This is the design inside the ports: the units of each level, the signals between them and the rules
that those signals keep. You need it to change the RTL. The specification (*SUVA-TDF specification*)
says what the design does, and this document says how the work is split.

Common definitions
------------------

``suva_pkg`` holds ``BLOCKS_PER_CYCLE`` (4, legal values 2 and 4), ``LANES`` (8),
``PHASES = LANES / BLOCKS_PER_CYCLE`` and the block and frame constants of the specification.

Three wrappers hide cells and macros from the units:

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Inside
     - Ports
   * - ``suva_clock_gate``
     - ``ICGx1_ASAP7_75t_R``
     - ``clock``, ``enable``, ``test_enable`` (``scan_en``), ``gated_clock``
   * - ``suva_sync``
     - two flip-flops in series, ``WIDTH`` bits
     - ``clock``, ``data_in``, ``data_out``
   * - ``suva_sram_64x64_2p``
     - ``fakeregfile_64x64``
     - write ``write_clock``, ``write_enable``, ``write_address``, ``write_data``; read ``read_clock``,
       ``read_enable``, ``read_address``, ``read_data`` (registered in the macro, one cycle)
   * - ``suva_sram_256x64``
     - ``fakeram_256x64``
     - ``clock``, ``enable``, ``write_enable``, ``address``, ``write_data``, ``read_data``
   * - ``suva_sram_256x128``
     - ``fakeram_256x128``
     - as ``suva_sram_256x64``

Every clock gate's enable is computed one cycle early and registered beside the gate, and it is forced on
while the region is in reset. The gate's test enable is ``scan_en``.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Cycles (retry table)
   * - input and watchers
     - ``link_rx_input``
     - 0
   * - lock state of each lane
     - ``link_lock``
     - runs every beat; slip applied at 6
   * - deskew FIFOs
     - ``link_deskew``
     - 1 to 3
   * - gearbox
     - ``link_gearbox``
     - 4, 5
   * - descrambler
     - ``link_descrambler``
     - 7
   * - frame delineation
     - ``link_frame``
     - 8
   * - CRC
     - ``link_crc``
     - 9 to 11
   * - retry tracker
     - ``link_retry``
     - 12 to 14
   * - capture and staging
     - ``link_capture``
     -
   * - bank of eight 256x128 SRAMs
     - ``link_bank``
     -
   * - registers
     - ``link_csr``
     -

Front-end clocks
~~~~~~~~~~~~~~~~

The front end's state moves only with a beat, and beats are at least two cycles apart, so the
registers that run while the link idles have gated clocks of their own. ``link_rx_input``,
``link_lock`` and ``link_deskew`` each have a beat clock and, except for ``link_lock``, an after clock.
``link_rx_input`` also clocks the input register in each cycle without a beat, so that it takes every
beat on the port and holds it through the beat cycle without a select on ``phy_rx_valid``. Between
beats it holds whatever the PHY drives, which no stage uses without ``beat_valid``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Runs in
     - Registers
   * - input clock
     - every cycle without a beat
     - the input register
   * - beat clock
     - every cycle that follows a cycle without a beat
     - the watchers' marker match and idle key, the wake count, each lane's lock state, offset and
       mask offset, the deskew write pointer, marker ages and delays, read pointers and alignment
   * - after clock
     - every cycle that follows a beat
     - the watchers' bits of the earlier chunk, the deskew's marker terms prepared for the next beat,
       the skew and each lane's header read register
   * - history clock
     - every cycle in which a deskew read returns its data
     - each lane's history (previous raw chunk and descrambler state)
   * - store clocks, one for each group of eight FIFO entries
     - beat clock cycles while the write pointer is in the group
     - the two header bits of each entry, for all eight lanes

The history registers load with every read, idle or not, so that the wide path restarts without a lost
cycle. The gearbox phase holds between beats, so the lane selects of the slip and descrambler stages
stay still while the link idles.

When the link aligns on a marker, each lane reads twice. The beat's own read still steps on the old
delay, the read pointers move to the markers in the cycle after the beat, and each lane reads its
marker in the cycle after that. A lane that has moved later since the last alignment therefore still
reads the chunk before its marker, and that chunk gives the descrambler state for the block behind the
marker. For this the deskew's beat clock also runs in the cycle after an aligning beat, and its after
clock in the cycle after that.

Descrambled block stream
~~~~~~~~~~~~~~~~~~~~~~~~

The front end (``link_rx_input`` to ``link_descrambler``) hands the frame unit one phase of
``BLOCKS_PER_CYCLE`` blocks a cycle, registered:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``block_valid``
     - 1
     - a phase is present
   * - ``block_phase``
     - ``$clog2(PHASES)``
     - phase number, 0 for lanes 0 to ``BLOCKS_PER_CYCLE-1``
   * - ``block_header``
     - ``BLOCKS_PER_CYCLE`` x 2
     - sync header of each block after slip
   * - ``block_payload``
     - ``BLOCKS_PER_CYCLE`` x 64
     - descrambled payload of each block
   * - ``link_aligned``
     - 1
     - the link is aligned; when it falls, an open frame fails as a framing error
   * - ``frame_wake``
     - 1
     - registered early enable from the watchers: a start block or a data block outside a frame is on
       its way, so the frame, CRC, retry and capture clocks must run

Marker beats never appear on this interface. ``block_phase`` counts up with each ``block_valid``, so a
beat's phases come in consecutive cycles.

Frame events to capture
~~~~~~~~~~~~~~~~~~~~~~~

``link_frame`` and ``link_retry`` send capture the events of every frame whose start block passes its
header check, in stream order. A frame that starts and fails within one phase takes no space and sends
no event, and the tracker reads its fields from its start block in the phase's record.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``start_valid``
     - 1
     - a frame starts; its fields follow
   * - ``start_source``
     - 4
     - source
   * - ``start_length``
     - 12
     - payload length in bytes
   * - ``start_take``
     - 1
     - the tracker lets the frame take queue space (not a duplicate, not discarded as out of sequence)
   * - ``start_room``
     - 1 (from capture, one cycle after ``start_valid``)
     - capture took the space; 0 means the frame is an overflow drop
   * - ``payload_valid``
     - 2
     - segment 0 carries bytes of the frame open at the start of the phase, segment 1 bytes of a frame
       whose start block is in this phase
   * - ``payload_data``
     - 2 x 256
     - bytes packed from byte 0, in stream order
   * - ``payload_count``
     - 2 x 6
     - bytes in each segment, 1 to 32
   * - ``end_valid``
     - 1
     - the oldest frame not yet decided is decided
   * - ``end_accept``
     - 1
     - 1 commit, 0 roll back

Trailer and pad bytes are not sent. Capture ignores the payload of a frame without ``start_take`` and
``start_room``, and an end event of such a frame.

Spine
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
   * - APB slave
     - ``spine_apb``
   * - core registers, ``csr_*`` bus, interrupt status
     - ``spine_csr``
   * - crossbar rotation and routing
     - ``spine_xbar``
   * - queue enable, base, size, head, committed tail, credits
     - ``spine_queues``
   * - bank commands and the mirror of each bank's write queue
     - ``spine_banks``
   * - drain engine and output FIFO
     - ``spine_drain``
   * - reset synchronizers and the reset pipeline
     - ``spine_reset``

Partition ports toward the spine
--------------------------------

Crossbar, capture side. In each cycle ``t`` partition ``p``'s port serves bank ``(p + t) mod 4``, and the
spine announces that bank one cycle ahead on ``xbar_slot``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``xbar_slot``
     - in
     - 2
     - bank served by the word presented in the next cycle
   * - ``xbar_wr_valid``
     - out
     - 1
     - a word for that bank
   * - ``xbar_wr_row``
     - out
     - 10
     - absolute row
   * - ``xbar_wr_source``
     - out
     - 4
     - source of the word
   * - ``xbar_wr_data``
     - out
     - 256
     - the word
   * - ``xbar_commit_valid``
     - out
     - 1
     - an event on the commit channel, in frame order
   * - ``xbar_commit_kind``
     - out
     - 2
     - 0 commit, 1 close of the row that holds ``xbar_commit_tail``, 2 disable done
   * - ``xbar_commit_source``
     - out
     - 4
     - source
   * - ``xbar_commit_tail``
     - out
     - 17
     - write position after the event: row (bits 16:7) and byte in the row (bits 6:0)
   * - ``xbar_commit_marks``
     - out
     - 32
     - for bank ``b``, bits ``8b+7:8b`` count (modulo 256) the words that this partition had sent to bank
       ``b`` up to the event; the spine applies the event once that many words of this partition are in
       bank ``b``'s SRAMs
   * - ``xbar_credit_valid``
     - in
     - 1
     - an event on the credit channel
   * - ``xbar_credit_kind``
     - in
     - 2
     - 0 rows returned by the drain, 1 queue enabled, 2 queue disabled, 3 software flush
   * - ``xbar_credit_source``
     - in
     - 4
     - source
   * - ``xbar_credit_rows``
     - in
     - 11
     - rows returned, or the size on enable
   * - ``xbar_credit_base``
     - in
     - 10
     - base row on enable

Bank commands. Writes and reads of this partition's bank arrive at most one of each a cycle. Read data
returns a fixed number of cycles after the read command, the same in every partition. Writes wait in
a queue of 8 entries, and a waiting write is ready when no older waiting write is for its sub-bank or
came from its partition, so each partition's words land in the order it sent them. In each cycle the
ready write of every sub-bank that the read leaves free is written. ``spine_banks`` mirrors the queues
entry for entry.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``bank_wr_valid``
     - in
     - 1
     - write command
   * - ``bank_wr_row``
     - in
     - 10
     - row, sub-bank ``row[1:0]``, SRAM address ``row[9:2]``
   * - ``bank_wr_data``
     - in
     - 256
     - word
   * - ``bank_rd_valid``
     - in
     - 1
     - read command
   * - ``bank_rd_row``
     - in
     - 10
     - row
   * - ``bank_rd_data``
     - out
     - 256
     - word read

Registers. The spine reaches a link's registers over a simple request and response bus, and passes the
global settings as static inputs.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``csr_valid``
     - in
     - 1
     - request, one cycle
   * - ``csr_write``
     - in
     - 1
     - write
   * - ``csr_address``
     - in
     - 8
     - word offset in the link's window
   * - ``csr_wdata``
     - in
     - 32
     - write data
   * - ``csr_strobe``
     - in
     - 4
     - byte lanes
   * - ``csr_done``
     - out
     - 1
     - response, one cycle, any number of cycles after the request
   * - ``csr_error``
     - out
     - 1
     - unmapped offset
   * - ``csr_rdata``
     - out
     - 32
     - read data with ``csr_done``
   * - ``csr_retry_timeout``, ``csr_retry_limit``, ``csr_flush_time``
     - in
     - 16, 4, 16
     - global settings
   * - ``csr_event``
     - out
     - 3
     - one-cycle pulses: bit 0 sequence gap, bit 1 lock lost, bit 2 overflow drop
