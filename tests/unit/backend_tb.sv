// Unit bench of the power unit and the correlator against results from the Python reference.
module backend_tb;
  import lkt_pkg::*;

  localparam int MAX_CYCLES  = 1 << 17;
  localparam int MAX_FRAMES  = 256;
  localparam int DONE_LIMIT  = 16;             // cycles from a frame's last bin to done
  localparam int SCORE_LIMIT = 80;             // cycles from a frame's last bin to its last score
  localparam int DRAIN       = 300;

  logic clk = 1'b0;

  always #1 clk = ~clk;

  // FILES
  // Each file ends with a line of ones, which shows that it was read whole.
  logic [343:0] stim [MAX_CYCLES+1];
  logic [63:0]  ref_words [1025];
  logic [647:0] power_expected [MAX_FRAMES+1];
  logic [63:0]  score_expected [64*MAX_FRAMES+1];
  logic [63:0]  state_even [1024*MAX_FRAMES+1];
  logic [63:0]  state_odd [1024*MAX_FRAMES+1];
  string        folder;
  int           cycles;
  int           frames;
  int           states [2];                    // good frames per chain

  // DEVICES UNDER TEST
  logic                 rst;
  logic                 init_req;
  logic                 bin_valid;
  logic                 bin_start;
  logic [9:0]           bin_q;
  logic [TAG_W-1:0]     bin_tag;
  logic [15:0]          bin_re;
  logic [15:0]          bin_im;
  logic [3:0]           avg_shift;
  logic [3:0]           floor_down;
  logic [3:0]           floor_up;
  logic [7:0]           energy_ratio;
  logic [255:0]         ref_sel;
  logic [63:0]          ref_k;
  logic [63:0]          ref_km1;
  logic                 pw_done;
  logic [TAG_W-1:0]     pw_tag;
  logic [15:0]          pw_flags;
  logic [16*SUM_W-1:0]  pw_sums;
  logic                 sc_valid;
  logic [5:0]           sc_idx;
  logic [SCORE_W-1:0]   sc_val;
  logic [3:0]           sc_spec;
  logic                 sc_last;
  logic [TAG_W-1:0]     sc_tag;

  power_unit u_power (
    .clk          (clk),
    .rst          (rst),
    .bin_valid    (bin_valid),
    .bin_start    (bin_start),
    .bin_q        (bin_q),
    .bin_tag      (bin_tag),
    .bin_re       (bin_re),
    .bin_im       (bin_im),
    .init_req     (init_req),
    .avg_shift    (avg_shift),
    .floor_down   (floor_down),
    .floor_up     (floor_up),
    .energy_ratio (energy_ratio),
    .done         (pw_done),
    .done_tag     (pw_tag),
    .flags        (pw_flags),
    .sums         (pw_sums)
  );

  correlator u_corr (
    .clk       (clk),
    .rst       (rst),
    .bin_valid (bin_valid),
    .bin_start (bin_start),
    .bin_q     (bin_q),
    .bin_tag   (bin_tag),
    .bin_re    (bin_re),
    .bin_im    (bin_im),
    .ref_sel   (ref_sel),
    .ref_k     (ref_k),
    .ref_km1   (ref_km1),
    .sc_valid  (sc_valid),
    .sc_idx    (sc_idx),
    .sc_val    (sc_val),
    .sc_spec   (sc_spec),
    .sc_last   (sc_last),
    .sc_tag    (sc_tag)
  );

  // RESULT BOOKKEEPING
  int now;
  int errors;
  int last_bin [MAX_FRAMES];                   // cycle of each frame's last bin
  int frames_ended;
  bit power_wrong [MAX_FRAMES];
  bit score_wrong [MAX_FRAMES];
  int monitor_errors;
  int hold_uses;
  int done_latency;                            // longest seen, in cycles
  int score_latency;

  task automatic report(input string text);
    errors++;
    if (errors <= 20) begin
      $display("cycle %0d: %s", now, text);
    end
  endtask

  function automatic logic [9:0] bitrev10(input logic [9:0] q);
    for (int i = 0; i < 10; i++) begin
      bitrev10[i] = q[9-i];
    end
  endfunction

  function automatic logic [343:0] cycle_word(input int t);
    if (t < 0 || t >= cycles) begin
      return '0;
    end
    return stim[t];
  endfunction

  // STIMULUS AND REFERENCE TABLE
  // Inputs change at the falling edge. The stub table answers REF_LAT cycles
  // after each bin and drives noise when no bin asked.
  initial begin
    logic [343:0] word;
    logic [343:0] earlier;
    logic [9:0]   k;

    if (!$value$plusargs("dir=%s", folder) || !$value$plusargs("cycles=%d", cycles)
        || !$value$plusargs("frames=%d", frames) || !$value$plusargs("states0=%d", states[0])
        || !$value$plusargs("states1=%d", states[1]) || cycles > MAX_CYCLES || frames > MAX_FRAMES) begin
      $display("backend: 0 passed, 1 failed");
      $fatal(1, "missing or oversized +dir, +cycles, +frames or +states");
    end
    $readmemh({folder, "/stim.hex"}, stim, 0, cycles);
    $readmemh({folder, "/table.hex"}, ref_words, 0, 1024);
    $readmemh({folder, "/power.hex"}, power_expected, 0, frames);
    $readmemh({folder, "/scores.hex"}, score_expected, 0, 64 * frames);
    $readmemh({folder, "/state0.hex"}, state_even, 0, 1024 * states[0]);
    $readmemh({folder, "/state1.hex"}, state_odd, 0, 1024 * states[1]);
    if (stim[cycles] !== '1 || ref_words[1024] !== '1 || power_expected[frames] !== '1
        || score_expected[64*frames] !== '1 || state_even[1024*states[0]] !== '1
        || state_odd[1024*states[1]] !== '1) begin
      $display("backend: 0 passed, 1 failed");
      $fatal(1, "an input file in %s is short", folder);
    end

    for (now = 0; now < cycles + DRAIN; now++) begin
      @(negedge clk);
      word = cycle_word(now);
      {rst, init_req, bin_valid, bin_start, bin_q, bin_tag, bin_re, bin_im,
       avg_shift, floor_down, floor_up, energy_ratio, ref_sel} = word[340:0];

      earlier = cycle_word(now - REF_LAT);
      if (earlier[338]) begin
        k       = bitrev10(earlier[336:327]);
        ref_k   = ref_words[int'(k)];
        ref_km1 = ref_words[(int'(k) + 1023) % 1024];
      end else begin
        ref_k   = {$urandom, $urandom};
        ref_km1 = {$urandom, $urandom};
      end

      if (bin_valid && !bin_tag[TAG_DUMMY] && bin_q == 10'd1023 && !rst) begin
        last_bin[frames_ended] = now;
        frames_ended++;
      end
    end

    finish();
  end

  // POWER RESULTS
  int done_count;

  always @(negedge clk) begin
    if (pw_done) begin
      if (done_count >= frames) begin
        report("done without a frame");
      end else begin
        logic [647:0] row;
        row = power_expected[done_count];
        if (pw_tag != row[642:624]) begin
          report($sformatf("frame %0d: done_tag %h, expected %h", done_count, pw_tag, row[642:624]));
          power_wrong[done_count] = 1'b1;
        end
        if (!row[643] && pw_flags != row[623:608]) begin
          report($sformatf("frame %0d: flags %h, expected %h", done_count, pw_flags, row[623:608]));
          power_wrong[done_count] = 1'b1;
        end
        for (int j = 0; j < 16; j++) begin
          if (!row[643] && pw_sums[SUM_W*j +: SUM_W] != row[SUM_W*j +: SUM_W]) begin
            report($sformatf("frame %0d: SA[%0d] %h, expected %h", done_count, j,
                             pw_sums[SUM_W*j +: SUM_W], row[SUM_W*j +: SUM_W]));
            power_wrong[done_count] = 1'b1;
          end
        end
        if (done_count < frames_ended && now - last_bin[done_count] > done_latency) begin
          done_latency = now - last_bin[done_count];
        end
        if (done_count >= frames_ended || now - last_bin[done_count] > DONE_LIMIT) begin
          report($sformatf("frame %0d: done late or early", done_count));
          power_wrong[done_count] = 1'b1;
        end
      end
      done_count++;
    end
  end

  // SCORES
  int score_count;
  int score_cycle;

  always @(negedge clk) begin
    if (sc_valid) begin
      int frame;
      frame = score_count / 64;
      if (frame >= frames) begin
        report("score without a frame");
      end else begin
        logic [63:0] row;
        row = score_expected[score_count];
        if ({sc_tag, sc_idx, sc_spec, sc_val} != row[60:0] || sc_last != (sc_idx == 6'd63)) begin
          report($sformatf("frame %0d score %0d: tag %h idx %0d spec %0d val %h last %0d, expected tag %h idx %0d spec %0d val %h",
                           frame, score_count % 64, sc_tag, sc_idx, sc_spec, sc_val, sc_last,
                           row[60:42], row[41:36], row[35:32], row[31:0]));
          score_wrong[frame] = 1'b1;
        end
        if (score_count % 64 != 0 && score_cycle != now - 1) begin
          report($sformatf("frame %0d: score %0d does not follow the one before", frame, score_count % 64));
          score_wrong[frame] = 1'b1;
        end
        if (score_count % 64 == 63 && frame < frames_ended && now - last_bin[frame] > score_latency) begin
          score_latency = now - last_bin[frame];
        end
        if (score_count % 64 == 63 && (frame >= frames_ended || now - last_bin[frame] > SCORE_LIMIT)) begin
          report($sformatf("frame %0d: last score late or early", frame));
          score_wrong[frame] = 1'b1;
        end
      end
      score_cycle = now;
      score_count++;
    end
  end

  // STATE BANK MONITOR
  // Every bank access is checked: a read never meets a write in one bank, the
  // held write-back never meets another write-back for its bank, and a read
  // of a bin comes only after every earlier write-back of that bin is done.
  // The n-th write of a bin belongs to its chain's n-th good frame, and its
  // word {F', A'} is compared with the reference.
  logic [7:0]       mon_read;
  logic [7:0]       mon_held;
  logic [7:0]       mon_write;
  logic [7:0][7:0]  mon_addr;
  logic [7:0][63:0] mon_wdata;
  int               frame_writes [2][1024];
  int              issued [2][1024];
  int              written [2][1024];
  bit              held_last [2][1024];      // last write of the bin came from the hold register
  int              held_reads;

  for (genvar c = 0; c < 2; c++) begin : g_mon_chain
    for (genvar b = 0; b < 4; b++) begin : g_mon_bank
      assign mon_read[4*c+b]  = u_power.g_chain[c].g_bank[b].bank_read;
      assign mon_held[4*c+b]  = u_power.g_chain[c].g_bank[b].bank_held;
      assign mon_write[4*c+b] = u_power.g_chain[c].g_bank[b].u_bank.req
                                & u_power.g_chain[c].g_bank[b].u_bank.write;
      assign mon_addr[4*c+b]  = u_power.g_chain[c].g_bank[b].u_bank.addr;
      assign mon_wdata[4*c+b] = u_power.g_chain[c].g_bank[b].u_bank.wdata;
    end
  end

  always @(negedge clk) begin
    int          chain;
    int          position;
    logic [63:0] expected;

    for (int n = 0; n < 8; n++) begin
      chain    = n / 4;
      position = 4 * mon_addr[n] + n % 4;
      if (mon_write[n]) begin
        written[chain][position]++;
        held_last[chain][position] = mon_held[n];
        if (frame_writes[chain][position] >= states[chain]) begin
          monitor_errors++;
          report($sformatf("chain %0d bin %0d: write-back without a good frame", chain, position));
        end else begin
          expected = chain == 0 ? state_even[1024*frame_writes[chain][position] + position]
                                : state_odd[1024*frame_writes[chain][position] + position];
          if (mon_wdata[n] != expected) begin
            monitor_errors++;
            report($sformatf("chain %0d bin %0d frame %0d: state %h, expected %h", chain, position,
                             frame_writes[chain][position], mon_wdata[n], expected));
          end
        end
        frame_writes[chain][position]++;
      end
    end

    for (int n = 0; n < 8; n++) begin
      chain    = n / 4;
      position = 4 * mon_addr[n] + n % 4;
      if (mon_read[n] && mon_held[n]) begin
        monitor_errors++;
        report($sformatf("bank %0d: held write-back meets a read", n));
      end
      if (mon_held[n] && u_power.write_5 && 4 * int'(u_power.chain[5]) + int'(u_power.pos_5[1:0]) == n) begin
        monitor_errors++;
        report($sformatf("bank %0d: two write-backs in one cycle", n));
      end
      if (mon_read[n] && issued[chain][position] != written[chain][position]) begin
        monitor_errors++;
        report($sformatf("chain %0d bin %0d: read before its write-back", chain, position));
      end
      if (mon_read[n] && held_last[chain][position]) begin
        held_reads++;
      end
    end

    if (u_power.valid[0] && u_power.good[0]) begin
      issued[u_power.chain[0]][u_power.pos[0]]++;
    end
    if (u_power.held_6) begin
      hold_uses++;
    end
    if (rst) begin
      for (int c = 0; c < 2; c++) begin
        for (int q = 0; q < 1024; q++) begin
          issued[c][q]    = 0;
          written[c][q]   = 0;
          held_last[c][q] = 1'b0;
        end
      end
    end
  end

  // SUMMARY
  task automatic finish();
    int passed;
    int failed;

    passed = 0;
    failed = 0;
    for (int f = 0; f < frames; f++) begin
      if (f < done_count && !power_wrong[f]) begin
        passed++;
      end else begin
        failed++;
      end
      if (64 * f + 63 < score_count && !score_wrong[f]) begin
        passed++;
      end else begin
        failed++;
      end
    end
    if (done_count != frames || score_count != 64 * frames) begin
      $display("%0d done pulses and %0d scores for %0d frames", done_count, score_count, frames);
      failed++;
    end
    for (int c = 0; c < 2; c++) begin
      for (int q = 0; q < 1024; q++) begin
        if (frame_writes[c][q] != states[c]) begin
          monitor_errors++;
          report($sformatf("chain %0d bin %0d: %0d write-backs for %0d good frames", c, q,
                           frame_writes[c][q], states[c]));
        end
      end
    end
    if (monitor_errors == 0) begin
      passed++;
    end else begin
      failed++;
    end
    // The scenario must hold write-backs and read those bins again later.
    if (hold_uses > 0 && held_reads > 0) begin
      passed++;
    end else begin
      $display("no held write-back was read back");
      failed++;
    end
    $display("%0d cycles, %0d frames, %0d held write-backs, %0d of them read back, %0d errors",
             cycles, frames, hold_uses, held_reads, errors);
    $display("last bin to done %0d cycles, to the last score %0d cycles", done_latency, score_latency);
    $display("backend: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "backend bench failed");
    end
    $finish;
  endtask

endmodule
