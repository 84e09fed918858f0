`timescale 1ns/1ps

// Four-state run of a tcc_top netlist from an unknown start: once both resets
// have been held for their minimum length, no control output may be X or Z.
module tcc_top_xprop_tb;

  localparam real CORE_HALF = 0.5;
  localparam real APB_HALF = 5.0;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int APB_RESET_CYCLES = 5;
  localparam int RUN_CYCLES = 3000;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  logic upd_valid = 1'b0;
  logic [63:0] upd_signature = '0;
  logic [31:0] upd_ingress_ts = '0;
  logic [31:0] upd_egress_ts = '0;
  logic [15:0] upd_bytes = '0;
  logic [7:0] upd_losses = '0;
  logic [47:0] tod_ns = '0;
  logic exp_tready = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [39:0] scan_in = '0;

  wire upd_ready;
  wire exp_tvalid;
  wire [255:0] exp_tdata;
  wire exp_tlast;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [39:0] scan_out;

  tcc_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .upd_valid(upd_valid),
    .upd_ready(upd_ready),
    .upd_signature(upd_signature),
    .upd_ingress_ts(upd_ingress_ts),
    .upd_egress_ts(upd_egress_ts),
    .upd_bytes(upd_bytes),
    .upd_losses(upd_losses),
    .tod_ns(tod_ns),
    .exp_tvalid(exp_tvalid),
    .exp_tready(exp_tready),
    .exp_tdata(exp_tdata),
    .exp_tlast(exp_tlast),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(APB_HALF) apb_clk = ~apb_clk;
  always @(posedge core_clk) tod_ns <= tod_ns + 48'd1;

  // checking starts once both resets have been low for their minimum length
  logic checking = 1'b0;
  int unknown_core = 0;
  int unknown_apb = 0;
  int core_samples = 0;
  int apb_samples = 0;

  always @(negedge core_clk) begin
    if (checking) begin
      core_samples++;
      if ($isunknown({upd_ready, exp_tvalid, exp_tlast})) begin
        unknown_core++;
        if (unknown_core <= 5)
          $display("xprop: unknown at %0t: upd_ready %b exp_tvalid %b exp_tlast %b", $time, upd_ready, exp_tvalid, exp_tlast);
      end
    end
  end

  always @(negedge apb_clk) begin
    if (checking) begin
      apb_samples++;
      if ($isunknown({apb_pready, apb_pslverr})) begin
        unknown_apb++;
        if (unknown_apb <= 5)
          $display("xprop: unknown at %0t: apb_pready %b apb_pslverr %b", $time, apb_pready, apb_pslverr);
      end
    end
  end

  task automatic apb_read(input logic [11:0] address);
    int waits;
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_paddr <= address;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    waits = 0;
    do begin
      @(posedge apb_clk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 200);
    $display("xprop: read 0x%03h gives %h, pslverr %b, after %0d waits", address, apb_prdata, apb_pslverr, waits);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    repeat (APB_RESET_CYCLES) @(posedge apb_clk);
    checking = 1'b1;
    repeat (2) @(posedge apb_clk);
    @(negedge core_clk) core_rst_n = 1'b1;
    @(negedge apb_clk) apb_rst_n = 1'b1;
    repeat (20) @(posedge apb_clk);
    apb_read(12'h000);
    apb_read(12'h020);
    apb_read(12'hffc);
    repeat (RUN_CYCLES) @(posedge core_clk);
    $display("xprop: %0d core samples, %0d unknown; %0d APB samples, %0d unknown; upd_ready %b at the end",
             core_samples, unknown_core, apb_samples, unknown_apb, upd_ready);
    if (unknown_core || unknown_apb) $error("xprop: FAIL control outputs unknown after reset");
    else $display("xprop: PASS no control output unknown after reset");
    $finish;
  end

endmodule
