// SUVA-TDF common definitions

package suva_pkg;

  // Deformatter width in blocks a cycle: 4 as built, 2 is the only other legal value
  localparam int BLOCKS_PER_CYCLE = 4;
  localparam int LANES = 8;
  localparam int PHASES = LANES / BLOCKS_PER_CYCLE;
  localparam int PHASE_BITS = (PHASES > 1) ? $clog2(PHASES) : 1;

  // Lane chunks and blocks
  localparam int BLOCK_BITS = 66;
  localparam int PAYLOAD_BITS = 64;
  localparam int BEAT_BITS = LANES * BLOCK_BITS;
  localparam int SLIP_OFFSETS = 66;

  // Sync headers as {bit 1, bit 0}
  localparam logic [1:0] HEADER_DATA = 2'b10;
  localparam logic [1:0] HEADER_CONTROL = 2'b01;

  // Lock rules
  localparam int LOCK_GOOD_HEADERS = 64;
  localparam int LOCK_WINDOW = 64;
  localparam int LOCK_BAD_HEADERS = 16;

  // Scrambler taps of x^58 + x^39 + 1
  localparam int SCRAMBLER_TAP_NEAR = 39;
  localparam int SCRAMBLER_TAP_FAR = 58;

  // Alignment marker payload {MARKER_PATTERN, lane, MARKER_TAIL}
  localparam logic [47:0] MARKER_PATTERN = 48'hA5C3_965A_3CF0;
  localparam logic [7:0] MARKER_TAIL = 8'h4B;
  localparam int MARKER_MIN_SPACING = 65;
  localparam int MAX_SKEW_BEATS = 32;

  // Control block types in payload byte 0
  localparam logic [7:0] TYPE_IDLE = 8'h1E;
  localparam logic [7:0] TYPE_START = 8'h78;

  // Frame limits
  localparam int MIN_PAYLOAD_LENGTH = 17;
  localparam int MAX_PAYLOAD_LENGTH = 2048;
  localparam int TRAILER_BYTES = 4;
  localparam int MIN_FRAME_BLOCKS = 4;

  // Header check, CRC-8 x^8 + x^2 + x + 1 reflected, initial value 0
  localparam logic [7:0] HEADER_CRC_POLY = 8'hE0;
  localparam logic [7:0] HEADER_CRC_INIT = 8'h00;

  // Trailer, CRC-32 of IEEE 802.3 reflected, initial all ones, final inversion
  localparam logic [31:0] FRAME_CRC_POLY = 32'hEDB8_8320;
  localparam logic [31:0] FRAME_CRC_INIT = 32'hFFFF_FFFF;
  localparam logic [31:0] FRAME_CRC_XOROUT = 32'hFFFF_FFFF;

  // Sequence distance classes, ahead = (S - E) mod 2^16
  localparam int SEQUENCE_RESTART_FIRST = 32768;
  localparam int SEQUENCE_DUPLICATE_FIRST = 65280;

  // Retry table
  localparam int RETRY_TABLE_ENTRIES = 256;
  localparam logic [2:0] TABLE_STATUS_ACCEPTED = 3'd0;
  localparam logic [2:0] TABLE_STATUS_CRC = 3'd1;
  localparam logic [2:0] TABLE_STATUS_FRAMING = 3'd2;
  localparam logic [2:0] TABLE_STATUS_SEQUENCE = 3'd3;
  localparam logic [2:0] TABLE_STATUS_DUPLICATE = 3'd4;
  localparam logic [2:0] TABLE_STATUS_OVERFLOW = 3'd5;

  // Capture buffer
  localparam int LINKS = 4;
  localparam int SOURCES_PER_LINK = 16;
  localparam int QUEUES = LINKS * SOURCES_PER_LINK;
  localparam int BANKS = 4;
  localparam int ROWS = 1024;
  localparam int ROW_BYTES = 128;
  localparam int WORD_BITS = 256;
  localparam int WORD_BYTES = 32;
  localparam int STAGING_WORDS = 16;

  // Resets in core_clk cycles
  localparam int RESET_PIPELINE_DEPTH = 3;
  localparam int CORE_RESET_MIN_CYCLES = 16;
  localparam int CORE_ACCESS_HOLDOFF_CYCLES = 40;
  localparam int TABLE_SWEEP_CYCLES = 256;

  // Register reset values
  localparam logic [31:0] ID_VALUE = 32'h5354_4446;
  localparam logic [15:0] FLUSH_TIME_RESET = 16'h1000;
  localparam logic [15:0] RETRY_TIMEOUT_RESET = 16'h0800;
  localparam logic [3:0] RETRY_LIMIT_RESET = 4'd8;

endpackage
