// Frame scheduler: numbers accepted samples, writes them to the input buffers and feeds frames to the FFTs.
module frame_sched
  import lkt_pkg::*;
#(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             enable,
  input  logic             smp_side_rst,

  // SAMPLES FROM THE FIFO
  input  logic             smp_valid,
  input  logic [WIDTH-1:0] smp_data,

  // BUFFER WRITE
  output logic             wr_en,
  output logic [10:0]      wr_pos,
  output logic [WIDTH-1:0] wr_data,

  // BUFFER READ
  output logic             rd_en,
  output logic             rd_odd,
  output logic [9:0]       rd_word,
  output logic             rd_zero,

  // FFT INPUT CONTROL
  output logic             fft_pre_valid,
  output logic             fft_pre_start,
  output logic             fft_in_valid,
  output logic             fft_in_start,
  output logic [TAG_W-1:0] fft_in_tag,

  output logic             lost
);

  // FRAMING HOLD
  // Framing stays at sample 0 while enable is low or the sample side is in reset.
  logic hold;
  logic accept;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= 1'b1;
    end else begin
      hold <= ~enable | smp_side_rst;
    end
  end

  assign accept = smp_valid & ~hold;

  // BUFFER WRITE
  logic [10:0] ring_pos;      // even chains' ring position of the next sample

  always_ff @(posedge clk) begin
    if (rst | hold) begin
      ring_pos <= '0;
    end else if (accept) begin
      ring_pos <= (ring_pos == 11'd1535) ? 11'd0 : ring_pos + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= accept;
    end
  end

  // These load in every cycle, so the FIFO's valid does not fan out to them. They are read only with wr_en, and
  // the FIFO's data changes only when it is read.
  always_ff @(posedge clk) begin
    wr_pos  <= ring_pos;
    wr_data <= smp_data;
  end

  // SAMPLE COUNT
  // The ready and overwrite points of every frame set fall at fixed offsets within a block of 256 samples, so
  // the offset and a block count that saturates at 6 replace a full sample number.
  logic [7:0] offset;
  logic [2:0] blocks;

  always_ff @(posedge clk) begin
    if (rst | hold) begin
      offset <= '0;
      blocks <= '0;
    end else if (accept) begin
      offset <= offset + 8'd1;
      if (offset == 8'd255 && blocks != 3'd6) begin
        blocks <= blocks + 3'd1;
      end
    end
  end

  // READY AND SKIPPED FRAME SETS
  // Set s is ready with sample 256s+831 and is overwritten from sample 256s+1536 on. Only the oldest of three
  // waiting sets can be reached by the overwrite.
  logic [1:0]  pending;       // ready sets not started yet
  logic [1:0]  discard;       // sets dropped by a framing restart, still to be counted
  logic [15:0] set_frame;     // frame number of the next set to start
  logic        set_parity;
  logic [1:0]  set_third;     // set_frame mod 3, which gives the ring's first word
  logic        set_ready;
  logic        overwrite;
  logic        skip;
  logic        start_real;
  logic        may_start;     // the FFT input takes a new frame after this cycle

  assign set_ready = accept & (offset == 8'd63) & (blocks >= 3'd3);
  assign overwrite = accept & (offset == 8'd0) & (blocks == 3'd6) & (pending == 2'd3);
  assign skip      = overwrite & ~may_start;

  always_ff @(posedge clk) begin
    if (rst | hold) begin
      pending <= '0;
    end else begin
      pending <= pending + {1'b0, set_ready} - {1'b0, start_real} - {1'b0, skip};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      discard <= '0;
    end else begin
      discard <= discard - {1'b0, discard != 2'd0} + (hold ? pending : 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lost <= 1'b0;
    end else begin
      lost <= skip | (discard != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst | hold) begin
      set_frame  <= '0;
      set_parity <= 1'b0;
      set_third  <= '0;
    end else if (start_real | skip) begin
      set_parity <= ~set_parity;
      if (set_parity) begin
        set_frame <= set_frame + 16'd1;
        set_third <= (set_third == 2'd2) ? 2'd0 : set_third + 2'd1;
      end
    end
  end

  // ISSUE DECISION
  // A word is issued every other cycle. A dummy frame gives way to a ready set after its 256th word.
  // The flush starts after 320 cycles without a sample, well above the 128-cycle gap between frame sets
  // but short enough that a set which waited for a cut and is then the last one still meets 2200 cycles.
  localparam logic [8:0] FLUSH_QUIET = 9'd319;

  logic       slot;           // a word is issued in this cycle
  logic       slot_d;
  logic       busy;
  logic       dummy;          // the frame in progress is a dummy
  logic [8:0] words;          // words issued in the frame in progress
  logic       undrained;      // a real frame has not been pushed through the FFT yet
  logic [8:0] quiet;          // cycles without a sample slot, saturating at FLUSH_QUIET
  logic       real_ready;
  logic       start_dummy;
  logic       next_word;
  logic       last_word;
  logic       underrun;

  assign slot        = rd_en | rd_zero;
  assign real_ready  = (pending != 2'd0) & ~hold;
  assign last_word   = (words == 9'd511);
  assign may_start   = ~slot & (~busy | (dummy & words == 9'd256));
  assign start_real  = may_start & real_ready;
  assign start_dummy = ~slot & ~busy & ~real_ready & undrained & (quiet == FLUSH_QUIET);
  assign next_word   = ~slot & busy & ~start_real;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy  <= 1'b0;
      dummy <= 1'b0;
      words <= '0;
    end else if (start_real | start_dummy) begin
      busy  <= 1'b1;
      dummy <= start_dummy;
      words <= 9'd1;
    end else if (next_word) begin
      words <= words + 9'd1;
      if (last_word) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      undrained <= 1'b0;
    end else if (next_word & last_word) begin
      undrained <= ~dummy;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | slot | slot_d) begin
      quiet <= '0;
    end else if (quiet != FLUSH_QUIET) begin
      quiet <= quiet + 9'd1;
    end
  end

  // UNDERRUN
  // avail counts the set's samples accepted up to two cycles ago, and word j is safe to read when avail > 2j+1,
  // which is avail/2 > j. Between two decisions avail/2 and j each advance by at most one, so the first underrun
  // of a frame is the first decision with avail/2 == j, and the bad bit holds it from there. avail saturates at
  // 1024, the whole frame. At a start it is 576 + 256*pending + (offset - 64) mod 256.
  logic [7:0]  past_ready;
  logic [10:0] avail_sum;
  logic [10:0] avail;

  assign past_ready = offset - 8'd64;
  assign avail_sum  = 11'd576 + {1'b0, pending, past_ready};
  assign underrun   = (avail[10:1] == {1'b0, words});

  always_ff @(posedge clk) begin
    if (start_real) begin
      avail <= avail_sum[10] ? 11'd1024 : avail_sum;
    end else if (wr_en & ~avail[10]) begin
      avail <= avail + 11'd1;
    end
  end

  // BUFFER READ
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_en   <= 1'b0;
      rd_zero <= 1'b0;
    end else begin
      rd_en   <= start_real | (next_word & ~dummy);
      rd_zero <= start_dummy | (next_word & dummy);
    end
  end

  always_ff @(posedge clk) begin
    if (start_real) begin
      rd_odd  <= set_parity;
      rd_word <= {set_third, 8'd0};
    end else if (next_word & ~dummy) begin
      rd_word <= (rd_word == 10'd767) ? 10'd0 : rd_word + 10'd1;
    end
  end

  // FRAME TAG
  logic [15:0] tag_frame;
  logic        tag_parity;
  logic        tag_bad;

  always_ff @(posedge clk) begin
    if (rst | start_dummy) begin
      tag_frame  <= '0;
      tag_parity <= 1'b0;
      tag_bad    <= 1'b0;
    end else if (start_real) begin
      tag_frame  <= set_frame;
      tag_parity <= set_parity;
      tag_bad    <= 1'b0;
    end else if (busy & ~dummy) begin
      tag_bad <= tag_bad | hold | (next_word & underrun);
    end
  end

  // FFT CONTROL
  // The announcement leads the samples by exactly PRE_CYCLES, which the FFT's delay memories rely on.
  logic                   first;       // the word issued in this cycle is word 0
  logic [TAG_W-1:0]       pre_tag;
  logic [PRE_CYCLES-2:0]  valid_pipe;
  logic [PRE_CYCLES-2:0]  start_pipe;
  logic [PRE_CYCLES-2:0][TAG_W-1:0] tag_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_d        <= 1'b0;
      first         <= 1'b0;
      fft_pre_valid <= 1'b0;
      fft_pre_start <= 1'b0;
    end else begin
      slot_d        <= slot;
      first         <= start_real | start_dummy;
      fft_pre_valid <= slot | slot_d;
      fft_pre_start <= first;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pre_tag <= '0;
    end else if (slot) begin
      pre_tag <= {dummy, tag_bad, tag_parity, tag_frame};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe   <= '0;
      start_pipe   <= '0;
      fft_in_valid <= 1'b0;
      fft_in_start <= 1'b0;
    end else begin
      valid_pipe   <= {valid_pipe[PRE_CYCLES-3:0], fft_pre_valid};
      start_pipe   <= {start_pipe[PRE_CYCLES-3:0], fft_pre_start};
      fft_in_valid <= valid_pipe[PRE_CYCLES-2];
      fft_in_start <= start_pipe[PRE_CYCLES-2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_pipe   <= '0;
      fft_in_tag <= '0;
    end else begin
      tag_pipe   <= {tag_pipe[PRE_CYCLES-3:0], pre_tag};
      fft_in_tag <= tag_pipe[PRE_CYCLES-2];
    end
  end

endmodule
