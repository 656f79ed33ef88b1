// FFT stage whose delay line is a memory bank read three cycles ahead of the data.
module fft_stage_mem #(
  parameter int DELAY       = 512,
  parameter bit PAIR        = 1'b1,   // two samples a word
  parameter bit SINGLE_PORT = 1'b0,   // a write waits for a cycle without a read
  parameter int AW          = 8,
  parameter int WIDTH       = 64
) (
  input  logic             clk,
  input  logic             rst,

  // LOOK-AHEAD, THREE CYCLES BEFORE THE DATA
  input  logic             ahead_valid,
  input  logic             ahead_start,
  output logic             ahead_mark,
  output logic [9:0]       ahead_q,

  // DATA
  input  logic             in_valid,
  input  logic             in_start,
  input  logic [31:0]      in_data,    // {im, re}
  output logic             out_mark,   // the outgoing sample is position 0 of a frame
  output logic [9:0]       out_q,      // position of the outgoing sample
  output logic [31:0]      out_data,

  // DELAY MEMORY
  output logic             rd_req,
  output logic [AW-1:0]    rd_addr,
  input  logic [WIDTH-1:0] rdata,
  output logic             wr_req,
  output logic [AW-1:0]    wr_addr,
  output logic [WIDTH-1:0] wdata
);

  logic [9:0]  ahead_position;
  logic [9:0]  ahead_word;
  logic [9:0]  position;
  logic [9:0]  word;
  logic        first;
  logic [31:0] stored;
  logic [31:0] keep;

  // LOOK-AHEAD COUNT AND READ
  fft_stage_ctrl #(
    .DELAY (DELAY)
  ) u_ahead (
    .clk      (clk),
    .rst      (rst),
    .valid    (ahead_valid),
    .start    (ahead_start),
    .position (ahead_position),
    .first    (),
    .mark     (ahead_mark),
    .q        (ahead_q)
  );

  assign ahead_word = PAIR ? ahead_position >> 1 : ahead_position;
  assign rd_addr    = ahead_word[AW-1:0];

  // BUTTERFLY
  fft_stage_ctrl #(
    .DELAY (DELAY)
  ) u_ctrl (
    .clk      (clk),
    .rst      (rst),
    .valid    (in_valid),
    .start    (in_start),
    .position (position),
    .first    (first),
    .mark     (out_mark),
    .q        (out_q)
  );

  fft_butterfly u_butterfly (
    .first    (first),
    .stored   (stored),
    .incoming (in_data),
    .out      (out_data),
    .keep     (keep)
  );

  assign word = PAIR ? position >> 1 : position;

  if (SINGLE_PORT) begin : g_single_port
    logic [2:0]  fresh;     // read data arrives
    logic [31:0] upper;
    logic [31:0] lower;
    logic        word_done;
    logic        pending;

    // STORED OPERAND
    // The bank's read-data register takes the read of a write in the next
    // cycle, so the upper sample of a pair is kept from the cycle of the read.
    assign rd_req = ahead_valid & ~ahead_position[0];

    always_ff @(posedge clk) begin
      if (rst) begin
        fresh <= '0;
      end else begin
        fresh <= {fresh[1:0], rd_req};
      end
    end

    always_ff @(posedge clk) begin
      if (fresh[2]) begin
        upper <= rdata[63:32];
      end
    end

    assign stored = fresh[2] ? rdata[31:0] : upper;

    // WRITE
    // Reads come at most every other cycle and words are written at most every
    // other cycle, so a write that meets a read is done in the next cycle.
    assign word_done = in_valid & position[0];
    assign wr_req    = pending & ~rd_req;

    always_ff @(posedge clk) begin
      if (in_valid & ~position[0]) begin
        lower <= keep;
      end
      if (word_done) begin
        wdata   <= {keep, lower};
        wr_addr <= word[AW-1:0];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        pending <= 1'b0;
      end else begin
        pending <= word_done | (pending & ~wr_req);
      end
    end
  end else if (PAIR) begin : g_pair
    logic [31:0] lower;

    // STORED OPERAND
    // Both samples of a word are read, each in its own look-ahead cycle, so
    // no read data has to be held.
    assign rd_req = ahead_valid;
    assign stored = position[0] ? rdata[63:32] : rdata[31:0];

    // WRITE
    always_ff @(posedge clk) begin
      if (in_valid & ~position[0]) begin
        lower <= keep;
      end
    end

    assign wr_req  = in_valid & position[0];
    assign wr_addr = word[AW-1:0];
    assign wdata   = {keep, lower};
  end else begin : g_single
    assign rd_req  = ahead_valid;
    assign stored  = rdata[31:0];
    assign wr_req  = in_valid;
    assign wr_addr = word[AW-1:0];
    assign wdata   = WIDTH'(keep);
  end

endmodule
