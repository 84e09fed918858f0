module tcc_ingress
  import tcc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 rst_next,
  input  logic                 test_mode,
  input  logic                 enable,
  input  logic                 upd_valid,
  output logic                 upd_ready,
  input  logic [SIG_W-1:0]     upd_signature,
  input  logic [TS_W-1:0]      upd_ingress_ts,
  input  logic [TS_W-1:0]      upd_egress_ts,
  input  logic [BYTES_W-1:0]   upd_bytes,
  input  logic [LOSSES_W-1:0]  upd_losses,
  input  logic [TIME_W-1:0]    tod_ns,
  input  logic [NUM_BANKS-1:0] credit_return,
  output logic                 accepted,
  output logic [NUM_BANKS-1:0] stb_valid,
  output logic [KEY_W-1:0]     stb_key,
  output logic [BUCKET_W-1:0]  stb_bucket,
  output logic [BYTES_W-1:0]   stb_bytes,
  output logic [LOSSES_W-1:0]  stb_losses,
  output logic [LAT_W-1:0]     stb_latency,
  output logic [TIME_W-1:0]    stb_time
);

  localparam int ENTRY_W = SIG_W + 2 * TS_W + BYTES_W + LOSSES_W + TIME_W;
  localparam int CREDIT_W = $clog2(IQ_DEPTH + 1);
  localparam logic [CREDIT_W-1:0] CREDIT_FULL = CREDIT_W'(IQ_DEPTH);

  logic [ENTRY_W-1:0] in_entry;
  logic               ready_q;
  logic               accept;
  logic               head_valid_q;
  logic               skid_valid_q;
  logic [ENTRY_W-1:0] head_q;
  logic [ENTRY_W-1:0] skid_q;
  logic [ENTRY_W-1:0] head_d;
  logic               head_free;
  logic               head_go;
  logic               head_load;
  logic               skid_load;
  logic               head_valid_d;
  logic               skid_valid_d;
  logic               head_clk;
  logic               skid_clk;
  logic               stb_clk;
  logic [TIME_W-1:0]  tod_q;

  logic [SIG_W-1:0]    head_signature;
  logic [TS_W-1:0]     head_ingress_ts;
  logic [TS_W-1:0]     head_egress_ts;
  logic [BYTES_W-1:0]  head_bytes;
  logic [LOSSES_W-1:0] head_losses;
  logic [TIME_W-1:0]   head_time;
  logic [1:0]          head_bank;
  logic [TS_W-1:0]     latency;
  logic [LAT_W-1:0]    latency_sat;
  logic [BUCKET_W-1:0] bucket;

  logic [CREDIT_W-1:0]  credit_q [NUM_BANKS];
  logic [NUM_BANKS-1:0] has_credit;
  logic [NUM_BANKS-1:0] issue;

  // input capture, skid entry behind the head
  assign in_entry = {tod_ns, upd_losses, upd_bytes, upd_egress_ts, upd_ingress_ts, upd_signature};
  assign accept = upd_valid & ready_q;
  assign upd_ready = ready_q;

  assign head_go = head_valid_q & has_credit[head_bank];
  assign head_free = ~head_valid_q | head_go;
  assign head_load = head_free & (skid_valid_q | accept);
  assign skid_load = accept & ~head_free;
  assign head_d = skid_valid_q ? skid_q : in_entry;
  assign head_valid_d = head_load | (head_valid_q & ~head_go);
  assign skid_valid_d = skid_load | (skid_valid_q & ~head_free);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      accepted <= 1'b0;
    end else begin
      ready_q <= enable & ~skid_valid_d & ~rst_next;
      head_valid_q <= head_valid_d;
      skid_valid_q <= skid_valid_d;
      accepted <= accept;
    end
  end

  tcc_clock_gate u_head_cg (
    .clk        (clk),
    .enable     (head_load),
    .test_enable(test_mode),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= head_d;
  end

  tcc_clock_gate u_skid_cg (
    .clk        (clk),
    .enable     (skid_load),
    .test_enable(test_mode),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_q <= in_entry;
  end

  // latency, bucket and saturation
  assign {head_time, head_losses, head_bytes, head_egress_ts, head_ingress_ts, head_signature} = head_q;
  assign head_bank = head_signature[1:0];
  assign latency = head_egress_ts - head_ingress_ts;
  assign latency_sat = (|latency[TS_W-1:LAT_W]) ? {LAT_W{1'b1}} : latency[LAT_W-1:0];

  always_comb begin
    if (|latency[31:20])
      bucket = 3'd7;
    else if (|latency[19:18])
      bucket = 3'd6;
    else if (|latency[17:16])
      bucket = 3'd5;
    else if (|latency[15:14])
      bucket = 3'd4;
    else if (|latency[13:12])
      bucket = 3'd3;
    else if (|latency[11:10])
      bucket = 3'd2;
    else if (|latency[9:8])
      bucket = 3'd1;
    else
      bucket = 3'd0;
  end

  // bank credits
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_credit
    assign issue[b] = head_go & (head_bank == 2'(b));
    assign has_credit[b] = credit_q[b] != '0;

    always_ff @(posedge clk) begin
      if (rst)
        credit_q[b] <= CREDIT_FULL;
      else
        credit_q[b] <= credit_q[b] - CREDIT_W'(issue[b]) + CREDIT_W'(credit_return[b]);
    end
  end

  // steering register
  always_ff @(posedge clk) begin
    if (rst)
      stb_valid <= '0;
    else
      stb_valid <= issue;
  end

  // idle cycles carry the current time, so the bank sees time every cycle
  always_ff @(posedge clk) begin
    tod_q <= tod_ns;
    stb_time <= head_go ? head_time : tod_q;
  end

  tcc_clock_gate u_stb_cg (
    .clk        (clk),
    .enable     (head_go),
    .test_enable(test_mode),
    .gated_clk  (stb_clk)
  );

  always_ff @(posedge stb_clk) begin
    stb_key <= head_signature[SIG_W-1:2];
    stb_bucket <= bucket;
    stb_bytes <= head_bytes;
    stb_losses <= head_losses;
    stb_latency <= latency_sat;
  end

endmodule
