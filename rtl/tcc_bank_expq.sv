module tcc_bank_expq
  import tcc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic push,
  input  bank_export_t push_data,
  output logic sent,
  input  logic credit_in,
  output logic bex_valid,
  output logic [KEY_W-1:0] bex_key,
  output logic [REC_W-1:0] bex_record,
  output logic [REASON_W-1:0] bex_reason
);

  // the output register is the head slot of the queue, the rest is a ring
  localparam int RING_DEPTH = EQ_DEPTH - 1;
  localparam int PTR_W = (RING_DEPTH > 1) ? $clog2(RING_DEPTH) : 1;
  localparam int COUNT_W = $clog2(RING_DEPTH + 1);
  localparam int CREDIT_W = $clog2(ARB_SLOTS + 1);

  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [COUNT_W-1:0] count;
  logic [RING_DEPTH-1:0][$bits(bank_export_t)-1:0] ring;
  logic [CREDIT_W-1:0] credits;
  logic [CREDIT_W-1:0] credits_next;
  logic credit_q;
  logic head_valid;
  logic head_valid_next;
  logic ring_empty;
  logic head_free;
  logic head_load;
  logic ring_push;
  logic ring_pop;
  bank_export_t head_next;
  logic head_clk;

  assign ring_empty = (count == '0);
  assign head_free = !head_valid || bex_valid;
  assign head_load = head_free && (push || !ring_empty);
  assign ring_push = push && !(head_free && ring_empty);
  assign ring_pop = head_free && !ring_empty;

  // the ring is not a power of two deep, so the read is decoded
  always_comb begin
    head_next = push_data;
    for (int i = 0; i < RING_DEPTH; i++) begin
      if (!ring_empty && (read_ptr == PTR_W'(i))) begin
        head_next = bank_export_t'(ring[i]);
      end
    end
  end
  assign head_valid_next = !head_free || push || !ring_empty;
  assign credits_next = credits + CREDIT_W'(credit_q) - CREDIT_W'(bex_valid);
  assign sent = bex_valid;

  // ring storage
  for (genvar i = 0; i < RING_DEPTH; i++) begin : g_slot
    logic slot_clk;
    logic [$bits(bank_export_t)-1:0] slot_q;

    tcc_clock_gate u_gate (
      .clk(clk),
      .enable(ring_push && (write_ptr == PTR_W'(i))),
      .test_enable(test_mode),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= push_data;
    end

    assign ring[i] = slot_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      credits <= '0;
      credit_q <= 1'b0;
      head_valid <= 1'b0;
      bex_valid <= 1'b0;
    end else begin
      if (ring_push) begin
        write_ptr <= (write_ptr == PTR_W'(RING_DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (ring_pop) begin
        read_ptr <= (read_ptr == PTR_W'(RING_DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      count <= count + COUNT_W'(ring_push) - COUNT_W'(ring_pop);
      credit_q <= credit_in;
      credits <= credits_next;
      head_valid <= head_valid_next;
      bex_valid <= head_valid_next && (credits_next != '0);
    end
  end

  // head slot, shown on the bex outputs while bex_valid is high
  tcc_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(test_mode),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    {bex_key, bex_record, bex_reason} <= head_next;
  end

endmodule
