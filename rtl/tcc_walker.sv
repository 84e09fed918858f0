module tcc_walker
  import tcc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_mode,
  input  logic                 configured,
  input  logic                 age_enable,
  input  logic [15:0]          walk_interval,
  input  logic [31:0]          age_threshold,
  input  logic                 flush_request,
  input  logic [TIME_W-1:0]    tod_ns,
  input  logic [NUM_BANKS-1:0] credit_return,
  output logic [NUM_BANKS-1:0] walk_valid,
  output logic [1:0]           walk_op,
  output logic [SET_W-1:0]     walk_set,
  output logic [TIME_W-1:0]    walk_cutoff,
  output logic                 init_busy,
  output logic                 flush_busy
);

  localparam int CREDIT_W = $clog2(WQ_DEPTH + 1);
  localparam logic [CREDIT_W-1:0] CREDIT_FULL = CREDIT_W'(WQ_DEPTH);

  typedef enum logic [2:0] {
    INIT_CLEAR,
    INIT_WAIT,
    RUN,
    FLUSH_DRAIN,
    FLUSH_DRAIN_WAIT,
    FLUSH_SETS,
    FLUSH_WAIT
  } state_t;

  state_t               state_q;
  logic [SET_W-1:0]     pass_set_q;
  logic [NUM_BANKS-1:0] pass_pending_q;
  logic [NUM_BANKS-1:0] pass_issue;
  logic [NUM_BANKS-1:0] pass_left;
  logic                 pass_active;
  logic                 pass_step;
  logic                 pass_last;
  logic [1:0]           pass_op;

  logic                 age_run;
  logic [SET_W-1:0]     age_set_q;
  logic [NUM_BANKS-1:0] age_pending_q;
  logic [NUM_BANKS-1:0] age_issue;
  logic [NUM_BANKS-1:0] age_left;
  logic [15:0]          age_timer_q;
  logic [15:0]          age_reload;
  logic                 age_fire;

  logic [CREDIT_W-1:0]  credit_q [NUM_BANKS];
  logic [NUM_BANKS-1:0] has_credit;
  logic [NUM_BANKS-1:0] credit_full;
  logic                 all_credits;

  logic [NUM_BANKS-1:0] issue;
  logic [TIME_W-1:0]    tod_q;
  logic                 walk_clk;

  // walk credits
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_credit
    assign has_credit[b] = credit_q[b] != '0;
    assign credit_full[b] = credit_q[b] == CREDIT_FULL;

    always_ff @(posedge clk) begin
      if (rst)
        credit_q[b] <= CREDIT_FULL;
      else
        credit_q[b] <= credit_q[b] - CREDIT_W'(issue[b]) + CREDIT_W'(credit_return[b]);
    end
  end

  assign all_credits = &credit_full;

  // passes over all sets: store clear, flush, and the drain before a flush
  assign pass_active = (state_q == INIT_CLEAR) | (state_q == FLUSH_DRAIN) | (state_q == FLUSH_SETS);
  assign pass_issue = pass_active ? (pass_pending_q & has_credit) : '0;
  assign pass_left = pass_pending_q & ~pass_issue;
  assign pass_step = pass_active & (pass_left == '0);
  assign pass_last = (state_q == FLUSH_DRAIN) | (pass_set_q == '1);

  always_comb begin
    case (state_q)
      INIT_CLEAR:  pass_op = WALK_CLEAR;
      FLUSH_DRAIN: pass_op = WALK_DRAIN;
      default:     pass_op = WALK_FLUSH;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= INIT_CLEAR;
      pass_set_q <= '0;
      pass_pending_q <= '1;
    end else begin
      pass_pending_q <= pass_step ? '1 : pass_left;
      if (pass_step && state_q != FLUSH_DRAIN)
        pass_set_q <= pass_set_q + 1'b1;
      case (state_q)
        INIT_CLEAR: begin
          if (pass_step && pass_last)
            state_q <= INIT_WAIT;
        end
        INIT_WAIT: begin
          if (all_credits)
            state_q <= RUN;
        end
        RUN: begin
          if (flush_request)
            state_q <= FLUSH_DRAIN;
        end
        FLUSH_DRAIN: begin
          if (pass_step)
            state_q <= FLUSH_DRAIN_WAIT;
        end
        FLUSH_DRAIN_WAIT: begin
          if (all_credits)
            state_q <= FLUSH_SETS;
        end
        FLUSH_SETS: begin
          if (pass_step && pass_last)
            state_q <= FLUSH_WAIT;
        end
        FLUSH_WAIT: begin
          if (all_credits)
            state_q <= RUN;
        end
        default: state_q <= INIT_CLEAR;
      endcase
    end
  end

  assign init_busy = (state_q == INIT_CLEAR) | (state_q == INIT_WAIT);
  assign flush_busy = (state_q == FLUSH_DRAIN) | (state_q == FLUSH_DRAIN_WAIT) | (state_q == FLUSH_SETS) | (state_q == FLUSH_WAIT);

  // aging, paused outside normal operation
  assign age_run = (state_q == RUN) & configured;
  assign age_issue = age_run ? (age_pending_q & has_credit) : '0;
  assign age_left = age_pending_q & ~age_issue;
  assign age_fire = age_run & age_enable & (age_timer_q == '0) & (age_left == '0);
  assign age_reload = (walk_interval == '0) ? '0 : walk_interval - 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      age_pending_q <= '0;
      age_set_q <= '0;
      age_timer_q <= '0;
    end else begin
      age_pending_q <= age_fire ? '1 : age_left;
      if (age_pending_q != '0 && age_left == '0)
        age_set_q <= age_set_q + 1'b1;
      if (age_fire)
        age_timer_q <= age_reload;
      else if (age_run && age_enable && age_timer_q != '0)
        age_timer_q <= age_timer_q - 1'b1;
    end
  end

  // walk bus register
  assign issue = pass_issue | age_issue;

  always_ff @(posedge clk) begin
    tod_q <= tod_ns;
  end

  always_ff @(posedge clk) begin
    if (rst)
      walk_valid <= '0;
    else
      walk_valid <= issue;
  end

  tcc_clock_gate u_walk_cg (
    .clk        (clk),
    .enable     (|issue),
    .test_enable(test_mode),
    .gated_clk  (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    walk_op <= age_run ? WALK_AGE : pass_op;
    walk_set <= age_run ? age_set_q : pass_set_q;
    walk_cutoff <= tod_q - TIME_W'(age_threshold);
  end

endmodule
