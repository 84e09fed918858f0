module tcc_bank
  import tcc_pkg::*;
#(
  parameter int DEPTH = 10
) (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic stb_valid,
  input  logic [KEY_W-1:0] stb_key,
  input  logic [BUCKET_W-1:0] stb_bucket,
  input  logic [BYTES_W-1:0] stb_bytes,
  input  logic [LOSSES_W-1:0] stb_losses,
  input  logic [LAT_W-1:0] stb_latency,
  input  logic [TIME_W-1:0] stb_time,
  output logic stb_credit,
  input  logic [31:0] cfg_residence,
  input  logic walk_valid,
  input  logic [1:0] walk_op,
  input  logic [SET_W-1:0] walk_set,
  input  logic [TIME_W-1:0] walk_cutoff,
  output logic walk_credit,
  output logic bex_valid,
  output logic [KEY_W-1:0] bex_key,
  output logic [REC_W-1:0] bex_record,
  output logic [REASON_W-1:0] bex_reason,
  input  logic bex_credit,
  // scan_en and scan_in are connected when the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [BANK_SCAN_CHAINS-1:0] scan_out
);

  logic rst_n;
  logic [TIME_W-1:0] time_now;
  logic [31:0] residence;

  bank_update_t stb_update;
  logic head_valid;
  bank_update_t head;
  logic head_accept;

  logic walk_head_valid;
  logic [1:0] walk_head_op;
  logic [SET_W-1:0] walk_head_set;
  logic [TIME_W-1:0] walk_head_cutoff;
  logic walk_taken;
  logic flush_request;
  logic flush_done;

  logic drain_valid;
  bank_drain_t drain;
  logic drain_taken;

  logic export_push;
  bank_export_t export_data;
  logic export_sent;

  logic [SET_W-1:0] mem_addr;
  logic [1:0] tag_ce;
  logic [1:0] tag_we;
  logic [TAGWORD_W-1:0] tag_wdata;
  logic [1:0][TAGWORD_W-1:0] tag_rdata;
  logic [1:0] rec_ce;
  logic [1:0] rec_we;
  logic [REC_W-1:0] rec_wdata;
  logic [1:0][REC_W-1:0] rec_rdata;

  // reset stage and shared time
  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
    time_now <= stb_time;
    residence <= cfg_residence;
  end

  // input queue
  assign stb_update.key = stb_key;
  assign stb_update.bucket = stb_bucket;
  assign stb_update.bytes = stb_bytes;
  assign stb_update.losses = stb_losses;
  assign stb_update.latency = stb_latency;
  assign stb_update.stamp = stb_time;

  tcc_bank_inq u_inq (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .push(stb_valid && rst_n),
    .push_data(stb_update),
    .head_valid(head_valid),
    .head(head),
    .pop(head_accept),
    .credit(stb_credit)
  );

  // walk queue
  tcc_bank_walkq u_walkq (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .push(walk_valid && rst_n),
    .push_op(walk_op),
    .push_set(walk_set),
    .push_cutoff(walk_cutoff),
    .head_valid(walk_head_valid),
    .head_op(walk_head_op),
    .head_set(walk_head_set),
    .head_cutoff(walk_head_cutoff),
    .pop(walk_taken || flush_done),
    .credit(walk_credit)
  );

  assign flush_request = walk_head_valid && (walk_head_op == WALK_DRAIN);

  // pre-aggregation buffer
  tcc_preagg #(
    .DEPTH(DEPTH)
  ) u_preagg (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .time_now(time_now),
    .residence(residence),
    .head_valid(head_valid),
    .head(head),
    .head_accept(head_accept),
    .flush_request(flush_request),
    .flush_done(flush_done),
    .drain_valid(drain_valid),
    .drain(drain),
    .drain_taken(drain_taken)
  );

  // read-modify-write
  tcc_rmw u_rmw (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .now_age(time_now[AGE_TIME_LSB +: AGE_W]),
    .drain_valid(drain_valid),
    .drain(drain),
    .drain_taken(drain_taken),
    .walk_valid(walk_head_valid),
    .walk_op(walk_head_op),
    .walk_set(walk_head_set),
    .walk_cutoff(walk_head_cutoff),
    .walk_taken(walk_taken),
    .export_push(export_push),
    .export_data(export_data),
    .export_sent(export_sent),
    .mem_addr(mem_addr),
    .tag_ce(tag_ce),
    .tag_we(tag_we),
    .tag_wdata(tag_wdata),
    .tag_rdata(tag_rdata),
    .rec_ce(rec_ce),
    .rec_we(rec_we),
    .rec_wdata(rec_wdata),
    .rec_rdata(rec_rdata)
  );

  // store
  tcc_sram_256x64 u_tag0 (
    .clk(core_clk),
    .ce(tag_ce[0]),
    .we(tag_we[0]),
    .addr(mem_addr),
    .wdata(tag_wdata),
    .rdata(tag_rdata[0])
  );

  tcc_sram_256x64 u_tag1 (
    .clk(core_clk),
    .ce(tag_ce[1]),
    .we(tag_we[1]),
    .addr(mem_addr),
    .wdata(tag_wdata),
    .rdata(tag_rdata[1])
  );

  tcc_sram_256x128 u_rec0a (
    .clk(core_clk),
    .ce(rec_ce[0]),
    .we(rec_we[0]),
    .addr(mem_addr),
    .wdata(rec_wdata[127:0]),
    .rdata(rec_rdata[0][127:0])
  );

  tcc_sram_256x128 u_rec0b (
    .clk(core_clk),
    .ce(rec_ce[0]),
    .we(rec_we[0]),
    .addr(mem_addr),
    .wdata(rec_wdata[255:128]),
    .rdata(rec_rdata[0][255:128])
  );

  tcc_sram_256x128 u_rec1a (
    .clk(core_clk),
    .ce(rec_ce[1]),
    .we(rec_we[1]),
    .addr(mem_addr),
    .wdata(rec_wdata[127:0]),
    .rdata(rec_rdata[1][127:0])
  );

  tcc_sram_256x128 u_rec1b (
    .clk(core_clk),
    .ce(rec_ce[1]),
    .we(rec_we[1]),
    .addr(mem_addr),
    .wdata(rec_wdata[255:128]),
    .rdata(rec_rdata[1][255:128])
  );

  // export queue
  tcc_bank_expq u_expq (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .push(export_push),
    .push_data(export_data),
    .sent(export_sent),
    .credit_in(bex_credit && rst_n),
    .bex_valid(bex_valid),
    .bex_key(bex_key),
    .bex_record(bex_record),
    .bex_reason(bex_reason)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
