module tcc_bank_walkq
  import tcc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic push,
  input  logic [1:0] push_op,
  input  logic [SET_W-1:0] push_set,
  input  logic [TIME_W-1:0] push_cutoff,
  output logic head_valid,
  output logic [1:0] head_op,
  output logic [SET_W-1:0] head_set,
  output logic [TIME_W-1:0] head_cutoff,
  input  logic pop,
  output logic credit
);

  localparam int ENTRY_W = 2 + SET_W + TIME_W;
  localparam int PTR_W = (WQ_DEPTH > 1) ? $clog2(WQ_DEPTH) : 1;
  localparam int COUNT_W = $clog2(WQ_DEPTH + 1);

  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [COUNT_W-1:0] count;
  logic [WQ_DEPTH-1:0][ENTRY_W-1:0] slots;
  logic do_pop;

  assign do_pop = pop && head_valid;

  for (genvar i = 0; i < WQ_DEPTH; i++) begin : g_slot
    logic slot_clk;
    logic [ENTRY_W-1:0] slot_q;

    tcc_clock_gate u_gate (
      .clk(clk),
      .enable(push && (write_ptr == PTR_W'(i))),
      .test_enable(test_mode),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= {push_op, push_set, push_cutoff};
    end

    assign slots[i] = slot_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      credit <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PTR_W'(WQ_DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (do_pop) begin
        read_ptr <= (read_ptr == PTR_W'(WQ_DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      count <= count + COUNT_W'(push) - COUNT_W'(do_pop);
      credit <= do_pop;
    end
  end

  assign head_valid = (count != '0);
  assign {head_op, head_set, head_cutoff} = slots[read_ptr];

endmodule
