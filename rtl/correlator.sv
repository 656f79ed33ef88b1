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
  // The even bin returns from its bank in stage 2 and the reference words
  // (REF_LAT = 4 after the input port) arrive in stage 3. The product D'
  // and the reference codes meet in stage 5, where the sums take the bin.
  localparam int LAST  = 5;
  localparam int ACC_W = 28;
  localparam int SPEC_W = 4;

  // STAGES
  // The flops of the library have only an inverted output, so a register
  // costs an inverter unless it stores the complement of what its readers
  // take straight. Even stages of the pipeline therefore hold inverted
  // values, and a name ending in _n marks another register that does the
  // same.
  localparam logic [LAST:0] INVERTED = 6'b010101;

  logic [LAST:0]       valid_q;
  logic [LAST:0][9:0]  pos_q;
  logic [2:0][31:0]    data_q;                     // {im, re} in stages 0 to 2
  // Every stage is decoded alike, and the fields that a stage leaves unread
  // have no flops behind them after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LAST:0]       valid;
  logic [LAST:0][9:0]  pos;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]         re_2;
  logic [15:0]         im_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= INVERTED;
    end else begin
      valid_q <= {~valid_q[LAST-1:0], ~(bin_valid & ~bin_tag[TAG_DUMMY])};
    end
  end

  always_ff @(posedge clk) begin
    pos_q  <= {~pos_q[LAST-1:0], ~bin_q};
    data_q <= {~data_q[1:0], ~bin_im, ~bin_re};
  end

  for (genvar n = 0; n <= LAST; n++) begin : g_stage
    assign valid[n] = valid_q[n] ^ INVERTED[n];
    assign pos[n]   = INVERTED[n] ? ~pos_q[n] : pos_q[n];
  end

  assign {im_2, re_2} = ~data_q[2];

  // EVEN BIN STORE
  // Output positions 2m and 2m+1 share word m, the lower one in bits 31:0.
  // The bank takes its request with the bin at the ports, and every odd-half
  // bin reads its own even bin, which returns in stage 2.
  logic        real_in;
  logic [31:0] even_low_n;
  logic [63:0] even_word;
  logic [15:0] prev_re_3;
  logic [15:0] prev_im_3;
  logic [16:0] prev_diff_3;                        // re - im of the even bin

  assign real_in = bin_valid & ~bin_tag[TAG_DUMMY];

  always_ff @(posedge clk) begin
    if (real_in && !bin_q[9] && !bin_q[0]) begin
      even_low_n <= ~{bin_im, bin_re};
    end
  end

  // The floorplan finds the macro by this instance path.
  sram_sp_256x64 u_even (
    .clk   (clk),
    .req   (real_in & (bin_q[9] | bin_q[0])),
    .write (~bin_q[9]),
    .addr  (bin_q[8:1]),
    .wdata ({bin_im, bin_re, ~even_low_n}),
    .rdata (even_word)
  );

  always_ff @(posedge clk) begin
    logic [15:0] re;
    logic [15:0] im;
    {im, re}    = pos[2][0] ? even_word[63:32] : even_word[31:0];
    prev_re_3   <= re;
    prev_im_3   <= im;
    prev_diff_3 <= 17'($signed(re)) - 17'($signed(im));
  end

  // PRODUCT D = X_k * conj(X_k-1)
  // With X_k = a + jb and X_k-1 = c + jd, three products give
  // Re D = a(c - d) + d(a + b) and Im D = a(c - d) + c(b - a).
  logic signed [15:0] a_3;
  logic signed [16:0] sum_3;                       // a + b
  logic signed [16:0] diff_3;                      // b - a
  logic signed [32:0] shared_4;
  logic signed [32:0] re_part_4;
  logic signed [32:0] im_part_4;
  logic signed [22:0] d_re_5;
  logic signed [22:0] d_im_5;

  always_ff @(posedge clk) begin
    a_3    <= re_2;
    sum_3  <= 17'($signed(re_2)) + 17'($signed(im_2));
    diff_3 <= 17'($signed(im_2)) - 17'($signed(re_2));
  end

  always_ff @(posedge clk) begin
    shared_4  <= 33'(a_3 * $signed(prev_diff_3));
    re_part_4 <= 33'($signed(prev_im_3) * sum_3);
    im_part_4 <= 33'($signed(prev_re_3) * diff_3);
  end

  always_ff @(posedge clk) begin
    d_re_5 <= 23'((shared_4 + re_part_4) >>> 10);
    d_im_5 <= 23'((shared_4 + im_part_4) >>> 10);
  end

  // SPECTRUM SELECTION
  // REF_SEL is captured with the first bin, in the order in which the
  // subchannels recur, and the first 16 odd bins shift it along as they put
  // their spectra into the sum rings beside the sums. Later bins find them
  // there, so the next frame may capture REF_SEL while the last bins of this
  // one are still in the pipeline. The bin in stage 3 looks one place back,
  // in REF_SEL or in its ring, for each step taken for the bins in stages 4
  // and 5 before its own.
  logic [15:0][15:0]      sel_n;
  logic                   first_3;
  logic                   odd_4;
  logic                   odd_5;
  logic                   first_5;
  logic                   turn_5;                  // the rings step in this cycle
  logic [3:0][SPEC_W-1:0] spec_3;
  logic [SPEC_W-1:0]      spec_ring [4][16];

  assign first_3 = pos[3][8:4] == 5'd0;

  always_ff @(posedge clk) begin
    if (bin_valid && bin_start) begin
      for (int p = 0; p < 16; p++) begin
        sel_n[p] <= ~ref_sel[16*{~p[0], p[1], p[2], p[3]} +: 16];
      end
    end else if (odd_5 && first_5) begin
      sel_n <= {16'hffff, sel_n[15:1]};
    end
  end

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      case ({first_3, turn_5, odd_4})
        3'b100:         spec_3[r] = ~sel_n[0][4*r +: 4];
        3'b101, 3'b110: spec_3[r] = ~sel_n[1][4*r +: 4];
        3'b111:         spec_3[r] = ~sel_n[2][4*r +: 4];
        3'b000:         spec_3[r] = spec_ring[r][15];
        3'b011:         spec_3[r] = spec_ring[r][13];
        default:        spec_3[r] = spec_ring[r][14];
      endcase
    end
  end

  // REFERENCE CODES
  // A code is {mask, sign, rot[1:0]}. A term is D' turned by
  // rot(cp) - rot(ck) + 2 * (sign(ck) ^ sign(cp)) quarter turns.
  logic [15:0]       skip_all;
  logic [15:0][1:0]  turn_all;
  logic [3:0]        skip_4;
  logic [3:0][1:0]   quarter_4;
  logic [3:0]        skip_5;
  logic [3:0][1:0]   quarter_5;

  always_comb begin
    for (int m = 0; m < 16; m++) begin
      logic [3:0] code_k;
      logic [3:0] code_p;
      code_k      = ref_k[4*m +: 4];
      code_p      = ref_km1[4*m +: 4];
      skip_all[m] = code_k[3] | code_p[3];
      turn_all[m] = code_p[1:0] - code_k[1:0] + {code_k[2] ^ code_p[2], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      skip_4[r]    <= skip_all[spec_3[r]];
      quarter_4[r] <= turn_all[spec_3[r]];
    end
    skip_5    <= skip_4;
    quarter_5 <= quarter_4;
  end

  // SUM RINGS
  // Subchannel j = {~q[0], q[1], q[2], q[3]} recurs in the order of q[3:0],
  // so the 16 sums of each r turn through a ring that steps once per odd
  // bin. The first 16 odd bins start the sums afresh. D' times j^t is
  // +-(D' or D' with parts swapped), and a negation is a complement with a
  // carry in.
  logic                    readout_turn;
  logic signed [ACC_W-1:0] sum_re [4][16];
  logic signed [ACC_W-1:0] sum_im [4][16];

  assign odd_4   = valid[4] & pos[4][9];
  assign odd_5   = valid[5] & pos[5][9];
  assign first_5 = pos[5][8:4] == 5'd0;
  assign turn_5  = odd_5 | readout_turn;

  for (genvar r = 0; r < 4; r++) begin : g_ring
    logic                    use_term;
    logic                    swap;
    logic                    negate_re;
    logic                    negate_im;
    logic signed [ACC_W-1:0] part_re;
    logic signed [ACC_W-1:0] part_im;
    logic signed [ACC_W-1:0] base_re;
    logic signed [ACC_W-1:0] base_im;

    assign use_term  = odd_5 & ~skip_5[r];
    assign swap      = quarter_5[r][0];
    assign negate_re = use_term & (quarter_5[r][0] ^ quarter_5[r][1]);
    assign negate_im = use_term & quarter_5[r][1];
    assign part_re   = use_term ? ACC_W'(swap ? d_im_5 : d_re_5) : '0;
    assign part_im   = use_term ? ACC_W'(swap ? d_re_5 : d_im_5) : '0;
    assign base_re   = (odd_5 && first_5) ? '0 : sum_re[r][15];
    assign base_im   = (odd_5 && first_5) ? '0 : sum_im[r][15];

    always_ff @(posedge clk) begin
      if (turn_5) begin
        sum_re[r][0]    <= base_re + (part_re ^ {ACC_W{negate_re}}) + ACC_W'(negate_re);
        sum_im[r][0]    <= base_im + (part_im ^ {ACC_W{negate_im}}) + ACC_W'(negate_im);
        spec_ring[r][0] <= (odd_5 && first_5) ? ~sel_n[0][4*r +: 4] : spec_ring[r][15];
        for (int i = 1; i < 16; i++) begin
          sum_re[r][i]    <= sum_re[r][i-1];
          sum_im[r][i]    <= sum_im[r][i-1];
          spec_ring[r][i] <= spec_ring[r][i-1];
        end
      end
    end
  end

  // SCORE READOUT
  // After the frame's last bin, place i of each ring holds subchannel
  // q[3:0] = 15 - i. Score 4j + r is read in readout cycle 4j + r. The rings
  // step at the end of every odd cycle but cycle 31, which brings each sum
  // to place 4, 8 or 14 of its ring (5, 9 or 15 for r = 2 and 3) when it is
  // read.
  logic                    out_busy;
  logic [5:0]              out_idx;
  logic [1:0]              out_tap;
  logic                    read_valid;
  logic [ACC_W-1:0]        read_re_n;
  logic [ACC_W-1:0]        read_im_n;
  logic signed [ACC_W-1:0] read_re;
  logic signed [ACC_W-1:0] read_im;
  logic [SPEC_W-1:0]       read_spec;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_busy <= 1'b0;
      out_idx  <= '0;
    end else begin
      if (odd_5 && pos[5] == 10'd1023) begin
        out_busy <= 1'b1;
      end else if (out_idx == 6'd63) begin
        out_busy <= 1'b0;
      end
      if (out_busy) begin
        out_idx <= out_idx + 6'd1;
      end
    end
  end

  assign readout_turn = out_busy & out_idx[0] & (out_idx != 6'd31);

  // Place per subchannel of the readout: 14, 8, 14, 8, 4, 14, 4, 14, twice.
  always_comb begin
    case (out_idx[4:2])
      3'd1, 3'd3: out_tap = 2'd1;
      3'd4, 3'd6: out_tap = 2'd0;
      default:    out_tap = 2'd2;
    endcase
  end

  logic signed [ACC_W-1:0] tap_re [4];
  logic signed [ACC_W-1:0] tap_im [4];
  logic [SPEC_W-1:0]       tap_spec [4];

  for (genvar r = 0; r < 4; r++) begin : g_tap
    localparam int SHIFT = r / 2;

    always_comb begin
      case (out_tap)
        2'd0: begin
          tap_re[r]   = sum_re[r][4 + SHIFT];
          tap_im[r]   = sum_im[r][4 + SHIFT];
          tap_spec[r] = spec_ring[r][4 + SHIFT];
        end
        2'd1: begin
          tap_re[r]   = sum_re[r][8 + SHIFT];
          tap_im[r]   = sum_im[r][8 + SHIFT];
          tap_spec[r] = spec_ring[r][8 + SHIFT];
        end
        default: begin
          tap_re[r]   = sum_re[r][14 + SHIFT];
          tap_im[r]   = sum_im[r][14 + SHIFT];
          tap_spec[r] = spec_ring[r][14 + SHIFT];
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    read_re_n <= ~tap_re[out_idx[1:0]];
    read_im_n <= ~tap_im[out_idx[1:0]];
    read_spec <= tap_spec[out_idx[1:0]];
  end

  assign read_re = ~read_re_n;
  assign read_im = ~read_im_n;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= out_busy;
    end
  end

  // SCORES
  // Scores saturate at 2^32 - 1.
  logic [35:0]       energy;                       // square sum >> 20
  logic              energy_valid;
  logic [SPEC_W-1:0] energy_spec;
  logic [31:0]       sc_val_n;
  logic [TAG_W-1:0]  sc_tag_n;

  always_ff @(posedge clk) begin
    energy      <= 36'((56'(read_re * read_re) + 56'(read_im * read_im)) >> 20);
    energy_spec <= read_spec;
    sc_spec     <= energy_spec;
    sc_val_n    <= ~((energy[35:32] != '0) ? '1 : energy[31:0]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      energy_valid <= 1'b0;
      sc_valid     <= 1'b0;
      sc_idx       <= '0;
    end else begin
      energy_valid <= read_valid;
      sc_valid     <= energy_valid;
      if (sc_valid) begin
        sc_idx <= sc_idx + 6'd1;
      end
    end
  end

  assign sc_val  = ~sc_val_n;
  assign sc_last = sc_idx == 6'd63;

  always_ff @(posedge clk) begin
    if (bin_valid && !bin_tag[TAG_DUMMY] && bin_q == 10'd1023) begin
      sc_tag_n <= ~bin_tag;
    end
  end

  assign sc_tag = ~sc_tag_n;

endmodule
