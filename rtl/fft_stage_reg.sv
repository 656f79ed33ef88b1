// FFT stage with a delay line of flops.
module fft_stage_reg
  import lkt_pkg::*;
#(
  parameter int DELAY = 16
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic             in_start,
  input  logic [TAG_W-1:0] in_tag,
  input  logic [31:0]      in_data,    // {im, re}
  output logic [9:0]       q_now,      // position of the sample leaving in this cycle
  output logic             out_valid,
  output logic             out_start,
  output logic [TAG_W-1:0] out_tag,
  output logic [9:0]       out_q,
  output logic [31:0]      out_data
);

  logic [31:0]      line [DELAY];
  logic             first;
  logic             mark;
  logic [TAG_W-1:0] tag_now;
  logic [31:0]      result;
  logic [31:0]      keep;

  fft_stage_ctrl #(
    .DELAY (DELAY)
  ) u_ctrl (
    .clk      (clk),
    .rst      (rst),
    .valid    (in_valid),
    .start    (in_start),
    .tag      (in_tag),
    .position (),
    .first    (first),
    .mark     (mark),
    .q        (q_now),
    .out_tag  (tag_now)
  );

  fft_butterfly u_butterfly (
    .first    (first),
    .stored   (line[DELAY-1]),
    .incoming (in_data),
    .out      (result),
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

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
      out_tag   <= '0;
    end else begin
      out_valid <= in_valid;
      out_start <= mark;
      out_tag   <= tag_now;
    end
  end

  always_ff @(posedge clk) begin
    out_q    <= q_now;
    out_data <= result;
  end

endmodule
