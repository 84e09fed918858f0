`timescale 1ns/1ps

package tcc_tb_pkg;

  // register map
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
  localparam logic [31:0] CTRL_DEFAULT = 32'h0000_0001;
  localparam logic [31:0] WALK_INTERVAL_DEFAULT = 32'h0000_0100;
  localparam logic [31:0] AGE_THRESHOLD_DEFAULT = 32'h000F_4240;
  localparam logic [31:0] RESIDENCE_DEFAULT = 32'h0001_86A0;

  localparam logic [31:0] CTRL_MASK = 32'h0000_0001;
  localparam logic [31:0] WALK_INTERVAL_MASK = 32'h0000_FFFF;

  localparam int STATUS_READY = 0;
  localparam int STATUS_FLUSH_BUSY = 1;
  localparam int STATUS_INIT_BUSY = 2;

  // export reasons
  localparam logic [1:0] REASON_EVICTED = 2'd0;
  localparam logic [1:0] REASON_AGED = 2'd1;
  localparam logic [1:0] REASON_FLUSHED = 2'd2;
  localparam logic [1:0] REASON_COUNTER = 2'd3;

  // store half range, the counter export limit
  localparam longint STORE_BUCKET_HALF = 2048;
  localparam longint STORE_PACKETS_HALF = 64'h8000_0000;
  localparam longint STORE_BYTES_HALF = 64'h80_0000_0000;
  localparam longint STORE_LOSSES_HALF = 32768;

  // buffer entry ranges
  localparam longint BUFFER_BUCKET_RANGE = 1024;
  localparam longint BUFFER_PACKETS_RANGE = 4096;

  localparam int BANKS = 4;
  localparam int SETS = 256;
  localparam int WAYS = 2;
  localparam int STORE_RECORDS = BANKS * SETS * WAYS;
  localparam int FIFO_RECORDS = 256;
  localparam int IQ_DEPTH = 8;
  localparam int WQ_DEPTH = 4;
  localparam int EQ_DEPTH = 4;
  localparam int ARB_SLOTS = 3;
  localparam int WALK_STARVE_LIMIT = 4;
  // buffer depths the specification allows; the bench measures the actual one
  localparam int BUFFER_DEPTH_MIN = 4;
  localparam int BUFFER_DEPTH_MAX = 12;

  // minimum reset lengths
  localparam int CORE_RESET_MIN_CYCLES = 64;
  localparam int APB_RESET_MIN_CYCLES = 5;
  localparam real APB_PERIOD_NS = 10.0;

  function automatic logic [2:0] bucket_of(logic [31:0] latency);
    int msb;
    if (latency < 32'd256) return 3'd0;
    msb = 0;
    for (int i = 0; i < 32; i++) begin
      if (latency[i]) msb = i;
    end
    if (msb >= 20) return 3'd7;
    return 3'((msb - 8) / 2 + 1);
  endfunction

  function automatic logic [23:0] peak_of(logic [31:0] latency);
    if (latency > 32'h00FF_FFFF) return 24'hFF_FFFF;
    return latency[23:0];
  endfunction

  function automatic logic [63:0] make_signature(int bank, int set, logic [53:0] tag);
    return {tag, set[7:0], bank[1:0]};
  endfunction

  // a is before b, modulo 2^48
  function automatic bit time_before(logic [47:0] a, logic [47:0] b);
    logic [47:0] difference;
    difference = b - a;
    return difference != 0 && difference[47] == 1'b0;
  endfunction

  // lower bound of each latency bucket
  function automatic logic [31:0] bucket_floor(int bucket);
    case (bucket)
      0: return 32'd0;
      1: return 32'd256;
      2: return 32'd1024;
      3: return 32'd4096;
      4: return 32'd16384;
      5: return 32'd65536;
      6: return 32'd262144;
      default: return 32'd1048576;
    endcase
  endfunction

  function automatic logic [31:0] bucket_ceiling(int bucket);
    if (bucket >= 7) return 32'hFFFF_FFFF;
    return bucket_floor(bucket + 1) - 32'd1;
  endfunction

endpackage
