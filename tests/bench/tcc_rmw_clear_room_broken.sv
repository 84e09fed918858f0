`timescale 1ns/1ps

// A drain in u_bank0 that waits for export room during one issue slot of the
// store clear, which the ports cannot bring about. The clear operation offered
// in that slot must trip the checker of tb/tcc_rmw_checks.sv.
module tcc_rmw_clear_room_broken;
  import tcc_pkg::*;

  initial begin
    wait (tcc_tb.dut.u_bank0.u_rmw.rst_n === 1'b0);
    do begin
      @(negedge tcc_tb.core_clk);
    end while (!(tcc_tb.dut.u_bank0.u_rmw.rst_n === 1'b1
                 && tcc_tb.dut.u_bank0.u_rmw.issue_slot === 1'b1
                 && tcc_tb.dut.u_bank0.u_rmw.walk_valid === 1'b1
                 && tcc_tb.dut.u_bank0.u_rmw.walk_op === WALK_CLEAR));

    force tcc_tb.dut.u_bank0.u_rmw.drain_valid = 1'b1;
    force tcc_tb.dut.u_bank0.u_rmw.drain_fits = 1'b0;
    @(negedge tcc_tb.core_clk);
    release tcc_tb.dut.u_bank0.u_rmw.drain_valid;
    release tcc_tb.dut.u_bank0.u_rmw.drain_fits;
  end

endmodule

bind tcc_tb tcc_rmw_clear_room_broken u_clear_room_broken ();
