`timescale 1ns/1ps

module tcc_rmw_checks
  import tcc_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic issue_slot,
  input logic walk_fits,
  input logic [$clog2(EQ_DEPTH + 1)-1:0] walk_need,
  input logic starved,
  input logic drain_valid,
  input logic drain_fits
);

  // registers are unknown until the bank's reset has acted once
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) reset_seen <= 1'b1;
  end

  // Clear operations come only from the store clear after a core reset, while
  // the buffer is empty, so none may meet a drain that waits for export room.
  // The condition is exactly the one in which the clear operation issues ahead
  // of that drain.
  clear_beside_waiting_drain: assert property (
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    !(issue_slot && walk_fits && !starved && drain_valid && !drain_fits && (walk_need == '0))
  ) else $error("%m: a clear operation is offered while a drain waits for export room");

endmodule

bind tcc_rmw tcc_rmw_checks u_checks (
  .clk(clk),
  .rst_n(rst_n),
  .issue_slot(issue_slot),
  .walk_fits(walk_fits),
  .walk_need(walk_need),
  .starved(starved),
  .drain_valid(drain_valid),
  .drain_fits(drain_fits)
);
