// Unit testbench of the streaming FFT, driven and logged through files.
module fft_tb;
  import lkt_pkg::*;

  localparam int MAX_CYCLES = 1 << 16;
  localparam int DRAIN      = 200;

  logic             clk = 1'b0;
  logic             rst;
  logic             pre_valid;
  logic             pre_start;
  logic             in_valid;
  logic             in_start;
  logic [TAG_W-1:0] in_tag;
  logic [15:0]      in_re;
  logic [15:0]      in_im;
  logic             out_valid;
  logic             out_start;
  logic [9:0]       out_q;
  logic [TAG_W-1:0] out_tag;
  logic [15:0]      out_re;
  logic [15:0]      out_im;

  // {valid, start, tag, im, re} for each cycle
  logic [63:0] stimulus [MAX_CYCLES];
  int          cycles;
  int          log_file;
  string       stimulus_path;
  string       log_path;

  fft u_dut (
    .clk       (clk),
    .rst       (rst),
    .pre_valid (pre_valid),
    .pre_start (pre_start),
    .in_valid  (in_valid),
    .in_start  (in_start),
    .in_tag    (in_tag),
    .in_re     (in_re),
    .in_im     (in_im),
    .out_valid (out_valid),
    .out_start (out_start),
    .out_q     (out_q),
    .out_tag   (out_tag),
    .out_re    (out_re),
    .out_im    (out_im)
  );

  always #1 clk = ~clk;

  function automatic logic [63:0] word_at(int cycle);
    if (cycle >= 0 && cycle < cycles) begin
      return stimulus[cycle];
    end
    return '0;
  endfunction

  task automatic drive(int cycle);
    logic [63:0] now;
    logic [63:0] ahead;

    now       = word_at(cycle);
    ahead     = word_at(cycle + PRE_CYCLES);
    in_valid  = now[52];
    in_start  = now[51];
    in_tag    = now[50:32];
    in_im     = now[31:16];
    in_re     = now[15:0];
    pre_valid = ahead[52];
    pre_start = ahead[51];
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("stimulus=%s", stimulus_path) ||
        !$value$plusargs("log=%s", log_path)) begin
      $fatal(1, "usage: +cycles=N +stimulus=FILE +log=FILE");
    end
    if (cycles + DRAIN > MAX_CYCLES) begin
      $fatal(1, "too many cycles: %0d", cycles);
    end
    $readmemh(stimulus_path, stimulus, 0, cycles - 1);
    log_file = $fopen(log_path, "w");
    if (log_file == 0) begin
      $fatal(1, "cannot write %s", log_path);
    end

    // RESET
    rst = 1'b1;
    drive(MAX_CYCLES);
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // RUN, ONE LOG LINE FOR EACH OUTPUT
    for (int cycle = 0; cycle < cycles + DRAIN; cycle++) begin
      drive(cycle);
      if (out_valid) begin
        $fwrite(log_file, "%0d %0d %05h %0d %04h %04h\n", cycle, out_q, out_tag, out_start, out_re, out_im);
      end
      @(negedge clk);
    end

    $fclose(log_file);
    $finish;
  end

endmodule

// Unit testbench of the twiddle units, every stage's unit fed the same positions and samples.
module fft_twiddle_tb;

  localparam int MAX_CYCLES = 1 << 17;
  localparam int DRAIN      = 8;

  logic        clk = 1'b0;
  logic [9:0]  q;
  logic [9:0]  q_ahead;
  logic [31:0] data;
  logic [31:0] out [2:8];
  logic [50:0] coef4;
  logic [50:0] coef8;

  // {q, im, re} for each cycle
  logic [41:0] stimulus [MAX_CYCLES];
  int          cycles;
  int          log_file;
  string       stimulus_path;
  string       log_path;

  // UNITS AFTER STAGES 2, 3, 6 AND 7, AS CONNECTED IN THE FFT
  fft_rotate u_twiddle2 (
    .clk       (clk),
    .rst       (1'b0),
    .power     ({q[7] & q[8], q[7] & q[9], 1'b0}),
    .in_valid  (1'b1),
    .in_start  (1'b0),
    .in_data   (data),
    .out_valid (),
    .out_start (),
    .out_data  (out[2])
  );

  fft_rotate u_twiddle3 (
    .clk       (clk),
    .rst       (1'b0),
    .power     ({q[6] & q[7], q[6] & q[8], q[6] & q[9]}),
    .in_valid  (1'b1),
    .in_start  (1'b0),
    .in_data   (data),
    .out_valid (),
    .out_start (),
    .out_data  (out[3])
  );

  fft_rotate u_twiddle6 (
    .clk       (clk),
    .rst       (1'b0),
    .power     ({q[3] & q[4], q[3] & q[5], 1'b0}),
    .in_valid  (1'b1),
    .in_start  (1'b0),
    .in_data   (data),
    .out_valid (),
    .out_start (),
    .out_data  (out[6])
  );

  fft_rotate u_twiddle7 (
    .clk       (clk),
    .rst       (1'b0),
    .power     ({q[2] & q[3], q[2] & q[4], q[2] & q[5]}),
    .in_valid  (1'b1),
    .in_start  (1'b0),
    .in_data   (data),
    .out_valid (),
    .out_start (),
    .out_data  (out[7])
  );

  // UNITS AFTER STAGES 4 AND 8, WITH THEIR TABLES
  fft_twiddle_w1024 u_table4 (
    .clk  (clk),
    .q    (q_ahead),
    .coef (coef4)
  );

  fft_cmul u_twiddle4 (
    .clk       (clk),
    .rst       (1'b0),
    .coef      (coef4),
    .in_valid  (1'b1),
    .in_start  (1'b0),
    .in_data   (data),
    .out_valid (),
    .out_start (),
    .out_data  (out[4])
  );

  fft_twiddle_w64 u_table8 (
    .clk  (clk),
    .q    (q[5:0]),
    .coef (coef8)
  );

  fft_cmul u_twiddle8 (
    .clk       (clk),
    .rst       (1'b0),
    .coef      (coef8),
    .in_valid  (1'b1),
    .in_start  (1'b0),
    .in_data   (data),
    .out_valid (),
    .out_start (),
    .out_data  (out[8])
  );

  always #1 clk = ~clk;

  function automatic logic [41:0] line_at(int cycle);
    if (cycle >= 0 && cycle < cycles) begin
      return stimulus[cycle];
    end
    return '0;
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("stimulus=%s", stimulus_path) ||
        !$value$plusargs("log=%s", log_path)) begin
      $fatal(1, "usage: +cycles=N +stimulus=FILE +log=FILE");
    end
    if (cycles + DRAIN > MAX_CYCLES) begin
      $fatal(1, "too many cycles: %0d", cycles);
    end
    $readmemh(stimulus_path, stimulus, 0, cycles - 1);
    log_file = $fopen(log_path, "w");
    if (log_file == 0) begin
      $fatal(1, "cannot write %s", log_path);
    end

    // RUN, ONE LOG LINE FOR EACH CYCLE
    // The general table takes its position three cycles ahead of the sample.
    for (int cycle = -3; cycle < cycles + DRAIN; cycle++) begin
      {q, data} = line_at(cycle);
      q_ahead   = line_at(cycle + 3)[41:32];
      @(negedge clk);
      $fwrite(log_file, "%0d %08h %08h %08h %08h %08h %08h\n", cycle, out[2], out[3], out[4], out[6], out[7],
              out[8]);
    end

    $fclose(log_file);
    $finish;
  end

endmodule
