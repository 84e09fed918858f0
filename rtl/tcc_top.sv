module tcc_top
  import tcc_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   upd_valid,
  output logic                   upd_ready,
  input  logic [SIG_W-1:0]       upd_signature,
  input  logic [TS_W-1:0]        upd_ingress_ts,
  input  logic [TS_W-1:0]        upd_egress_ts,
  input  logic [BYTES_W-1:0]     upd_bytes,
  input  logic [LOSSES_W-1:0]    upd_losses,
  input  logic [TIME_W-1:0]      tod_ns,
  output logic                   exp_tvalid,
  input  logic                   exp_tready,
  output logic [255:0]           exp_tdata,
  output logic                   exp_tlast,
  input  logic                   apb_clk,
  input  logic                   apb_rst_n,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,
  input  logic                   scan_en,
  input  logic                   test_mode,
  // the top's own chain inputs are connected when the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int BEX_W = KEY_W + REC_W + REASON_W;

  // core reset: synchronizer, then one stage for the banks (which register it
  // once more) and two more for the top's own units, so that every bank is out
  // of reset before the first walk operation or export credit reaches it
  // upd_ready, exp_tvalid and apb_pready fall one edge ahead of their unit's
  // reset, from the stage before it, so that no transfer completes at a port
  // while the unit behind it is in reset
  logic                 core_rst_n_sync;
  logic [NUM_BANKS-1:0] bank_rst_n_q;
  logic                 core_rst_a_q;
  logic                 core_rst_b_q;
  logic                 rst_ingress_q;
  logic                 rst_walker_q;
  logic                 rst_export_q;
  logic                 rst_regs_q;
  logic                 rst_channel_q;
  logic                 apb_rst_n_sync;
  logic                 apb_rst_q;

  tcc_sync u_core_rst_sync (
    .clk(core_clk),
    .d  (core_rst_n),
    .q  (core_rst_n_sync)
  );

  always_ff @(posedge core_clk) begin
    bank_rst_n_q <= {NUM_BANKS{core_rst_n_sync}};
    core_rst_a_q <= ~core_rst_n_sync;
    core_rst_b_q <= core_rst_a_q;
    rst_ingress_q <= core_rst_b_q;
    rst_walker_q <= core_rst_b_q;
    rst_export_q <= core_rst_b_q;
    rst_regs_q <= core_rst_b_q;
    rst_channel_q <= core_rst_b_q;
  end

  tcc_sync u_apb_rst_sync (
    .clk(apb_clk),
    .d  (apb_rst_n),
    .q  (apb_rst_n_sync)
  );

  always_ff @(posedge apb_clk) begin
    apb_rst_q <= ~apb_rst_n_sync;
  end

  // configuration and status
  logic        cfg_req;
  logic        cfg_ack;
  logic        apb_age_enable;
  logic [15:0] apb_walk_interval;
  logic [31:0] apb_age_threshold;
  logic [31:0] apb_residence;
  logic        creg_req;
  logic        creg_ack;
  logic [1:0]  creg_select;
  logic        creg_write;
  logic        creg_wdata;
  logic [31:0] creg_rdata;
  logic        core_ready;
  logic        flush_request;
  logic        age_enable;
  logic [15:0] walk_interval;
  logic [31:0] age_threshold;
  logic [31:0] residence;
  logic        init_busy;
  logic        flush_busy;
  logic        update_accepted;
  logic        record_sent;

  tcc_regs u_regs (
    .clk              (apb_clk),
    .rst              (apb_rst_q),
    .rst_next         (~apb_rst_n_sync),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .core_in_reset    (rst_regs_q),
    .cfg_req          (cfg_req),
    .cfg_ack          (cfg_ack),
    .cfg_age_enable   (apb_age_enable),
    .cfg_walk_interval(apb_walk_interval),
    .cfg_age_threshold(apb_age_threshold),
    .cfg_residence    (apb_residence),
    .creg_req         (creg_req),
    .creg_ack         (creg_ack),
    .creg_select      (creg_select),
    .creg_write       (creg_write),
    .creg_wdata       (creg_wdata),
    .creg_rdata       (creg_rdata)
  );

  tcc_regs_core u_regs_core (
    .clk              (core_clk),
    .rst              (rst_regs_q),
    .cfg_req          (cfg_req),
    .cfg_ack          (cfg_ack),
    .cfg_age_enable   (apb_age_enable),
    .cfg_walk_interval(apb_walk_interval),
    .cfg_age_threshold(apb_age_threshold),
    .cfg_residence    (apb_residence),
    .creg_req         (creg_req),
    .creg_ack         (creg_ack),
    .creg_select      (creg_select),
    .creg_write       (creg_write),
    .creg_wdata       (creg_wdata),
    .creg_rdata       (creg_rdata),
    .init_busy        (init_busy),
    .flush_busy       (flush_busy),
    .update_accepted  (update_accepted),
    .record_sent      (record_sent),
    .ready            (core_ready),
    .flush_request    (flush_request),
    .age_enable       (age_enable),
    .walk_interval    (walk_interval),
    .age_threshold    (age_threshold),
    .residence        (residence)
  );

  // ingress and steering bus
  logic [NUM_BANKS-1:0] stb_valid;
  logic [KEY_W-1:0]     stb_key;
  logic [BUCKET_W-1:0]  stb_bucket;
  logic [BYTES_W-1:0]   stb_bytes;
  logic [LOSSES_W-1:0]  stb_losses;
  logic [LAT_W-1:0]     stb_latency;
  logic [TIME_W-1:0]    stb_time;
  logic [NUM_BANKS-1:0] stb_credit;
  logic [NUM_BANKS-1:0] ch_stb_valid_q;
  logic [KEY_W-1:0]     ch_stb_key_q;
  logic [BUCKET_W-1:0]  ch_stb_bucket_q;
  logic [BYTES_W-1:0]   ch_stb_bytes_q;
  logic [LOSSES_W-1:0]  ch_stb_losses_q;
  logic [LAT_W-1:0]     ch_stb_latency_q;
  logic [TIME_W-1:0]    ch_stb_time_q;
  logic [NUM_BANKS-1:0] ch_stb_credit_q;
  logic                 ch_stb_clk;

  tcc_ingress u_ingress (
    .clk           (core_clk),
    .rst           (rst_ingress_q),
    .rst_next      (core_rst_b_q),
    .test_mode     (test_mode),
    .enable        (core_ready),
    .upd_valid     (upd_valid),
    .upd_ready     (upd_ready),
    .upd_signature (upd_signature),
    .upd_ingress_ts(upd_ingress_ts),
    .upd_egress_ts (upd_egress_ts),
    .upd_bytes     (upd_bytes),
    .upd_losses    (upd_losses),
    .tod_ns        (tod_ns),
    .credit_return (ch_stb_credit_q),
    .accepted      (update_accepted),
    .stb_valid     (stb_valid),
    .stb_key       (stb_key),
    .stb_bucket    (stb_bucket),
    .stb_bytes     (stb_bytes),
    .stb_losses    (stb_losses),
    .stb_latency   (stb_latency),
    .stb_time      (stb_time)
  );

  // walker and walk bus
  logic [NUM_BANKS-1:0] walk_valid;
  logic [1:0]           walk_op;
  logic [SET_W-1:0]     walk_set;
  logic [TIME_W-1:0]    walk_cutoff;
  logic [NUM_BANKS-1:0] walk_credit;
  logic [NUM_BANKS-1:0] ch_walk_valid_q;
  logic [1:0]           ch_walk_op_q;
  logic [SET_W-1:0]     ch_walk_set_q;
  logic [TIME_W-1:0]    ch_walk_cutoff_q;
  logic [31:0]          ch_residence_q;
  logic [NUM_BANKS-1:0] ch_walk_credit_q;
  logic                 ch_walk_clk;

  tcc_walker u_walker (
    .clk          (core_clk),
    .rst          (rst_walker_q),
    .test_mode    (test_mode),
    .configured   (core_ready),
    .age_enable   (age_enable),
    .walk_interval(walk_interval),
    .age_threshold(age_threshold),
    .flush_request(flush_request),
    .tod_ns       (tod_ns),
    .credit_return(ch_walk_credit_q),
    .walk_valid   (walk_valid),
    .walk_op      (walk_op),
    .walk_set     (walk_set),
    .walk_cutoff  (walk_cutoff),
    .init_busy    (init_busy),
    .flush_busy   (flush_busy)
  );

  // export path
  logic [NUM_BANKS-1:0]               bex_valid;
  logic [NUM_BANKS-1:0][KEY_W-1:0]    bex_key;
  logic [NUM_BANKS-1:0][REC_W-1:0]    bex_record;
  logic [NUM_BANKS-1:0][REASON_W-1:0] bex_reason;
  logic [NUM_BANKS-1:0]               arb_valid;
  logic [NUM_BANKS-1:0][KEY_W-1:0]    arb_key;
  logic [NUM_BANKS-1:0][REC_W-1:0]    arb_record;
  logic [NUM_BANKS-1:0][REASON_W-1:0] arb_reason;
  logic [NUM_BANKS-1:0]               bex_credit;
  logic                               ch_bex_valid_q;
  logic [BEX_W-1:0]                   ch_bex_q;
  logic                               ch_bex_clk;
  logic                               fifo_valid;
  logic [EXP_W-1:0]                   fifo_data;
  logic                               fifo_take;

  tcc_export_arb u_export_arb (
    .clk       (core_clk),
    .rst       (rst_export_q),
    .test_mode (test_mode),
    .bex_valid (arb_valid),
    .bex_key   (arb_key),
    .bex_record(arb_record),
    .bex_reason(arb_reason),
    .bex_credit(bex_credit),
    .tod_ns    (tod_ns),
    .fifo_take (fifo_take),
    .fifo_valid(fifo_valid),
    .fifo_data (fifo_data)
  );

  tcc_export_fifo u_export_fifo (
    .clk        (core_clk),
    .rst        (rst_export_q),
    .rst_next   (core_rst_b_q),
    .test_mode  (test_mode),
    .in_valid   (fifo_valid),
    .in_data    (fifo_data),
    .in_take    (fifo_take),
    .exp_tvalid (exp_tvalid),
    .exp_tready (exp_tready),
    .exp_tdata  (exp_tdata),
    .exp_tlast  (exp_tlast),
    .record_sent(record_sent)
  );

  // channel registers between the two middle banks
  always_ff @(posedge core_clk) begin
    if (rst_channel_q) begin
      ch_stb_valid_q <= '0;
      ch_stb_credit_q <= '0;
      ch_walk_valid_q <= '0;
      ch_walk_credit_q <= '0;
      ch_bex_valid_q <= 1'b0;
    end else begin
      ch_stb_valid_q <= stb_valid;
      ch_stb_credit_q <= stb_credit;
      ch_walk_valid_q <= walk_valid;
      ch_walk_credit_q <= walk_credit;
      ch_bex_valid_q <= bex_valid[0];
    end
  end

  always_ff @(posedge core_clk) begin
    ch_stb_time_q <= stb_time;
    ch_residence_q <= residence;
  end

  tcc_clock_gate u_ch_stb_cg (
    .clk        (core_clk),
    .enable     (|stb_valid),
    .test_enable(test_mode),
    .gated_clk  (ch_stb_clk)
  );

  always_ff @(posedge ch_stb_clk) begin
    ch_stb_key_q <= stb_key;
    ch_stb_bucket_q <= stb_bucket;
    ch_stb_bytes_q <= stb_bytes;
    ch_stb_losses_q <= stb_losses;
    ch_stb_latency_q <= stb_latency;
  end

  tcc_clock_gate u_ch_walk_cg (
    .clk        (core_clk),
    .enable     (|walk_valid),
    .test_enable(test_mode),
    .gated_clk  (ch_walk_clk)
  );

  always_ff @(posedge ch_walk_clk) begin
    ch_walk_op_q <= walk_op;
    ch_walk_set_q <= walk_set;
    ch_walk_cutoff_q <= walk_cutoff;
  end

  // bank 0 is the only bank farther than one register span from the arbiter;
  // its credit bit has no channel stage, so that three slots still cover the
  // round trip at one record every two cycles
  tcc_clock_gate u_ch_bex_cg (
    .clk        (core_clk),
    .enable     (bex_valid[0]),
    .test_enable(test_mode),
    .gated_clk  (ch_bex_clk)
  );

  always_ff @(posedge ch_bex_clk) begin
    ch_bex_q <= {bex_reason[0], bex_record[0], bex_key[0]};
  end

  assign arb_valid = {bex_valid[NUM_BANKS-1:1], ch_bex_valid_q};
  assign arb_key = {bex_key[NUM_BANKS-1:1], ch_bex_q[KEY_W-1:0]};
  assign arb_record = {bex_record[NUM_BANKS-1:1], ch_bex_q[KEY_W +: REC_W]};
  assign arb_reason = {bex_reason[NUM_BANKS-1:1], ch_bex_q[BEX_W-1 -: REASON_W]};

  // banks
  tcc_bank u_bank0 (
    .core_clk     (core_clk),
    .core_rst_n   (bank_rst_n_q[0]),
    .stb_valid    (ch_stb_valid_q[0]),
    .stb_key      (ch_stb_key_q),
    .stb_bucket   (ch_stb_bucket_q),
    .stb_bytes    (ch_stb_bytes_q),
    .stb_losses   (ch_stb_losses_q),
    .stb_latency  (ch_stb_latency_q),
    .stb_time     (ch_stb_time_q),
    .stb_credit   (stb_credit[0]),
    .cfg_residence(ch_residence_q),
    .walk_valid   (ch_walk_valid_q[0]),
    .walk_op      (ch_walk_op_q),
    .walk_set     (ch_walk_set_q),
    .walk_cutoff  (ch_walk_cutoff_q),
    .walk_credit  (walk_credit[0]),
    .bex_valid    (bex_valid[0]),
    .bex_key      (bex_key[0]),
    .bex_record   (bex_record[0]),
    .bex_reason   (bex_reason[0]),
    .bex_credit   (bex_credit[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[7:0]),
    .scan_out     (scan_out[7:0])
  );

  tcc_bank u_bank1 (
    .core_clk     (core_clk),
    .core_rst_n   (bank_rst_n_q[1]),
    .stb_valid    (ch_stb_valid_q[1]),
    .stb_key      (ch_stb_key_q),
    .stb_bucket   (ch_stb_bucket_q),
    .stb_bytes    (ch_stb_bytes_q),
    .stb_losses   (ch_stb_losses_q),
    .stb_latency  (ch_stb_latency_q),
    .stb_time     (ch_stb_time_q),
    .stb_credit   (stb_credit[1]),
    .cfg_residence(ch_residence_q),
    .walk_valid   (ch_walk_valid_q[1]),
    .walk_op      (ch_walk_op_q),
    .walk_set     (ch_walk_set_q),
    .walk_cutoff  (ch_walk_cutoff_q),
    .walk_credit  (walk_credit[1]),
    .bex_valid    (bex_valid[1]),
    .bex_key      (bex_key[1]),
    .bex_record   (bex_record[1]),
    .bex_reason   (bex_reason[1]),
    .bex_credit   (bex_credit[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[15:8]),
    .scan_out     (scan_out[15:8])
  );

  tcc_bank u_bank2 (
    .core_clk     (core_clk),
    .core_rst_n   (bank_rst_n_q[2]),
    .stb_valid    (ch_stb_valid_q[2]),
    .stb_key      (ch_stb_key_q),
    .stb_bucket   (ch_stb_bucket_q),
    .stb_bytes    (ch_stb_bytes_q),
    .stb_losses   (ch_stb_losses_q),
    .stb_latency  (ch_stb_latency_q),
    .stb_time     (ch_stb_time_q),
    .stb_credit   (stb_credit[2]),
    .cfg_residence(ch_residence_q),
    .walk_valid   (ch_walk_valid_q[2]),
    .walk_op      (ch_walk_op_q),
    .walk_set     (ch_walk_set_q),
    .walk_cutoff  (ch_walk_cutoff_q),
    .walk_credit  (walk_credit[2]),
    .bex_valid    (bex_valid[2]),
    .bex_key      (bex_key[2]),
    .bex_record   (bex_record[2]),
    .bex_reason   (bex_reason[2]),
    .bex_credit   (bex_credit[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[23:16]),
    .scan_out     (scan_out[23:16])
  );

  tcc_bank u_bank3 (
    .core_clk     (core_clk),
    .core_rst_n   (bank_rst_n_q[3]),
    .stb_valid    (ch_stb_valid_q[3]),
    .stb_key      (ch_stb_key_q),
    .stb_bucket   (ch_stb_bucket_q),
    .stb_bytes    (ch_stb_bytes_q),
    .stb_losses   (ch_stb_losses_q),
    .stb_latency  (ch_stb_latency_q),
    .stb_time     (ch_stb_time_q),
    .stb_credit   (stb_credit[3]),
    .cfg_residence(ch_residence_q),
    .walk_valid   (ch_walk_valid_q[3]),
    .walk_op      (ch_walk_op_q),
    .walk_set     (ch_walk_set_q),
    .walk_cutoff  (ch_walk_cutoff_q),
    .walk_credit  (walk_credit[3]),
    .bex_valid    (bex_valid[3]),
    .bex_key      (bex_key[3]),
    .bex_record   (bex_record[3]),
    .bex_reason   (bex_reason[3]),
    .bex_credit   (bex_credit[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[31:24]),
    .scan_out     (scan_out[31:24])
  );

  assign scan_out[SCAN_CHAINS-1:NUM_BANKS*BANK_SCAN_CHAINS] = '0;

endmodule
