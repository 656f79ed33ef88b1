// FFT stage whose delay line is a memory bank read four cycles ahead of the data.
module fft_stage_mem
  import lkt_pkg::*;
#(
  parameter int DELAY       = 512,
  parameter bit PAIR        = 1'b1,   // two samples a word
  parameter bit SINGLE_PORT = 1'b0,   // a write waits for a cycle without a read
  parameter int AW          = 8,
  parameter int WIDTH       = 64
) (
  input  logic             clk,
  input  logic             rst,

  // LOOK-AHEAD, FOUR CYCLES BEFORE THE DATA
  input  logic             ahead_valid,
  input  logic             ahead_start,
  output logic             ahead_out_valid,
  output logic             ahead_out_mark,
  output logic [9:0]       ahead_out_q,

  // DATA
  input  logic             in_valid,
  input  logic             in_start,
  input  logic [TAG_W-1:0] in_tag,
  input  logic [31:0]      in_data,    // {im, re}
  output logic [9:0]       q_now,      // position of the sample leaving in this cycle
  output logic             out_valid,
  output logic             out_start,
  output logic [TAG_W-1:0] out_tag,
  output logic [9:0]       out_q,
  output logic [31:0]      out_data,

  // DELAY MEMORY
  output logic             rd_req,
  output logic [AW-1:0]    rd_addr,
  input  logic [WIDTH-1:0] rdata,
  output logic             wr_req,
  output logic [AW-1:0]    wr_addr,
  output logic [WIDTH-1:0] wdata
);

  logic [9:0]       ahead_position;
  logic             ahead_mark;
  logic [9:0]       ahead_q;
  logic [9:0]       ahead_word;
  logic [2:0]       fresh;          // read data arrives
  logic [31:0]      stored;

  logic [9:0]       position;
  logic [9:0]       word;
  logic             first;
  logic             mark;
  logic [TAG_W-1:0] tag_now;
  logic [31:0]      result;
  logic [31:0]      keep;
  logic             word_done;
  logic             pending;

  // LOOK-AHEAD COUNT AND READ
  fft_stage_ctrl #(
    .DELAY (DELAY)
  ) u_ahead (
    .clk      (clk),
    .rst      (rst),
    .valid    (ahead_valid),
    .start    (ahead_start),
    .tag      ('0),
    .position (ahead_position),
    .first    (),
    .mark     (ahead_mark),
    .q        (ahead_q),
    .out_tag  ()
  );

  assign ahead_word = PAIR ? ahead_position >> 1 : ahead_position;
  assign rd_req     = ahead_valid & ~(PAIR & ahead_position[0]);
  assign rd_addr    = ahead_word[AW-1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      ahead_out_valid <= 1'b0;
      ahead_out_mark  <= 1'b0;
      fresh           <= '0;
    end else begin
      ahead_out_valid <= ahead_valid;
      ahead_out_mark  <= ahead_mark;
      fresh           <= {fresh[1:0], rd_req};
    end
  end

  always_ff @(posedge clk) begin
    ahead_out_q <= ahead_q;
  end

  // STORED OPERAND
  // The single-port bank may overwrite its read-data register with a write's
  // read, so the upper sample of a pair is taken when the word arrives.
  if (PAIR) begin : g_pair_read
    logic [31:0] upper;

    always_ff @(posedge clk) begin
      if (fresh[2]) begin
        upper <= rdata[63:32];
      end
      stored <= fresh[2] ? rdata[31:0] : upper;
    end
  end else begin : g_single_read
    always_ff @(posedge clk) begin
      stored <= rdata[31:0];
    end
  end

  // BUTTERFLY
  fft_stage_ctrl #(
    .DELAY (DELAY)
  ) u_ctrl (
    .clk      (clk),
    .rst      (rst),
    .valid    (in_valid),
    .start    (in_start),
    .tag      (in_tag),
    .position (position),
    .first    (first),
    .mark     (mark),
    .q        (q_now),
    .out_tag  (tag_now)
  );

  fft_butterfly u_butterfly (
    .first    (first),
    .stored   (stored),
    .incoming (in_data),
    .out      (result),
    .keep     (keep)
  );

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

  // WRITE
  assign word      = PAIR ? position >> 1 : position;
  assign word_done = in_valid & (~PAIR | position[0]);

  if (PAIR) begin : g_pair_write
    logic [31:0] lower;

    always_ff @(posedge clk) begin
      if (in_valid & ~position[0]) begin
        lower <= keep;
      end
      if (word_done) begin
        wdata <= {keep, lower};
      end
    end
  end else begin : g_single_write
    always_ff @(posedge clk) begin
      if (word_done) begin
        wdata <= WIDTH'(keep);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_done) begin
      wr_addr <= word[AW-1:0];
    end
  end

  // Reads come at most every other cycle and words are written at most every
  // other cycle, so a write that meets a read is done in the next cycle.
  assign wr_req = pending & ~(SINGLE_PORT & rd_req);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else begin
      pending <= word_done | (pending & ~wr_req);
    end
  end

endmodule
