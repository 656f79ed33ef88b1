// Per-bin average and floor of power for the lane's two chains, with subchannel sums and energy flags.
module power_unit
  import lkt_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // FFT OUTPUT
  input  logic                 bin_valid,
  input  logic                 bin_start,
  input  logic [9:0]           bin_q,
  input  logic [TAG_W-1:0]     bin_tag,
  input  logic [15:0]          bin_re,
  input  logic [15:0]          bin_im,

  // PARAMETERS
  input  logic                 init_req,
  input  logic [3:0]           avg_shift,
  input  logic [3:0]           floor_down,
  input  logic [3:0]           floor_up,
  input  logic [7:0]           energy_ratio,

  // RESULT
  output logic                 done,
  output logic [TAG_W-1:0]     done_tag,
  output logic [15:0]          flags,
  output logic [16*SUM_W-1:0]  sums
);

  // Stage 0 is the input register and stage n holds a bin n cycles later.
  // The state is read with the bin at the ports and returns in stage 2, the
  // write-back leaves from stage 5 and the subchannel sums take the bin in
  // stage 6.
  localparam int LAST   = 6;
  localparam int CTRL_W = 14;
  localparam int DIFF_W = SUM_W + 9;          // 16 * SA - R * SF - 1

  // STAGES
  // The flops of the library have only an inverted output, so a register
  // that copies another costs an inverter unless it stores the complement.
  // Odd stages of the control pipeline therefore hold inverted values, and
  // a name ending in _n marks a data register that does the same.
  localparam logic [LAST:0] ODD = 7'b0101010;

  logic [LAST:0]             valid_q;
  logic [LAST:0][CTRL_W-1:0] ctrl_q;
  logic [CTRL_W-1:0]         ctrl_in;
  // Every stage is decoded alike, and the fields that a stage leaves unread
  // have no flops behind them after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LAST:0]             valid;
  logic [LAST:0][9:0]        pos;
  logic [LAST:0]             chain;
  logic [LAST:0]             good;            // frame not bad
  logic [LAST:0]             start;
  logic [LAST:0]             seed;            // frame seeds A and F with P
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]                init_pending;
  logic                      frame_seed;
  logic                      seed_frame;
  logic [15:0]               re_in;
  logic [15:0]               im_in;

  assign ctrl_in = {seed_frame, bin_start, ~bin_tag[TAG_BAD], bin_tag[TAG_PARITY], bin_q};

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= ODD;
    end else begin
      valid_q <= {~valid_q[LAST-1:0], bin_valid & ~bin_tag[TAG_DUMMY]};
    end
  end

  always_ff @(posedge clk) begin
    ctrl_q <= {~ctrl_q[LAST-1:0], ctrl_in};
    re_in  <= bin_re;
    im_in  <= bin_im;
  end

  for (genvar n = 0; n <= LAST; n++) begin : g_stage
    assign valid[n] = valid_q[n] ^ ODD[n];
    assign {seed[n], start[n], good[n], chain[n], pos[n]} = ODD[n] ? ~ctrl_q[n] : ctrl_q[n];
  end

  // Keep the initial request of a parity until a good frame of that parity
  // has started, because a bad frame writes no state.
  assign frame_seed = init_pending[bin_tag[TAG_PARITY]] | init_req;
  assign seed_frame = (bin_valid && bin_start) ? frame_seed : seed[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      init_pending <= 2'b11;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (bin_valid && bin_start && !bin_tag[TAG_BAD] && bin_tag[TAG_PARITY] == 1'(p)) begin
          init_pending[p] <= 1'b0;
        end else if (init_req) begin
          init_pending[p] <= 1'b1;
        end
      end
    end
  end

  // FRAME PARAMETERS
  // Captured with the first bin and handed on with the start marker, so the
  // tail of a frame keeps its own values while the next one begins.
  logic [3:0] avg_shift_0;
  logic [3:0] floor_down_0;
  logic [3:0] floor_up_0;
  logic [7:0] ratio_0;
  logic [3:0] avg_shift_3;
  logic [3:0] floor_down_4;
  logic [3:0] floor_up_4;
  logic [7:0] ratio_5;

  always_ff @(posedge clk) begin
    if (bin_valid && bin_start) begin
      avg_shift_0  <= avg_shift;
      floor_down_0 <= floor_down;
      floor_up_0   <= floor_up;
      ratio_0      <= energy_ratio;
    end
    if (valid[2] && start[2]) begin
      avg_shift_3 <= seed[2] ? 4'd0 : avg_shift_0;
    end
    if (valid[3] && start[3]) begin
      floor_down_4 <= floor_down_0;
      floor_up_4   <= floor_up_0;
    end
    if (valid[4] && start[4]) begin
      ratio_5 <= ratio_0;
    end
  end

  // BIN POWER
  logic [31:0] power_2;

  pwr_energy u_energy (
    .clk   (clk),
    .re    (re_in),
    .im    (im_in),
    .power (power_2)
  );

  // STATE BANKS
  // A bank registers its request, so a read issued with the bin at the ports
  // returns in its data register in stage 2. A bank sees at most one read in
  // four cycles, because the bins of a frame take the banks in turn. A
  // write-back that meets a read of its bank position in either chain is
  // issued one cycle later from stage 6, when the position is free. The
  // write-back in stage 5 is then always for the next position, so the two
  // never meet. Both banks of a position thus take the same address and
  // data, and the synthesis shares their input registers.
  logic              read_in;
  logic              chain_in;
  logic              write_5;
  logic              blocked_5;
  logic              held_6;
  logic [31:0]       avg_5;
  logic [31:0]       floor_5;
  logic [31:0]       avg_6;
  logic [31:0]       floor_6;
  logic [63:0]       bank_rdata [2][4];
  logic [63:0]       state_2;

  // Bins of a frame arrive in order, so the positions of stages 5 and 6
  // come from a count in place of a longer pipeline.
  logic [9:0] pos_5;
  logic [9:0] pos_6;

  assign pos_5 = start[5] ? 10'd0 : pos_6 + 10'd1;

  always_ff @(posedge clk) begin
    if (valid[5]) begin
      pos_6 <= pos_5;
    end
  end

  assign chain_in  = bin_tag[TAG_PARITY];
  assign read_in   = bin_valid & ~bin_tag[TAG_DUMMY] & ~bin_tag[TAG_BAD] & ~seed_frame;
  assign write_5   = valid[5] & good[5];
  assign blocked_5 = write_5 & read_in & (bin_q[1:0] == pos_5[1:0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      held_6 <= 1'b0;
    end else begin
      held_6 <= blocked_5;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_port
    logic        read;
    logic        held;
    logic [7:0]  addr;
    logic [63:0] wdata;

    assign read  = read_in && bin_q[1:0] == b;
    assign held  = held_6 && pos_6[1:0] == b;
    assign addr  = read ? bin_q[9:2] : (held ? pos_6[9:2] : pos_5[9:2]);
    assign wdata = held ? {floor_6, avg_6} : {floor_5, avg_5};
  end

  for (genvar c = 0; c < 2; c++) begin : g_chain
    for (genvar b = 0; b < 4; b++) begin : g_bank
      logic bank_read;
      logic bank_held;
      logic bank_direct;

      assign bank_read   = g_port[b].read && chain_in == c;
      assign bank_held   = g_port[b].held && chain[6] == c;
      assign bank_direct = write_5 && chain[5] == c && pos_5[1:0] == b && !g_port[b].read;

      // The floorplan finds each macro by this instance path.
      sram_sp_256x64 u_bank (
        .clk   (clk),
        .req   (bank_read | bank_held | bank_direct),
        .write (~g_port[b].read),
        .addr  (g_port[b].addr),
        .wdata (g_port[b].wdata),
        .rdata (bank_rdata[c][b])
      );
    end
  end

  assign state_2 = bank_rdata[chain[2]][pos[2][1:0]];

  // AVERAGE
  // An initial frame reads nothing. It takes A = 0 and F = P with no shift,
  // which gives A' = P and F' = P below.
  logic [31:0]        avg_2;
  logic [31:0]        floor_2;
  logic signed [32:0] delta_3;
  logic signed [32:0] excess_3;               // F - A
  logic [31:0]        avg_3;
  logic signed [32:0] step_3;
  logic signed [32:0] gap_3;                  // F - A'
  logic signed [32:0] gap_less_3;             // F - A' - 1
  logic [31:0]        avg_4_n;
  logic               below_4;
  logic signed [32:0] gap_4;

  assign avg_2   = seed[2] ? 32'd0 : state_2[31:0];
  assign floor_2 = seed[2] ? power_2 : state_2[63:32];

  always_ff @(posedge clk) begin
    delta_3  <= $signed({1'b0, power_2}) - $signed({1'b0, avg_2});
    excess_3 <= $signed({1'b0, floor_2}) - $signed({1'b0, avg_2});
    avg_3    <= avg_2;
  end

  assign step_3     = delta_3 >>> avg_shift_3;
  assign gap_3      = excess_3 - step_3;
  assign gap_less_3 = excess_3 + ~step_3;

  // FLOOR
  // F' = F - ((F - A') >> d) if A' < F, else F + ((A' - F) >> u). With
  // G = F - A', the second shift is ~((G - 1) >>> u). The register holds G
  // if A' < F and G - 1 otherwise, so with F = A' + G both cases give
  // F' = A' + held + ~shifted + 1.
  logic [31:0] shifted_4;
  logic [31:0] floor_next;

  always_ff @(posedge clk) begin
    avg_4_n <= ~(avg_3 + 32'(step_3));
    below_4 <= ~gap_less_3[32];
    gap_4   <= gap_less_3[32] ? gap_less_3 : gap_3;
  end

  assign shifted_4  = 32'(gap_4 >>> (below_4 ? floor_down_4 : floor_up_4));
  assign floor_next = ~avg_4_n + 32'(gap_4) + ~shifted_4 + 32'd1;

  always_ff @(posedge clk) begin
    avg_5   <= ~avg_4_n;
    floor_5 <= floor_next;
  end

  // WRITE-BACK HOLD AND RATIO PRODUCT
  logic [39:0] ratio_floor_6;

  always_ff @(posedge clk) begin
    avg_6         <= avg_5;
    floor_6       <= floor_5;
    ratio_floor_6 <= floor_5 * ratio_5;
  end

  // SUBCHANNEL SUMS
  // Bin k = bitrev10(q) lies in subchannel j = {~q[0], q[1], q[2], q[3]}, so
  // the subchannels recur in the order of q[3:0] and the sums of a chain
  // turn through rings of 16, one step per bin. The first 16 bins of a frame
  // start the sums afresh. Besides SA, held inverted for the output, each
  // place keeps the difference 16 * SA - R * SF - 1, whose sign bit is the
  // inverted energy flag.
  logic              first_6;
  logic [SUM_W-1:0]  avg_ring_n [16];
  logic [DIFF_W-1:0] diff_ring [16];

  assign first_6 = pos_6[9:4] == 6'd0;

  always_ff @(posedge clk) begin
    if (valid[6]) begin
      avg_ring_n[0] <= (first_6 ? '1 : avg_ring_n[15]) - SUM_W'(avg_6);
      diff_ring[0]  <= (first_6 ? '0 : diff_ring[15]) + DIFF_W'({avg_6, 4'd0})
                       + ~DIFF_W'(ratio_floor_6) + DIFF_W'(!first_6);
      for (int i = 1; i < 16; i++) begin
        avg_ring_n[i] <= avg_ring_n[i-1];
        diff_ring[i]  <= diff_ring[i-1];
      end
    end
  end

  // RESULT
  // In the cycle after a frame's last bin the rings hold its sums with
  // subchannel q[3:0] = 15 - i in place i. The next frame's first bin
  // reaches them one cycle later at the earliest.
  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= valid[6] && pos_6 == 10'd1023;
    end
  end

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      logic [3:0] place;
      place = {~j[0], ~j[1], ~j[2], j[3]};
      sums[SUM_W*j +: SUM_W] = ~avg_ring_n[place];
      flags[j]               = ~diff_ring[place][DIFF_W-1];
    end
  end

  logic [TAG_W-1:0] done_tag_n;

  always_ff @(posedge clk) begin
    if (bin_valid && !bin_tag[TAG_DUMMY] && bin_q == 10'd1023) begin
      done_tag_n <= ~bin_tag;
    end
  end

  assign done_tag = ~done_tag_n;

endmodule
