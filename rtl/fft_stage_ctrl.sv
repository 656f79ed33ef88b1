// Position count and frame marker of one FFT stage.
module fft_stage_ctrl #(
  parameter int DELAY = 512
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       valid,
  input  logic       start,
  output logic [9:0] position,   // of the incoming sample in its frame
  output logic       first,      // first half of a block, the stored half leaves
  output logic       mark,       // the outgoing sample is position 0 of a frame
  output logic [9:0] q           // position of the outgoing sample
);

  localparam logic [9:0] HALF = 10'(DELAY);

  logic [9:0] next_position;
  logic       open;       // frame started, its position 0 not yet out
  logic       started;    // a frame has started since the reset

  // POSITION
  assign position = start ? 10'd0 : next_position;
  assign first    = (position & HALF) == 10'd0;
  assign q        = position - HALF;

  // A frame cut at DELAY samples never reaches its own position DELAY, so its
  // stored half is marked as a frame when the next frame starts. Samples that
  // arrive before the first frame after a reset are never marked, so that
  // every marker at the output belongs to a frame that entered the FFT.
  assign mark = valid & ((started & (position == HALF)) | (start & open));

  always_ff @(posedge clk) begin
    if (rst) begin
      next_position <= '0;
      open          <= 1'b0;
      started       <= 1'b0;
    end else if (valid) begin
      next_position <= position + 10'd1;
      open          <= start | (open & (position != HALF));
      started       <= started | start;
    end
  end

endmodule
