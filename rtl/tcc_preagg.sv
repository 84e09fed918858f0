module tcc_preagg
  import tcc_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic [TIME_W-1:0] time_now,
  input  logic [31:0] residence,
  input  logic head_valid,
  input  bank_update_t head,
  output logic head_accept,
  input  logic flush_request,
  output logic flush_done,
  output logic drain_valid,
  output bank_drain_t drain,
  input  logic drain_taken
);

  localparam int INDEX_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  // entry state, gathered from the entries below
  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] counted;
  logic [DEPTH-1:0][TIME_W-1:0] oldest;
  logic [DEPTH-1:0][$bits(bank_drain_t)-1:0] entry_out;
  logic [DEPTH-1:0] match;
  logic [DEPTH-1:0] half;
  logic [DEPTH-1:0] three_quarter;
  logic [DEPTH-1:0][DEPTH-1:0] older;

  // entry controls
  logic [DEPTH-1:0] load;
  logic [DEPTH-1:0] alloc;
  logic [DEPTH-1:0] drain_now;

  logic hit;
  logic miss;
  logic [DEPTH-1:0] free;
  logic free_any;
  logic [DEPTH-1:0] free_first;
  logic [DEPTH-1:0] lru;
  logic [DEPTH-1:0] alloc_sel;
  bank_counts_t init;

  // drain choice
  logic drain_free;
  logic flush_active;
  logic [DEPTH-1:0] flush_mask;
  logic flush_any;
  logic flush_in_register;
  logic [DEPTH-1:0] half_ready;
  logic [DEPTH-1:0] residence_ready;
  logic [DEPTH-1:0] steady_sel;
  logic steady_any;
  logic evict;
  logic [DEPTH-1:0] drain_sel;
  logic [DEPTH-1:0] drain_steady;
  logic drain_load;
  logic stall_full;
  bank_drain_t drain_data;
  logic drain_clk;

  // residence scan
  logic [INDEX_W-1:0] scan_ptr;
  logic [INDEX_W-1:0] scan_index;
  logic scan_counted;
  logic [TIME_W-1:0] scan_oldest;
  logic [TIME_W-1:0] scan_age;
  logic [INDEX_W-1:0] age_index;
  logic age_counted;
  logic age_high;
  logic [31:0] age_low;
  logic [INDEX_W-1:0] expired_index;
  logic expired;
  logic [DEPTH-1:0] drained;
  logic scan_entry_counted;
  logic [TIME_W-1:0] scan_entry_oldest;

  function automatic logic [DEPTH-1:0] first_one(input logic [DEPTH-1:0] vector);
    first_one = vector & (~vector + 1'b1);
  endfunction

  function automatic logic bit_at(input logic [DEPTH-1:0] vector, input logic [INDEX_W-1:0] index);
    bit_at = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (index == INDEX_W'(i)) begin
        bit_at = vector[i];
      end
    end
  endfunction

  // first update of an entry
  always_comb begin
    init = '0;
    init.buckets[head.bucket] = BUF_BUCKET_W'(1);
    init.packets = BUF_PACKETS_W'(1);
    init.bytes = BUF_BYTES_W'(head.bytes);
    init.losses = BUF_LOSSES_W'(head.losses);
    init.peak = head.latency;
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic valid_q;
    logic counted_q;
    logic [KEY_W-1:0] key_q;
    bank_counts_t counts_q;
    logic [TIME_W-1:0] last_q;
    logic [TIME_W-1:0] oldest_q;
    bank_counts_t sum;
    logic past_half;
    logic past_three_quarter;
    logic accumulate;
    logic counts_clk;
    logic stamp_clk;

    assign match[i] = valid_q && (key_q == head.key);

    // own sums, so that the match only drives the load enable
    for (genvar b = 0; b < NUM_BUCKETS; b++) begin : g_bucket
      assign sum.buckets[b] = counts_q.buckets[b] + BUF_BUCKET_W'(head.bucket == BUCKET_W'(b));
    end
    assign sum.packets = counts_q.packets + 1'b1;
    assign sum.bytes = counts_q.bytes + BUF_BYTES_W'(head.bytes);
    assign sum.losses = counts_q.losses + BUF_LOSSES_W'(head.losses);
    assign sum.peak = (head.latency > counts_q.peak) ? head.latency : counts_q.peak;

    // range flags
    always_comb begin
      past_half = counts_q.packets[BUF_PACKETS_W-1];
      past_half = past_half || counts_q.bytes[BUF_BYTES_W-1];
      past_half = past_half || counts_q.losses[BUF_LOSSES_W-1];
      past_three_quarter = &counts_q.packets[BUF_PACKETS_W-1 -: 2];
      past_three_quarter = past_three_quarter || (&counts_q.bytes[BUF_BYTES_W-1 -: 2]);
      past_three_quarter = past_three_quarter || (&counts_q.losses[BUF_LOSSES_W-1 -: 2]);
      for (int b = 0; b < NUM_BUCKETS; b++) begin
        past_half = past_half || counts_q.buckets[b][BUF_BUCKET_W-1];
        past_three_quarter = past_three_quarter || (&counts_q.buckets[b][BUF_BUCKET_W-1 -: 2]);
      end
    end

    assign half[i] = past_half;
    assign three_quarter[i] = past_three_quarter;

    // only a hit on an entry that holds counts and does not drain now adds to
    // them, and the select takes the entry's own compare rather than the load,
    // which waits for every compare
    assign accumulate = match[i] && counted_q && !drain_steady[i];

    tcc_clock_gate u_counts_gate (
      .clk(clk),
      .enable(load[i] || drain_now[i]),
      .test_enable(test_mode),
      .gated_clk(counts_clk)
    );

    always_ff @(posedge counts_clk) begin
      if (accumulate) begin
        counts_q <= sum;
      end else begin
        counts_q <= load[i] ? init : '0;
      end
    end

    // a hit implies an equal key, so the key loads from the head on every update
    tcc_clock_gate u_stamp_gate (
      .clk(clk),
      .enable(load[i]),
      .test_enable(test_mode),
      .gated_clk(stamp_clk)
    );

    always_ff @(posedge stamp_clk) begin
      key_q <= head.key;
      last_q <= head.stamp;
      oldest_q <= accumulate ? oldest_q : head.stamp;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        counted_q <= 1'b0;
      end else begin
        valid_q <= valid_q || alloc[i];
        counted_q <= load[i] || (counted_q && !drain_now[i]);
      end
    end

    assign valid[i] = valid_q;
    assign counted[i] = counted_q;
    assign oldest[i] = oldest_q;
    assign entry_out[i] = {key_q, counts_q, last_q};
  end

  // least recently hit order, one bit per pair
  for (genvar i = 0; i < DEPTH; i++) begin : g_row
    for (genvar j = 0; j < DEPTH; j++) begin : g_col
      if (i < j) begin : g_pair
        logic older_q;

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            older_q <= 1'b1;
          end else if (load[i]) begin
            older_q <= 1'b0;
          end else if (load[j]) begin
            older_q <= 1'b1;
          end
        end

        assign older[i][j] = older_q;
        assign older[j][i] = !older_q;
      end else if (i == j) begin : g_self
        assign older[i][j] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      lru[i] = &older[i];
    end
  end

  // hit, miss and slot choice
  assign hit = |match;
  assign miss = head_valid && !hit;
  assign free = ~(valid & counted);
  assign free_any = |free;
  assign free_first = first_one(free);
  assign alloc_sel = free_any ? free_first : lru;

  // drains that do not depend on this cycle's lookup
  assign flush_any = flush_active && (|flush_mask);
  assign half_ready = half & valid & counted;
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      residence_ready[i] = expired && (expired_index == INDEX_W'(i)) && !drained[i] && valid[i] && counted[i];
    end
  end

  always_comb begin
    if (flush_any) begin
      steady_sel = first_one(flush_mask);
    end else if (|half_ready) begin
      steady_sel = first_one(half_ready);
    end else begin
      steady_sel = residence_ready;
    end
  end

  assign steady_any = flush_any || (|half_ready) || (|residence_ready);
  assign drain_free = !drain_valid || drain_taken;
  assign drain_steady = steady_sel & {DEPTH{drain_free}};

  // a miss with every entry holding counts evicts the least recently hit one
  assign evict = miss && !free_any && drain_free && !flush_any;
  assign drain_sel = evict ? lru : steady_sel;
  assign drain_load = drain_free && (evict || steady_any);

  // a hit past three quarters waits unless its entry drains in this cycle
  assign stall_full = |(match & three_quarter & ~drain_steady);
  assign head_accept = head_valid && (hit ? !stall_full : (free_any || evict));

  assign load = {DEPTH{head_accept}} & (hit ? match : alloc_sel);
  assign alloc = {DEPTH{head_accept && !hit}} & alloc_sel;
  assign drain_now = {DEPTH{drain_load}} & drain_sel;

  // drain register
  always_comb begin
    drain_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      drain_data = drain_data | (entry_out[i] & {$bits(bank_drain_t){drain_sel[i]}});
    end
  end

  tcc_clock_gate u_drain_gate (
    .clk(clk),
    .enable(drain_load),
    .test_enable(test_mode),
    .gated_clk(drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    drain <= drain_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= drain_load || (drain_valid && !drain_taken);
    end
  end

  // buffer flush, done once every entry counted at the start has reached the pipeline
  assign flush_done = flush_active && !(|flush_mask) && !flush_in_register;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_active <= 1'b0;
      flush_mask <= '0;
      flush_in_register <= 1'b0;
    end else begin
      if (flush_done) begin
        flush_active <= 1'b0;
      end else if (flush_request) begin
        flush_active <= 1'b1;
      end
      if (flush_active) begin
        flush_mask <= flush_mask & ~drain_now;
      end else if (flush_request) begin
        flush_mask <= valid & counted & ~drain_now;
      end
      if (drain_load) begin
        flush_in_register <= flush_any || (flush_request && !flush_active);
      end else if (drain_taken) begin
        flush_in_register <= 1'b0;
      end
    end
  end

  // residence scan, one entry per cycle, the age and its compare in separate stages
  assign scan_age = time_now - scan_oldest;

  // DEPTH need not be a power of two, so the scanned entry is decoded
  always_comb begin
    scan_entry_counted = 1'b0;
    scan_entry_oldest = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (scan_ptr == INDEX_W'(i)) begin
        scan_entry_counted = valid[i] && counted[i];
        scan_entry_oldest = oldest[i];
      end
    end
  end

  // an entry drained while its scan is in flight may hold a newer oldest time
  // by the end of the scan, so the scan drops it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_ptr <= '0;
      scan_counted <= 1'b0;
      age_counted <= 1'b0;
      expired <= 1'b0;
      drained <= '0;
    end else begin
      scan_ptr <= (scan_ptr == INDEX_W'(DEPTH - 1)) ? '0 : scan_ptr + 1'b1;
      scan_counted <= scan_entry_counted;
      age_counted <= scan_counted && !bit_at(drained, scan_index);
      expired <= age_counted && !bit_at(drained, age_index) && (age_high || (age_low >= residence));
      drained <= drain_now;
    end
  end

  always_ff @(posedge clk) begin
    scan_index <= scan_ptr;
    scan_oldest <= scan_entry_oldest;
    age_index <= scan_index;
    age_high <= |scan_age[TIME_W-1:32];
    age_low <= scan_age[31:0];
    expired_index <= age_index;
  end

endmodule
