// csi_agg shared definitions

package csi_agg_pkg;

  // Pool sizing
  parameter int POOL_CHUNKS = 32;
  parameter int BANKS = 8;
  parameter int BANK_ROWS = 512;
  parameter int ROW_BITS = 9;
  parameter int BANK_BITS = 3;
  parameter int CHUNK_BITS = $clog2(POOL_CHUNKS);
  parameter int CHUNK_WORDS = BANKS * BANK_ROWS / POOL_CHUNKS;
  parameter int WORD_BITS = $clog2(CHUNK_WORDS);
  parameter int COUNT_BITS = 8;

  // Streams and receivers
  parameter int STREAMS = 8;
  parameter int STREAM_BITS = 3;
  parameter int RECEIVERS = 4;
  parameter int QUEUE_DEPTH = 4;
  parameter int LENGTH_BITS = 16;

  // Link
  parameter int HEADER_BYTES = 12;
  parameter int LINK_CREDITS = 6;

  // Test
  parameter int SCAN_CHAINS = 16;

  // Receiver entry kinds
  parameter logic [2:0] ENTRY_HEADER = 3'd0;
  parameter logic [2:0] ENTRY_DATA = 3'd1;
  parameter logic [2:0] ENTRY_END = 3'd2;
  parameter logic [2:0] ENTRY_SHORT = 3'd3;
  parameter logic [2:0] ENTRY_HDRERR = 3'd4;

  // Short packet data types
  parameter logic [5:0] DT_FRAME_START = 6'h00;
  parameter logic [5:0] DT_FRAME_END = 6'h01;

  // Queue entry: a line, or a header-only payload waiting its turn
  typedef struct packed {
    logic is_line;
    logic [CHUNK_BITS-1:0] head;
    logic [COUNT_BITS-1:0] chunks;
    logic [LENGTH_BITS-1:0] length;
    logic frame_start;
    logic pts_valid;
    logic [31:0] pts;
    logic frame_end;
  } queue_entry_t;

endpackage
