module tcc_export_fifo
  import tcc_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_next,
  input  logic             test_mode,
  input  logic             in_valid,
  input  logic [EXP_W-1:0] in_data,
  output logic             in_take,
  output logic             exp_tvalid,
  input  logic             exp_tready,
  output logic [255:0]     exp_tdata,
  output logic             exp_tlast,
  output logic             record_sent
);

  localparam int LO_W = 256;
  localparam int HI_W = EXP_W - LO_W;
  localparam int DEPTH = 256;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [7:0]         wr_ptr_q;
  logic [7:0]         rd_ptr_q;
  logic [COUNT_W-1:0] count_q;
  logic               empty_q;
  logic               full_q;
  logic [1:0]         held_q;
  logic               read_now;
  logic               write_now;
  logic               ram_ce;
  logic [7:0]         ram_addr;
  logic [LO_W-1:0]    ram_lo_rdata;
  logic [HI_W-1:0]    ram_hi_rdata;
  logic               rdata_valid_q;

  logic               land_valid_q;
  logic [LO_W-1:0]    land_lo_q;
  logic [HI_W-1:0]    land_hi_q;
  logic [HI_W-1:0]    second_q;
  logic               beat_done;
  logic               out_free;
  logic               load_first;
  logic               load_second;
  logic               first_from_land;
  logic               land_load;
  logic               land_clk;
  logic               second_clk;
  logic               data_clk;

  // macro schedule: a read whenever an output place is free, writes in the other cycles
  assign read_now = ~empty_q & (held_q != 2'd2);
  assign write_now = in_valid & ~read_now & ~full_q;
  assign in_take = write_now;
  assign ram_ce = read_now | write_now;
  assign ram_addr = read_now ? rd_ptr_q : wr_ptr_q;

  tcc_sram_256x256 u_fifo_lo (
    .clk  (clk),
    .ce   (ram_ce),
    .we   (write_now),
    .addr (ram_addr),
    .wdata(in_data[LO_W-1:0]),
    .rdata(ram_lo_rdata)
  );

  tcc_sram_256x128 u_fifo_hi (
    .clk  (clk),
    .ce   (ram_ce),
    .we   (write_now),
    .addr (ram_addr),
    .wdata(in_data[EXP_W-1:LO_W]),
    .rdata(ram_hi_rdata)
  );

  // held counts records in the read, the landing register and the output beats
  assign beat_done = exp_tvalid & exp_tready;
  assign record_sent = beat_done & exp_tlast;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr_q <= '0;
      rd_ptr_q <= '0;
      count_q <= '0;
      empty_q <= 1'b1;
      full_q <= 1'b0;
      held_q <= '0;
      rdata_valid_q <= 1'b0;
    end else begin
      if (write_now)
        wr_ptr_q <= wr_ptr_q + 1'b1;
      if (read_now)
        rd_ptr_q <= rd_ptr_q + 1'b1;
      if (write_now) begin
        count_q <= count_q + 1'b1;
        empty_q <= 1'b0;
        full_q <= (count_q == COUNT_W'(DEPTH - 1));
      end else if (read_now) begin
        count_q <= count_q - 1'b1;
        empty_q <= (count_q == COUNT_W'(1));
        full_q <= 1'b0;
      end
      held_q <= held_q + 2'(read_now) - 2'(record_sent);
      rdata_valid_q <= read_now;
    end
  end

  // read data is taken only in the cycle after the read, because the macro output
  // changes on every later edge; it goes to the beat register when that is free
  assign out_free = ~exp_tvalid | (beat_done & exp_tlast);
  assign load_first = out_free & (land_valid_q | rdata_valid_q);
  assign first_from_land = land_valid_q;
  assign load_second = beat_done & ~exp_tlast;
  assign land_load = rdata_valid_q & ~(out_free & ~land_valid_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      land_valid_q <= 1'b0;
      exp_tvalid <= 1'b0;
      exp_tlast <= 1'b0;
    end else begin
      land_valid_q <= land_load | (land_valid_q & ~load_first);
      if (rst_next) begin
        exp_tvalid <= 1'b0;
        exp_tlast <= 1'b0;
      end else if (load_first) begin
        exp_tvalid <= 1'b1;
        exp_tlast <= 1'b0;
      end else if (load_second) begin
        exp_tlast <= 1'b1;
      end else if (beat_done) begin
        exp_tvalid <= 1'b0;
        exp_tlast <= 1'b0;
      end
    end
  end

  tcc_clock_gate u_land_cg (
    .clk        (clk),
    .enable     (land_load),
    .test_enable(test_mode),
    .gated_clk  (land_clk)
  );

  always_ff @(posedge land_clk) begin
    land_lo_q <= ram_lo_rdata;
    land_hi_q <= ram_hi_rdata;
  end

  tcc_clock_gate u_second_cg (
    .clk        (clk),
    .enable     (load_first),
    .test_enable(test_mode),
    .gated_clk  (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_q <= first_from_land ? land_hi_q : ram_hi_rdata;
  end

  tcc_clock_gate u_data_cg (
    .clk        (clk),
    .enable     (load_first | load_second),
    .test_enable(test_mode),
    .gated_clk  (data_clk)
  );

  // the data select uses registered state only, exp_tready drives the gate alone
  always_ff @(posedge data_clk) begin
    if (exp_tvalid && !exp_tlast)
      exp_tdata <= {{(LO_W - HI_W){1'b0}}, second_q};
    else if (first_from_land)
      exp_tdata <= land_lo_q;
    else
      exp_tdata <= ram_lo_rdata;
  end

endmodule
