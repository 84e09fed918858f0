// each level uses its own part of the package
/* verilator lint_off UNUSEDPARAM */
package tcc_pkg;

  // update link and steering
  localparam int SIG_W = 64;
  localparam int KEY_W = 62;
  localparam int TAG_W = 54;
  localparam int SET_W = 8;
  localparam int TS_W = 32;
  localparam int TIME_W = 48;
  localparam int BYTES_W = 16;
  localparam int LOSSES_W = 8;
  localparam int BUCKET_W = 3;
  localparam int LAT_W = 24;
  localparam int NUM_BANKS = 4;
  localparam int NUM_BUCKETS = 8;

  // store record, one way
  localparam int REC_W = 256;
  localparam int REC_BUCKET_W = 12;
  localparam int REC_PACKETS_LSB = 96;
  localparam int REC_PACKETS_W = 32;
  localparam int REC_BYTES_LSB = 128;
  localparam int REC_BYTES_W = 40;
  localparam int REC_LOSSES_LSB = 168;
  localparam int REC_LOSSES_W = 16;
  localparam int REC_PEAK_LSB = 184;
  localparam int REC_LAST_LSB = 208;

  // tag word
  localparam int TAGWORD_W = 64;
  localparam int TAGWORD_VALID = 54;
  localparam int TAGWORD_AGE_LSB = 55;
  localparam int AGE_W = 9;
  localparam int AGE_TIME_LSB = 16;

  // buffer entry counters
  localparam int BUF_BUCKET_W = 10;
  localparam int BUF_PACKETS_W = 12;
  localparam int BUF_BYTES_W = 24;
  localparam int BUF_LOSSES_W = 14;

  // export record
  localparam int EXP_W = 384;
  localparam int EXP_REC_LSB = 64;
  localparam int EXP_TIME_LSB = 320;
  localparam int EXP_REASON_LSB = 368;
  localparam int REASON_W = 2;
  localparam logic [1:0] REASON_EVICTED = 2'd0;
  localparam logic [1:0] REASON_AGED = 2'd1;
  localparam logic [1:0] REASON_FLUSHED = 2'd2;
  localparam logic [1:0] REASON_COUNTER = 2'd3;

  // walk operations
  localparam logic [1:0] WALK_CLEAR = 2'd0;
  localparam logic [1:0] WALK_AGE = 2'd1;
  localparam logic [1:0] WALK_FLUSH = 2'd2;
  localparam logic [1:0] WALK_DRAIN = 2'd3;

  // queue depths and credits
  localparam int IQ_DEPTH = 8;
  localparam int WQ_DEPTH = 4;
  localparam int EQ_DEPTH = 4;
  localparam int ARB_SLOTS = 3;
  localparam int WALK_STARVE_LIMIT = 4;

  // scan
  localparam int BANK_SCAN_CHAINS = 8;
  localparam int TOP_CORE_SCAN_CHAINS = 7;
  localparam int SCAN_CHAINS = NUM_BANKS * BANK_SCAN_CHAINS + TOP_CORE_SCAN_CHAINS + 1;

  // registers
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_WALK_INTERVAL = 12'h008;
  localparam logic [11:0] ADDR_AGE_THRESHOLD = 12'h00C;
  localparam logic [11:0] ADDR_RESIDENCE = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h020;
  localparam logic [11:0] ADDR_FLUSH = 12'h024;
  localparam logic [11:0] ADDR_UPDATES = 12'h028;
  localparam logic [11:0] ADDR_EXPORTS = 12'h02C;
  localparam logic [31:0] ID_VALUE = 32'h7CC0_0100;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0001;
  localparam logic [31:0] WALK_INTERVAL_RESET = 32'h0000_0100;
  localparam logic [31:0] AGE_THRESHOLD_RESET = 32'h000F_4240;
  localparam logic [31:0] RESIDENCE_RESET = 32'h0001_86A0;

  // bank internal formats
  typedef struct packed {
    logic [KEY_W-1:0] key;
    logic [BUCKET_W-1:0] bucket;
    logic [BYTES_W-1:0] bytes;
    logic [LOSSES_W-1:0] losses;
    logic [LAT_W-1:0] latency;
    logic [TIME_W-1:0] stamp;
  } bank_update_t;

  typedef struct packed {
    logic [LAT_W-1:0] peak;
    logic [BUF_LOSSES_W-1:0] losses;
    logic [BUF_BYTES_W-1:0] bytes;
    logic [BUF_PACKETS_W-1:0] packets;
    logic [NUM_BUCKETS-1:0][BUF_BUCKET_W-1:0] buckets;
  } bank_counts_t;

  typedef struct packed {
    logic [KEY_W-1:0] key;
    bank_counts_t counts;
    logic [TIME_W-1:0] last_seen;
  } bank_drain_t;

  typedef struct packed {
    logic [TIME_W-1:0] last_seen;
    logic [LAT_W-1:0] peak;
    logic [REC_LOSSES_W-1:0] losses;
    logic [REC_BYTES_W-1:0] bytes;
    logic [REC_PACKETS_W-1:0] packets;
    logic [NUM_BUCKETS-1:0][REC_BUCKET_W-1:0] buckets;
  } bank_record_t;

  typedef struct packed {
    logic [LAT_W-1:0] peak;
    logic [REC_LOSSES_W-1:0] losses;
    logic [REC_BYTES_W-1:0] bytes;
    logic [REC_PACKETS_W-1:0] packets;
    logic [NUM_BUCKETS-1:0][REC_BUCKET_W-1:0] buckets;
  } bank_store_counts_t;

  typedef struct packed {
    logic [AGE_W-1:0] age;
    logic valid;
    logic [TAG_W-1:0] tag;
  } bank_tag_word_t;

  typedef struct packed {
    logic [KEY_W-1:0] key;
    logic [REC_W-1:0] record;
    logic [REASON_W-1:0] reason;
  } bank_export_t;

endpackage
/* verilator lint_on UNUSEDPARAM */
