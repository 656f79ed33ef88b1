// Streaming 1024-point single-path delay-feedback FFT of one lane.
module fft
  import lkt_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             pre_valid,
  input  logic             pre_start,
  input  logic             in_valid,
  input  logic             in_start,
  input  logic [TAG_W-1:0] in_tag,
  input  logic [15:0]      in_re,
  input  logic [15:0]      in_im,
  output logic             out_valid,
  output logic             out_start,
  output logic [9:0]       out_q,
  output logic [TAG_W-1:0] out_tag,
  output logic [15:0]      out_re,
  output logic [15:0]      out_im
);

  // Every stage with a memory sees its advances three cycles ahead of the
  // data, the read latency of its bank. The look-ahead of a stage is delayed
  // by the latency of the twiddle before it.

  // STAGE INPUTS (x), BUTTERFLY OUTPUTS (y) AND LOOK-AHEAD (ahead)
  logic        x_valid     [1:10];
  logic        x_start     [1:10];
  logic [31:0] x_data      [1:10];
  logic        y_mark      [1:10];
  logic [9:0]  y_q         [1:10];
  logic [31:0] y_data      [1:10];
  logic        ahead_valid [1:5];
  logic        ahead_start [1:5];
  logic        ahead_mark  [1:5];
  logic [9:0]  ahead_q     [1:5];

  // INPUTS
  // The scheduler and the input buffer drive these from registers.
  assign ahead_valid[1] = pre_valid;
  assign ahead_start[1] = pre_start;
  assign x_valid[1]     = in_valid;
  assign x_start[1]     = in_start;
  assign x_data[1]      = {in_im, in_re};

  // LOOK-AHEAD BETWEEN MEMORY STAGES
  // One register to stage 2 behind the W4 twiddle, two to stages 3 and 4
  // behind the constant twiddles, four to stage 5 behind the multiplier.
  logic       ahead2_valid;
  logic       ahead2_start;
  logic [1:0] ahead3_valid;
  logic [1:0] ahead3_start;
  logic [1:0] ahead4_valid;
  logic [1:0] ahead4_start;
  logic [3:0] ahead5_valid;
  logic [3:0] ahead5_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      ahead2_valid <= 1'b0;
      ahead2_start <= 1'b0;
      ahead3_valid <= '0;
      ahead3_start <= '0;
      ahead4_valid <= '0;
      ahead4_start <= '0;
      ahead5_valid <= '0;
      ahead5_start <= '0;
    end else begin
      ahead2_valid <= ahead_valid[1];
      ahead2_start <= ahead_mark[1];
      ahead3_valid <= {ahead3_valid[0], ahead_valid[2]};
      ahead3_start <= {ahead3_start[0], ahead_mark[2]};
      ahead4_valid <= {ahead4_valid[0], ahead_valid[3]};
      ahead4_start <= {ahead4_start[0], ahead_mark[3]};
      ahead5_valid <= {ahead5_valid[2:0], ahead_valid[4]};
      ahead5_start <= {ahead5_start[2:0], ahead_mark[4]};
    end
  end

  assign ahead_valid[2] = ahead2_valid;
  assign ahead_start[2] = ahead2_start;
  assign ahead_valid[3] = ahead3_valid[1];
  assign ahead_start[3] = ahead3_start[1];
  assign ahead_valid[4] = ahead4_valid[1];
  assign ahead_start[4] = ahead4_start[1];
  assign ahead_valid[5] = ahead5_valid[3];
  assign ahead_start[5] = ahead5_start[3];

  // STAGE 1, DELAY 512, SINGLE-PORT BANK
  logic        d512_rd_req;
  logic [7:0]  d512_rd_addr;
  logic [63:0] d512_rdata;
  logic        d512_wr_req;
  logic [7:0]  d512_wr_addr;
  logic [63:0] d512_wdata;

  fft_stage_mem #(
    .DELAY       (512),
    .PAIR        (1'b1),
    .SINGLE_PORT (1'b1),
    .AW          (8),
    .WIDTH       (64)
  ) u_stage1 (
    .clk         (clk),
    .rst         (rst),
    .ahead_valid (ahead_valid[1]),
    .ahead_start (ahead_start[1]),
    .ahead_mark  (ahead_mark[1]),
    .ahead_q     (ahead_q[1]),
    .in_valid    (x_valid[1]),
    .in_start    (x_start[1]),
    .in_data     (x_data[1]),
    .out_mark    (y_mark[1]),
    .out_q       (y_q[1]),
    .out_data    (y_data[1]),
    .rd_req      (d512_rd_req),
    .rd_addr     (d512_rd_addr),
    .rdata       (d512_rdata),
    .wr_req      (d512_wr_req),
    .wr_addr     (d512_wr_addr),
    .wdata       (d512_wdata)
  );

  sram_sp_256x64 u_d512 (
    .clk   (clk),
    .req   (d512_rd_req | d512_wr_req),
    .write (d512_wr_req),
    .addr  (d512_rd_req ? d512_rd_addr : d512_wr_addr),
    .wdata (d512_wdata),
    .rdata (d512_rdata)
  );

  fft_trivial u_twiddle1 (
    .clk       (clk),
    .rst       (rst),
    .turn      (y_q[1][9] & y_q[1][8]),
    .in_valid  (x_valid[1]),
    .in_start  (y_mark[1]),
    .in_data   (y_data[1]),
    .out_valid (x_valid[2]),
    .out_start (x_start[2]),
    .out_data  (x_data[2])
  );

  // STAGE 2, DELAY 256
  logic        d256_rd_req;
  logic [6:0]  d256_rd_addr;
  logic [63:0] d256_rdata;
  logic        d256_wr_req;
  logic [6:0]  d256_wr_addr;
  logic [63:0] d256_wdata;

  fft_stage_mem #(
    .DELAY       (256),
    .PAIR        (1'b1),
    .SINGLE_PORT (1'b0),
    .AW          (7),
    .WIDTH       (64)
  ) u_stage2 (
    .clk         (clk),
    .rst         (rst),
    .ahead_valid (ahead_valid[2]),
    .ahead_start (ahead_start[2]),
    .ahead_mark  (ahead_mark[2]),
    .ahead_q     (ahead_q[2]),
    .in_valid    (x_valid[2]),
    .in_start    (x_start[2]),
    .in_data     (x_data[2]),
    .out_mark    (y_mark[2]),
    .out_q       (y_q[2]),
    .out_data    (y_data[2]),
    .rd_req      (d256_rd_req),
    .rd_addr     (d256_rd_addr),
    .rdata       (d256_rdata),
    .wr_req      (d256_wr_req),
    .wr_addr     (d256_wr_addr),
    .wdata       (d256_wdata)
  );

  sram_tp #(
    .DEPTH (128),
    .WIDTH (64)
  ) u_d256 (
    .clk     (clk),
    .rd_req  (d256_rd_req),
    .rd_addr (d256_rd_addr),
    .rdata   (d256_rdata),
    .wr_req  (d256_wr_req),
    .wr_addr (d256_wr_addr),
    .wdata   (d256_wdata)
  );

  // W8^(q7 (q9 + 2 q8)) is W16 to twice that power
  fft_rotate u_twiddle2 (
    .clk       (clk),
    .rst       (rst),
    .power     ({y_q[2][7] & y_q[2][8], y_q[2][7] & y_q[2][9], 1'b0}),
    .in_valid  (x_valid[2]),
    .in_start  (y_mark[2]),
    .in_data   (y_data[2]),
    .out_valid (x_valid[3]),
    .out_start (x_start[3]),
    .out_data  (x_data[3])
  );

  // STAGE 3, DELAY 128
  logic        d128_rd_req;
  logic [5:0]  d128_rd_addr;
  logic [63:0] d128_rdata;
  logic        d128_wr_req;
  logic [5:0]  d128_wr_addr;
  logic [63:0] d128_wdata;

  fft_stage_mem #(
    .DELAY       (128),
    .PAIR        (1'b1),
    .SINGLE_PORT (1'b0),
    .AW          (6),
    .WIDTH       (64)
  ) u_stage3 (
    .clk         (clk),
    .rst         (rst),
    .ahead_valid (ahead_valid[3]),
    .ahead_start (ahead_start[3]),
    .ahead_mark  (ahead_mark[3]),
    .ahead_q     (ahead_q[3]),
    .in_valid    (x_valid[3]),
    .in_start    (x_start[3]),
    .in_data     (x_data[3]),
    .out_mark    (y_mark[3]),
    .out_q       (y_q[3]),
    .out_data    (y_data[3]),
    .rd_req      (d128_rd_req),
    .rd_addr     (d128_rd_addr),
    .rdata       (d128_rdata),
    .wr_req      (d128_wr_req),
    .wr_addr     (d128_wr_addr),
    .wdata       (d128_wdata)
  );

  sram_tp #(
    .DEPTH (64),
    .WIDTH (64)
  ) u_d128 (
    .clk     (clk),
    .rd_req  (d128_rd_req),
    .rd_addr (d128_rd_addr),
    .rdata   (d128_rdata),
    .wr_req  (d128_wr_req),
    .wr_addr (d128_wr_addr),
    .wdata   (d128_wdata)
  );

  // W16^(q6 (q9 + 2 q8 + 4 q7))
  fft_rotate u_twiddle3 (
    .clk       (clk),
    .rst       (rst),
    .power     ({y_q[3][6] & y_q[3][7], y_q[3][6] & y_q[3][8], y_q[3][6] & y_q[3][9]}),
    .in_valid  (x_valid[3]),
    .in_start  (y_mark[3]),
    .in_data   (y_data[3]),
    .out_valid (x_valid[4]),
    .out_start (x_start[4]),
    .out_data  (x_data[4])
  );

  // STAGE 4, DELAY 64
  logic        d64_rd_req;
  logic [5:0]  d64_rd_addr;
  logic [63:0] d64_rdata;
  logic        d64_wr_req;
  logic [5:0]  d64_wr_addr;
  logic [63:0] d64_wdata;
  logic [50:0] coef4;

  fft_stage_mem #(
    .DELAY       (64),
    .PAIR        (1'b0),
    .SINGLE_PORT (1'b0),
    .AW          (6),
    .WIDTH       (64)
  ) u_stage4 (
    .clk         (clk),
    .rst         (rst),
    .ahead_valid (ahead_valid[4]),
    .ahead_start (ahead_start[4]),
    .ahead_mark  (ahead_mark[4]),
    .ahead_q     (ahead_q[4]),
    .in_valid    (x_valid[4]),
    .in_start    (x_start[4]),
    .in_data     (x_data[4]),
    .out_mark    (y_mark[4]),
    .out_q       (y_q[4]),
    .out_data    (y_data[4]),
    .rd_req      (d64_rd_req),
    .rd_addr     (d64_rd_addr),
    .rdata       (d64_rdata),
    .wr_req      (d64_wr_req),
    .wr_addr     (d64_wr_addr),
    .wdata       (d64_wdata)
  );

  sram_tp #(
    .DEPTH (64),
    .WIDTH (64)
  ) u_d64 (
    .clk     (clk),
    .rd_req  (d64_rd_req),
    .rd_addr (d64_rd_addr),
    .rdata   (d64_rdata),
    .wr_req  (d64_wr_req),
    .wr_addr (d64_wr_addr),
    .wdata   (d64_wdata)
  );

  // The general table takes four cycles, so it starts from the look-ahead
  // position and its coefficient meets the multiplier's input register.
  fft_twiddle_w1024 u_table4 (
    .clk  (clk),
    .q    (ahead_q[4]),
    .coef (coef4)
  );

  fft_cmul u_twiddle4 (
    .clk       (clk),
    .rst       (rst),
    .coef      (coef4),
    .in_valid  (x_valid[4]),
    .in_start  (y_mark[4]),
    .in_data   (y_data[4]),
    .out_valid (x_valid[5]),
    .out_start (x_start[5]),
    .out_data  (x_data[5])
  );

  // STAGE 5, DELAY 32
  logic        d32_rd_req;
  logic [4:0]  d32_rd_addr;
  logic [45:0] d32_rdata;
  logic        d32_wr_req;
  logic [4:0]  d32_wr_addr;
  logic [45:0] d32_wdata;

  fft_stage_mem #(
    .DELAY       (32),
    .PAIR        (1'b0),
    .SINGLE_PORT (1'b0),
    .AW          (5),
    .WIDTH       (46)
  ) u_stage5 (
    .clk         (clk),
    .rst         (rst),
    .ahead_valid (ahead_valid[5]),
    .ahead_start (ahead_start[5]),
    .ahead_mark  (ahead_mark[5]),
    .ahead_q     (ahead_q[5]),
    .in_valid    (x_valid[5]),
    .in_start    (x_start[5]),
    .in_data     (x_data[5]),
    .out_mark    (y_mark[5]),
    .out_q       (y_q[5]),
    .out_data    (y_data[5]),
    .rd_req      (d32_rd_req),
    .rd_addr     (d32_rd_addr),
    .rdata       (d32_rdata),
    .wr_req      (d32_wr_req),
    .wr_addr     (d32_wr_addr),
    .wdata       (d32_wdata)
  );

  sram_tp #(
    .DEPTH (32),
    .WIDTH (46)
  ) u_d32 (
    .clk     (clk),
    .rd_req  (d32_rd_req),
    .rd_addr (d32_rd_addr),
    .rdata   (d32_rdata),
    .wr_req  (d32_wr_req),
    .wr_addr (d32_wr_addr),
    .wdata   (d32_wdata)
  );

  fft_trivial u_twiddle5 (
    .clk       (clk),
    .rst       (rst),
    .turn      (y_q[5][5] & y_q[5][4]),
    .in_valid  (x_valid[5]),
    .in_start  (y_mark[5]),
    .in_data   (y_data[5]),
    .out_valid (x_valid[6]),
    .out_start (x_start[6]),
    .out_data  (x_data[6])
  );

  // STAGES 6 TO 10, FLOP DELAY LINES
  for (genvar s = 6; s <= 10; s++) begin : g_flop
    fft_stage_reg #(
      .DELAY (1 << (10 - s))
    ) u_stage (
      .clk      (clk),
      .rst      (rst),
      .in_valid (x_valid[s]),
      .in_start (x_start[s]),
      .in_data  (x_data[s]),
      .out_mark (y_mark[s]),
      .out_q    (y_q[s]),
      .out_data (y_data[s])
    );
  end

  // W8^(q3 (q5 + 2 q4)) is W16 to twice that power
  fft_rotate u_twiddle6 (
    .clk       (clk),
    .rst       (rst),
    .power     ({y_q[6][3] & y_q[6][4], y_q[6][3] & y_q[6][5], 1'b0}),
    .in_valid  (x_valid[6]),
    .in_start  (y_mark[6]),
    .in_data   (y_data[6]),
    .out_valid (x_valid[7]),
    .out_start (x_start[7]),
    .out_data  (x_data[7])
  );

  // W16^(q2 (q5 + 2 q4 + 4 q3))
  fft_rotate u_twiddle7 (
    .clk       (clk),
    .rst       (rst),
    .power     ({y_q[7][2] & y_q[7][3], y_q[7][2] & y_q[7][4], y_q[7][2] & y_q[7][5]}),
    .in_valid  (x_valid[7]),
    .in_start  (y_mark[7]),
    .in_data   (y_data[7]),
    .out_valid (x_valid[8]),
    .out_start (x_start[8]),
    .out_data  (x_data[8])
  );

  logic [50:0] coef8;

  fft_twiddle_w64 u_table8 (
    .clk  (clk),
    .q    (y_q[8][5:0]),
    .coef (coef8)
  );

  fft_cmul u_twiddle8 (
    .clk       (clk),
    .rst       (rst),
    .coef      (coef8),
    .in_valid  (x_valid[8]),
    .in_start  (y_mark[8]),
    .in_data   (y_data[8]),
    .out_valid (x_valid[9]),
    .out_start (x_start[9]),
    .out_data  (x_data[9])
  );

  fft_trivial u_twiddle9 (
    .clk       (clk),
    .rst       (rst),
    .turn      (y_q[9][1] & y_q[9][0]),
    .in_valid  (x_valid[9]),
    .in_start  (y_mark[9]),
    .in_data   (y_data[9]),
    .out_valid (x_valid[10]),
    .out_start (x_start[10]),
    .out_data  (x_data[10])
  );

  // FRAME TAGS
  // Each frame that enters is marked exactly once at the output, in order,
  // and its first output leaves after its last input. So the tag is kept once
  // per frame, from its start at the input to its marker at the output, and
  // a bad bit raised part-way is merged into it. At most two frames are
  // between the two points, the one coming in and the one about to come out.
  localparam logic [TAG_W-1:0] IDLE_TAG = 1 << TAG_DUMMY;

  logic [TAG_W-1:0] tag_slot [2];
  logic             tag_in;       // slot of the next frame to start
  logic             tag_out;      // slot of the next frame to leave

  always_ff @(posedge clk) begin
    if (in_valid & in_start) begin
      tag_slot[tag_in] <= in_tag;
    end else if (in_valid & in_tag[TAG_BAD]) begin
      tag_slot[~tag_in][TAG_BAD] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_in  <= 1'b0;
      tag_out <= 1'b0;
    end else begin
      tag_in  <= tag_in ^ (in_valid & in_start);
      tag_out <= tag_out ^ y_mark[10];
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
      out_tag   <= IDLE_TAG;
    end else begin
      out_valid <= x_valid[10];
      out_start <= y_mark[10] & ~tag_slot[tag_out][TAG_DUMMY];
      if (y_mark[10]) begin
        out_tag <= tag_slot[tag_out];
      end
    end
  end

  always_ff @(posedge clk) begin
    out_q  <= y_q[10];
    out_re <= y_data[10][15:0];
    out_im <= y_data[10][31:16];
  end

endmodule
