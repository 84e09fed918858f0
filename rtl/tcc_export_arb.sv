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
  logic [NUM_BANKS-1:0] stored_idle;
  logic [NUM_BANKS-1:0] stored_load;
  logic [NUM_BANKS-1:0] arrival;
  logic [NUM_BANKS-1:0] grant_idle;
  logic [NUM_BANKS-1:0] grant_next;
  logic [NUM_BANKS-1:0] pop;
  logic [NUM_BANKS-1:0] send_credit;
  logic [NUM_BANKS-1:0] select_q;
  logic [1:0]           select_index_q;
  logic                 out_free;
  logic                 load;
  logic [SLOT_W-1:0]    picked;
  logic [OUT_W-1:0]     out_q;
  logic                 out_clk;

  // receive slots, a shift queue per bank with its oldest record in slot 0
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    for (genvar s = 0; s < ARB_SLOTS; s++) begin : g_slot
      logic              shift;
      logic              write;
      logic              slot_clk;
      logic [SLOT_W-1:0] data_d;
      logic [SLOT_W-1:0] data_q;

      // a slot below the last filled one can only shift, so the count alone selects its data
      if (s < ARB_SLOTS - 1) begin : g_shift
        assign shift = pop[b] & (count_q[b] > COUNT_W'(s + 1));
        assign data_d = (count_q[b] > COUNT_W'(s + 1)) ? slot[b][s+1] : {bex_reason[b], bex_record[b], bex_key[b]};
      end else begin : g_last
        assign shift = 1'b0;
        assign data_d = {bex_reason[b], bex_record[b], bex_key[b]};
      end

      assign write = bex_valid[b] & (pop[b] ? (count_q[b] == COUNT_W'(s + 1)) : (count_q[b] == COUNT_W'(s)));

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

    // banks holding a record after this cycle, without and with the load of the granted one
    assign stored_idle[b] = count_q[b] != '0;
    assign stored_load[b] = count_q[b] > COUNT_W'(select_q[b]);
    assign pop[b] = select_q[b] & out_free;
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

  // the grant is registered one-hot a cycle ahead of its load, so the wide
  // record select starts at a register
  assign out_free = ~fifo_valid | fifo_take;
  assign load = (select_q != '0) & out_free;

  // banks with a stored record take turns, and an arriving record wins only
  // when none is stored (fixed priority), which keeps the bank inputs off the
  // round robin and the credit round trip within three slots
  assign arrival = bex_valid & ~(bex_valid - 1'b1);

  function automatic logic [NUM_BANKS-1:0] first_after(input logic [NUM_BANKS-1:0] request, input int last);
    first_after = '0;
    for (int k = NUM_BANKS; k >= 1; k--) begin
      if (request[(last + k) % NUM_BANKS]) begin
        first_after = '0;
        first_after[(last + k) % NUM_BANKS] = 1'b1;
      end
    end
  endfunction

  function automatic logic [1:0] index_of(input logic [NUM_BANKS-1:1] grant);
    index_of = {grant[3] | grant[2], grant[3] | grant[1]};
  endfunction

  always_comb begin
    grant_idle = arrival;
    grant_next = arrival;
    for (int last = 0; last < NUM_BANKS; last++) begin
      if (select_index_q == 2'(last)) begin
        if (stored_idle != '0) begin
          grant_idle = first_after(stored_idle, last);
        end
        if (stored_load != '0) begin
          grant_next = first_after(stored_load, last);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select_q <= '0;
      select_index_q <= '0;
      fifo_valid <= 1'b0;
    end else begin
      if (select_q == '0) begin
        select_q <= grant_idle;
        if ((stored_idle != '0) || (bex_valid != '0)) begin
          select_index_q <= index_of(grant_idle[NUM_BANKS-1:1]);
        end
      end else if (out_free) begin
        select_q <= grant_next;
        if ((stored_load != '0) || (bex_valid != '0)) begin
          select_index_q <= index_of(grant_next[NUM_BANKS-1:1]);
        end
      end
      fifo_valid <= load | (fifo_valid & ~fifo_take);
    end
  end

  always_comb begin
    picked = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      picked = picked | (slot[b][0] & {SLOT_W{select_q[b]}});
    end
  end

  // fifo write register, export time taken on the loading edge
  tcc_clock_gate u_out_cg (
    .clk        (clk),
    .enable     (load),
    .test_enable(test_mode),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_q <= {picked[SLOT_W-1 -: REASON_W], tod_ns, picked[KEY_W +: REC_W], picked[KEY_W-1:0], select_index_q};
  end

  assign fifo_data = {{(EXP_W - OUT_W){1'b0}}, out_q};

endmodule
