// Differential correlator of a lane against four reference spectra per subchannel, with score readout.
module correlator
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

  // REFERENCE
  input  logic [255:0]         ref_sel,
  input  logic [63:0]          ref_k,
  input  logic [63:0]          ref_km1,

  // SCORES
  output logic                 sc_valid,
  output logic [5:0]           sc_idx,
  output logic [SCORE_W-1:0]   sc_val,
  output logic [3:0]           sc_spec,
  output logic                 sc_last,
  output logic [TAG_W-1:0]     sc_tag
);

  // Stage 0 is the input register and stage n holds a bin n cycles later.
  // The even bin and the reference words (REF_LAT = 4 after the input port)
  // arrive with the bin in stage 3, the product D leaves the multipliers in
  // stage 6 and the sums are updated from stage 7.
  localparam int LAST = 6;

  // STAGES
  logic [LAST:0]       valid;
  logic [LAST:0][9:0]  pos;
  logic [3:0][15:0]    re;                     // stages 0 to 3
  logic [3:0][15:0]    im;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[LAST-1:0], bin_valid & ~bin_tag[TAG_DUMMY]};
    end
  end

  always_ff @(posedge clk) begin
    pos <= {pos[LAST-1:0], bin_q};
    re  <= {re[2:0], bin_re};
    im  <= {im[2:0], bin_im};
  end

  // SPECTRUM SELECTION
  // REF_SEL is captured with the first bin and put in use with the first odd
  // bin. By then the previous frame's scores, which still name its spectra,
  // have all left.
  logic [255:0] sel_next;
  logic [255:0] sel_used;

  always_ff @(posedge clk) begin
    if (bin_valid && bin_start) begin
      sel_next <= ref_sel;
    end
    if (valid[0] && pos[0] == 10'd512) begin
      sel_used <= sel_next;
    end
  end

  // EVEN BIN STORE
  // Output positions 2m and 2m+1 share word m, the lower one in bits 31:0.
  logic        even_write;
  logic        odd_read;
  logic [31:0] even_low;
  logic [63:0] even_rdata;

  assign even_write = valid[0] & ~pos[0][9] & pos[0][0];
  assign odd_read   = valid[0] & pos[0][9] & ~pos[0][0];

  always_ff @(posedge clk) begin
    if (valid[0] && !pos[0][9] && !pos[0][0]) begin
      even_low <= {im[0], re[0]};
    end
  end

  sram_sp_256x64 u_even (
    .clk   (clk),
    .req   (even_write | odd_read),
    .write (even_write),
    .addr  (pos[0][8:1]),
    .wdata ({im[0], re[0], even_low}),
    .rdata (even_rdata)
  );

  // PRODUCT D = X_k * conj(X_k-1)
  // The read for an even position serves the odd position after it too. The
  // read-data register keeps the word because no other access comes between.
  logic signed [15:0] prev_re;
  logic signed [15:0] prev_im;
  logic signed [32:0] prod_re_6;
  logic signed [32:0] prod_im_6;

  assign prev_re = pos[3][0] ? even_rdata[47:32] : even_rdata[15:0];
  assign prev_im = pos[3][0] ? even_rdata[63:48] : even_rdata[31:16];

  corr_dot2 #(.WIDTH(16), .SUBTRACT(1'b0)) u_prod_re (
    .clk (clk),
    .a0  (re[3]),
    .b0  (prev_re),
    .a1  (im[3]),
    .b1  (prev_im),
    .y   (prod_re_6)
  );

  corr_dot2 #(.WIDTH(16), .SUBTRACT(1'b1)) u_prod_im (
    .clk (clk),
    .a0  (im[3]),
    .b0  (prev_re),
    .a1  (re[3]),
    .b1  (prev_im),
    .y   (prod_im_6)
  );

  // REFERENCE CODES
  // A code is {mask, sign, rot[1:0]}. A term is D' turned by
  // rot(cp) - rot(ck) + 2 * (sign(ck) ^ sign(cp)) quarter turns.
  logic [3:0]       sub_1;
  logic [3:0][3:0]  spec_2;
  logic [3:0][3:0]  spec_3;
  logic [3:0][3:0]  spec_4;
  logic [63:0]      ref_k_4;
  logic [63:0]      ref_km1_4;
  logic [3:0]       skip_5;
  logic [3:0][1:0]  turn_5;
  logic [3:0]       skip_6;
  logic [3:0][1:0]  turn_6;

  assign sub_1 = {~pos[1][0], pos[1][1], pos[1][2], pos[1][3]};

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      spec_2[r] <= sel_used[16*sub_1 + 4*r +: 4];
    end
    spec_3    <= spec_2;
    spec_4    <= spec_3;
    ref_k_4   <= ref_k;
    ref_km1_4 <= ref_km1;
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      logic [3:0] code_k;
      logic [3:0] code_p;
      code_k = ref_k_4[4*spec_4[r] +: 4];
      code_p = ref_km1_4[4*spec_4[r] +: 4];
      skip_5[r] <= code_k[3] | code_p[3];
      turn_5[r] <= code_p[1:0] - code_k[1:0] + {code_k[2] ^ code_p[2], 1'b0};
    end
    skip_6 <= skip_5;
    turn_6 <= turn_5;
  end

  // TERMS
  localparam int ACC_W = 28;

  logic signed [ACC_W-1:0] dre;
  logic signed [ACC_W-1:0] dim;
  logic signed [ACC_W-1:0] term_re_7 [4];
  logic signed [ACC_W-1:0] term_im_7 [4];

  assign dre = ACC_W'(prod_re_6 >>> 10);
  assign dim = ACC_W'(prod_im_6 >>> 10);

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (skip_6[r]) begin
        term_re_7[r] <= '0;
        term_im_7[r] <= '0;
      end else begin
        case (turn_6[r])
          2'd0: begin
            term_re_7[r] <= dre;
            term_im_7[r] <= dim;
          end
          2'd1: begin
            term_re_7[r] <= -dim;
            term_im_7[r] <= dre;
          end
          2'd2: begin
            term_re_7[r] <= -dre;
            term_im_7[r] <= -dim;
          end
          default: begin
            term_re_7[r] <= dim;
            term_im_7[r] <= -dre;
          end
        endcase
      end
    end
  end

  // SUMS
  // Odd bins update the 16 x 4 sums of their subchannel. The first odd bin of
  // each subchannel (positions 512 to 527) starts its sums afresh, which
  // clears the previous frame's values after they have been read out.
  logic [3:0]              sub_6;
  logic [15:0]             sum_write_7;
  logic [15:0]             sum_add_7;
  logic                    frame_end_7;
  logic signed [ACC_W-1:0] sum_re [4][16];
  logic signed [ACC_W-1:0] sum_im [4][16];
  logic signed [ACC_W-1:0] base_re [4];
  logic signed [ACC_W-1:0] base_im [4];

  assign sub_6 = {~pos[6][0], pos[6][1], pos[6][2], pos[6][3]};

  always_ff @(posedge clk) begin
    for (int j = 0; j < 16; j++) begin
      sum_write_7[j] <= valid[6] && pos[6][9] && sub_6 == 4'(j);
      sum_add_7[j]   <= valid[6] && pos[6][9] && sub_6 == 4'(j) && pos[6][8:4] != 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_end_7 <= 1'b0;
    end else begin
      frame_end_7 <= valid[6] && pos[6] == 10'd1023;
    end
  end

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      base_re[r] = '0;
      base_im[r] = '0;
      for (int j = 0; j < 16; j++) begin
        base_re[r] = base_re[r] | (sum_add_7[j] ? sum_re[r][j] : '0);
        base_im[r] = base_im[r] | (sum_add_7[j] ? sum_im[r][j] : '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      for (int j = 0; j < 16; j++) begin
        if (sum_write_7[j]) begin
          sum_re[r][j] <= base_re[r] + term_re_7[r];
          sum_im[r][j] <= base_im[r] + term_im_7[r];
        end
      end
    end
  end

  // SCORE READOUT
  // Score 4j + r is read out after the frame's last bin, one a cycle.
  logic                    out_busy;
  logic [5:0]              out_idx;
  logic                    out_valid_1;
  logic [5:0]              out_idx_1;
  logic [3:0]              out_spec_1;
  logic signed [ACC_W-1:0] out_re_1;
  logic signed [ACC_W-1:0] out_im_1;
  logic [4:2]              out_valid;
  logic [4:2][5:0]         out_idx_pipe;
  logic [4:2][3:0]         out_spec_pipe;
  logic [2*ACC_W-20:0]     energy_4;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_busy    <= 1'b0;
      out_idx     <= '0;
      out_valid_1 <= 1'b0;
      out_valid   <= '0;
      sc_valid    <= 1'b0;
    end else begin
      if (frame_end_7) begin
        out_busy <= 1'b1;
        out_idx  <= '0;
      end else if (out_busy) begin
        out_busy <= out_idx != 6'd63;
        out_idx  <= out_idx + 6'd1;
      end
      out_valid_1 <= out_busy;
      out_valid   <= {out_valid[3:2], out_valid_1};
      sc_valid    <= out_valid[4];
    end
  end

  always_ff @(posedge clk) begin
    out_idx_1     <= out_idx;
    out_spec_1    <= sel_used[4*out_idx +: 4];
    out_re_1      <= sum_re[out_idx[1:0]][out_idx[5:2]];
    out_im_1      <= sum_im[out_idx[1:0]][out_idx[5:2]];
    out_idx_pipe  <= {out_idx_pipe[3:2], out_idx_1};
    out_spec_pipe <= {out_spec_pipe[3:2], out_spec_1};
  end

  corr_dot2 #(.WIDTH(ACC_W), .SUBTRACT(1'b0), .SHIFT(20)) u_energy (
    .clk (clk),
    .a0  (out_re_1),
    .b0  (out_re_1),
    .a1  (out_im_1),
    .b1  (out_im_1),
    .y   (energy_4)
  );

  // Scores saturate at 2^32 - 1.
  always_ff @(posedge clk) begin
    sc_idx  <= out_idx_pipe[4];
    sc_spec <= out_spec_pipe[4];
    sc_last <= out_idx_pipe[4] == 6'd63;
    sc_val  <= (energy_4[2*ACC_W-20:32] != '0) ? '1 : energy_4[31:0];
  end

  always_ff @(posedge clk) begin
    if (bin_valid && !bin_tag[TAG_DUMMY] && bin_q == 10'd1023) begin
      sc_tag <= bin_tag;
    end
  end

endmodule
