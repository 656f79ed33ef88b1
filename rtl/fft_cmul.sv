// Complex multiplier by a table twiddle with three real products.
module fft_cmul (
  input  logic        clk,
  input  logic        rst,
  input  logic [50:0] coef,       // {c, -(s + c), c - s}, registered, a cycle after the data
  input  logic        in_valid,
  input  logic        in_start,
  input  logic [31:0] in_data,    // {im, re}
  output logic        out_valid,
  output logic        out_start,
  output logic [31:0] out_data
);

  // With k1 = c (I + Q), k2 = -(s + c) I and k3 = (c - s) Q, the sums
  // k1 - k3 = I c + Q s and k1 + k2 = Q c - I s are exact, so the rounding
  // and saturation give the same result as four products. A quarter turn
  // uses c or s = +-32768, which the 17-bit coefficients hold exactly.

  logic signed [15:0] re;
  logic signed [15:0] im;
  logic signed [16:0] both;
  logic signed [16:0] cos;
  logic signed [16:0] sum_neg;
  logic signed [16:0] difference;

  logic signed [32:0] k1;
  logic signed [32:0] k2;
  logic signed [32:0] k3;
  logic signed [33:0] real_sum;
  logic signed [33:0] imag_sum;
  logic signed [17:0] real_round;
  logic signed [17:0] imag_round;

  logic [2:0] valid_pipe;
  logic [2:0] start_pipe;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    re   <= signed'(in_data[15:0]);
    im   <= signed'(in_data[31:16]);
    both <= 17'(signed'(in_data[15:0])) + 17'(signed'(in_data[31:16]));
  end

  // PRODUCTS
  assign cos        = signed'(coef[50:34]);
  assign sum_neg    = signed'(coef[33:17]);
  assign difference = signed'(coef[16:0]);

  always_ff @(posedge clk) begin
    k1 <= both * cos + 33'sd16384;
    k2 <= re * sum_neg;
    k3 <= im * difference;
  end

  // SUMS
  // Bits 32:15, with the rounding constant in k1
  assign real_sum = 34'(k1) - 34'(k3);
  assign imag_sum = 34'(k1) + 34'(k2);

  always_ff @(posedge clk) begin
    real_round <= real_sum[32:15];
    imag_round <= imag_sum[32:15];
  end

  // SATURATION
  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7FFF;
    end
    if (value < -18'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  always_ff @(posedge clk) begin
    out_data <= {saturate(imag_round), saturate(real_round)};
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
      start_pipe <= '0;
      out_valid  <= 1'b0;
      out_start  <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], in_valid};
      start_pipe <= {start_pipe[1:0], in_start};
      out_valid  <= valid_pipe[2];
      out_start  <= start_pipe[2];
    end
  end

endmodule
