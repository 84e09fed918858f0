module tcc_rmw
  import tcc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic [AGE_W-1:0] now_age,
  input  logic drain_valid,
  input  bank_drain_t drain,
  output logic drain_taken,
  input  logic walk_valid,
  input  logic [1:0] walk_op,
  input  logic [SET_W-1:0] walk_set,
  input  logic [TIME_W-1:0] walk_cutoff,
  output logic walk_taken,
  output logic export_push,
  output bank_export_t export_data,
  input  logic export_sent,
  output logic [SET_W-1:0] mem_addr,
  output logic [1:0] tag_ce,
  output logic [1:0] tag_we,
  output logic [TAGWORD_W-1:0] tag_wdata,
  input  logic [1:0][TAGWORD_W-1:0] tag_rdata,
  output logic [1:0] rec_ce,
  output logic [1:0] rec_we,
  output logic [REC_W-1:0] rec_wdata,
  input  logic [1:0][REC_W-1:0] rec_rdata
);

  localparam int ROOM_W = $clog2(EQ_DEPTH + 1);
  localparam int STARVE_W = $clog2(WALK_STARVE_LIMIT + 1);

  // issue
  logic issue_slot;
  logic [ROOM_W-1:0] room;
  logic [STARVE_W-1:0] starve;
  logic walk_ready;
  logic [ROOM_W-1:0] walk_need;
  logic starved;
  logic drain_fits;
  logic walk_fits;
  logic issue_drain;
  logic issue_walk;
  logic [ROOM_W-1:0] room_taken;
  logic [ROOM_W-1:0] room_returned;
  logic drain_unused;

  // cycle 0, address to the macros
  logic c0_valid;
  logic c0_drain;
  logic c0_read;
  logic [1:0] c0_op;
  logic [SET_W-1:0] c0_set;

  // cycle 1, read data and tag compare
  logic c1_valid;
  logic c1_drain;
  logic [1:0] c1_op;
  logic [SET_W-1:0] c1_set;
  bank_drain_t payload;
  logic payload_clk;
  logic bypass_set;
  logic [1:0][TAGWORD_W-1:0] tag_in;
  logic [1:0][REC_W-1:0] rec_in;
  logic [1:0] hit_in;

  // cycle 2, merge and victim
  logic c2_valid;
  logic c2_drain;
  logic [1:0] c2_op;
  logic [SET_W-1:0] c2_set;
  logic [1:0][TAGWORD_W-1:0] read_tag;
  logic [1:0][REC_W-1:0] read_rec;
  logic [1:0] read_hit;
  logic read_clk;
  bank_tag_word_t [1:0] tag_word;
  bank_record_t [1:0] record;
  logic any_hit;
  logic evict;
  logic victim;
  logic way;
  logic [1:0][AGE_W-1:0] age_distance;
  bank_store_counts_t base;
  bank_record_t merged;
  logic counter_full;
  logic [1:0][TIME_W-1:0] cutoff_distance;
  logic [1:0] walk_export;
  bank_tag_word_t next_tag;
  bank_record_t next_rec;
  logic [1:0] next_tag_we;
  logic [1:0] next_rec_we;
  logic next_export;
  logic next_from_write;
  logic next_second;
  logic [REASON_W-1:0] next_reason;
  logic [ROOM_W-1:0] next_returned;

  // cycle 3 write-back and first export, cycle 4 second export of a walk op
  logic [1:0] write_tag_we;
  logic [1:0] write_rec_we;
  logic [SET_W-1:0] write_set;
  logic [TAGWORD_W-1:0] write_tag;
  logic [REC_W-1:0] write_rec;
  logic write_restart;
  logic [REC_W-1:0] write_data;
  logic write_clk;
  logic c3_drain;
  logic c3_export;
  logic c3_second;
  logic c4_export;
  logic export_from_write;
  logic export_way;
  logic export_write;
  logic [REASON_W-1:0] export_reason;

  // issue, drains first, a walk op after WALK_STARVE_LIMIT drains passed it
  assign walk_ready = walk_valid && (walk_op != WALK_DRAIN);
  assign walk_need = ((walk_op == WALK_AGE) || (walk_op == WALK_FLUSH)) ? ROOM_W'(2) : '0;
  assign starved = (starve >= STARVE_W'(WALK_STARVE_LIMIT));
  assign drain_fits = drain_valid && (room != '0);
  assign walk_fits = walk_ready && (room >= walk_need);
  assign issue_walk = issue_slot && walk_fits && (starved || !drain_valid || (!drain_fits && (walk_need == '0)));
  assign issue_drain = issue_slot && drain_fits && !(starved && walk_ready);

  always_comb begin
    room_taken = '0;
    if (issue_drain) begin
      room_taken = ROOM_W'(1);
    end else if (issue_walk) begin
      room_taken = walk_need;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_slot <= 1'b1;
      room <= ROOM_W'(EQ_DEPTH);
      starve <= '0;
    end else begin
      issue_slot <= !issue_slot;
      room <= room - room_taken + room_returned + ROOM_W'(drain_unused) + ROOM_W'(export_sent);
      if (issue_walk) begin
        starve <= '0;
      end else if (issue_drain && walk_ready && !starved) begin
        starve <= starve + 1'b1;
      end
    end
  end

  // cycle 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c0_valid <= 1'b0;
      c0_read <= 1'b0;
    end else begin
      c0_valid <= issue_drain || issue_walk;
      c0_read <= issue_drain || (issue_walk && (walk_op != WALK_CLEAR));
    end
  end

  always_ff @(posedge clk) begin
    c0_drain <= issue_drain;
    c0_op <= walk_op;
    c0_set <= issue_drain ? drain.key[SET_W-1:0] : walk_set;
  end

  // the drain register and the walk queue head are released at the end of cycle 0
  assign drain_taken = c0_valid && c0_drain;
  assign walk_taken = c0_valid && !c0_drain;

  // cycle 1
  tcc_clock_gate u_payload_gate (
    .clk(clk),
    .enable(c0_valid),
    .test_enable(test_mode),
    .gated_clk(payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    payload.key <= drain.key;
    payload.counts <= drain.counts;
    payload.last_seen <= c0_drain ? drain.last_seen : walk_cutoff;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
    end else begin
      c1_valid <= c0_valid;
    end
  end

  always_ff @(posedge clk) begin
    c1_drain <= c0_drain;
    c1_op <= c0_op;
    c1_set <= c0_set;
  end

  // same-set bypass: the operation ahead writes its set in this cycle, after this read
  always_ff @(posedge clk) begin
    bypass_set <= (c0_set == c2_set);
  end

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      tag_in[w] = (bypass_set && write_tag_we[w]) ? write_tag : tag_rdata[w];
      rec_in[w] = (bypass_set && write_rec_we[w]) ? write_data : rec_rdata[w];
      hit_in[w] = tag_in[w][TAGWORD_VALID] && (tag_in[w][TAG_W-1:0] == payload.key[KEY_W-1:SET_W]);
    end
  end

  tcc_clock_gate u_read_gate (
    .clk(clk),
    .enable(c1_valid),
    .test_enable(test_mode),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_tag <= tag_in;
    read_rec <= rec_in;
    read_hit <= hit_in;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c2_valid <= 1'b0;
    end else begin
      c2_valid <= c1_valid;
    end
  end

  always_ff @(posedge clk) begin
    c2_drain <= c1_drain;
    c2_op <= c1_op;
    c2_set <= c1_set;
  end

  // cycle 2, way choice
  assign tag_word = read_tag;
  assign record = read_rec;
  assign any_hit = |read_hit;
  assign evict = !any_hit && tag_word[0].valid && tag_word[1].valid;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      age_distance[w] = now_age - tag_word[w].age;
    end
  end

  assign victim = (age_distance[1] > age_distance[0]);

  always_comb begin
    if (any_hit) begin
      way = !read_hit[0];
    end else if (!tag_word[0].valid) begin
      way = 1'b0;
    end else if (!tag_word[1].valid) begin
      way = 1'b1;
    end else begin
      way = victim;
    end
  end

  // cycle 2, merge, a new flow adds to zero
  always_comb begin
    base = '0;
    for (int w = 0; w < 2; w++) begin
      base = base | (record[w][REC_LAST_LSB-1:0] & {REC_LAST_LSB{read_hit[w]}});
    end
  end

  always_comb begin
    for (int b = 0; b < NUM_BUCKETS; b++) begin
      merged.buckets[b] = base.buckets[b] + REC_BUCKET_W'(payload.counts.buckets[b]);
    end
    merged.packets = base.packets + REC_PACKETS_W'(payload.counts.packets);
    merged.bytes = base.bytes + REC_BYTES_W'(payload.counts.bytes);
    merged.losses = base.losses + REC_LOSSES_W'(payload.counts.losses);
    merged.peak = (payload.counts.peak > base.peak) ? payload.counts.peak : base.peak;
    merged.last_seen = payload.last_seen;
  end

  always_comb begin
    counter_full = merged.packets[REC_PACKETS_W-1];
    counter_full = counter_full || merged.bytes[REC_BYTES_W-1];
    counter_full = counter_full || merged.losses[REC_LOSSES_W-1];
    for (int b = 0; b < NUM_BUCKETS; b++) begin
      counter_full = counter_full || merged.buckets[b][REC_BUCKET_W-1];
    end
  end

  // cycle 2, aging and flush
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      cutoff_distance[w] = payload.last_seen - record[w].last_seen;
      walk_export[w] = tag_word[w].valid;
      if (c2_op == WALK_AGE) begin
        walk_export[w] = walk_export[w] && (cutoff_distance[w] != '0) && !cutoff_distance[w][TIME_W-1];
      end
    end
  end

  // cycle 2, writes and exports for the next two cycles
  always_comb begin
    next_tag.age = payload.last_seen[AGE_TIME_LSB +: AGE_W];
    next_tag.valid = 1'b1;
    next_tag.tag = payload.key[KEY_W-1:SET_W];
    next_rec = merged;
    next_tag_we = '0;
    next_rec_we = '0;
    next_export = 1'b0;
    next_from_write = 1'b0;
    next_second = 1'b0;
    next_reason = REASON_EVICTED;
    next_returned = '0;
    if (c2_valid && c2_drain) begin
      next_tag_we[way] = 1'b1;
      next_rec_we[way] = 1'b1;
      next_export = evict || counter_full;
      next_from_write = !evict;
      next_reason = evict ? REASON_EVICTED : REASON_COUNTER;
    end else if (c2_valid && (c2_op == WALK_CLEAR)) begin
      next_tag = '0;
      next_tag_we = 2'b11;
    end else if (c2_valid) begin
      // way 1 leaves from the write register one cycle after way 0, so its tag and record ride there
      next_tag = tag_word[1];
      next_tag.valid = 1'b0;
      next_rec = record[1];
      next_tag_we = walk_export;
      next_export = walk_export[0];
      next_second = walk_export[1];
      next_reason = (c2_op == WALK_AGE) ? REASON_AGED : REASON_FLUSHED;
      next_returned = ROOM_W'(2) - ROOM_W'(walk_export[0]) - ROOM_W'(walk_export[1]);
    end
  end

  // cycle 3
  tcc_clock_gate u_write_gate (
    .clk(clk),
    .enable(c2_valid),
    .test_enable(test_mode),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_set <= c2_set;
    write_tag <= next_tag;
    write_rec <= next_rec;
    write_restart <= counter_full;
    export_from_write <= next_from_write;
    export_way <= way && c2_drain;
    export_reason <= next_reason;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_tag_we <= '0;
      write_rec_we <= '0;
      c3_export <= 1'b0;
      c3_second <= 1'b0;
      c4_export <= 1'b0;
      room_returned <= '0;
      c3_drain <= 1'b0;
    end else begin
      write_tag_we <= next_tag_we;
      write_rec_we <= next_rec_we;
      c3_export <= next_export;
      c3_second <= next_second;
      c4_export <= c3_second;
      room_returned <= next_returned;
      c3_drain <= c2_valid && c2_drain;
    end
  end

  // a counter export writes the record back with zero counters and peak
  always_comb begin
    write_data = write_rec;
    write_data[REC_LAST_LSB-1:0] = write_rec[REC_LAST_LSB-1:0] & {REC_LAST_LSB{!write_restart}};
  end

  // macros, reads and writes fall on opposite parities
  assign mem_addr = c0_read ? c0_set : write_set;
  assign tag_ce = {2{c0_read}} | write_tag_we;
  assign tag_we = write_tag_we;
  assign tag_wdata = write_tag;
  assign rec_ce = {2{c0_read}} | write_rec_we;
  assign rec_we = write_rec_we;
  assign rec_wdata = write_data;

  // exports, from the read register while it still holds this operation, else from the write register
  assign export_push = c3_export || c4_export;
  assign drain_unused = c3_drain && !c3_export;
  assign export_write = c4_export || export_from_write;

  always_comb begin
    if (export_write) begin
      export_data.key = {write_tag[TAG_W-1:0], write_set};
      export_data.record = write_rec;
    end else begin
      export_data.key = {tag_word[export_way].tag, write_set};
      export_data.record = record[export_way];
    end
    export_data.reason = export_reason;
  end

endmodule
