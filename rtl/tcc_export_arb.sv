module tcc_export_arb
  import tcc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 test_mode,
  input  logic [NUM_BANKS-1:0]                 bex_valid,
  input  logic [NUM_BANKS-1:0][KEY_W-1:0]      bex_key,
  input  logic [NUM_BANKS-1:0][REC_W-1:0]      bex_record,
  input  logic [NUM_BANKS-1:0][REASON_W-1:0]   bex_reason,
  output logic [NUM_BANKS-1:0]                 bex_credit,
  input  logic [TIME_W-1:0]                    tod_ns,
  input  logic                                 fifo_take,
  output logic                                 fifo_valid,
  output logic [EXP_W-1:0]                     fifo_data
);

  localparam int SLOT_W = KEY_W + REC_W + REASON_W;
  localparam int COUNT_W = $clog2(ARB_SLOTS + 1);
  localparam logic [COUNT_W-1:0] SLOTS_FULL = COUNT_W'(ARB_SLOTS);
  localparam int OUT_W = EXP_REASON_LSB + REASON_W;

  logic [SLOT_W-1:0]    slot [NUM_BANKS][ARB_SLOTS];
  logic [COUNT_W-1:0]   count_q [NUM_BANKS];
  logic [COUNT_W-1:0]   pending_q [NUM_BANKS];
  logic [COUNT_W-1:0]   write_index [NUM_BANKS];
  logic [SLOT_W-1:0]    head [NUM_BANKS];
  logic [NUM_BANKS-1:0] has_record;
  logic [NUM_BANKS-1:0] grant;
  logic [NUM_BANKS-1:0] pop;
  logic [NUM_BANKS-1:0] send_credit;
  logic [1:0]           last_q;
  logic [1:0]           grant_index;
  logic                 out_free;
  logic                 pick;
  logic [SLOT_W-1:0]    picked;
  logic [OUT_W-1:0]     out_q;
  logic                 out_clk;

  // receive slots, a shift queue per bank with its oldest record in slot 0
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    assign write_index[b] = count_q[b] - COUNT_W'(pop[b]);

    for (genvar s = 0; s < ARB_SLOTS; s++) begin : g_slot
      logic              shift;
      logic              write;
      logic              slot_clk;
      logic [SLOT_W-1:0] data_d;
      logic [SLOT_W-1:0] data_q;

      if (s < ARB_SLOTS - 1) begin : g_shift
        assign shift = pop[b] & (count_q[b] > COUNT_W'(s + 1));
        assign data_d = shift ? slot[b][s+1] : {bex_reason[b], bex_record[b], bex_key[b]};
      end else begin : g_last
        assign shift = 1'b0;
        assign data_d = {bex_reason[b], bex_record[b], bex_key[b]};
      end

      assign write = bex_valid[b] & (write_index[b] == COUNT_W'(s));

      tcc_clock_gate u_slot_cg (
        .clk        (clk),
        .enable     (shift | write),
        .test_enable(test_mode),
        .gated_clk  (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        data_q <= data_d;
      end

      assign slot[b][s] = data_q;
    end

    assign head[b] = slot[b][0];
    assign has_record[b] = count_q[b] != '0;
    assign pop[b] = grant[b] & pick;
    assign send_credit[b] = (pending_q[b] != '0) | pop[b];

    always_ff @(posedge clk) begin
      if (rst) begin
        count_q[b] <= '0;
        pending_q[b] <= SLOTS_FULL;
        bex_credit[b] <= 1'b0;
      end else begin
        count_q[b] <= count_q[b] + COUNT_W'(bex_valid[b]) - COUNT_W'(pop[b]);
        pending_q[b] <= pending_q[b] + COUNT_W'(pop[b]) - COUNT_W'(send_credit[b]);
        bex_credit[b] <= send_credit[b];
      end
    end
  end

  // round robin, starting after the last bank served
  always_comb begin
    grant = '0;
    grant_index = last_q;
    for (int k = 1; k <= NUM_BANKS; k++) begin
      if (grant == '0 && has_record[2'(last_q + 2'(k))]) begin
        grant[2'(last_q + 2'(k))] = 1'b1;
        grant_index = 2'(last_q + 2'(k));
      end
    end
  end

  assign picked = head[grant_index];

  assign out_free = ~fifo_valid | fifo_take;
  assign pick = out_free & (has_record != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      last_q <= '0;
      fifo_valid <= 1'b0;
    end else begin
      if (pick)
        last_q <= grant_index;
      fifo_valid <= pick | (fifo_valid & ~fifo_take);
    end
  end

  // fifo write register, export time taken on the loading edge
  tcc_clock_gate u_out_cg (
    .clk        (clk),
    .enable     (pick),
    .test_enable(test_mode),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_q <= {picked[SLOT_W-1 -: REASON_W], tod_ns, picked[KEY_W +: REC_W], picked[KEY_W-1:0], grant_index};
  end

  assign fifo_data = {{(EXP_W - OUT_W){1'b0}}, out_q};

endmodule
