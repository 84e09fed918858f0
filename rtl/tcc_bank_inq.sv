module tcc_bank_inq
  import tcc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic push,
  input  bank_update_t push_data,
  output logic head_valid,
  output bank_update_t head,
  input  logic pop,
  output logic credit
);

  // the head register is one of the IQ_DEPTH slots, the rest is a ring
  localparam int RING_DEPTH = IQ_DEPTH - 1;
  localparam int PTR_W = (RING_DEPTH > 1) ? $clog2(RING_DEPTH) : 1;
  localparam int COUNT_W = $clog2(RING_DEPTH + 1);

  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [COUNT_W-1:0] count;
  logic [RING_DEPTH-1:0][$bits(bank_update_t)-1:0] ring;

  logic ring_empty;
  logic head_free;
  logic head_load;
  logic ring_push;
  logic ring_pop;
  bank_update_t head_next;
  logic head_clk;

  assign ring_empty = (count == '0);
  assign head_free = !head_valid || pop;
  assign head_load = head_free && (push || !ring_empty);
  assign ring_push = push && !(head_free && ring_empty);
  assign ring_pop = head_free && !ring_empty;

  // the ring is not a power of two deep, so the read is decoded
  always_comb begin
    head_next = push_data;
    for (int i = 0; i < RING_DEPTH; i++) begin
      if (!ring_empty && (read_ptr == PTR_W'(i))) begin
        head_next = bank_update_t'(ring[i]);
      end
    end
  end

  // ring storage
  for (genvar i = 0; i < RING_DEPTH; i++) begin : g_slot
    logic slot_write;
    logic slot_clk;
    logic [$bits(bank_update_t)-1:0] slot_q;

    assign slot_write = ring_push && (write_ptr == PTR_W'(i));

    tcc_clock_gate u_gate (
      .clk(clk),
      .enable(slot_write),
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
    end else begin
      if (ring_push) begin
        write_ptr <= (write_ptr == PTR_W'(RING_DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (ring_pop) begin
        read_ptr <= (read_ptr == PTR_W'(RING_DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      count <= count + COUNT_W'(ring_push) - COUNT_W'(ring_pop);
    end
  end

  // head register
  tcc_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(test_mode),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= head_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      credit <= 1'b0;
    end else begin
      head_valid <= !head_free || push || !ring_empty;
      credit <= head_valid && pop;
    end
  end

endmodule
