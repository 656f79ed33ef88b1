// Pipeline register with the W4 twiddle of stages 1, 5 and 9.
module fft_trivial (
  input  logic        clk,
  input  logic        rst,
  input  logic        turn,       // multiply by -j
  input  logic        in_valid,
  input  logic        in_start,
  input  logic [31:0] in_data,    // {im, re}
  output logic        out_valid,
  output logic        out_start,
  output logic [31:0] out_data
);

  logic [15:0] neg_re;

  // -j (re + j im) = im - j re, and -(-32768) saturates
  assign neg_re = (in_data[15:0] == 16'h8000) ? 16'h7FFF : -in_data[15:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_start <= in_start;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= turn ? {neg_re, in_data[31:16]} : in_data;
  end

endmodule
