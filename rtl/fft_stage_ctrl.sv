// Position count, output frame marker and frame tags of one FFT stage.
module fft_stage_ctrl
  import lkt_pkg::*;
#(
  parameter int DELAY = 512
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             valid,
  input  logic             start,
  input  logic [TAG_W-1:0] tag,
  output logic [9:0]       position,   // of the incoming sample in its frame
  output logic             first,      // first half of a block, the stored half leaves
  output logic             mark,       // the outgoing sample is position 0 of a frame
  output logic [9:0]       q,          // position of the outgoing sample
  output logic [TAG_W-1:0] out_tag
);

  localparam logic [TAG_W-1:0] IDLE_TAG = 1 << TAG_DUMMY;
  localparam logic [9:0]       HALF     = 10'(DELAY);

  logic [9:0]       next_position;
  logic             open;         // frame started, its position 0 not yet out
  logic [TAG_W-1:0] frame_tag;
  logic [TAG_W-1:0] last_tag;     // frame before the one in progress
  logic [TAG_W-1:0] frame_now;
  logic [TAG_W-1:0] last_now;

  // POSITION
  assign position = start ? 10'd0 : next_position;
  assign first    = (position & HALF) == 10'd0;
  assign q        = position - HALF;

  // A frame cut at DELAY samples never reaches its own position DELAY, so its
  // stored half is marked as a frame when the next frame starts.
  assign mark = valid & ((position == HALF) | (start & open));

  // TAGS
  always_comb begin
    frame_now          = frame_tag;
    frame_now[TAG_BAD] = frame_tag[TAG_BAD] | tag[TAG_BAD];
    if (start) begin
      frame_now = tag;
    end
  end

  assign last_now = start ? frame_tag : last_tag;
  assign out_tag  = (position < HALF) ? last_now : frame_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_position <= '0;
      open          <= 1'b0;
      frame_tag     <= IDLE_TAG;
      last_tag      <= IDLE_TAG;
    end else if (valid) begin
      next_position <= position + 10'd1;
      open          <= start | (open & (position != HALF));
      frame_tag     <= frame_now;
      last_tag      <= last_now;
    end
  end

endmodule
