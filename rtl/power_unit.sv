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
  // The state read returns in stage 3, the write-back leaves in stage 7 and
  // the flag of a subchannel is set from stage 10.
  localparam int LAST = 7;

  // STAGES
  logic [LAST:0]  valid;                       // per stage
  logic [LAST:0]  start;                       // frame start marker per stage
  logic [7:0][9:0] pos;                        // output position, stages 0 to 7
  logic [7:0]     chain;
  logic [7:0]     good;                        // frame not bad
  logic [4:0]     seed;                        // frame seeds A and F with P
  logic [15:0]    re_in;
  logic [15:0]    im_in;
  logic [1:0]     init_pending;
  logic           frame_seed;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[LAST-1:0], bin_valid & ~bin_tag[TAG_DUMMY]};
    end
  end

  always_ff @(posedge clk) begin
    start <= {start[LAST-1:0], bin_start};
    pos   <= {pos[6:0], bin_q};
    chain <= {chain[6:0], bin_tag[TAG_PARITY]};
    good  <= {good[6:0], ~bin_tag[TAG_BAD]};
    seed  <= {seed[3:0], (bin_valid && bin_start) ? frame_seed : seed[0]};
    re_in <= bin_re;
    im_in <= bin_im;
  end

  // Keep the initial request of a parity until a good frame of that parity
  // has started, because a bad frame writes no state.
  assign frame_seed = init_pending[bin_tag[TAG_PARITY]] | init_req;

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
  // Captured with the first bin and handed down the stages with the start
  // marker, so the tail of a frame keeps its own values while the next begins.
  logic [3:0] avg_shift_0;
  logic [3:0] floor_down_0;
  logic [3:0] floor_up_0;
  logic [7:0] ratio_0;
  logic [3:0] avg_shift_4;
  logic [3:0] floor_down_6;
  logic [3:0] floor_up_6;
  logic [7:0] ratio_8;

  always_ff @(posedge clk) begin
    if (bin_valid && bin_start) begin
      avg_shift_0  <= avg_shift;
      floor_down_0 <= floor_down;
      floor_up_0   <= floor_up;
      ratio_0      <= energy_ratio;
    end
    if (valid[3] && start[3]) begin
      avg_shift_4 <= avg_shift_0;
    end
    if (valid[5] && start[5]) begin
      floor_down_6 <= floor_down_0;
      floor_up_6   <= floor_up_0;
    end
    if (valid[7] && start[7]) begin
      ratio_8 <= ratio_0;
    end
  end

  // BIN POWER
  logic [31:0] power_3;

  pwr_energy u_energy (
    .clk   (clk),
    .re    (re_in),
    .im    (im_in),
    .power (power_3)
  );

  // STATE BANKS
  // A bank sees at most one read in four cycles, because the bins of a frame
  // arrive in order and take the banks in turn. A write-back that meets a
  // read of its bank waits one cycle in the hold register. Its bank is free in
  // the next cycle and the write-back after it goes to another bank, so one
  // register is enough. A bin is read again only in its chain's next frame.
  logic        read_0;
  logic        write_7;
  logic [63:0] wb_data;
  logic        wb_blocked;
  logic        hold_valid;
  logic        hold_chain;
  logic [1:0]  hold_bank;
  logic [7:0]  hold_addr;
  logic [63:0] hold_data;
  logic [63:0] bank_rdata [2][4];
  logic [31:0] avg_7;
  logic [31:0] floor_7;

  assign read_0     = valid[0] & good[0] & ~seed[0];
  assign write_7    = valid[7] & good[7];
  assign wb_data    = {floor_7, avg_7};
  assign wb_blocked = write_7 & read_0 & (chain[0] == chain[7]) & (pos[0][1:0] == pos[7][1:0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= wb_blocked;
    end
  end

  always_ff @(posedge clk) begin
    if (wb_blocked) begin
      hold_chain <= chain[7];
      hold_bank  <= pos[7][1:0];
      hold_addr  <= pos[7][9:2];
      hold_data  <= wb_data;
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_chain
    for (genvar b = 0; b < 4; b++) begin : g_bank
      logic bank_read;
      logic bank_held;
      logic bank_direct;

      assign bank_read   = read_0 && chain[0] == c && pos[0][1:0] == b;
      assign bank_held   = hold_valid && hold_chain == c && hold_bank == b;
      assign bank_direct = write_7 && chain[7] == c && pos[7][1:0] == b && !bank_read;

      sram_sp_256x64 u_bank (
        .clk   (clk),
        .req   (bank_read | bank_held | bank_direct),
        .write (~bank_read),
        .addr  (bank_read ? pos[0][9:2] : (bank_held ? hold_addr : pos[7][9:2])),
        .wdata (bank_held ? hold_data : wb_data),
        .rdata (bank_rdata[c][b])
      );
    end
  end

  // AVERAGE
  // An initial frame reads nothing, so it takes A = 0 and no shift to give A' = P.
  logic [63:0]        state_3;
  logic [31:0]        avg_3;
  logic signed [32:0] delta_4;
  logic [31:0]        avg_4;
  logic [31:0]        floor_4;
  logic [3:0]         shift_4;
  logic [31:0]        avg_next;
  logic [31:0]        avg_5;
  logic [31:0]        floor_5;

  assign state_3 = bank_rdata[chain[3]][pos[3][1:0]];
  assign avg_3   = seed[3] ? 32'd0 : state_3[31:0];

  always_ff @(posedge clk) begin
    delta_4 <= $signed({1'b0, power_3}) - $signed({1'b0, avg_3});
    avg_4   <= avg_3;
    floor_4 <= state_3[63:32];
  end

  assign shift_4  = seed[4] ? 4'd0 : avg_shift_4;
  assign avg_next = 32'($signed({1'b0, avg_4}) + (delta_4 >>> shift_4));

  // An initial frame starts the floor at A', which makes F' = A'.
  always_ff @(posedge clk) begin
    avg_5   <= avg_next;
    floor_5 <= seed[4] ? avg_next : floor_4;
  end

  // FLOOR
  logic        below_6;
  logic [31:0] gap_6;
  logic [31:0] avg_6;
  logic [31:0] floor_6;

  always_ff @(posedge clk) begin
    below_6 <= avg_5 < floor_5;
    gap_6   <= (avg_5 < floor_5) ? floor_5 - avg_5 : avg_5 - floor_5;
    avg_6   <= avg_5;
    floor_6 <= floor_5;
  end

  always_ff @(posedge clk) begin
    avg_7   <= avg_6;
    floor_7 <= below_6 ? floor_6 - (gap_6 >> floor_down_6) : floor_6 + (gap_6 >> floor_up_6);
  end

  // SUBCHANNEL SUMS
  // Subchannel j = {~q[0], q[1], q[2], q[3]} for bin k = bitrev10(q). The
  // first 16 bins of a frame start the sums and the last 16 complete them.
  logic [3:0]        sub_6;
  logic [15:0]       sum_write_7;
  logic [15:0]       sum_add_7;
  logic              sub_last_7;
  logic [3:0]        sub_7;
  logic [SUM_W-1:0]  sum_avg [16];
  logic [SUM_W-1:0]  sum_floor [16];
  logic [SUM_W-1:0]  sum_avg_base;
  logic [SUM_W-1:0]  sum_floor_base;
  logic [SUM_W-1:0]  sum_avg_next;
  logic [SUM_W-1:0]  sum_floor_next;

  assign sub_6 = {~pos[6][0], pos[6][1], pos[6][2], pos[6][3]};

  always_ff @(posedge clk) begin
    for (int j = 0; j < 16; j++) begin
      sum_write_7[j] <= valid[6] && sub_6 == 4'(j);
      sum_add_7[j]   <= valid[6] && sub_6 == 4'(j) && pos[6][9:4] != 6'd0;
    end
    sub_last_7 <= pos[6][9:4] == 6'h3f;
    sub_7      <= sub_6;
  end

  always_comb begin
    sum_avg_base   = '0;
    sum_floor_base = '0;
    for (int j = 0; j < 16; j++) begin
      sum_avg_base   = sum_avg_base | (sum_add_7[j] ? sum_avg[j] : '0);
      sum_floor_base = sum_floor_base | (sum_add_7[j] ? sum_floor[j] : '0);
    end
  end

  assign sum_avg_next   = sum_avg_base + SUM_W'(avg_7);
  assign sum_floor_next = sum_floor_base + SUM_W'(floor_7);

  always_ff @(posedge clk) begin
    for (int j = 0; j < 16; j++) begin
      if (sum_write_7[j]) begin
        sum_avg[j]   <= sum_avg_next;
        sum_floor[j] <= sum_floor_next;
      end
      if (sum_write_7[j] && sub_last_7) begin
        sums[SUM_W*j +: SUM_W] <= sum_avg_next;
      end
    end
  end

  // ENERGY FLAGS
  // 16 * SA > R * SF, with R * SF formed from two 4-bit digits of R.
  logic [SUM_W-1:0]   flag_avg_8;
  logic [SUM_W-1:0]   flag_floor_8;
  logic [3:0]         flag_sub_8;
  logic [SUM_W+3:0]   ratio_lo_9;
  logic [SUM_W+3:0]   ratio_hi_9;
  logic [SUM_W-1:0]   flag_avg_9;
  logic [3:0]         flag_sub_9;
  logic [SUM_W+7:0]   ratio_floor_10;
  logic [SUM_W-1:0]   flag_avg_10;
  logic [3:0]         flag_sub_10;
  logic [10:8]        flag_valid;
  logic [10:8]        frame_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      flag_valid <= '0;
      frame_end  <= '0;
      done       <= 1'b0;
    end else begin
      flag_valid <= {flag_valid[9:8], valid[7] & sub_last_7};
      frame_end  <= {frame_end[9:8], valid[7] & (pos[7] == 10'd1023)};
      done       <= frame_end[10];
    end
  end

  always_ff @(posedge clk) begin
    if (valid[7] && sub_last_7) begin
      flag_avg_8   <= sum_avg_next;
      flag_floor_8 <= sum_floor_next;
      flag_sub_8   <= sub_7;
    end
    ratio_lo_9     <= flag_floor_8 * ratio_8[3:0];
    ratio_hi_9     <= flag_floor_8 * ratio_8[7:4];
    flag_avg_9     <= flag_avg_8;
    flag_sub_9     <= flag_sub_8;
    ratio_floor_10 <= (SUM_W+8)'(ratio_lo_9) + ((SUM_W+8)'(ratio_hi_9) << 4);
    flag_avg_10    <= flag_avg_9;
    flag_sub_10    <= flag_sub_9;
  end

  always_ff @(posedge clk) begin
    if (flag_valid[10]) begin
      flags[flag_sub_10] <= (SUM_W+8)'({flag_avg_10, 4'd0}) > ratio_floor_10;
    end
  end

  // DONE TAG
  always_ff @(posedge clk) begin
    if (bin_valid && !bin_tag[TAG_DUMMY] && bin_q == 10'd1023) begin
      done_tag <= bin_tag;
    end
  end

endmodule
