`timescale 1ns/1ps

module tcc_tb;
  import tcc_tb_pkg::*;

  logic         core_clk;
  logic         core_rst_n;
  logic         upd_valid;
  logic         upd_ready;
  logic [63:0]  upd_signature;
  logic [31:0]  upd_ingress_ts;
  logic [31:0]  upd_egress_ts;
  logic [15:0]  upd_bytes;
  logic [7:0]   upd_losses;
  logic [47:0]  tod_ns;
  logic         exp_tvalid;
  logic         exp_tready;
  logic [255:0] exp_tdata;
  logic         exp_tlast;
  logic         apb_clk;
  logic         apb_rst_n;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic         test_mode;
  logic [39:0]  scan_in;
  logic [39:0]  scan_out;

  tcc_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .upd_valid      (upd_valid),
    .upd_ready      (upd_ready),
    .upd_signature  (upd_signature),
    .upd_ingress_ts (upd_ingress_ts),
    .upd_egress_ts  (upd_egress_ts),
    .upd_bytes      (upd_bytes),
    .upd_losses     (upd_losses),
    .tod_ns         (tod_ns),
    .exp_tvalid     (exp_tvalid),
    .exp_tready     (exp_tready),
    .exp_tdata      (exp_tdata),
    .exp_tlast      (exp_tlast),
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  tcc_ref_model model (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .upd_valid      (upd_valid),
    .upd_ready      (upd_ready),
    .upd_signature  (upd_signature),
    .upd_ingress_ts (upd_ingress_ts),
    .upd_egress_ts  (upd_egress_ts),
    .upd_bytes      (upd_bytes),
    .upd_losses     (upd_losses),
    .tod_ns         (tod_ns),
    .exp_tvalid     (exp_tvalid),
    .exp_tready     (exp_tready),
    .exp_tdata      (exp_tdata),
    .exp_tlast      (exp_tlast),
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr)
  );

  // inputs change this long after the clock edge, so no process races the design's registers
  localparam real DRIVE_SKEW_NS = 0.02;

  // export ready patterns
  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_SPARSE = 3;
  localparam int READY_ONE_IN_THREE = 4;

  string test_name;
  real period_ns;
  int seed;
  int core_high_ps;
  int core_low_ps;
  longint cycle;
  int tod_step;
  longint tod_jump;
  int ready_mode;
  int ready_phase;
  bit finished;
  bit apb_aborted;

  // send statistics
  longint sends;
  longint send_stalls;
  realtime last_accept_time;
  realtime first_present_time;
  bit first_present_pending;

  // background traffic
  bit traffic_on;
  bit traffic_running;
  int traffic_space;
  int traffic_bank_mask;
  int traffic_idle_percent;
  int traffic_hit_percent;
  logic [63:0] traffic_pool[32];

  logic [11:0] unmapped_addresses[6] = '{12'h014, 12'h01C, 12'h030, 12'h040, 12'h400, 12'hFFC};

  // export stream occupancy
  bit measure_busy;
  longint busy_cycles;
  longint measured_cycles;

  // first acceptance after a core reset
  bit watch_first_accept;
  bit first_accept_seen;
  bit first_accept_had_valid;

  initial begin
    core_clk = 1'b0;
    apb_clk = 1'b0;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    upd_valid = 1'b0;
    upd_signature = '0;
    upd_ingress_ts = '0;
    upd_egress_ts = '0;
    upd_bytes = '0;
    upd_losses = '0;
    tod_ns = 48'h0000_4000_0000;
    exp_tready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    cycle = 0;
    tod_step = 1;
    tod_jump = 0;
    ready_mode = READY_HIGH;
    ready_phase = 0;
    finished = 1'b0;
    apb_aborted = 1'b0;
    sends = 0;
    send_stalls = 0;
    last_accept_time = 0;
    first_present_time = 0;
    first_present_pending = 1'b0;
    traffic_on = 1'b0;
    traffic_running = 1'b0;
    traffic_space = 1;
    traffic_bank_mask = 4'hF;
    traffic_idle_percent = 20;
    traffic_hit_percent = 50;
    foreach (traffic_pool[i]) traffic_pool[i] = '0;
    watch_first_accept = 1'b0;
    first_accept_seen = 1'b0;
    first_accept_had_valid = 1'b0;
    measure_busy = 1'b0;
    busy_cycles = 0;
    measured_cycles = 0;

    test_name = "workload";
    period_ns = 0.943;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    core_high_ps = int'(period_ns * 500.0);
    core_low_ps = int'(period_ns * 1000.0) - core_high_ps;
    $display("test %s, core period %0.3f ns, seed %0d", test_name, period_ns, seed);

    fork
      forever begin
        #(core_low_ps / 1000.0) core_clk = 1'b1;
        #(core_high_ps / 1000.0) core_clk = 1'b0;
      end
      begin
        #3.3;
        forever begin
          #5.0 apb_clk = 1'b1;
          #5.0 apb_clk = 1'b0;
        end
      end
      watchdog();
    join_none

    run_test();
    finish_bench();
  end

  // time of day, export ready

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    tod_ns <= tod_ns + 48'(tod_step) + 48'(tod_jump);
    tod_jump = 0;
    ready_phase = (ready_phase + 1) % 3;
    case (ready_mode)
      READY_LOW: exp_tready <= 1'b0;
      READY_HIGH: exp_tready <= 1'b1;
      READY_RANDOM: exp_tready <= 1'($urandom_range(1));
      READY_SPARSE: exp_tready <= $urandom_range(3) == 0;
      default: exp_tready <= ready_phase == 0;
    endcase
  end

  always @(posedge core_clk) begin
    if (measure_busy) begin
      measured_cycles <= measured_cycles + 1;
      if (exp_tvalid && exp_tready) busy_cycles <= busy_cycles + 1;
    end
  end

  always @(posedge core_clk) begin
    if (watch_first_accept && core_rst_n && upd_ready && !first_accept_seen) begin
      first_accept_seen <= 1'b1;
      first_accept_had_valid <= upd_valid;
    end
  end

  // bench control

  function void fail(string message);
    model.fail(message);
  endfunction

  task automatic finish_bench();
    if (finished) return;
    finished = 1'b1;
    if (model.errors == 0) begin
      $display("checked %0d updates in %0d flows, %0d records, %0d APB accesses", sends, model.flow_count(), model.exported_records, model.apb_accesses);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", model.errors);
      $error("tcc_tb: %0d checks failed", model.errors);
    end
    $finish;
  endtask

  task automatic watchdog();
    longint limit_cycles;
    case (test_name)
      "reset_sweep": limit_cycles = 220000;
      "saturate": limit_cycles = 160000;
      default: limit_cycles = 130000;
    endcase
    #(limit_cycles * period_ns);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, limit_cycles));
    finish_bench();
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function int core_reset_cycles();
    int cycles;
    cycles = CORE_RESET_MIN_CYCLES;
    while (cycles * period_ns < APB_RESET_MIN_CYCLES * APB_PERIOD_NS) cycles++;
    return cycles;
  endfunction

  function real apb_reset_ns();
    real length;
    length = APB_RESET_MIN_CYCLES * APB_PERIOD_NS;
    if (CORE_RESET_MIN_CYCLES * period_ns > length) length = CORE_RESET_MIN_CYCLES * period_ns;
    return length;
  endfunction

  // APB master

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    int waits;
    @(posedge apb_clk);
    #(DRIVE_SKEW_NS);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? wdata : 32'($urandom);
    @(posedge apb_clk);
    #(DRIVE_SKEW_NS);
    apb_penable = 1'b1;
    @(posedge apb_clk);
    waits = 0;
    apb_aborted = 1'b0;
    while (!apb_pready && apb_rst_n && waits < 2000) begin
      @(posedge apb_clk);
      waits++;
    end

    // an APB reset abandons the access
    if (!apb_rst_n) apb_aborted = 1'b1;
    else if (!apb_pready) fail($sformatf("APB access to %03h never completed", addr));
    rdata = apb_aborted ? '0 : apb_prdata;
    error = apb_aborted ? 1'b1 : apb_pslverr;
    #(DRIVE_SKEW_NS);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_access(1'b1, addr, data, unused, error);
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    apb_access(1'b0, addr, '0, data, error);
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(ADDR_STATUS, status);
  endtask

  task automatic wait_ready(input int limit_cycles);
    logic [31:0] status;
    longint start;
    start = cycle;
    status = '0;
    while (!status[STATUS_READY] && cycle - start < limit_cycles) read_status(status);
    if (!status[STATUS_READY]) fail($sformatf("STATUS.READY not set %0d cycles after reset", limit_cycles));
    if (status[STATUS_INIT_BUSY]) fail("STATUS.INIT_BUSY with READY");
  endtask

  task automatic configure(input logic [31:0] ctrl, input logic [31:0] walk_interval,
                           input logic [31:0] age_threshold, input logic [31:0] residence);
    apb_write(ADDR_CTRL, ctrl);
    apb_write(ADDR_WALK_INTERVAL, walk_interval);
    apb_write(ADDR_AGE_THRESHOLD, age_threshold);
    apb_write(ADDR_RESIDENCE, residence);
    settle_config();
  endtask

  // the core takes a written configuration within 32 APB cycles of the write
  task automatic settle_config();
    #(32 * APB_PERIOD_NS + 5.0);
    @(posedge core_clk);
  endtask

  task automatic register_checks();
    logic [31:0] data;
    bit error;
    apb_read(ADDR_ID, data);
    apb_read(ADDR_CTRL, data);
    apb_read(ADDR_WALK_INTERVAL, data);
    apb_read(ADDR_AGE_THRESHOLD, data);
    apb_read(ADDR_RESIDENCE, data);
    apb_read(ADDR_FLUSH, data);
    apb_read(ADDR_UPDATES, data);
    apb_read(ADDR_EXPORTS, data);
    read_status(data);
    if (!data[STATUS_READY]) fail($sformatf("STATUS %08h: not ready", data));
    if (data[STATUS_FLUSH_BUSY]) fail($sformatf("STATUS %08h: flush busy with no flush", data));
    foreach (unmapped_addresses[i]) begin
      apb_access(1'b0, unmapped_addresses[i], '0, data, error);
      if (!error) fail($sformatf("read of unmapped %03h: no pslverr", unmapped_addresses[i]));
    end
    apb_access(1'b1, 12'h018, 32'hFFFF_FFFF, data, error);
    if (!error) fail("write of unmapped 018: no pslverr");
    apb_access(1'b1, ADDR_ID, 32'h1234_5678, data, error);
    if (error) fail("write of ID: pslverr");
    apb_read(ADDR_ID, data);
    if (data != ID_VALUE) fail($sformatf("ID %08h after a write", data));
    apb_access(1'b1, ADDR_UPDATES, 32'h5555_5555, data, error);
    if (error) fail("write of UPDATES: pslverr");
    apb_access(1'b1, ADDR_STATUS, 32'hFFFF_FFFF, data, error);
    if (error) fail("write of STATUS: pslverr");
  endtask

  // update link

  task automatic present(input logic [63:0] signature, input logic [31:0] latency,
                         input logic [15:0] bytes, input logic [7:0] losses);
    logic [31:0] ingress;
    ingress = $urandom;
    #(DRIVE_SKEW_NS);
    upd_valid = 1'b1;
    upd_signature = signature;
    upd_ingress_ts = ingress;
    upd_egress_ts = ingress + latency;
    upd_bytes = bytes;
    upd_losses = losses;
  endtask

  task automatic send(input logic [63:0] signature, input logic [31:0] latency,
                      input logic [15:0] bytes, input logic [7:0] losses);
    present(signature, latency, bytes, losses);
    @(posedge core_clk);
    if (first_present_pending) begin
      first_present_time = $realtime;
      first_present_pending = 1'b0;
    end
    while (!upd_ready) begin
      send_stalls++;
      @(posedge core_clk);
    end
    last_accept_time = $realtime;
    sends++;
  endtask

  task automatic idle_link();
    #(DRIVE_SKEW_NS);
    upd_valid = 1'b0;
    upd_signature = {$urandom, $urandom};
    upd_ingress_ts = $urandom;
    upd_egress_ts = $urandom;
    upd_bytes = 16'($urandom);
    upd_losses = 8'($urandom);
  endtask

  function automatic logic [31:0] latency_in(int bucket);
    logic [31:0] low;
    logic [31:0] high;
    low = bucket_floor(bucket);
    high = bucket_ceiling(bucket);
    if (bucket == 7 && $urandom_range(3) != 0) high = 32'h00FF_FFFF;
    return low + ($urandom % (high - low + 32'd1));
  endfunction

  function automatic logic [31:0] random_latency();
    return latency_in($urandom_range(7));
  endfunction

  task automatic send_random(input logic [63:0] signature);
    send(signature, random_latency(), 16'($urandom_range(1500, 40)),
         $urandom_range(9) == 0 ? 8'($urandom) : 8'd0);
  endtask

  function automatic logic [53:0] random_tag(int space);
    logic [53:0] tag;
    tag = {$urandom, $urandom};
    tag[53:48] = 6'(space);
    return tag;
  endfunction

  function automatic logic [63:0] random_flow(int space, int bank_mask);
    int bank;
    do bank = $urandom_range(3); while (!bank_mask[bank]);
    return make_signature(bank, $urandom_range(255), random_tag(space));
  endfunction

  task automatic traffic_loop();
    traffic_running = 1'b1;
    while (traffic_on) begin
      int slot;
      logic [63:0] signature;
      if ($urandom_range(99) < traffic_idle_percent) begin
        idle_link();
        @(posedge core_clk);
        continue;
      end
      slot = $urandom_range(31);
      if ($urandom_range(99) >= traffic_hit_percent || traffic_pool[slot] == '0) begin
        traffic_pool[slot] = random_flow(traffic_space, traffic_bank_mask);
      end
      signature = traffic_pool[slot];
      send_random(signature);
    end
    idle_link();
    traffic_running = 1'b0;
  endtask

  task automatic start_traffic(int space, int bank_mask, int idle_percent);
    traffic_space = space;
    traffic_bank_mask = bank_mask;
    traffic_idle_percent = idle_percent;
    foreach (traffic_pool[i]) traffic_pool[i] = '0;
    traffic_on = 1'b1;
    fork
      traffic_loop();
    join_none
    @(posedge core_clk);
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    while (traffic_running) @(posedge core_clk);
  endtask

  // export side

  task automatic wait_export_quiet(int quiet_cycles, int limit_cycles);
    int quiet;
    longint start;
    quiet = 0;
    start = cycle;
    while (quiet < quiet_cycles && cycle - start < limit_cycles) begin
      @(posedge core_clk);
      if (exp_tvalid) quiet = 0;
      else quiet++;
    end
    if (quiet < quiet_cycles) fail($sformatf("export stream still busy after %0d cycles", limit_cycles));
  endtask

  task automatic wait_records(input logic [63:0] signature, input int reason, input int count,
                              input int limit_cycles, output longint waited);
    longint start;
    start = cycle;
    while (model.records_of(signature, reason) < count && cycle - start < limit_cycles) @(posedge core_clk);
    waited = cycle - start;
  endtask

  // flush and wait for FLUSH_BUSY to fall; returns the core cycles taken
  task automatic flush(input int limit_cycles, output longint taken);
    logic [31:0] status;
    longint start;
    bit error;
    logic [31:0] unused;
    start = cycle;
    apb_access(1'b1, ADDR_FLUSH, 32'h1, unused, error);
    if (error) fail("write of FLUSH: pslverr");
    status = 32'h2;
    while (status[STATUS_FLUSH_BUSY] && cycle - start < limit_cycles) read_status(status);
    taken = cycle - start;
    if (status[STATUS_FLUSH_BUSY]) fail($sformatf("flush still busy after %0d cycles", limit_cycles));
  endtask

  // flush everything left and check every count has left exactly once
  task automatic drain_and_check(string when);
    longint taken;
    int saved_mode;
    logic [31:0] count;
    stop_traffic();
    idle_link();
    saved_mode = ready_mode;
    ready_mode = READY_HIGH;
    wait_cycles(70);
    ready_mode = saved_mode;
    flush(20000, taken);
    wait_export_quiet(300, 40000);
    model.check_all_exported(when);
    if (ready_mode != READY_LOW) begin
      apb_read(ADDR_UPDATES, count);
      apb_read(ADDR_EXPORTS, count);
    end
  endtask

  // resets

  task automatic core_reset_pulse(int cycles);
    #(DRIVE_SKEW_NS);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(DRIVE_SKEW_NS);
    core_rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse();
    real length;
    int whole;
    length = apb_reset_ns();
    whole = 1;
    while (whole * APB_PERIOD_NS < length) whole++;
    @(posedge apb_clk);
    #(whole * APB_PERIOD_NS - length);
    apb_rst_n = 1'b0;
    repeat (whole) @(posedge apb_clk);
    #(DRIVE_SKEW_NS);
    apb_rst_n = 1'b1;
  endtask

  task automatic both_reset_pulse();
    @(posedge core_clk);
    #(DRIVE_SKEW_NS);
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (core_reset_cycles()) @(posedge core_clk);
    #(DRIVE_SKEW_NS);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
  endtask

  // both resets are low from time zero for the minimum length
  task automatic start_up();
    #(core_reset_cycles() * period_ns);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    wait_ready(4000);
    register_checks();
  endtask

  // tests

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_both": test_reset_both();
      "reset_sweep": test_reset_sweep();
      "pipeline": begin
        logic [63:0] highest[BANKS];
        test_pipeline();
        test_buffer_full(highest);
        test_stale_keys(highest);
      end
      "backpressure": test_backpressure();
      "aging": begin
        test_aging();
        test_residence();
      end
      "saturate": test_saturate();
      "flush_race": test_flush_race();
      "latency": test_latency();
      "counter": test_counter();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  task automatic test_workload();
    logic [63:0] hot;
    logic [63:0] warm[64];
    logic [31:0] count;
    longint hot_updates;
    real duration_ns;
    real mups;
    real per_cycle;
    longint taken;
    real cycles_per_record;
    int records;

    start_up();
    ready_mode = READY_HIGH;

    // hot phase: one flow at one update per cycle
    hot = make_signature(1, 17, random_tag(1));
    hot_updates = 10000;
    first_present_pending = 1'b1;
    for (int i = 0; i < hot_updates; i++) begin
      send(hot, $urandom_range(99) < 80 ? latency_in(2) : random_latency(), 16'($urandom_range(1500, 64)),
           $urandom_range(15) == 0 ? 8'($urandom_range(8, 1)) : 8'd0);
    end
    idle_link();
    duration_ns = last_accept_time - first_present_time + period_ns;
    mups = hot_updates * 1000.0 / duration_ns;
    per_cycle = hot_updates * period_ns / duration_ns;
    $display("FIGURE update_mups %0.1f", mups);
    $display("hot phase: %0d updates in %0.1f ns, %0.4f per cycle", hot_updates, duration_ns, per_cycle);
    if (per_cycle < 1060.0 * 0.943 / 1000.0) fail($sformatf("hot flow took %0.4f updates per cycle", per_cycle));
    if (model.records_of(hot, REASON_COUNTER) < 2) fail("hot flow made fewer than two counter exports");

    // mixed phase: a new flow every other update, the rest hit warm flows
    foreach (warm[i]) warm[i] = random_flow(2, 4'hF);
    for (int i = 0; i < 14000; i++) begin
      if (i % 2 == 0) send_random(random_flow(3, 4'hF));
      else send_random(warm[$urandom_range(63)]);
    end
    idle_link();
    wait_export_quiet(100, 20000);
    apb_read(ADDR_UPDATES, count);
    apb_read(ADDR_EXPORTS, count);

    // flush of the full store at the export rate
    model.mark_window();
    flush(20000, taken);
    wait_export_quiet(300, 20000);
    records = model.window_records;
    cycles_per_record = records > 0 ? real'(model.window_last_beat - model.window_first_beat) / records : 99.0;
    $display("FIGURE export_cycles_per_record %0.4f", cycles_per_record);
    $display("flush: %0d records, %0d flushed, beats from cycle %0d to %0d", records,
             model.window_reason_records[REASON_FLUSHED], model.window_first_beat, model.window_last_beat);
    if (records < 1900) fail($sformatf("flush of a full store exported only %0d records", records));
    if (cycles_per_record > 2.0) fail($sformatf("flush took %0.3f cycles per record", cycles_per_record));
    model.check_all_exported("after the workload flush");
    drain_and_check("workload end");
  endtask

  task automatic test_reset_core();
    int offset;
    logic [31:0] data;
    bit error;
    logic [63:0] kept[8];

    start_up();
    configure(CTRL_DEFAULT, WALK_INTERVAL_DEFAULT, AGE_THRESHOLD_DEFAULT, 32'd500);
    foreach (kept[i]) kept[i] = random_flow(9, 4'hF);

    for (int iteration = 0; iteration < 36; iteration++) begin
      ready_mode = iteration % 2 == 0 ? READY_RANDOM : READY_HIGH;
      start_traffic(iteration + 1, 4'hF, 10);
      wait_cycles(300);
      for (int i = 0; i < 8; i++) traffic_pool[i] = kept[i];
      wait_cycles(300 + $urandom_range(200));

      // core reset at a swept offset into a core register read
      offset = iteration * 3;
      fork
        apb_read(iteration % 2 == 0 ? ADDR_UPDATES : ADDR_STATUS, data);
        begin
          do @(posedge apb_clk); while (!(apb_psel && !apb_penable));
          repeat (offset) @(posedge core_clk);
          core_reset_pulse(core_reset_cycles());
          first_accept_seen = 1'b0;
          watch_first_accept = 1'b1;
        end
      join
      traffic_space = iteration + 20;
      for (int i = 0; i < 8; i++) traffic_pool[i] = kept[i];
      wait_ready(4000);
      wait_cycles(50);
      if (!first_accept_seen || !first_accept_had_valid) fail("no update accepted in the first ready cycle after core reset");
      watch_first_accept = 1'b0;
      stop_traffic();
    end

    // long core reset: core registers answer with pslverr, configuration stays writable
    ready_mode = READY_RANDOM;
    start_traffic(40, 4'hF, 10);
    wait_cycles(800);
    fork
      core_reset_pulse(2000);
      begin
        #200.0;
        apb_access(1'b0, ADDR_STATUS, '0, data, error);
        if (!error || data != '0) fail($sformatf("STATUS read during core reset: %08h pslverr %0d", data, error));
        apb_access(1'b0, ADDR_UPDATES, '0, data, error);
        if (!error || data != '0) fail($sformatf("UPDATES read during core reset: %08h pslverr %0d", data, error));
        apb_access(1'b0, ADDR_EXPORTS, '0, data, error);
        if (!error) fail("EXPORTS read during core reset: no pslverr");
        apb_access(1'b1, ADDR_FLUSH, 32'h1, data, error);
        if (!error) fail("FLUSH write during core reset: no pslverr");
        apb_access(1'b1, ADDR_RESIDENCE, 32'd300, data, error);
        if (error) fail("RESIDENCE write during core reset: pslverr");
        apb_read(ADDR_RESIDENCE, data);
        apb_read(ADDR_ID, data);
      end
    join
    traffic_space = 41;

    // a FLUSH write during the store clear is ignored
    #300.0;
    apb_access(1'b1, ADDR_FLUSH, 32'h1, data, error);
    if (error) fail("FLUSH write during the store clear: pslverr");
    read_status(data);
    if (!data[STATUS_INIT_BUSY]) fail($sformatf("STATUS %08h: store clear not busy 400 ns after core reset", data));
    wait_ready(4000);
    read_status(data);
    if (data[STATUS_FLUSH_BUSY]) fail($sformatf("STATUS %08h: FLUSH written during the store clear was taken", data));
    wait_cycles(2000);
    drain_and_check("core reset test end");
  endtask

  task automatic test_reset_apb();
    logic [63:0] first_way;
    logic [63:0] second_way;
    logic [63:0] waiting;
    logic [31:0] data;
    bit error;
    int unsigned accepted_before;
    longint waited;

    start_up();
    ready_mode = READY_HIGH;
    configure(32'h0, WALK_INTERVAL_DEFAULT, AGE_THRESHOLD_DEFAULT, 32'd50);

    // two ways of one set filled, a third flow of the set held in the buffer
    first_way = make_signature(2, 33, random_tag(1));
    second_way = make_signature(2, 33, random_tag(2));
    waiting = make_signature(2, 33, random_tag(3));
    repeat (3) send_random(first_way);
    idle_link();
    wait_cycles(200);
    repeat (3) send_random(second_way);
    idle_link();
    wait_cycles(200);
    apb_write(ADDR_RESIDENCE, 32'hFFFF_FFFF);
    settle_config();
    repeat (2) send_random(waiting);
    idle_link();
    wait_cycles(100);
    if (model.records_of(first_way, -1) != 0 || model.records_of(second_way, -1) != 0)
      fail("set 33 exported before the APB reset");

    // APB reset alone in mid-traffic
    ready_mode = READY_RANDOM;
    start_traffic(4, 4'b1011, 10);
    wait_cycles(500);
    accepted_before = model.accepted_updates;
    apb_reset_pulse();
    if (model.accepted_updates - accepted_before < 20) fail("updates stopped during the APB reset");
    apb_access(1'b0, ADDR_CTRL, '0, data, error);
    if (error || data[0] != 1'b1) fail($sformatf("CTRL first read after APB reset: %08h pslverr %0d", data, error));
    apb_read(ADDR_RESIDENCE, data);
    apb_read(ADDR_AGE_THRESHOLD, data);
    apb_read(ADDR_WALK_INTERVAL, data);
    apb_read(ADDR_UPDATES, data);
    settle_config();

    // the default residence reaches the core, so the waiting flow drains and evicts way 0
    tod_jump = 200000;
    wait_records(first_way, REASON_EVICTED, 1, 3000, waited);
    if (model.records_of(first_way, REASON_EVICTED) != 1)
      fail("default residence not in effect after the APB reset: no eviction from set 33");
    else $display("eviction %0d cycles after the time jump", waited);

    // a second APB reset while a core register read waits
    fork
      apb_read(ADDR_EXPORTS, data);
      begin
        #25.0;
        apb_reset_pulse();
      end
    join
    if (!apb_aborted) fail("core register read completed across an APB reset");
    apb_access(1'b0, ADDR_EXPORTS, '0, data, error);
    if (error) fail("EXPORTS read again after the APB reset: pslverr");
    apb_read(ADDR_ID, data);
    apb_read(ADDR_CTRL, data);
    wait_cycles(500);
    drain_and_check("APB reset test end");
  endtask

  task automatic test_reset_both();
    logic [31:0] data;
    bit error;

    start_up();
    ready_mode = READY_HIGH;

    // every set looked up once before any is written: no eviction may follow
    for (int bank = 0; bank < BANKS; bank++)
      for (int set = 0; set < SETS; set++)
        send_random(make_signature(bank, set, random_tag(1)));
    idle_link();
    wait_cycles(200);
    if (model.exported_records != 0) fail($sformatf("%0d records after first lookups of cleared sets", model.exported_records));

    ready_mode = READY_RANDOM;
    start_traffic(2, 4'hF, 5);
    wait_cycles(3000);
    fork
      both_reset_pulse();
      begin
        @(posedge core_rst_n);
        traffic_space = 3;
        foreach (traffic_pool[i]) traffic_pool[i] = '0;
      end
    join
    first_accept_seen = 1'b0;
    watch_first_accept = 1'b1;
    apb_access(1'b0, ADDR_ID, '0, data, error);
    if (error || data != ID_VALUE) fail($sformatf("ID first read after both resets: %08h pslverr %0d", data, error));
    wait_ready(4000);
    wait_cycles(20);
    if (!first_accept_seen || !first_accept_had_valid) fail("no update accepted in the first ready cycle after both resets");
    watch_first_accept = 1'b0;
    stop_traffic();
    register_checks();

    for (int bank = 0; bank < BANKS; bank++)
      for (int set = 0; set < SETS; set += 3)
        send_random(make_signature(bank, set, random_tag(4)));
    start_traffic(5, 4'hF, 5);
    wait_cycles(3000);
    drain_and_check("both resets test end");
  endtask

  task automatic test_reset_sweep();
    logic [31:0] threshold;
    logic [63:0] probe;
    longint waited;
    int offsets;

    start_up();
    ready_mode = READY_HIGH;
    configure(32'h1, 32'd1, 32'd1000000, 32'd8);
    offsets = 120;
    for (int offset = 0; offset < offsets; offset++) begin
      threshold = offset % 2 == 0 ? 32'd5000 : 32'd1000000;
      fork
        apb_write(ADDR_AGE_THRESHOLD, threshold);
        begin
          do @(posedge apb_clk); while (!(apb_psel && !apb_penable));
          repeat (offset) @(posedge core_clk);
          core_reset_pulse(core_reset_cycles());
        end
      join
      wait_ready(4000);

      // the probe ages out only if the core holds the small threshold
      probe = make_signature(offset % 4, $urandom_range(255), random_tag(offset));
      repeat (2) send_random(probe);
      idle_link();
      wait_cycles(40);
      tod_jump = 20000;
      wait_records(probe, REASON_AGED, 1, 800, waited);
      if (threshold == 32'd5000 && model.records_of(probe, REASON_AGED) != 1)
        fail($sformatf("reset at offset %0d: AGE_THRESHOLD %0d not in effect, probe not aged", offset, threshold));
      if (threshold != 32'd5000 && model.records_of(probe, REASON_AGED) != 0)
        fail($sformatf("reset at offset %0d: AGE_THRESHOLD %0d not in effect, probe aged", offset, threshold));
    end
    drain_and_check("reset sweep end");
  endtask

  task automatic test_pipeline();
    logic [63:0] flow_a;
    logic [63:0] flow_b;
    logic [63:0] flow_c;
    logic [63:0] flow_d;
    logic [63:0] pool[12];
    int sets[12] = '{3, 3, 3, 4, 4, 4, 5, 5, 6, 6, 7, 7};
    longint waited;

    start_up();
    ready_mode = READY_HIGH;
    configure(32'h0, WALK_INTERVAL_DEFAULT, AGE_THRESHOLD_DEFAULT, 32'd4);

    // first lookups of cleared sets
    for (int bank = 0; bank < BANKS; bank++)
      for (int set = 0; set < SETS; set++)
        send_random(make_signature(bank, set, random_tag(1)));
    idle_link();
    wait_cycles(200);
    if (model.exported_records != 0) fail($sformatf("%0d records after first lookups of cleared sets", model.exported_records));
    drain_and_check("cleared sets");

    // one tag evicts another: victims by age, ties to way 0
    flow_a = make_signature(0, 9, 54'h0F0F_0F0F_0F0F_0F);
    flow_b = make_signature(0, 9, 54'h30F0_F0F0_F0F0_F0);
    flow_c = make_signature(0, 9, 54'h3F00_FF00_FF00_FF);
    flow_d = make_signature(0, 9, 54'h00FF_00FF_00FF_00);
    repeat (5) send_random(flow_a);
    idle_link();
    wait_cycles(60);
    repeat (4) send_random(flow_b);
    idle_link();
    wait_cycles(60);
    repeat (3) send_random(flow_c);
    idle_link();
    wait_records(flow_a, REASON_EVICTED, 1, 300, waited);
    if (model.records_of(flow_a, REASON_EVICTED) != 1 || model.exported_packets(flow_a) != 5)
      fail("third flow of set 9 did not evict way 0 with its five packets");
    if (model.records_of(flow_b, -1) != 0) fail("way 1 of set 9 exported on a tie of ages");
    tod_jump = 48'h2_0000;
    wait_cycles(10);
    send_random(flow_c);
    idle_link();
    wait_cycles(60);
    repeat (2) send_random(flow_d);
    idle_link();
    wait_records(flow_b, REASON_EVICTED, 1, 300, waited);
    if (model.records_of(flow_b, REASON_EVICTED) != 1 || model.exported_packets(flow_b) != 4)
      fail("older way 1 of set 9 was not the victim");
    if (model.records_of(flow_c, -1) != 0) fail("newer way 0 of set 9 evicted");
    drain_and_check("evictions in set 9");
    if (model.records_of(flow_c, REASON_FLUSHED) != 1 || model.records_of(flow_d, REASON_FLUSHED) != 1)
      fail("set 9 did not flush its two flows");

    // back-to-back read-modify-writes on neighbouring sets of one bank
    configure(32'h0, WALK_INTERVAL_DEFAULT, AGE_THRESHOLD_DEFAULT, 32'd0);
    foreach (pool[i]) pool[i] = make_signature(2, sets[i], random_tag(5 + i));
    ready_mode = READY_RANDOM;
    for (int segment = 0; segment < 12; segment++) begin
      for (int i = 0; i < 400; i++) begin
        case (segment % 4)
          0: send_random(pool[$urandom_range(11)]);
          1: send_random(pool[(i % 2) * 3 + $urandom_range(2)]);
          2: begin
            if ($urandom_range(2) == 0) send_random(pool[$urandom_range(11)]);
            else begin
              idle_link();
              wait_cycles($urandom_range(3, 1));
            end
          end
          default: begin
            if ($urandom_range(1) == 0) send_random(pool[$urandom_range(11)]);
            else send_random(random_flow(6, 4'b1011));
          end
        endcase
      end
      ready_mode = segment % 3 == 0 ? READY_SPARSE : (segment % 3 == 1 ? READY_ONE_IN_THREE : READY_RANDOM);
    end
    idle_link();
    wait_cycles(200);

    // flush drained through a toggling ready
    ready_mode = READY_ONE_IN_THREE;
    drain_and_check("pipeline test end");
  endtask

  // every set that a test flow uses holds two records, so a drain of a test flow evicts and shows
  // on the stream; with R at its largest and no counter near half range, hits neither stall nor drain
  localparam int HOT_FLOWS = BUFFER_DEPTH_MAX + 1;
  localparam int HOT_RUN = 128;
  localparam int HOT_FIRST_SET = 160;

  // returns the flow that each bank's highest entry holds at the end
  task automatic test_buffer_full(output logic [63:0] highest[BANKS]);
    logic [63:0] flows[BANKS][HOT_FLOWS];
    int pushed[BANKS];
    int depth;
    longint stalls_before;
    int unsigned records_before;
    int unsigned records_at;

    ready_mode = READY_HIGH;
    configure(32'h0, WALK_INTERVAL_DEFAULT, AGE_THRESHOLD_DEFAULT, 32'd0);
    records_before = model.exported_records;
    for (int bank = 0; bank < BANKS; bank++)
      for (int k = 0; k < HOT_FLOWS; k++) begin
        send_random(make_signature(bank, HOT_FIRST_SET + k, random_tag(50)));
        send_random(make_signature(bank, HOT_FIRST_SET + k, random_tag(51)));
        flows[bank][k] = make_signature(bank, HOT_FIRST_SET + k, random_tag(52));
      end
    idle_link();
    wait_cycles(200);
    if (model.exported_records != records_before)
      fail($sformatf("%0d records while two flows filled each set", model.exported_records - records_before));
    configure(32'h0, WALK_INTERVAL_DEFAULT, AGE_THRESHOLD_DEFAULT, 32'hFFFF_FFFF);

    // one more distinct flow than the buffer can hold pushes out the least recently hit ones
    for (int bank = 0; bank < BANKS; bank++) begin
      records_at = model.exported_records;
      for (int k = 0; k < HOT_FLOWS; k++) send_random(flows[bank][k]);
      idle_link();
      wait_cycles(100);
      pushed[bank] = model.exported_records - records_at;
      for (int k = 0; k < pushed[bank]; k++)
        if (model.records_of(flows[bank][k], -1) != 0) fail($sformatf("bank %0d: pushed-out flow %0d exported", bank, k));
    end
    depth = HOT_FLOWS - pushed[0];
    $display("buffer depth %0d", depth);
    if (depth < BUFFER_DEPTH_MIN || depth > BUFFER_DEPTH_MAX) fail($sformatf("buffer held %0d distinct flows", depth));
    for (int bank = 1; bank < BANKS; bank++)
      if (pushed[bank] != pushed[0]) fail($sformatf("bank %0d held %0d flows, bank 0 %0d", bank, HOT_FLOWS - pushed[bank], depth));

    // the flows took the entries in turn, each push-out reusing the least recently hit one
    for (int bank = 0; bank < BANKS; bank++)
      for (int k = 0; k < HOT_FLOWS; k++)
        if (k % depth == depth - 1) highest[bank] = flows[bank][k];

    // every held flow hot in turn
    stalls_before = send_stalls;
    records_before = model.exported_records;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int k = HOT_FLOWS - 1; k >= pushed[bank]; k--) begin
        // bank 0 takes 64 updates in each bucket into every entry, the others a shorter mixed run
        if (bank == 0) begin
          for (int bucket = 0; bucket < 8; bucket++)
            repeat (64) send(flows[bank][k], latency_in(bucket), 16'($urandom_range(1500, 40)), 8'($urandom_range(1)));
        end else begin
          repeat (HOT_RUN) send(flows[bank][k], latency_in($urandom_range(7)), 16'($urandom_range(1500, 40)), 8'($urandom_range(1)));
        end
        if (send_stalls != stalls_before) begin
          fail($sformatf("bank %0d: hot run of held flow %0d stalled %0d cycles", bank, k, send_stalls - stalls_before));
          stalls_before = send_stalls;
        end
      end
    end
    idle_link();
    wait_cycles(100);
    if (model.exported_records != records_before)
      fail($sformatf("%0d records while held flows ran hot", model.exported_records - records_before));
    drain_and_check("full buffer test end");
  endtask

  // a core reset leaves every buffer entry invalid, so the first new flow of a bank takes entry 0
  // even where a higher entry still holds its key from before the reset; two flows of one empty
  // set drain at the flush in entry order, into way 0 and then way 1, and way 0's record leaves first
  task automatic test_stale_keys(input logic [63:0] held[BANKS]);
    logic [63:0] second[BANKS];
    logic [63:0] signature;
    int first_at;
    int second_at;
    longint taken;

    ready_mode = READY_HIGH;
    configure(32'h0, WALK_INTERVAL_DEFAULT, AGE_THRESHOLD_DEFAULT, 32'hFFFF_FFFF);
    core_reset_pulse(core_reset_cycles());
    wait_ready(4000);
    foreach (held[bank]) send_random(held[bank]);
    foreach (held[bank]) begin
      second[bank] = make_signature(bank, held[bank][9:2], random_tag(54));
      send_random(second[bank]);
    end
    idle_link();
    wait_cycles(100);

    model.clear_log();
    flush(20000, taken);
    wait_export_quiet(100, 5000);
    foreach (held[bank]) begin
      first_at = -1;
      second_at = -1;
      foreach (model.record_log[i]) begin
        signature = model.record_log[i][63:0];
        if (signature == held[bank]) first_at = i;
        if (signature == second[bank]) second_at = i;
      end
      if (first_at < 0 || second_at < 0 || second_at < first_at)
        fail($sformatf("bank %0d: first flow after the core reset flushed as record %0d, second flow as record %0d",
                       bank, first_at, second_at));
    end
    drain_and_check("stale keys after a core reset");
  endtask

  task automatic test_backpressure();
    logic [63:0] hot;
    int unsigned accepted_start;
    int unsigned accepted_low;
    int unsigned limit;
    logic [31:0] status;
    bit stop_sending;
    longint taken;

    start_up();
    for (int period = 0; period < 2; period++) begin
      // a store of records to flush into a blocked export path
      ready_mode = READY_HIGH;
      for (int i = 0; i < 1600; i++) send_random(random_flow(2 * period + 1, 4'hF));
      idle_link();
      wait_cycles(100);
      ready_mode = READY_LOW;
      apb_write(ADDR_FLUSH, 32'h1);
      wait_cycles(1000);
      read_status(status);
      if (!status[STATUS_FLUSH_BUSY]) fail($sformatf("STATUS %08h: flush into a blocked export path not busy", status));

      // the hot flow has no export room for its drains and must be held off, not wrap
      hot = make_signature(2 * period, 7, random_tag(2 * period + 2));
      stop_sending = 1'b0;
      fork
        begin
          while (!stop_sending) begin
            if (period == 0) send(hot, random_latency(), 16'd1000, 8'd0);
            else send(hot, latency_in(3), 16'd1000, 8'd0);
          end
          idle_link();
        end
        begin
          // offered for twice a counter's range; whatever is taken must come out exactly
          accepted_start = model.accepted_updates;
          wait_cycles(2 * BUFFER_PACKETS_RANGE + 800);
          accepted_low = model.accepted_updates - accepted_start;
          limit = period == 0 ? BUFFER_PACKETS_RANGE : BUFFER_BUCKET_RANGE;
          $display("period %0d: %0d hot updates taken with exp_tready low, counter range %0d", period, accepted_low, limit);
          if (accepted_low < limit / 2) fail($sformatf("only %0d hot updates taken while the export path was blocked", accepted_low));
          ready_mode = READY_RANDOM;
          status = 32'h2;
          while (status[STATUS_FLUSH_BUSY]) read_status(status);
          wait_cycles(500);
          stop_sending = 1'b1;
        end
      join
      wait_export_quiet(200, 20000);
      $display("period %0d: hot flow %0d packets, %0d records in all", period, model.sent_packets(hot), model.exported_records);
    end
    drain_and_check("backpressure test end");
  endtask

  task automatic test_aging();
    logic [63:0] quiet;
    logic [63:0] slow;
    logic [63:0] slower;
    longint waited;
    longint quiet_stop;
    bit done;

    start_up();
    ready_mode = READY_HIGH;
    tod_step = 4;
    configure(32'h1, 32'd2, 32'd8000, 32'd2000);
    model.rebase_aging();

    quiet = make_signature(2, 77, random_tag(1));
    slow = make_signature(3, 78, random_tag(2));
    slower = make_signature(3, 79, random_tag(3));
    for (int i = 0; i < 1000; i++) send(quiet, latency_in(i % 8), 16'd100, 8'(i % 3));
    idle_link();
    quiet_stop = cycle;

    // slow flows keep sending below the aging limit
    done = 1'b0;
    fork
      begin
        for (int i = 0; i < 15000; i++) begin
          if (i % 700 == 0) send_random(slower);
          else if (i % 250 == 0) send_random(slow);
          else begin
            idle_link();
            @(posedge core_clk);
          end
        end
        idle_link();
        done = 1'b1;
      end
      begin
        wait_records(quiet, REASON_AGED, 1, 4500, waited);
        if (model.records_of(quiet, REASON_AGED) != 1)
          fail("quiet flow not aged out within residence, threshold and one walk");
        else $display("quiet flow aged %0d cycles after its last update", cycle - quiet_stop);
        if (model.records_of(quiet, -1) != 1 || model.exported_packets(quiet) != 1000)
          fail($sformatf("quiet flow left in %0d records with %0d packets", model.records_of(quiet, -1), model.exported_packets(quiet)));
      end
    join
    if (model.records_of(slow, REASON_AGED) != 0 || model.records_of(slower, REASON_AGED) != 0)
      fail("an active slow flow was aged out");
    if (model.records_of(slow, -1) != 0) fail("slow flow exported before the flush");
    drain_and_check("aging test end");
    if (model.records_of(slow, REASON_FLUSHED) != 1) fail("slow flow not flushed in one record");
  endtask

  // the age threshold is set below R, against the software rule, so that the time of an aged
  // export shows when the flow's drain reached the store
  localparam int RESIDENCE_FLOWS = BUFFER_DEPTH_MAX;
  localparam int RESIDENCE_NS = 14000;
  localparam int RESIDENCE_THRESHOLD_NS = 800;
  localparam int RESIDENCE_INTERVAL = 2;
  localparam int RESIDENCE_SLACK_CYCLES = 1000;
  localparam longint RESIDENCE_JUMP_NS = 64'h1_0000_0100;
  localparam int SWEEP_RESIDENCE_NS = 800;
  localparam int SWEEP_OFFSETS = 24;

  task automatic test_residence();
    logic [63:0] order[BANKS][RESIDENCE_FLOWS];
    logic [63:0] next_order[RESIDENCE_FLOWS];
    logic [47:0] stamp[BANKS][RESIDENCE_FLOWS];
    logic [63:0] held[BUFFER_DEPTH_MAX];
    longint elapsed;
    longint late_bound;
    longint walk_bound;
    longint jump;
    longint latest;
    longint start;
    int early[BANKS];
    int early_count;
    int depth;
    bit all_aged;

    ready_mode = READY_HIGH;
    tod_step = 8;
    configure(32'h1, 32'(RESIDENCE_INTERVAL), 32'(RESIDENCE_THRESHOLD_NS), 32'(RESIDENCE_NS));
    model.rebase_aging();
    walk_bound = longint'(SETS * RESIDENCE_INTERVAL + RESIDENCE_SLACK_CYCLES) * tod_step;
    for (int bank = 0; bank < BANKS; bank++)
      for (int k = 0; k < RESIDENCE_FLOWS; k++)
        order[bank][k] = make_signature(bank, 128 + 8 * k, random_tag(40 + k));

    early_count = -1;
    // the last round moves the time of day on by more than 2^32 ns, after which every held flow
    // is older than R although the low 32 bits of its age are not
    for (int round = 0; round < 3; round++) begin
      jump = round == 2 ? RESIDENCE_JUMP_NS : 0;
      late_bound = (round == 2 ? jump : RESIDENCE_NS) + walk_bound;

      // one update to each flow, the banks interleaved
      for (int k = 0; k < RESIDENCE_FLOWS; k++)
        for (int bank = 0; bank < BANKS; bank++)
          send(order[bank][k], latency_in((k + bank) % 8), 16'(100 + k), 8'(bank));
      idle_link();
      wait_cycles(2);
      foreach (order[bank, k]) stamp[bank][k] = model.flow_last_stamp(order[bank][k]);
      tod_jump = jump;

      start = cycle;
      do begin
        wait_cycles(50);
        all_aged = 1'b1;
        foreach (order[bank, k]) all_aged &= model.records_of(order[bank][k], REASON_AGED) == round + 1;
      end while (!all_aged && (cycle - start) * tod_step < late_bound - jump + 2000);
      wait_export_quiet(50, 2000);

      // the flows that a full buffer pushed out drain at once and must be the least recently hit,
      // the first ones of each bank; every other flow waits for R in its own entry
      latest = 0;
      for (int bank = 0; bank < BANKS; bank++) begin
        early[bank] = 0;
        for (int k = 0; k < RESIDENCE_FLOWS; k++) begin
          logic [63:0] flow;
          flow = order[bank][k];
          if (model.records_of(flow, REASON_AGED) != round + 1 || model.records_of(flow, -1) != round + 1) begin
            fail($sformatf("residence round %0d: flow %016h left in %0d records, %0d aged", round, flow,
                           model.records_of(flow, -1), model.records_of(flow, REASON_AGED)));
            continue;
          end
          elapsed = longint'(model.flow_export_time(flow) - stamp[bank][k]);
          if (round == 2) begin
            if (elapsed - jump > latest) latest = elapsed - jump;
            if (elapsed < jump || elapsed > late_bound)
              fail($sformatf("residence round %0d: bank %0d flow %0d aged %0d ns after its update, time moved on %0d ns, bound %0d",
                             round, bank, k, elapsed, jump, late_bound));
            continue;
          end
          if (elapsed < RESIDENCE_NS) begin
            if (k != early[bank])
              fail($sformatf("residence round %0d: bank %0d flow %0d of %0d drained before R, aged %0d ns after its update",
                             round, bank, k, RESIDENCE_FLOWS, elapsed));
            early[bank]++;
          end else if (elapsed > latest) latest = elapsed;
          if (elapsed > late_bound) begin
            fail($sformatf("residence round %0d: bank %0d flow %0d aged %0d ns after its update, bound %0d",
                           round, bank, k, elapsed, late_bound));
          end
        end
      end
      if (round == 2) begin
        $display("residence round %0d: time moved on %0d ns, held flows aged at most %0d ns later, bound %0d",
                 round, jump, latest, walk_bound);
        continue;
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        if (early[bank] != early[0])
          fail($sformatf("residence round %0d: %0d flows pushed out of bank %0d, %0d of bank 0", round, early[bank], bank, early[0]));
      end
      depth = RESIDENCE_FLOWS - early[0];
      if (depth < BUFFER_DEPTH_MIN || depth > BUFFER_DEPTH_MAX)
        fail($sformatf("residence round %0d: buffer held %0d flows", round, depth));
      if (early_count >= 0 && early[0] != early_count)
        fail($sformatf("residence round %0d: %0d flows pushed out, %0d in the first round", round, early[0], early_count));
      early_count = early[0];
      $display("residence round %0d: buffer depth %0d, held flows aged at most %0d ns after the update, bound %0d",
               round, depth, latest, late_bound);

      // the pushed-out flows were replaced in the lowest entries; the next round hits every entry
      // in order, which restarts its oldest time, and then pushes out as many flows again
      for (int bank = 0; bank < BANKS; bank++) begin
        int index;
        index = 0;
        for (int k = depth; k < RESIDENCE_FLOWS; k++) next_order[index++] = order[bank][k];
        for (int k = early[bank]; k < depth; k++) next_order[index++] = order[bank][k];
        for (int k = 0; k < early[bank]; k++) next_order[index++] = order[bank][k];
        order[bank] = next_order;
      end
    end

    // a miss evicts the least recently hit flow in the cycle that the residence scan finds it
    // expired, swept over the scan's phase; the new flow in that entry must still wait for R,
    // and its set holds two records, so its drain shows as an eviction
    configure(32'h0, 32'(RESIDENCE_INTERVAL), 32'(RESIDENCE_THRESHOLD_NS), 32'(SWEEP_RESIDENCE_NS));
    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
      send_random(make_signature(0, 200 + offset, random_tag(62)));
      send_random(make_signature(0, 200 + offset, random_tag(63)));
    end
    idle_link();
    wait_cycles(SWEEP_RESIDENCE_NS / tod_step + 100);
    for (int k = 0; k < BUFFER_DEPTH_MAX; k++) held[k] = make_signature(0, 100 + k, random_tag(64));
    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
      logic [63:0] newcomer;
      logic [47:0] newcomer_stamp;
      longint sent_at;
      int unsigned records_at;
      records_at = model.exported_records;
      newcomer = make_signature(0, 200 + offset, random_tag(65 + offset));

      // the scan visits one entry a cycle, so every trial starts at the same scan phase
      while (cycle % depth != 0) @(posedge core_clk);
      send_random(held[0]);
      sent_at = cycle;
      idle_link();
      wait_cycles(SWEEP_RESIDENCE_NS / tod_step / 2);
      for (int k = 1; k < depth; k++) send_random(held[k]);
      idle_link();
      while (cycle < sent_at + SWEEP_RESIDENCE_NS / tod_step + offset - 8) @(posedge core_clk);
      send_random(newcomer);
      idle_link();
      wait_cycles(2);
      newcomer_stamp = model.flow_last_stamp(newcomer);
      wait_cycles(SWEEP_RESIDENCE_NS / tod_step + 60);
      if (model.exported_records - records_at != 1)
        fail($sformatf("residence sweep offset %0d: %0d records, one eviction expected", offset, model.exported_records - records_at));
      else if (longint'(model.last_export_time - newcomer_stamp) < SWEEP_RESIDENCE_NS)
        fail($sformatf("residence sweep offset %0d: new flow drained %0d ns after its update, R %0d", offset,
                       longint'(model.last_export_time - newcomer_stamp), SWEEP_RESIDENCE_NS));
    end

    // time jumps that set one bit from 32 to 45 of a held update's age: the flow drains at once and
    // evicts from a full set; the jumps add up to less than 2^47 ns, so every record stays ordered
    configure(32'h0, 32'(RESIDENCE_INTERVAL), 32'(RESIDENCE_THRESHOLD_NS), 32'(RESIDENCE_NS));
    model.rebase_aging();
    for (int bank = 0; bank < BANKS; bank++) begin
      send_random(make_signature(bank, 250, random_tag(60)));
      send_random(make_signature(bank, 250, random_tag(61)));
    end
    idle_link();
    wait_cycles(2);
    tod_jump = RESIDENCE_JUMP_NS;
    wait_cycles(80);
    for (int bit_index = 32; bit_index < 46; bit_index++) begin
      int unsigned records_at;
      records_at = model.exported_records;
      for (int bank = 0; bank < BANKS; bank++) send_random(make_signature(bank, 250, random_tag(bit_index)));
      idle_link();
      wait_cycles(2);
      tod_jump = (longint'(1) << bit_index) + 256;
      wait_cycles(80);
      if (model.exported_records - records_at != BANKS)
        fail($sformatf("time moved on by 2^%0d ns: %0d of %0d held flows drained", bit_index, model.exported_records - records_at, BANKS));
    end
    tod_step = 1;
    drain_and_check("residence test end");
  endtask

  // export room each bank gets while all queues are full: one record in eight cycles,
  // and a walk operation waits for at most WALK_STARVE_LIMIT drains and its own two records
  localparam int SATURATED_CYCLES_PER_WALK_OP = (WALK_STARVE_LIMIT + 2) * 2 * BANKS;

  task automatic test_saturate();
    logic [63:0] idle_flush;
    logic [63:0] idle_age;
    longint waited;
    longint taken;
    int age_bound;
    int flush_bound;
    bit stop_sending;

    start_up();
    ready_mode = READY_HIGH;
    configure(32'h0, 32'd8, 32'd50000, 32'd1000);
    model.rebase_aging();

    idle_age = make_signature(1, 100, random_tag(1));
    idle_flush = make_signature(0, 200, random_tag(2));
    repeat (5) send_random(idle_age);
    idle_link();
    tod_jump = 100000;
    wait_cycles(10);
    repeat (5) send_random(idle_flush);
    idle_link();
    wait_cycles(1200);

    // new flows at full rate, never in the two idle sets
    stop_sending = 1'b0;
    fork
      begin
        while (!stop_sending) begin
          logic [63:0] flow;
          flow = random_flow(3, 4'hF);
          if (flow[9:0] == idle_age[9:0] || flow[9:0] == idle_flush[9:0]) flow[9:2] = flow[9:2] + 8'd1;
          send_random(flow);
        end
        idle_link();
      end
      begin
        wait_cycles(5000);
        age_bound = SETS * (8 + SATURATED_CYCLES_PER_WALK_OP) + 2000;
        apb_write(ADDR_CTRL, 32'h1);
        wait_records(idle_age, REASON_AGED, 1, age_bound, waited);
        if (model.records_of(idle_age, REASON_AGED) != 1) fail($sformatf("idle record not aged within %0d cycles under full export load", age_bound));
        else $display("idle record aged %0d cycles after aging was enabled, bound %0d", waited, age_bound);
        apb_write(ADDR_CTRL, 32'h0);
        flush_bound = SETS * SATURATED_CYCLES_PER_WALK_OP + BUFFER_DEPTH_MAX * 2 * BANKS * 2 + 2000;
        busy_cycles = 0;
        measured_cycles = 0;
        measure_busy = 1'b1;
        flush(flush_bound, taken);
        measure_busy = 1'b0;
        $display("flush under full export load took %0d cycles, bound %0d, export stream busy in %0d of %0d cycles",
                 taken, flush_bound, busy_cycles, measured_cycles);
        if (busy_cycles * 100 < measured_cycles * 95) fail("export stream not saturated during the flush under load");
        stop_sending = 1'b1;
      end
    join
    wait_export_quiet(300, 20000);
    if (model.records_of(idle_flush, REASON_FLUSHED) != 1) fail("idle record in set 200 not flushed");
    drain_and_check("saturation test end");
  endtask

  // flows X and Y in ways 0 and 1 of set 5, a flush, and Y's next drain at a chosen offset;
  // returns the number of records Y left in
  task automatic flush_race_round(input int round, input int offset, output int records);
    logic [63:0] flow_x;
    logic [63:0] flow_y;
    longint taken;
    longint waited;
    bit stop_sending;

    configure(32'h0, WALK_INTERVAL_DEFAULT, AGE_THRESHOLD_DEFAULT, 32'd50);
    flow_x = make_signature(1, 5, random_tag(2 * round + 1));
    flow_y = make_signature(1, 5, random_tag(2 * round + 2));
    for (int i = 0; i < 1000; i++) send_random(flow_x);
    idle_link();
    wait_cycles(100);
    for (int i = 0; i < 1000; i++) send_random(flow_y);
    idle_link();
    wait_cycles(100);
    apb_write(ADDR_RESIDENCE, 32'd0);
    settle_config();

    stop_sending = 1'b0;
    fork
      flush(4000, taken);
      begin
        do @(posedge apb_clk); while (!(apb_psel && !apb_penable));
        if (offset < 0) begin
          // a stream of Y drains puts one right behind every walk operation
          while (!stop_sending) send_random(flow_y);
        end else begin
          repeat (offset) @(posedge core_clk);
          repeat (10) send_random(flow_y);
        end
        idle_link();
      end
      begin
        waited = 0;
        while (model.records_of(flow_y, REASON_FLUSHED) == 0 && waited < 6000) begin
          @(posedge core_clk);
          waited++;
        end
        wait_cycles(100);
        stop_sending = 1'b1;
      end
    join
    wait_export_quiet(200, 10000);
    drain_and_check($sformatf("flush race at offset %0d", offset));
    records = model.records_of(flow_y, -1);
    if (model.exported_packets(flow_y) != model.sent_packets(flow_y))
      fail($sformatf("offset %0d: flow Y sent %0d packets, collector sum %0d", offset, model.sent_packets(flow_y), model.exported_packets(flow_y)));
    else $display("offset %0d: flow Y %0d packets in %0d records", offset, model.exported_packets(flow_y), records);
  endtask

  // bank 0 flushes a full store while new flows drain into the sets that its flush reaches last;
  // each such drain evicts and each earlier flush operation exports two records, so the bank's
  // records show how many drains passed each flush operation; the stream of new flows keeps a
  // drain waiting at every issue slot, so exactly WALK_STARVE_LIMIT drains go before each one
  localparam int STARVE_SETS = 192;

  task automatic flush_under_drains();
    logic [383:0] record;
    logic [7:0] flushed_set;
    int unsigned records_at;
    int between;
    int most;
    int least;
    int groups;
    longint taken;
    bit stop_sending;

    configure(32'h0, WALK_INTERVAL_DEFAULT, AGE_THRESHOLD_DEFAULT, 32'd0);
    records_at = model.exported_records;
    for (int set = 0; set < SETS; set++)
      for (int way = 0; way < WAYS; way++) send_random(make_signature(0, set, random_tag(80 + way)));
    idle_link();
    wait_cycles(200);
    if (model.exported_records != records_at)
      fail($sformatf("%0d records while two flows filled each set of bank 0", model.exported_records - records_at));

    model.clear_log();
    stop_sending = 1'b0;
    fork
      begin
        while (!stop_sending) send_random(make_signature(0, $urandom_range(SETS - 1, STARVE_SETS), random_tag(82)));
        idle_link();
      end
      begin
        wait_cycles(300);
        flush(20000, taken);
        stop_sending = 1'b1;
      end
    join
    wait_export_quiet(100, 5000);

    // evictions between the records of two flush operations of sets below STARVE_SETS
    between = 0;
    most = 0;
    least = WALK_STARVE_LIMIT;
    groups = 0;
    flushed_set = '0;
    foreach (model.record_log[i]) begin
      record = model.record_log[i];
      if (record[1:0] != 2'd0) continue;
      if (record[369:368] == REASON_FLUSHED && record[9:2] < STARVE_SETS) begin
        if (groups == 0 || record[9:2] != flushed_set) begin
          if (groups > 0 && between != WALK_STARVE_LIMIT)
            fail($sformatf("%0d drains of bank 0 issued between the flush operations of sets %0d and %0d",
                           between, flushed_set, record[9:2]));
          if (groups > 0 && between > most) most = between;
          if (groups > 0 && between < least) least = between;
          groups++;
          flushed_set = record[9:2];
          between = 0;
        end
      end else if (record[369:368] == REASON_EVICTED) begin
        between++;
      end
    end
    $display("flush of bank 0 under drains: %0d cycles, %0d flush operations seen, %0d to %0d drains between two",
             taken, groups, least, most);
    if (groups != STARVE_SETS) fail($sformatf("%0d of %0d full sets of bank 0 flushed", groups, STARVE_SETS));
    drain_and_check("flush under drains");
  endtask

  // bank 0's export path is full, so its age operations hold all its walk credits and the flush's
  // drain-buffer operation waits for bank 0 alone; the other banks take theirs at once, and a flow
  // that reaches their buffers after that has no cause to drain, so the flush must leave it there
  localparam int BLOCKED_SETS = 160;
  localparam int BLOCKED_LATE_SET = 37;
  localparam int BLOCKED_AGE_THRESHOLD_NS = 100;

  task automatic flush_behind_blocked_bank();
    logic [63:0] late[BANKS];
    logic [31:0] status;
    longint start;

    ready_mode = READY_HIGH;
    configure(32'h0, 32'd1, AGE_THRESHOLD_DEFAULT, 32'd0);
    for (int set = 0; set < BLOCKED_SETS; set++)
      for (int way = 0; way < WAYS; way++) send_random(make_signature(0, set, random_tag(90 + way)));
    idle_link();
    wait_cycles(200);

    // bank 0 ages its records into a stopped stream until it has no export room left
    ready_mode = READY_LOW;
    configure(32'h1, 32'd1, 32'(BLOCKED_AGE_THRESHOLD_NS), 32'hFFFF_FFFF);
    model.rebase_aging();
    wait_cycles(1500);

    apb_write(ADDR_FLUSH, 32'h1);
    read_status(status);
    if (!status[STATUS_FLUSH_BUSY]) fail($sformatf("STATUS %08h: flush behind a blocked bank not busy", status));
    for (int bank = 1; bank < BANKS; bank++) begin
      late[bank] = make_signature(bank, BLOCKED_LATE_SET, random_tag(92));
      send_random(late[bank]);
    end
    idle_link();
    wait_cycles(400);

    ready_mode = READY_HIGH;
    start = cycle;
    status = 32'h2;
    while (status[STATUS_FLUSH_BUSY] && cycle - start < 20000) read_status(status);
    if (status[STATUS_FLUSH_BUSY]) fail("flush behind a blocked bank still busy 20000 cycles after the stream restarted");
    wait_export_quiet(200, 10000);
    for (int bank = 1; bank < BANKS; bank++) begin
      if (model.records_of(late[bank], -1) != 0)
        fail($sformatf("bank %0d: flow sent after the bank took its drain-buffer operation left in %0d records of that flush",
                       bank, model.records_of(late[bank], -1)));
    end
    configure(32'h0, WALK_INTERVAL_DEFAULT, AGE_THRESHOLD_DEFAULT, RESIDENCE_DEFAULT);
    drain_and_check("flush behind a blocked bank");
  endtask

  task automatic test_flush_race();
    int records;
    int coarse;
    int round;

    start_up();
    ready_mode = READY_HIGH;
    round = 0;
    flush_race_round(round++, -1, records);

    // find where Y's ten packets move from the flushed record to a new one, then step through it
    coarse = 0;
    records = 1;
    while (records == 1 && coarse < 80) begin
      coarse += 8;
      flush_race_round(round++, coarse, records);
    end
    if (records == 1) fail("Y's drain never came after the flush of set 5");
    for (int offset = coarse - 7; offset < coarse; offset++) flush_race_round(round++, offset, records);
    flush_under_drains();
    flush_behind_blocked_bank();
  endtask

  task automatic test_latency();
    logic [63:0] saturating;
    logic [63:0] saturating_last;
    logic [63:0] flows[$];
    logic [31:0] latencies[$];
    logic [31:0] boundaries[22] = '{32'd0, 32'd255, 32'd256, 32'd1023, 32'd1024, 32'd4095, 32'd4096, 32'd16383,
                                    32'd16384, 32'd65535, 32'd65536, 32'd262143, 32'd262144, 32'd1048575,
                                    32'd1048576, 32'h00FF_FFFE, 32'h00FF_FFFF, 32'h0100_0000, 32'h0100_0005,
                                    32'h7FFF_FFFF, 32'h8000_0000, 32'hFFFF_FFFF};
    logic [31:0] data;
    bit error;
    logic [63:0] wrap;

    start_up();
    ready_mode = READY_HIGH;

    // peak saturates before the maximum is taken
    saturating = make_signature(1, 40, random_tag(1));
    saturating_last = make_signature(2, 40, random_tag(2));
    send(saturating, 32'h0100_0005, 16'd64, 8'd0);
    send(saturating, 32'd100, 16'd64, 8'd0);
    send(saturating_last, 32'd100, 16'd64, 8'd0);
    send(saturating_last, 32'h0100_0005, 16'd64, 8'd0);

    foreach (boundaries[i]) begin
      flows.push_back(make_signature(i % 4, 100 + i, random_tag(3)));
      latencies.push_back(boundaries[i]);
      send(flows[i], boundaries[i], 16'd100, 8'd1);
    end

    // ingress after egress wraps modulo 2^32
    wrap = make_signature(3, 140, random_tag(4));
    #(DRIVE_SKEW_NS);
    upd_valid = 1'b1;
    upd_signature = wrap;
    upd_ingress_ts = 32'hFFFF_FF00;
    upd_egress_ts = 32'h0000_0010;
    upd_bytes = 16'd1;
    upd_losses = 8'd0;
    @(posedge core_clk);
    while (!upd_ready) @(posedge core_clk);
    idle_link();

    // configuration registers read back what was written
    apb_write(ADDR_WALK_INTERVAL, 32'h0000_0000);
    apb_read(ADDR_WALK_INTERVAL, data);
    apb_write(ADDR_WALK_INTERVAL, 32'h0000_A5C3);
    apb_read(ADDR_WALK_INTERVAL, data);
    apb_write(ADDR_AGE_THRESHOLD, 32'hF0E1_D2C3);
    apb_read(ADDR_AGE_THRESHOLD, data);
    apb_write(ADDR_RESIDENCE, 32'h8765_4321);
    apb_read(ADDR_RESIDENCE, data);
    apb_write(ADDR_CTRL, 32'h0);
    apb_read(ADDR_CTRL, data);
    apb_access(1'b0, 12'h034, '0, data, error);
    apb_access(1'b1, 12'h02C, 32'h0, data, error);
    configure(CTRL_DEFAULT, WALK_INTERVAL_DEFAULT, AGE_THRESHOLD_DEFAULT, RESIDENCE_DEFAULT);

    drain_and_check("latency test end");
    if (model.exported_peak(saturating) != 24'hFF_FFFF)
      fail($sformatf("peak %06h after latencies 0x01000005 and 100", model.exported_peak(saturating)));
    if (model.exported_peak(saturating_last) != 24'hFF_FFFF)
      fail($sformatf("peak %06h after latencies 100 and 0x01000005", model.exported_peak(saturating_last)));
    foreach (flows[i]) begin
      if (model.records_of(flows[i], -1) != 1 || model.exported_peak(flows[i]) != peak_of(latencies[i]))
        fail($sformatf("latency %08h: peak %06h in %0d records", latencies[i], model.exported_peak(flows[i]), model.records_of(flows[i], -1)));
    end
  endtask

  task automatic test_counter();
    logic [63:0] bucket_flow;
    logic [63:0] loss_flow;
    logic [63:0] packet_flow;

    start_up();
    ready_mode = READY_HIGH;
    bucket_flow = make_signature(3, 11, random_tag(1));
    loss_flow = make_signature(0, 12, random_tag(2));
    packet_flow = make_signature(2, 13, random_tag(3));

    for (int i = 0; i < 12000; i++) send(bucket_flow, latency_in(3), 16'd1500, 8'd0);
    for (int i = 0; i < 3000; i++) send(loss_flow, random_latency(), 16'($urandom), 8'd255);
    for (int i = 0; i < 6000; i++) send(packet_flow, latency_in(i % 8), 16'hFFFF, 8'($urandom_range(3)));
    idle_link();
    wait_cycles(300);
    if (model.records_of(bucket_flow, REASON_COUNTER) < 3)
      fail($sformatf("bucket counter exports: %0d", model.records_of(bucket_flow, REASON_COUNTER)));
    if (model.records_of(loss_flow, REASON_COUNTER) < 18)
      fail($sformatf("loss counter exports: %0d", model.records_of(loss_flow, REASON_COUNTER)));
    $display("counter exports: bucket flow %0d, loss flow %0d, spread flow %0d", model.records_of(bucket_flow, REASON_COUNTER),
             model.records_of(loss_flow, REASON_COUNTER), model.records_of(packet_flow, REASON_COUNTER));
    drain_and_check("counter test end");
  endtask

endmodule
