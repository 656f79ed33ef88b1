// Complex multiplier by a Q15 twiddle over three register stages.
module fft_cmul
  import lkt_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic [33:0]      coef,       // {c, s}, registered by the table
  input  logic             in_valid,
  input  logic             in_start,
  input  logic [TAG_W-1:0] in_tag,
  input  logic [31:0]      in_data,    // {im, re}
  output logic             out_valid,
  output logic             out_start,
  output logic [TAG_W-1:0] out_tag,
  output logic [31:0]      out_data
);

  // Coefficients are 17 bits so that a quarter turn is an exact 32768. The
  // rounding and saturation below then give the same result as a swap with
  // saturating negation.

  logic signed [15:0] re;
  logic signed [15:0] im;
  logic signed [8:0]  cos_high;
  logic signed [8:0]  cos_low;
  logic signed [8:0]  sin_high;
  logic signed [8:0]  sin_low;

  logic signed [24:0] re_cos_high;
  logic signed [24:0] re_cos_low;
  logic signed [24:0] re_sin_high;
  logic signed [24:0] re_sin_low;
  logic signed [24:0] im_cos_high;
  logic signed [24:0] im_cos_low;
  logic signed [24:0] im_sin_high;
  logic signed [24:0] im_sin_low;

  logic signed [33:0] real_sum;
  logic signed [33:0] imag_sum;
  logic signed [17:0] real_round;
  logic signed [17:0] imag_round;

  logic [2:0]             valid_pipe;
  logic [2:0]             start_pipe;
  logic [2:0][TAG_W-1:0]  tag_pipe;

  // PARTIAL PRODUCTS
  assign re       = signed'(in_data[15:0]);
  assign im       = signed'(in_data[31:16]);
  assign cos_high = signed'(coef[33:25]);
  assign cos_low  = signed'({1'b0, coef[24:17]});
  assign sin_high = signed'(coef[16:8]);
  assign sin_low  = signed'({1'b0, coef[7:0]});

  always_ff @(posedge clk) begin
    re_cos_high <= re * cos_high;
    re_cos_low  <= re * cos_low;
    re_sin_high <= re * sin_high;
    re_sin_low  <= re * sin_low;
    im_cos_high <= im * cos_high;
    im_cos_low  <= im * cos_low;
    im_sin_high <= im * sin_high;
    im_sin_low  <= im * sin_low;
  end

  // SUMS
  // I*c + Q*s and Q*c - I*s with the rounding constant, keeping bits 32:15
  assign real_sum = ((34'(re_cos_high) + 34'(im_sin_high)) <<< 8) + 34'(re_cos_low) + 34'(im_sin_low) + 34'sd16384;
  assign imag_sum = ((34'(im_cos_high) - 34'(re_sin_high)) <<< 8) + 34'(im_cos_low) - 34'(re_sin_low) + 34'sd16384;

  always_ff @(posedge clk) begin
    real_round <= real_sum[32:15];
    imag_round <= imag_sum[32:15];
  end

  // SATURATION
  always_ff @(posedge clk) begin
    out_data[15:0]  <= saturate(real_round);
    out_data[31:16] <= saturate(imag_round);
  end

  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7FFF;
    end
    if (value < -18'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
      start_pipe <= '0;
      tag_pipe   <= '0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], in_valid};
      start_pipe <= {start_pipe[1:0], in_start};
      tag_pipe   <= {tag_pipe[1:0], in_tag};
    end
  end

  assign out_valid = valid_pipe[2];
  assign out_start = start_pipe[2];
  assign out_tag   = tag_pipe[2];

endmodule
