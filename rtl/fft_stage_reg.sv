// FFT stage with a delay line of flops.
module fft_stage_reg #(
  parameter int DELAY = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic        in_start,
  input  logic [31:0] in_data,    // {im, re}
  output logic        out_mark,   // the outgoing sample is position 0 of a frame
  output logic [9:0]  out_q,      // position of the outgoing sample
  output logic [31:0] out_data
);

  logic [31:0] line [DELAY];
  logic        first;
  logic [31:0] keep;

  fft_stage_ctrl #(
    .DELAY (DELAY)
  ) u_ctrl (
    .clk      (clk),
    .rst      (rst),
    .valid    (in_valid),
    .start    (in_start),
    .position (),
    .first    (first),
    .mark     (out_mark),
    .q        (out_q)
  );

  fft_butterfly u_butterfly (
    .first    (first),
    .stored   (line[DELAY-1]),
    .incoming (in_data),
    .out      (out_data),
    .keep     (keep)
  );

  // DELAY LINE
  always_ff @(posedge clk) begin
    if (in_valid) begin
      line[0] <= keep;
      for (int i = 1; i < DELAY; i++) begin
        line[i] <= line[i-1];
      end
    end
  end

endmodule
