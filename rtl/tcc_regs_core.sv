module tcc_regs_core
  import tcc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_req,
  output logic        cfg_ack,
  input  logic        cfg_age_enable,
  input  logic [15:0] cfg_walk_interval,
  input  logic [31:0] cfg_age_threshold,
  input  logic [31:0] cfg_residence,
  input  logic        creg_req,
  output logic        creg_ack,
  input  logic [1:0]  creg_select,
  input  logic        creg_write,
  input  logic        creg_wdata,
  output logic [31:0] creg_rdata,
  input  logic        init_busy,
  input  logic        flush_busy,
  input  logic        update_accepted,
  input  logic        record_sent,
  output logic        ready,
  output logic        flush_request,
  output logic        age_enable,
  output logic [15:0] walk_interval,
  output logic [31:0] age_threshold,
  output logic [31:0] residence
);

  localparam logic [1:0] SELECT_STATUS = ADDR_STATUS[3:2];
  localparam logic [1:0] SELECT_FLUSH = ADDR_FLUSH[3:2];
  localparam logic [1:0] SELECT_UPDATES = ADDR_UPDATES[3:2];

  logic        cfg_req_s;
  logic        creg_req_s;
  logic        cfg_armed_q;
  logic        creg_armed_q;
  logic        cfg_take;
  logic        creg_take;
  logic        configured_q;
  logic        record_sent_q;
  logic [31:0] updates_q;
  logic [31:0] exports_q;
  logic [31:0] status;
  logic [31:0] read_value;

  tcc_sync #(.WIDTH(2)) u_sync (
    .clk(clk),
    .d  ({cfg_req, creg_req}),
    .q  ({cfg_req_s, creg_req_s})
  );

  // a request still high from before a core reset is not served: the side
  // waits to see it low first
  assign cfg_take = cfg_req_s & ~cfg_ack & cfg_armed_q;
  assign creg_take = creg_req_s & ~creg_ack & creg_armed_q;

  // configuration copy
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_armed_q <= 1'b0;
      cfg_ack <= 1'b0;
      configured_q <= 1'b0;
      age_enable <= CTRL_RESET[0];
      walk_interval <= WALK_INTERVAL_RESET[15:0];
      age_threshold <= AGE_THRESHOLD_RESET;
      residence <= RESIDENCE_RESET;
    end else begin
      if (!cfg_req_s)
        cfg_armed_q <= 1'b1;
      if (cfg_take)
        cfg_ack <= 1'b1;
      else if (!cfg_req_s)
        cfg_ack <= 1'b0;
      if (cfg_take) begin
        configured_q <= 1'b1;
        age_enable <= cfg_age_enable;
        walk_interval <= cfg_walk_interval;
        age_threshold <= cfg_age_threshold;
        residence <= cfg_residence;
      end
    end
  end

  // status and counters
  assign status = {29'd0, init_busy, flush_busy, ~init_busy & configured_q};

  always_comb begin
    case (creg_select)
      SELECT_STATUS:  read_value = status;
      SELECT_FLUSH:   read_value = '0;
      SELECT_UPDATES: read_value = updates_q;
      default:        read_value = exports_q;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
      record_sent_q <= 1'b0;
      updates_q <= '0;
      exports_q <= '0;
    end else begin
      ready <= ~init_busy & configured_q;
      record_sent_q <= record_sent;
      updates_q <= updates_q + 32'(update_accepted);
      exports_q <= exports_q + 32'(record_sent_q);
    end
  end

  // read data is not reset: the apb side may still be sampling it when a
  // core reset drops the acknowledge
  always_ff @(posedge clk) begin
    if (creg_take)
      creg_rdata <= read_value;
  end

  // core register access
  always_ff @(posedge clk) begin
    if (rst) begin
      creg_armed_q <= 1'b0;
      creg_ack <= 1'b0;
      flush_request <= 1'b0;
    end else begin
      if (!creg_req_s)
        creg_armed_q <= 1'b1;
      if (creg_take)
        creg_ack <= 1'b1;
      else if (!creg_req_s)
        creg_ack <= 1'b0;
      flush_request <= creg_take & creg_write & (creg_select == SELECT_FLUSH) & creg_wdata;
    end
  end

endmodule
