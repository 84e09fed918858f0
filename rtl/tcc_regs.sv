module tcc_regs
  import tcc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_next,
  input  logic        apb_psel,
  // an access opens in its setup phase, so penable is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        core_in_reset,
  output logic        cfg_req,
  input  logic        cfg_ack,
  output logic        cfg_age_enable,
  output logic [15:0] cfg_walk_interval,
  output logic [31:0] cfg_age_threshold,
  output logic [31:0] cfg_residence,
  output logic        creg_req,
  input  logic        creg_ack,
  output logic [1:0]  creg_select,
  output logic        creg_write,
  output logic        creg_wdata,
  input  logic [31:0] creg_rdata
);

  logic        core_in_reset_s;
  logic        cfg_ack_s;
  logic        creg_ack_s;
  logic        in_reset_prev_q;

  logic        access;
  logic        sel_id;
  logic        sel_ctrl;
  logic        sel_walk_interval;
  logic        sel_age_threshold;
  logic        sel_residence;
  logic        sel_cfg;
  logic        sel_core;
  logic        sel_none;
  logic [31:0] local_rdata;
  logic        local_done;

  logic        cfg_drop_q;
  logic        cfg_pending_q;
  logic        cfg_idle;
  logic        cfg_write;
  logic        cfg_start;
  logic        cfg_abort;
  logic        cfg_done;

  logic        creg_drop_q;
  logic        creg_idle;
  logic        creg_start;
  logic        creg_error;
  logic        creg_done;

  tcc_sync #(.WIDTH(3)) u_sync (
    .clk(clk),
    .d  ({core_in_reset, cfg_ack, creg_ack}),
    .q  ({core_in_reset_s, cfg_ack_s, creg_ack_s})
  );

  // address decode; an access is open from its setup phase until pready
  assign access = apb_psel & ~apb_pready;
  assign sel_id = apb_paddr == ADDR_ID;
  assign sel_ctrl = apb_paddr == ADDR_CTRL;
  assign sel_walk_interval = apb_paddr == ADDR_WALK_INTERVAL;
  assign sel_age_threshold = apb_paddr == ADDR_AGE_THRESHOLD;
  assign sel_residence = apb_paddr == ADDR_RESIDENCE;
  assign sel_cfg = sel_ctrl | sel_walk_interval | sel_age_threshold | sel_residence;
  assign sel_core = (apb_paddr == ADDR_STATUS) | (apb_paddr == ADDR_FLUSH) | (apb_paddr == ADDR_UPDATES) | (apb_paddr == ADDR_EXPORTS);
  assign sel_none = ~(sel_id | sel_cfg | sel_core);

  always_comb begin
    local_rdata = '0;
    if (sel_id)
      local_rdata = ID_VALUE;
    if (sel_ctrl)
      local_rdata[0] = cfg_age_enable;
    if (sel_walk_interval)
      local_rdata[15:0] = cfg_walk_interval;
    if (sel_age_threshold)
      local_rdata = cfg_age_threshold;
    if (sel_residence)
      local_rdata = cfg_residence;
  end

  // configuration writes wait while a transfer to the core holds the registers
  assign cfg_idle = ~cfg_req & ~cfg_drop_q;
  assign cfg_write = access & apb_pwrite & sel_cfg & cfg_idle;
  assign local_done = access & (sel_id | sel_none | (sel_cfg & (~apb_pwrite | cfg_idle)));

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_age_enable <= CTRL_RESET[0];
      cfg_walk_interval <= WALK_INTERVAL_RESET[15:0];
      cfg_age_threshold <= AGE_THRESHOLD_RESET;
      cfg_residence <= RESIDENCE_RESET;
    end else if (cfg_write) begin
      if (sel_ctrl)
        cfg_age_enable <= apb_pwdata[0];
      if (sel_walk_interval)
        cfg_walk_interval <= apb_pwdata[15:0];
      if (sel_age_threshold)
        cfg_age_threshold <= apb_pwdata;
      if (sel_residence)
        cfg_residence <= apb_pwdata;
    end
  end

  // configuration transfer, resent after every write and after core reset
  assign cfg_start = cfg_idle & cfg_pending_q & ~core_in_reset_s & ~cfg_ack_s & ~cfg_write;
  assign cfg_abort = cfg_req & core_in_reset_s;
  assign cfg_done = cfg_req & ~core_in_reset_s & cfg_ack_s;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_req <= 1'b0;
      cfg_drop_q <= 1'b0;
      cfg_pending_q <= 1'b1;
      in_reset_prev_q <= 1'b0;
    end else begin
      in_reset_prev_q <= core_in_reset_s;
      if (cfg_start)
        cfg_req <= 1'b1;
      else if (cfg_abort || cfg_done)
        cfg_req <= 1'b0;
      if (cfg_abort || cfg_done)
        cfg_drop_q <= 1'b1;
      else if (!cfg_ack_s)
        cfg_drop_q <= 1'b0;
      if (cfg_write || cfg_abort || (in_reset_prev_q && !core_in_reset_s))
        cfg_pending_q <= 1'b1;
      else if (cfg_start)
        cfg_pending_q <= 1'b0;
    end
  end

  // core register access; a core in reset ends it with an error
  assign creg_idle = ~creg_req & ~creg_drop_q;
  assign creg_start = access & sel_core & creg_idle & ~core_in_reset_s & ~creg_ack_s;
  assign creg_error = core_in_reset_s & ((access & sel_core & creg_idle) | creg_req);
  assign creg_done = creg_req & ~core_in_reset_s & creg_ack_s;

  always_ff @(posedge clk) begin
    if (rst) begin
      creg_req <= 1'b0;
      creg_drop_q <= 1'b0;
      creg_select <= '0;
      creg_write <= 1'b0;
      creg_wdata <= 1'b0;
    end else begin
      if (creg_start) begin
        creg_req <= 1'b1;
        creg_select <= apb_paddr[3:2];
        creg_write <= apb_pwrite;
        creg_wdata <= apb_pwdata[0];
      end else if (creg_done || (creg_error && creg_req)) begin
        creg_req <= 1'b0;
      end
      if (creg_done || (creg_error && creg_req))
        creg_drop_q <= 1'b1;
      else if (!creg_ack_s)
        creg_drop_q <= 1'b0;
    end
  end

  // apb response
  always_ff @(posedge clk) begin
    if (rst || rst_next) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= local_done | creg_error | creg_done;
      apb_pslverr <= (local_done & sel_none) | creg_error;
      if (local_done && !apb_pwrite && !sel_none)
        apb_prdata <= local_rdata;
      else if (creg_done && !creg_write)
        apb_prdata <= creg_rdata;
      else
        apb_prdata <= '0;
    end
  end

endmodule
