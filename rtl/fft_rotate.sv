// Twiddle W16^power from constant shift-and-add products, over two register stages.
module fft_rotate (
  input  logic        clk,
  input  logic        rst,
  input  logic [2:0]  power,      // W8^e is W16^(2e)
  input  logic        in_valid,
  input  logic        in_start,
  input  logic [31:0] in_data,    // {im, re}
  output logic        out_valid,
  output logic        out_start,
  output logic [31:0] out_data
);

  // Every W16 coefficient is 0, 12540, 23170, 30274 or 32768 up to sign. The
  // odd powers take I' = 30274 u + 12540 v and Q' = 30274 w + 12540 x, with
  // u, v, w and x drawn from +-I and +-Q. Powers 2 and 6 have c = +-s =
  // +-23170, so their sums are formed before a single product, which gives the
  // same result exactly. Powers 4 to 7 are powers 0 to 3 after an exact -j.

  logic signed [15:0] re;
  logic signed [15:0] im;
  logic signed [16:0] real_major;
  logic signed [15:0] real_minor;
  logic signed [16:0] imag_major;
  logic signed [15:0] imag_minor;

  logic signed [16:0] real_major_q;
  logic signed [15:0] real_minor_q;
  logic signed [16:0] imag_major_q;
  logic signed [15:0] imag_minor_q;
  logic [2:0]         power_q;
  logic               valid_q;
  logic               start_q;

  logic               odd_q;
  logic               diagonal_q;
  logic signed [33:0] real_round;
  logic signed [33:0] imag_round;
  logic signed [33:0] real_sum;
  logic signed [33:0] imag_sum;

  // OPERANDS
  // Negations are taken as complements, and the ones that they leave out are
  // added with the rounding constant in the next cycle.
  always_comb begin
    re = signed'(in_data[15:0]);
    im = signed'(in_data[31:16]);
    if (power[2]) begin
      re = signed'(in_data[31:16]);
      im = ~signed'(in_data[15:0]);
    end

    real_minor = '0;
    imag_minor = '0;
    case (power[1:0])
      2'd0: begin
        real_major = 17'(re);
        imag_major = 17'(im);
      end
      2'd1: begin
        real_major = 17'(re);
        real_minor = im;
        imag_major = 17'(im);
        imag_minor = ~re;
      end
      2'd2: begin
        real_major = 17'(re) + 17'(im) + 17'(power[2]);
        imag_major = 17'(im) + 17'(~re) + 17'sd1;
      end
      default: begin
        real_major = 17'(im);
        real_minor = re;
        imag_major = 17'(~re);
        imag_minor = im;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    real_major_q <= real_major;
    real_minor_q <= real_minor;
    imag_major_q <= imag_major;
    imag_minor_q <= imag_minor;
    power_q      <= power;
  end

  // ROUNDING CONSTANTS
  // 16384, plus the major and minor coefficients once for every complement
  always_comb begin
    real_round = 34'sd16384;
    imag_round = 34'sd16384;
    case (power_q)
      3'd1: imag_round = 34'sd16384 + 34'sd12540;
      3'd3: imag_round = 34'sd16384 + 34'sd30274;
      3'd4: imag_round = 34'sd16384 + 34'sd32768;
      3'd5: begin
        real_round = 34'sd16384 + 34'sd12540;
        imag_round = 34'sd16384 + 34'sd30274 + 34'sd12540;
      end
      3'd6: imag_round = 34'sd16384 + 34'sd23170;
      3'd7: begin
        real_round = 34'sd16384 + 34'sd30274;
        imag_round = 34'sd16384 + 34'sd30274 + 34'sd12540;
      end
      default: ;
    endcase
  end

  // PRODUCTS
  // major * (30274, 23170 or 32768) + minor * 12540, with
  // 30274 = 2^15 - 2^11 + 2^1 - 2^9 + 2^6,
  // 23170 = 2^15 - 2^11 + 2^1 + 2^9 + 2^7 - 2^13 and
  // 12540 = 2^13 + 2^12 + 2^8 - 2^2.
  function automatic logic signed [33:0] product(input logic signed [16:0] major, input logic signed [15:0] minor,
                                                 input logic odd, input logic diagonal,
                                                 input logic signed [33:0] round);
    logic signed [33:0] u;
    logic signed [33:0] v;
    logic signed [33:0] shared;
    logic signed [33:0] middle;
    logic signed [33:0] low;
    logic signed [33:0] high;

    u      = 34'(major);
    v      = 34'(minor);
    shared = (odd | diagonal) ? u : '0;
    middle = odd ? -u : (diagonal ? u : '0);
    low    = odd ? (u <<< 6) : (diagonal ? (u <<< 7) : '0);
    high   = diagonal ? (u <<< 13) : '0;
    return (u <<< 15) - (shared <<< 11) + (shared <<< 1) + (middle <<< 9) + low - high
         + (v <<< 13) + (v <<< 12) + (v <<< 8) - (v <<< 2) + round;
  endfunction

  assign odd_q      = power_q[0];
  assign diagonal_q = power_q[1:0] == 2'd2;
  assign real_sum   = product(real_major_q, real_minor_q, odd_q, diagonal_q, real_round);
  assign imag_sum   = product(imag_major_q, imag_minor_q, odd_q, diagonal_q, imag_round);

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
    out_data <= {saturate(imag_sum[32:15]), saturate(real_sum[32:15])};
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q   <= 1'b0;
      start_q   <= 1'b0;
      out_valid <= 1'b0;
      out_start <= 1'b0;
    end else begin
      valid_q   <= in_valid;
      start_q   <= in_start;
      out_valid <= valid_q;
      out_start <= start_q;
    end
  end

endmodule
