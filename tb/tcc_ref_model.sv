`timescale 1ns/1ps

module tcc_ref_model
  import tcc_tb_pkg::*;
(
  input logic         core_clk,
  input logic         core_rst_n,
  input logic         upd_valid,
  input logic         upd_ready,
  input logic [63:0]  upd_signature,
  input logic [31:0]  upd_ingress_ts,
  input logic [31:0]  upd_egress_ts,
  input logic [15:0]  upd_bytes,
  input logic [7:0]   upd_losses,
  input logic [47:0]  tod_ns,
  input logic         exp_tvalid,
  input logic         exp_tready,
  input logic [255:0] exp_tdata,
  input logic         exp_tlast,
  input logic         apb_clk,
  input logic         apb_rst_n,
  input logic         apb_psel,
  input logic         apb_penable,
  input logic         apb_pwrite,
  input logic [11:0]  apb_paddr,
  input logic [31:0]  apb_pwdata,
  input logic [31:0]  apb_prdata,
  input logic         apb_pready,
  input logic         apb_pslverr
);

  // cycles of a domain's clock after the reset pin falls by which its ports must be closed
  localparam int RESET_SETTLE_CYCLES = 10;
  // the store clear alone takes one slot pair per set
  localparam int CLEAR_MIN_CYCLES = 2 * SETS;
  localparam int ERROR_PRINT_LIMIT = 40;
  localparam int READY_LIMIT_CYCLES = 1024;
  localparam int CORE_ACCESS_LIMIT_CYCLES = 32;
  localparam int APB_RESET_WAIT_CYCLES = 8;

  class flow_state;
    longint sent_bucket[8];
    longint sent_packets;
    longint sent_bytes;
    longint sent_losses;
    logic [23:0] sent_peak;
    logic [47:0] first_stamp;
    logic [47:0] last_stamp;
    longint exported_bucket[8];
    longint exported_packets;
    longint exported_bytes;
    longint exported_losses;
    logic [23:0] exported_peak;
    int records;
    int reason_records[4];
    logic [1:0] last_reason;
    logic [23:0] last_peak;
    longint last_packets;
    logic [47:0] last_record_seen;
    logic [47:0] last_export_time;

    function new();
      for (int i = 0; i < 8; i++) begin
        sent_bucket[i] = 0;
        exported_bucket[i] = 0;
      end
      sent_packets = 0;
      sent_bytes = 0;
      sent_losses = 0;
      sent_peak = '0;
      first_stamp = '0;
      last_stamp = '0;
      exported_packets = 0;
      exported_bytes = 0;
      exported_losses = 0;
      exported_peak = '0;
      records = 0;
      for (int i = 0; i < 4; i++) reason_records[i] = 0;
      last_reason = '0;
      last_peak = '0;
      last_packets = 0;
      last_record_seen = '0;
      last_export_time = '0;
    endfunction
  endclass

  int errors;
  longint core_cycle;
  flow_state flows[logic [63:0]];
  int set_flows[logic [9:0]];

  // core side counts since the end of the last core reset
  int unsigned accepted_updates;
  int unsigned exported_records;
  longint release_cycle;
  int core_reset_cycles;
  bit clear_pending;
  realtime core_fall_time;
  realtime core_rise_time;
  bit flush_requested;
  logic [47:0] last_export_time;
  bit export_time_valid;

  // export stream
  bit beat_second;
  logic [255:0] first_beat;
  bit hold_pending;
  logic [255:0] hold_data;
  bit hold_last;

  // measurement window opened by mark_window
  longint window_first_beat;
  longint window_last_beat;
  int window_records;
  int window_reason_records[4];

  // record log since the last clear_log
  logic [383:0] record_log[$];

  // register model
  logic [31:0] reg_ctrl;
  logic [31:0] reg_walk_interval;
  logic [31:0] reg_age_threshold;
  logic [31:0] reg_residence;
  logic [31:0] age_threshold_floor;
  bit age_enable_seen;
  int apb_reset_cycles;
  bit access_open;
  logic [11:0] access_addr;
  bit access_write;
  logic [31:0] access_wdata;
  realtime access_start_time;
  int unsigned access_updates_start;
  int unsigned access_exports_start;
  int access_wait_cycles;
  int apb_accesses;
  bit check_core_access_timing;
  bit verbose;
  int apb_cycles_since_reset;
  bit ready_seen_since_release;
  bit apb_reset_since_release;

  initial begin
    verbose = $test$plusargs("verbose");
    errors = 0;
    core_cycle = 0;
    accepted_updates = 0;
    exported_records = 0;
    release_cycle = 0;
    core_reset_cycles = 0;
    clear_pending = 1'b1;
    core_fall_time = 0;
    core_rise_time = 0;
    flush_requested = 1'b0;
    last_export_time = '0;
    export_time_valid = 1'b0;
    beat_second = 1'b0;
    first_beat = '0;
    hold_pending = 1'b0;
    hold_data = '0;
    hold_last = 1'b0;
    window_first_beat = -1;
    window_last_beat = -1;
    window_records = 0;
    for (int i = 0; i < 4; i++) window_reason_records[i] = 0;
    reg_ctrl = CTRL_DEFAULT;
    reg_walk_interval = WALK_INTERVAL_DEFAULT;
    reg_age_threshold = AGE_THRESHOLD_DEFAULT;
    reg_residence = RESIDENCE_DEFAULT;
    age_threshold_floor = AGE_THRESHOLD_DEFAULT;
    age_enable_seen = 1'b1;
    apb_reset_cycles = 0;
    access_open = 1'b0;
    access_addr = '0;
    access_write = 1'b0;
    access_wdata = '0;
    access_start_time = 0;
    access_updates_start = 0;
    access_exports_start = 0;
    access_wait_cycles = 0;
    apb_accesses = 0;
    check_core_access_timing = 1'b1;
    apb_cycles_since_reset = 0;
    ready_seen_since_release = 1'b0;
    apb_reset_since_release = 1'b0;
  end

  function void fail(string message);
    errors++;
    if (errors <= ERROR_PRINT_LIMIT) $display("ERROR %0t ns cycle %0d: %s", $realtime, core_cycle, message);
  endfunction

  // flow table

  function void forget_flows();
    flows.delete();
    set_flows.delete();
    accepted_updates = 0;
    exported_records = 0;
    flush_requested = 1'b0;
    export_time_valid = 1'b0;
  endfunction

  function void note_update();
    logic [31:0] latency;
    logic [2:0] bucket;
    logic [23:0] peak;
    flow_state flow;
    latency = upd_egress_ts - upd_ingress_ts;
    bucket = bucket_of(latency);
    peak = peak_of(latency);
    if (!flows.exists(upd_signature)) begin
      flow = new();
      flow.first_stamp = tod_ns;
      flows[upd_signature] = flow;
      if (set_flows.exists(upd_signature[9:0])) set_flows[upd_signature[9:0]] += 1;
      else set_flows[upd_signature[9:0]] = 1;
    end
    flow = flows[upd_signature];
    flow.sent_bucket[bucket] += 1;
    flow.sent_packets += 1;
    flow.sent_bytes += longint'(upd_bytes);
    flow.sent_losses += longint'(upd_losses);
    if (peak > flow.sent_peak) flow.sent_peak = peak;
    flow.last_stamp = tod_ns;
    accepted_updates++;
  endfunction

  function void check_record(logic [383:0] record, logic [127:0] upper);
    logic [63:0] signature;
    logic [255:0] fields;
    logic [47:0] export_time;
    logic [1:0] reason;
    longint bucket[8];
    longint bucket_sum;
    longint packets;
    longint bytes;
    longint losses;
    logic [23:0] peak;
    logic [47:0] last_seen;
    bit past_half;
    flow_state flow;
    string name;

    signature = record[63:0];
    fields = record[319:64];
    export_time = record[367:320];
    reason = record[369:368];
    name = $sformatf("record %016h reason %0d", signature, reason);
    if (verbose)
      $display("%0d: record %016h reason %0d packets %0d last seen %0d export time %0d", core_cycle, signature, reason,
               record[191:160], record[319:272], export_time);
    exported_records++;
    record_log.push_back(record);
    window_records++;
    window_reason_records[reason]++;

    if (upper != '0) fail({name, ": second beat bits 255:128 not zero"});
    if (record[383:370] != '0) fail({name, ": record bits 383:370 not zero"});

    bucket_sum = 0;
    past_half = 1'b0;
    for (int i = 0; i < 8; i++) begin
      bucket[i] = longint'(fields[12*i +: 12]);
      bucket_sum += bucket[i];
      if (bucket[i] >= STORE_BUCKET_HALF) past_half = 1'b1;
    end
    packets = longint'(fields[127:96]);
    bytes = longint'(fields[167:128]);
    losses = longint'(fields[183:168]);
    peak = fields[207:184];
    last_seen = fields[255:208];
    if (packets >= STORE_PACKETS_HALF || bytes >= STORE_BYTES_HALF || losses >= STORE_LOSSES_HALF) past_half = 1'b1;

    if (bucket_sum != packets) fail($sformatf("%s: bucket counts add to %0d, packets %0d", name, bucket_sum, packets));
    if (packets == 0 && (bytes != 0 || losses != 0 || peak != 0))
      fail($sformatf("%s: empty record with bytes %0d losses %0d peak %0d", name, bytes, losses, peak));
    if (bytes > packets * 65535) fail($sformatf("%s: bytes %0d exceed %0d packets", name, bytes, packets));
    if (losses > packets * 255) fail($sformatf("%s: losses %0d exceed %0d packets", name, losses, packets));
    if (past_half != (reason == REASON_COUNTER))
      fail($sformatf("%s: counter past half range %0d, reason %0d", name, past_half, reason));

    if (export_time_valid && time_before(export_time, last_export_time))
      fail($sformatf("%s: export time %0d before the previous record's %0d", name, export_time, last_export_time));
    last_export_time = export_time;
    export_time_valid = 1'b1;
    if (time_before(tod_ns, export_time)) fail($sformatf("%s: export time %0d after time of day %0d", name, export_time, tod_ns));
    if (time_before(export_time, last_seen)) fail($sformatf("%s: export time %0d before last seen %0d", name, export_time, last_seen));

    if (!flows.exists(signature)) begin
      fail($sformatf("%s: no update of this flow was accepted since the last core reset", name));
      return;
    end
    flow = flows[signature];
    if (flow.records > 0 && time_before(last_seen, flow.last_record_seen))
      fail($sformatf("%s: last seen %0d before the flow's previous record's %0d", name, last_seen, flow.last_record_seen));
    flow.last_record_seen = last_seen;
    flow.last_export_time = export_time;
    flow.records++;
    flow.reason_records[reason]++;
    flow.last_reason = reason;
    flow.last_peak = peak;
    flow.last_packets = packets;
    for (int i = 0; i < 8; i++) begin
      flow.exported_bucket[i] += bucket[i];
      if (flow.exported_bucket[i] > flow.sent_bucket[i])
        fail($sformatf("%s: bucket %0d exported %0d of %0d sent", name, i, flow.exported_bucket[i], flow.sent_bucket[i]));
    end
    flow.exported_packets += packets;
    flow.exported_bytes += bytes;
    flow.exported_losses += losses;
    if (flow.exported_packets > flow.sent_packets)
      fail($sformatf("%s: packets exported %0d of %0d sent", name, flow.exported_packets, flow.sent_packets));
    if (flow.exported_bytes > flow.sent_bytes)
      fail($sformatf("%s: bytes exported %0d of %0d sent", name, flow.exported_bytes, flow.sent_bytes));
    if (flow.exported_losses > flow.sent_losses)
      fail($sformatf("%s: losses exported %0d of %0d sent", name, flow.exported_losses, flow.sent_losses));
    if (peak > flow.sent_peak) fail($sformatf("%s: peak %06h above the largest sent %06h", name, peak, flow.sent_peak));
    if (peak > flow.exported_peak) flow.exported_peak = peak;

    if (time_before(last_seen, flow.first_stamp) || time_before(flow.last_stamp, last_seen))
      fail($sformatf("%s: last seen %0d outside the flow's update times %0d..%0d", name, last_seen, flow.first_stamp, flow.last_stamp));
    if (packets > 0 && flow.exported_packets == flow.sent_packets && last_seen != flow.last_stamp)
      fail($sformatf("%s: last seen %0d, last update stamped %0d", name, last_seen, flow.last_stamp));

    case (reason)
      REASON_EVICTED: begin
        if (!set_flows.exists(signature[9:0]) || set_flows[signature[9:0]] < 3)
          fail({name, ": evicted from a set that never held three flows"});
      end
      REASON_AGED: begin
        if (!age_enable_seen) fail({name, ": aged while aging was disabled"});
        if (export_time - last_seen <= 48'(age_threshold_floor))
          fail($sformatf("%s: aged %0d ns after its last update, threshold %0d", name, export_time - last_seen, age_threshold_floor));
      end
      REASON_FLUSHED: begin
        if (!flush_requested) fail({name, ": flushed with no flush requested"});
      end
      default: ;
    endcase
  endfunction

  // core clock monitor

  always @(posedge core_clk) begin
    core_cycle++;
    if (!core_rst_n) begin
      core_reset_cycles++;
      if (core_reset_cycles > RESET_SETTLE_CYCLES) begin
        if (upd_ready) fail("upd_ready high during core reset");
        if (exp_tvalid) fail("exp_tvalid high during core reset");
      end
      clear_pending = 1'b1;
      beat_second = 1'b0;
      hold_pending = 1'b0;
    end else begin
      core_reset_cycles = 0;
      if (clear_pending) begin
        clear_pending = 1'b0;
        forget_flows();
        release_cycle = core_cycle;
        ready_seen_since_release = 1'b0;
        apb_reset_since_release = 1'b0;
      end
      if (!apb_rst_n) apb_reset_since_release = 1'b1;
      if (upd_ready) ready_seen_since_release = 1'b1;
      if (upd_ready && core_cycle - release_cycle < CLEAR_MIN_CYCLES)
        fail("upd_ready high before the store clear can have finished");
      if (core_cycle - release_cycle == READY_LIMIT_CYCLES && !ready_seen_since_release && !apb_reset_since_release)
        fail($sformatf("upd_ready not high within %0d cycles of the end of core reset", READY_LIMIT_CYCLES));
      if (upd_valid && upd_ready) note_update();

      if (hold_pending && (!exp_tvalid || exp_tdata != hold_data || exp_tlast != hold_last))
        fail("export beat changed or withdrawn before it was accepted");
      hold_pending = exp_tvalid && !exp_tready;
      hold_data = exp_tdata;
      hold_last = exp_tlast;
      if (exp_tvalid && exp_tready) begin
        if (window_first_beat < 0) window_first_beat = core_cycle;
        window_last_beat = core_cycle;
        if (!beat_second) begin
          if (exp_tlast) fail("first beat of a record has exp_tlast high");
          first_beat = exp_tdata;
          beat_second = 1'b1;
        end else begin
          if (!exp_tlast) fail("second beat of a record has exp_tlast low");
          check_record({exp_tdata[127:0], first_beat}, exp_tdata[255:128]);
          beat_second = 1'b0;
        end
      end
    end
  end

  always @(negedge core_rst_n) core_fall_time = $realtime;
  always @(posedge core_rst_n) core_rise_time = $realtime;

  // register model

  function bit core_register(logic [11:0] addr);
    return addr == ADDR_STATUS || addr == ADDR_FLUSH || addr == ADDR_UPDATES || addr == ADDR_EXPORTS;
  endfunction

  function bit config_register(logic [11:0] addr);
    return addr == ADDR_CTRL || addr == ADDR_WALK_INTERVAL || addr == ADDR_AGE_THRESHOLD || addr == ADDR_RESIDENCE;
  endfunction

  function bit mapped(logic [11:0] addr);
    return core_register(addr) || addr == ADDR_ID || addr == ADDR_CTRL || addr == ADDR_WALK_INTERVAL ||
           addr == ADDR_AGE_THRESHOLD || addr == ADDR_RESIDENCE;
  endfunction

  function void restore_defaults();
    reg_ctrl = CTRL_DEFAULT;
    reg_walk_interval = WALK_INTERVAL_DEFAULT;
    reg_age_threshold = AGE_THRESHOLD_DEFAULT;
    reg_residence = RESIDENCE_DEFAULT;
    if (AGE_THRESHOLD_DEFAULT < age_threshold_floor) age_threshold_floor = AGE_THRESHOLD_DEFAULT;
    age_enable_seen = 1'b1;
  endfunction

  function void rebase_aging();
    age_threshold_floor = reg_age_threshold;
    age_enable_seen = reg_ctrl[0];
  endfunction

  function void check_config_read(string name, logic [31:0] value, logic [31:0] mask);
    if (apb_pslverr) fail($sformatf("APB read of %s: pslverr", name));
    if ((apb_prdata & mask) != (value & mask))
      fail($sformatf("APB read of %s: %08h, expected %08h", name, apb_prdata & mask, value & mask));
  endfunction

  function void check_count(string name, int unsigned start_count, int unsigned end_count, int slack);
    int unsigned behind;
    int unsigned window;
    behind = end_count - apb_prdata;
    window = end_count - start_count + slack;
    if (behind > window)
      fail($sformatf("APB read of %s: %0d, expected %0d..%0d", name, apb_prdata, start_count - slack, end_count));
  endfunction

  function void complete_access();
    bit in_reset_throughout;
    bit clear_of_reset;
    bit core_settled;
    apb_accesses++;
    if (access_write && apb_prdata != '0) fail($sformatf("APB write of %03h: read data %08h", access_addr, apb_prdata));
    core_settled = core_rst_n && core_rise_time <= access_start_time - 300.0 && core_fall_time < core_rise_time;
    if ((!mapped(access_addr) || (!access_write && !core_register(access_addr))) && access_wait_cycles != 0 &&
        apb_cycles_since_reset > APB_RESET_WAIT_CYCLES + access_wait_cycles + 2)
      fail($sformatf("APB access to %03h: %0d wait states", access_addr, access_wait_cycles));
    if (access_write && config_register(access_addr) && core_settled && access_wait_cycles > CORE_ACCESS_LIMIT_CYCLES)
      fail($sformatf("APB write of %03h: %0d wait states", access_addr, access_wait_cycles));
    if (!mapped(access_addr)) begin
      if (!apb_pslverr) fail($sformatf("APB access to unmapped %03h: no pslverr", access_addr));
      if (!access_write && apb_prdata != '0) fail($sformatf("APB read of unmapped %03h: data %08h", access_addr, apb_prdata));
      return;
    end

    if (core_register(access_addr)) begin
      in_reset_throughout = !core_rst_n && core_fall_time <= access_start_time - 100.0;
      clear_of_reset = core_rst_n && core_rise_time <= access_start_time - 300.0 && core_fall_time < core_rise_time;
      if (check_core_access_timing && in_reset_throughout && !apb_pslverr)
        fail($sformatf("APB access to core register %03h during core reset: no pslverr", access_addr));
      if (check_core_access_timing && clear_of_reset && apb_pslverr)
        fail($sformatf("APB access to core register %03h out of reset: pslverr", access_addr));
      if (clear_of_reset && access_wait_cycles + 2 > CORE_ACCESS_LIMIT_CYCLES)
        fail($sformatf("APB access to core register %03h took %0d cycles", access_addr, access_wait_cycles + 2));
      if (apb_pslverr) begin
        if (!access_write && apb_prdata != '0) fail($sformatf("APB read of %03h with pslverr: data %08h", access_addr, apb_prdata));
        return;
      end
      if (access_write) begin
        if (access_addr == ADDR_FLUSH && access_wdata[0]) flush_requested = 1'b1;
        return;
      end
      case (access_addr)
        ADDR_STATUS: begin
          if (apb_prdata[31:3] != '0) fail($sformatf("STATUS %08h: reserved bits set", apb_prdata));
          if (apb_prdata[STATUS_READY] && apb_prdata[STATUS_INIT_BUSY]) fail($sformatf("STATUS %08h: ready while init busy", apb_prdata));
        end
        ADDR_FLUSH: if (apb_prdata != '0) fail($sformatf("FLUSH read %08h", apb_prdata));
        ADDR_UPDATES: if (clear_of_reset) check_count("UPDATES", access_updates_start, accepted_updates, 4);
        ADDR_EXPORTS: if (clear_of_reset) check_count("EXPORTS", access_exports_start, exported_records, 2);
        default: ;
      endcase
      return;
    end

    if (access_write) begin
      if (apb_pslverr) fail($sformatf("APB write of %03h: pslverr", access_addr));
      case (access_addr)
        ADDR_CTRL: begin
          reg_ctrl = access_wdata & CTRL_MASK;
          if (reg_ctrl[0]) age_enable_seen = 1'b1;
        end
        ADDR_WALK_INTERVAL: reg_walk_interval = access_wdata & WALK_INTERVAL_MASK;
        ADDR_AGE_THRESHOLD: begin
          reg_age_threshold = access_wdata;
          if (access_wdata < age_threshold_floor) age_threshold_floor = access_wdata;
        end
        ADDR_RESIDENCE: reg_residence = access_wdata;
        default: ;
      endcase
      return;
    end

    case (access_addr)
      ADDR_ID: check_config_read("ID", ID_VALUE, 32'hFFFF_FFFF);
      ADDR_CTRL: check_config_read("CTRL", reg_ctrl, 32'hFFFF_FFFF);
      ADDR_WALK_INTERVAL: check_config_read("WALK_INTERVAL", reg_walk_interval, 32'hFFFF_FFFF);
      ADDR_AGE_THRESHOLD: check_config_read("AGE_THRESHOLD", reg_age_threshold, 32'hFFFF_FFFF);
      ADDR_RESIDENCE: check_config_read("RESIDENCE", reg_residence, 32'hFFFF_FFFF);
      default: ;
    endcase
  endfunction

  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_reset_cycles++;
      if (apb_reset_cycles > RESET_SETTLE_CYCLES / 2 && apb_pready) fail("apb_pready high during APB reset");
      restore_defaults();
      access_open = 1'b0;
      apb_cycles_since_reset = 0;
    end else begin
      apb_reset_cycles = 0;
      if (apb_cycles_since_reset < 1000000) apb_cycles_since_reset++;
      if (apb_psel && !apb_penable) begin
        if (access_open) fail("APB setup phase while an access is open");
        access_open = 1'b1;
        access_addr = apb_paddr;
        access_write = apb_pwrite;
        access_wdata = apb_pwdata;
        access_start_time = $realtime;
        access_updates_start = accepted_updates;
        access_exports_start = exported_records;
        access_wait_cycles = 0;
        if (apb_pwrite && apb_paddr == ADDR_FLUSH && apb_pwdata[0]) flush_requested = 1'b1;
      end else if (apb_psel && apb_penable) begin
        if (!access_open) fail("APB access phase without a setup phase");
        if (apb_pready) begin
          complete_access();
          access_open = 1'b0;
        end else begin
          access_wait_cycles++;
          if (access_wait_cycles == 1000) fail($sformatf("APB access to %03h not complete after 1000 cycles", access_addr));
        end
      end
    end
  end

  // queries for the directed tests

  function longint sent_packets(logic [63:0] signature);
    if (!flows.exists(signature)) return 0;
    return flows[signature].sent_packets;
  endfunction

  function longint exported_packets(logic [63:0] signature);
    if (!flows.exists(signature)) return 0;
    return flows[signature].exported_packets;
  endfunction

  function int records_of(logic [63:0] signature, int reason);
    if (!flows.exists(signature)) return 0;
    if (reason < 0) return flows[signature].records;
    return flows[signature].reason_records[reason];
  endfunction

  function logic [47:0] flow_last_stamp(logic [63:0] signature);
    if (!flows.exists(signature)) return '0;
    return flows[signature].last_stamp;
  endfunction

  function logic [47:0] flow_export_time(logic [63:0] signature);
    if (!flows.exists(signature)) return '0;
    return flows[signature].last_export_time;
  endfunction

  function logic [23:0] exported_peak(logic [63:0] signature);
    if (!flows.exists(signature)) return '0;
    return flows[signature].exported_peak;
  endfunction

  function int flow_count();
    return flows.num();
  endfunction

  function longint outstanding_packets();
    longint total;
    total = 0;
    foreach (flows[signature]) total += flows[signature].sent_packets - flows[signature].exported_packets;
    return total;
  endfunction

  function void mark_window();
    window_first_beat = -1;
    window_last_beat = -1;
    window_records = 0;
    for (int i = 0; i < 4; i++) window_reason_records[i] = 0;
  endfunction

  function void clear_log();
    record_log.delete();
  endfunction

  // every accepted count must have left in exactly one record
  function void check_all_exported(string when);
    int bad;
    bad = 0;
    foreach (flows[signature]) begin
      flow_state flow;
      bit same;
      flow = flows[signature];
      same = flow.exported_packets == flow.sent_packets && flow.exported_bytes == flow.sent_bytes &&
             flow.exported_losses == flow.sent_losses && flow.exported_peak == flow.sent_peak;
      for (int i = 0; i < 8; i++) same &= flow.exported_bucket[i] == flow.sent_bucket[i];
      if (!same) begin
        bad++;
        if (bad <= 10)
          fail($sformatf("%s: flow %016h sent %0d packets %0d bytes %0d losses peak %06h, exported %0d packets %0d bytes %0d losses peak %06h in %0d records",
                         when, signature, flow.sent_packets, flow.sent_bytes, flow.sent_losses, flow.sent_peak,
                         flow.exported_packets, flow.exported_bytes, flow.exported_losses, flow.exported_peak, flow.records));
      end
    end
    if (bad > 10) fail($sformatf("%s: %0d flows in all not conserved", when, bad));
    if (beat_second) fail($sformatf("%s: a first beat waits for its second", when));
  endfunction

endmodule
