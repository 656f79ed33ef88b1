// Signed sum or difference of two products, a0*b0 +/- a1*b1, over three register stages.
module corr_dot2 #(
  parameter int WIDTH    = 16,
  parameter bit SUBTRACT = 1'b0,
  parameter int SHIFT    = 0                 // low result bits dropped
) (
  input  logic                    clk,
  input  logic signed [WIDTH-1:0] a0,
  input  logic signed [WIDTH-1:0] b0,
  input  logic signed [WIDTH-1:0] a1,
  input  logic signed [WIDTH-1:0] b1,
  output logic signed [2*WIDTH-SHIFT:0] y
);

  // The b operands are cut into bytes, the lower ones unsigned and the top one
  // signed, so the first stage multiplies WIDTH by at most 9 bits.
  localparam int CHUNKS  = (WIDTH + 7) / 8;
  localparam int PP_W    = WIDTH + 9;
  localparam int PROD_W  = 2 * WIDTH;

  logic signed [WIDTH-1:0] a_in [2];
  logic signed [WIDTH-1:0] b_in [2];

  assign a_in[0] = a0;
  assign a_in[1] = a1;
  assign b_in[0] = b0;
  assign b_in[1] = b1;

  // PARTIAL PRODUCTS
  logic signed [PP_W-1:0] partial [2][CHUNKS];

  for (genvar p = 0; p < 2; p++) begin : g_prod
    for (genvar i = 0; i < CHUNKS; i++) begin : g_chunk
      localparam int LOW  = 8 * i;
      localparam int HIGH = (i == CHUNKS - 1) ? WIDTH - 1 : 8 * i + 7;

      logic signed [HIGH-LOW+1:0] digit;

      if (i == CHUNKS - 1) begin : g_top
        assign digit = {b_in[p][HIGH], b_in[p][HIGH:LOW]};
      end else begin : g_low
        assign digit = {1'b0, b_in[p][HIGH:LOW]};
      end

      always_ff @(posedge clk) begin
        partial[p][i] <= a_in[p] * digit;
      end
    end
  end

  // PRODUCTS
  logic signed [PROD_W-1:0] product [2];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      logic signed [PROD_W-1:0] total;
      total = '0;
      for (int i = 0; i < CHUNKS; i++) begin
        total = total + (PROD_W'(partial[p][i]) <<< (8 * i));
      end
      product[p] <= total;
    end
  end

  // SUM
  logic signed [2*WIDTH:0] total;

  if (SUBTRACT) begin : g_sub
    assign total = (2*WIDTH+1)'(product[0]) - (2*WIDTH+1)'(product[1]);
  end else begin : g_add
    assign total = (2*WIDTH+1)'(product[0]) + (2*WIDTH+1)'(product[1]);
  end

  always_ff @(posedge clk) begin
    y <= (2*WIDTH-SHIFT+1)'(total >>> SHIFT);
  end

endmodule
