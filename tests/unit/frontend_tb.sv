`timescale 1ps / 1fs

module frontend_tb;
  import lkt_pkg::*;

  localparam int LANES = 2;
  localparam int WIDTH = 64 * LANES;
  localparam int RING  = 1536;
  localparam int FLUSH_IDLE = 320;       // idle cycles before a dummy frame

  // restart causes
  localparam int CAUSE_POWER  = 0;
  localparam int CAUSE_SMP    = 1;
  localparam int CAUSE_CORE   = 2;
  localparam int CAUSE_ENABLE = 3;

  // frame kinds
  localparam int KIND_NONE  = 0;
  localparam int KIND_REAL  = 1;
  localparam int KIND_FULL  = 2;
  localparam int KIND_CUT   = 3;
  localparam int KIND_ABORT = 4;

  // CLOCKS
  realtime core_half = 347.222;
  realtime smp_half  = 1562.5;
  logic    clk_core  = 1'b0;
  logic    clk_smp   = 1'b0;

  always #(core_half) clk_core = ~clk_core;
  always #(smp_half) clk_smp = ~clk_smp;

  // RESETS
  logic rst_core_n = 1'b0;
  logic rst_smp_n  = 1'b0;
  logic enable     = 1'b0;
  logic rst_core;
  logic rst_smp;

  reset_sync u_rst_core (.clk(clk_core), .rst_n(rst_core_n), .scan_mode(1'b0), .rst(rst_core));
  reset_sync u_rst_smp  (.clk(clk_smp),  .rst_n(rst_smp_n),  .scan_mode(1'b0), .rst(rst_smp));

  // DESIGN
  logic             smp_valid = 1'b0;
  logic [WIDTH-1:0] smp_data  = '0;
  logic             fifo_valid;
  logic [WIDTH-1:0] fifo_data;
  logic             smp_side_rst;
  logic             overflow;
  logic             wr_en;
  logic [10:0]      wr_pos;
  logic [WIDTH-1:0] wr_data;
  logic             rd_en;
  logic             rd_odd;
  logic [9:0]       rd_word;
  logic             rd_zero;
  logic             pre_valid;
  logic             pre_start;
  logic             in_valid;
  logic             in_start;
  logic [TAG_W-1:0] in_tag;
  logic             lost;
  logic [15:0]      out_re [LANES];
  logic [15:0]      out_im [LANES];

  sample_fifo #(.WIDTH(WIDTH)) u_fifo (
    .wclk      (clk_smp),
    .wrst      (rst_smp),
    .w_valid   (smp_valid),
    .w_data    (smp_data),
    .rclk      (clk_core),
    .rrst      (rst_core),
    .r_valid   (fifo_valid),
    .r_data    (fifo_data),
    .wside_rst (smp_side_rst),
    .overflow  (overflow)
  );

  frame_sched #(.WIDTH(WIDTH)) u_sched (
    .clk           (clk_core),
    .rst           (rst_core),
    .enable        (enable),
    .smp_side_rst  (smp_side_rst),
    .smp_valid     (fifo_valid),
    .smp_data      (fifo_data),
    .wr_en         (wr_en),
    .wr_pos        (wr_pos),
    .wr_data       (wr_data),
    .rd_en         (rd_en),
    .rd_odd        (rd_odd),
    .rd_word       (rd_word),
    .rd_zero       (rd_zero),
    .fft_pre_valid (pre_valid),
    .fft_pre_start (pre_start),
    .fft_in_valid  (in_valid),
    .fft_in_start  (in_start),
    .fft_in_tag    (in_tag),
    .lost          (lost)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    input_buffer u_ibuf (
      .clk     (clk_core),
      .rst     (rst_core),
      .wr_en   (wr_en),
      .wr_pos  (wr_pos),
      .wr_data (wr_data[64*l +: 64]),
      .rd_en   (rd_en),
      .rd_odd  (rd_odd),
      .rd_word (rd_word),
      .rd_zero (rd_zero),
      .out_re  (out_re[l]),
      .out_im  (out_im[l])
    );
  end

  // ERRORS
  int  errors = 0;
  bit  inject = 1'b0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $realtime, text);
    end
  endfunction

  function automatic longint key(int ep, longint n);
    return (longint'(ep) << 32) | n;
  endfunction

  // SAMPLE SOURCE
  // Chain c of sample g carries {c, g}, so every sample leaving the buffer names its chain and origin.
  int     next_g    = 0;
  int     stop_at   = -1;
  int     pause     = 0;
  bit     streaming = 1'b0;
  longint smp_edges = 0;
  longint edge_of [int];
  int     gap_after [int];

  function automatic logic [WIDTH-1:0] pack(int g);
    logic [WIDTH-1:0] data;
    for (int c = 0; c < 2 * LANES; c++) begin
      data[32*c +: 32] = {2'(c), 30'(g)};
    end
    return data;
  endfunction

  always @(posedge clk_smp) begin
    smp_edges++;
    if (streaming && pause == 0 && (stop_at < 0 || next_g <= stop_at)) begin
      smp_valid <= 1'b1;
      smp_data  <= pack(next_g);
      edge_of[next_g] = smp_edges + 1;
      if (gap_after.exists(next_g)) begin
        pause = gap_after[next_g];
      end
      next_g++;
    end else begin
      smp_valid <= 1'b0;
      if (pause > 0) begin
        pause--;
      end
    end
  end

  // CORE CYCLES
  // Monitors run on the falling edge and see the values of cycle cyc.
  longint cyc = 0;

  always @(posedge clk_core) begin
    cyc++;
  end

  // WRITE MONITOR
  int     epoch            = -1;
  longint n_next           = 0;
  int     last_g           = -1;
  bit     drop_ok          = 1'b1;
  bit     loose            = 1'b0;     // samples may be dropped throughout
  bit     restart_expected = 1'b1;
  int     restart_cause    = CAUSE_POWER;
  longint event_edge       = 0;
  longint release_edge     = 0;
  longint restart_t        = -1000000;
  int     written_g [longint];
  longint written_at [longint];
  int     epochs_seen      = 0;

  // frame-set accounting of the current epoch
  int     next_set  = 0;
  int     discards  = 0;

  function automatic void close_epoch(int g);
    int ready;
    if (epoch >= 0 && (restart_cause == CAUSE_SMP || restart_cause == CAUSE_ENABLE)) begin
      ready = 0;
      while (written_at.exists(key(epoch, 256 * ready + 831))) begin
        ready++;
      end
      if (ready - next_set != discards) begin
        fail($sformatf("restart counted %0d dropped sets, expected %0d", discards, ready - next_set));
      end
    end
    if (restart_cause == CAUSE_SMP || restart_cause == CAUSE_CORE) begin
      $display("first sample accepted at clk_smp edge %0d after the reset pin rose", edge_of[g] - release_edge + 1);
    end
    if (restart_cause == CAUSE_SMP && edge_of[g] != release_edge + 2) begin
      fail($sformatf("first sample after the sample reset was presented at edge %0d, expected %0d",
                     edge_of[g] - release_edge, 2));
    end
    if (restart_cause == CAUSE_CORE && edge_of[g] > release_edge + 5) begin
      fail($sformatf("first sample after the core reset was presented at edge %0d",
                     edge_of[g] - release_edge));
    end
    epoch++;
    epochs_seen++;
    n_next           = 0;
    next_set         = 0;
    discards         = 0;
    restart_expected = 1'b0;
    drop_ok          = loose;
  endfunction

  function automatic void watch_write();
    int g;
    if (!wr_en) begin
      return;
    end
    g = int'(wr_data[29:0]);
    for (int c = 0; c < 2 * LANES; c++) begin
      if (wr_data[32*c +: 32] != {2'(c), 30'(g)}) begin
        fail("chains of a written sample disagree");
      end
    end
    if (!edge_of.exists(g)) begin
      fail($sformatf("sample %0d written but never presented", g));
      return;
    end
    if (restart_expected && wr_pos == 11'd0 && edge_of[g] >= event_edge + 3) begin
      close_epoch(g);
    end else if (longint'(wr_pos) != n_next % RING) begin
      fail($sformatf("wr_pos %0d, expected %0d", wr_pos, n_next % RING));
    end else if (g <= last_g) begin
      fail($sformatf("sample %0d written after %0d", g, last_g));
    end else if (!drop_ok && g != last_g + 1) begin
      fail($sformatf("samples %0d to %0d dropped", last_g + 1, g - 1));
    end
    written_g[key(epoch, n_next)]  = g;
    written_at[key(epoch, n_next)] = cyc;
    n_next++;
    last_g = g;
  endfunction

  // READ MONITOR
  typedef struct {
    longint     t;
    bit         zero;
    bit         odd;
    logic [9:0] word;
    int         ep;
  } issue_t;

  issue_t issues [$];
  longint last_issue = -1000;
  bit     issue_hist [2];

  function automatic void watch_issue();
    issue_t rec;
    if (pre_valid != (issue_hist[0] | issue_hist[1])) begin
      fail("fft_pre_valid does not follow the reads by one and two cycles");
    end
    if (rd_en && rd_zero) begin
      fail("rd_en and rd_zero together");
    end
    if (rd_en || rd_zero) begin
      if (cyc - last_issue < 2) begin
        fail("reads in consecutive cycles");
      end
      rec.t    = cyc;
      rec.zero = rd_zero;
      rec.odd  = rd_odd;
      rec.word = rd_word;
      rec.ep   = epoch;
      issues.push_back(rec);
      last_issue = cyc;
    end
    issue_hist[1] = issue_hist[0];
    issue_hist[0] = rd_en | rd_zero;
  endfunction

  // LEAD OF THE ANNOUNCEMENT
  bit pre_valid_hist [3];
  bit pre_start_hist [3];

  function automatic void watch_lead();
    if (in_valid != pre_valid_hist[2] || in_start != pre_start_hist[2]) begin
      fail("fft_pre_valid or fft_pre_start does not lead by three cycles");
    end
    for (int i = 2; i > 0; i--) begin
      pre_valid_hist[i] = pre_valid_hist[i-1];
      pre_start_hist[i] = pre_start_hist[i-1];
    end
    pre_valid_hist[0] = pre_valid;
    pre_start_hist[0] = pre_start;
  endfunction

  // FRAME MONITOR
  bit     in_frame  = 1'b0;
  int     fi;
  bit     f_dummy;
  int     f_set;
  int     f_epoch;
  longint f_t0;
  longint f_tlast;
  bit     f_bad;          // expected from the write and read times
  bit     f_bad_tag;
  bit     f_restart;
  bit     f_word_ok;

  longint prev_end  = -1000000;
  longint prev_t0   = -1000000;
  int     prev_kind = KIND_NONE;
  bit     undrained = 1'b0;

  longint frame_t0 [$];
  longint frame_tlast [$];
  longint lost_at [$];
  longint real_starts [$];

  int     n_real    = 0;
  int     n_bad     = 0;
  int     n_full    = 0;
  int     n_cut     = 0;
  int     n_lost    = 0;
  int     n_waited  = 0;
  int     latency   = 0;
  int     latency_set;
  int     checked   = 0;

  bit verbose = 1'b0;

  function automatic void end_frame(int kind);
    in_frame = 1'b0;
    if (verbose) begin
      $display("frame kind %0d set %0d epoch %0d reads %0d to %0d bad %0b restart %0b", kind, f_set, f_epoch, f_t0,
               f_tlast, f_bad_tag, f_restart);
    end
    frame_t0.push_back(f_t0);
    frame_tlast.push_back(f_tlast);
    if (kind == KIND_REAL) begin
      undrained = 1'b1;
      n_real++;
      if (f_restart && f_tlast >= restart_t + 25 && !f_bad_tag) begin
        fail($sformatf("set %0d read across a framing restart is not bad", f_set));
      end
      if (f_bad_tag) begin
        n_bad++;
      end else if (written_at.exists(key(f_epoch, 256 * f_set + 1023))) begin
        if (f_tlast - written_at[key(f_epoch, 256 * f_set + 1023)] > latency) begin
          latency     = int'(f_tlast - written_at[key(f_epoch, 256 * f_set + 1023)]);
          latency_set = f_set;
        end
      end
    end else if (kind == KIND_FULL) begin
      undrained = 1'b0;
      n_full++;
    end else if (kind == KIND_CUT) begin
      n_cut++;
    end
    prev_kind = kind;
    prev_end  = f_tlast;
    prev_t0   = f_t0;
  endfunction

  function automatic void begin_frame();
    longint ready_t;
    longint expect_t;
    bit     near_restart;
    if (issues.size() == 0) begin
      fail("frame start without a read");
      return;
    end
    in_frame        = 1'b1;
    fi              = 0;
    f_dummy         = in_tag[TAG_DUMMY];
    f_t0            = issues[0].t;
    f_tlast         = f_t0;
    f_epoch         = issues[0].ep;
    f_bad           = 1'b0;
    f_bad_tag       = 1'b0;
    f_restart       = 1'b0;
    near_restart    = (f_t0 >= restart_t - 5 && f_t0 <= restart_t + 40);
    if (!f_dummy) begin
      f_set = 2 * int'(in_tag[15:0]) + int'(in_tag[TAG_PARITY]);
      if (f_set != next_set) begin
        fail($sformatf("set %0d started, expected set %0d", f_set, next_set));
      end
      next_set = f_set + 1;
      real_starts.push_back(f_t0);
      if (!written_at.exists(key(f_epoch, 256 * f_set + 831))) begin
        fail($sformatf("set %0d started before it was ready", f_set));
      end else begin
        ready_t  = written_at[key(f_epoch, 256 * f_set + 831)] + 1;
        expect_t = (ready_t > prev_end + 2) ? ready_t : prev_end + 2;
        if (prev_kind == KIND_FULL && ready_t <= prev_t0 + 512) begin
          fail($sformatf("set %0d was ready before the cut point but the dummy frame ran on", f_set));
        end
        if (f_t0 != expect_t && !near_restart) begin
          fail($sformatf("set %0d started at %0d, expected %0d", f_set, f_t0, expect_t));
        end
        if (prev_kind == KIND_FULL && f_t0 == prev_end + 2 && ready_t < f_t0) begin
          n_waited++;
        end
      end
      if (written_at.exists(key(f_epoch, 256 * f_set + 1536))
          && written_at[key(f_epoch, 256 * f_set + 1536)] < f_t0) begin
        fail($sformatf("set %0d started after its first word was overwritten", f_set));
      end
    end else begin
      if (!undrained) begin
        fail("dummy frame with nothing to drain");
      end
      if (f_t0 != prev_end + FLUSH_IDLE + 2) begin
        fail($sformatf("dummy frame started %0d cycles after the last read, expected %0d", f_t0 - prev_end,
                       FLUSH_IDLE + 2));
      end
      if (written_at.exists(key(epoch, 256 * next_set + 831))
          && written_at[key(epoch, 256 * next_set + 831)] < f_t0 && !near_restart) begin
        fail("dummy frame started while a set was ready");
      end
    end
  endfunction

  function automatic void take_sample();
    issue_t     rec;
    longint     n_up;
    int         g;
    int         c;
    logic [31:0] expect_word;
    if (in_tag[TAG_DUMMY] != f_dummy) begin
      fail("dummy bit changed inside a frame");
    end
    if (fi % 2 == 0) begin
      if (issues.size() == 0) begin
        fail("sample without a read");
        return;
      end
      rec = issues.pop_front();
      if (rec.t != cyc - 4) begin
        fail($sformatf("sample arrived %0d cycles after its read", cyc - rec.t));
      end
      if (rec.zero != f_dummy) begin
        fail("rd_zero does not match the frame kind");
      end
      f_tlast = rec.t;
      if (!f_dummy) begin
        if (rec.odd != f_set[0]) begin
          fail("rd_odd does not match the parity");
        end
        if (int'(rec.word) != (256 * (f_set / 2) + fi / 2) % 768) begin
          fail($sformatf("set %0d word %0d read at ring word %0d", f_set, fi / 2, rec.word));
        end
        n_up      = 256 * f_set + fi + 1;
        f_word_ok = written_at.exists(key(f_epoch, n_up)) && written_at[key(f_epoch, n_up)] <= rec.t - 2;
        if (!f_word_ok) begin
          f_bad = 1'b1;
        end
        if (rec.t >= restart_t && restart_t >= f_t0 - 40) begin
          f_restart = 1'b1;
        end
      end
    end
    if (f_dummy) begin
      if (in_tag[TAG_BAD] || in_tag[TAG_PARITY:0] != '0) begin
        fail("dummy frame tag");
      end
      for (int l = 0; l < LANES; l++) begin
        if (out_re[l] != 16'd0 || out_im[l] != 16'd0) begin
          fail("dummy frame sample is not zero");
        end
      end
      return;
    end
    if (in_tag[15:0] != 16'(f_set / 2) || in_tag[TAG_PARITY] != f_set[0]) begin
      fail("frame number or parity changed inside a frame");
    end
    if (!f_restart && in_tag[TAG_BAD] != f_bad) begin
      fail($sformatf("set %0d sample %0d bad bit %0b, expected %0b", f_set, fi, in_tag[TAG_BAD], f_bad));
    end
    if (f_restart && f_bad && !in_tag[TAG_BAD]) begin
      fail("underrun not marked bad");
    end
    if (f_bad_tag && !in_tag[TAG_BAD]) begin
      fail("bad bit fell inside a frame");
    end
    f_bad_tag = in_tag[TAG_BAD];
    if (!f_word_ok || f_restart) begin
      return;
    end
    g = written_g[key(f_epoch, 256 * f_set + fi)];
    if (inject && n_real == 2 && fi == 100) begin
      g++;
    end
    for (int l = 0; l < LANES; l++) begin
      c           = 2 * l + int'(f_set[0]);
      expect_word = {2'(c), 30'(g)};
      if ({out_im[l], out_re[l]} != expect_word) begin
        fail($sformatf("set %0d sample %0d lane %0d: %h, expected %h", f_set, fi, l,
                       {out_im[l], out_re[l]}, expect_word));
      end
    end
    checked++;
  endfunction

  function automatic void watch_stream();
    if (in_valid) begin
      if (in_start) begin
        if (in_frame) begin
          if (f_dummy && fi == 512) begin
            end_frame(KIND_CUT);
          end else begin
            fail($sformatf("new frame after %0d samples", fi));
            end_frame(KIND_ABORT);
          end
        end
        begin_frame();
      end else if (!in_frame) begin
        fail("sample outside a frame");
        return;
      end
      take_sample();
      fi++;
      if (fi == 1024) begin
        end_frame(f_dummy ? KIND_FULL : KIND_REAL);
      end
    end else if (in_frame) begin
      fail($sformatf("frame stalled after %0d samples", fi));
      end_frame(KIND_ABORT);
    end
    if (!in_frame && undrained && cyc > prev_end + FLUSH_IDLE + 6) begin
      fail($sformatf("no dummy frame after %0d idle cycles", FLUSH_IDLE));
      undrained = 1'b0;
    end
  endfunction

  // SKIPPED SETS
  function automatic void watch_lost();
    if (!lost) begin
      return;
    end
    if (restart_expected && (restart_cause == CAUSE_SMP || restart_cause == CAUSE_ENABLE)) begin
      discards++;
      return;
    end
    if (!written_at.exists(key(epoch, 256 * next_set + 1536))
        || written_at[key(epoch, 256 * next_set + 1536)] != cyc) begin
      fail($sformatf("set %0d skipped away from its overwrite point", next_set));
    end
    lost_at.push_back(cyc);
    next_set++;
    n_lost++;
  endfunction

  function automatic void check_skips();
    bit busy;
    foreach (lost_at[i]) begin
      busy = 1'b0;
      foreach (frame_t0[j]) begin
        if (frame_t0[j] <= lost_at[i] - 1 && lost_at[i] - 1 <= frame_tlast[j]) begin
          busy = 1'b1;
        end
      end
      if (!busy) begin
        fail($sformatf("set skipped at %0d while the FFT input was free", lost_at[i]));
      end
    end
  endfunction

  // CORE RESET
  function automatic void core_reset_seen();
    if (in_frame) begin
      end_frame(KIND_ABORT);
    end
    issues.delete();
    issue_hist       = '{default: 1'b0};
    pre_valid_hist   = '{default: 1'b0};
    pre_start_hist   = '{default: 1'b0};
    prev_end         = -1000000;
    prev_t0          = -1000000;
    prev_kind        = KIND_NONE;
    undrained        = 1'b0;
    next_set         = 0;
  endfunction

  function automatic void watch_unknown();
    if ($isunknown({fifo_valid, smp_side_rst, overflow, wr_en, rd_en, rd_zero, pre_valid, pre_start, in_valid,
                    in_start, in_tag, lost})) begin
      fail("control output unknown");
    end
    if (wr_en === 1'b1 && $isunknown({wr_pos, wr_data})) begin
      fail("written sample unknown");
    end
    if ((rd_en === 1'b1) && $isunknown({rd_odd, rd_word})) begin
      fail("read address unknown");
    end
    for (int l = 0; l < LANES; l++) begin
      if (in_valid === 1'b1 && in_tag[TAG_BAD] === 1'b0 && $isunknown({out_re[l], out_im[l]})) begin
        fail("buffer output unknown");
      end
    end
  endfunction

  // Nothing is judged until the reset synchroniser gives a defined reset.
  always @(negedge clk_core) begin
    if (rst_core !== 1'b0) begin
      core_reset_seen();
    end else begin
      watch_unknown();
      watch_write();
      watch_issue();
      watch_lead();
      watch_stream();
      watch_lost();
    end
  end

  // TEST STEPS
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_real_sample(int frames, int sample);
    while (!(n_real == frames && in_frame && !f_dummy && fi == sample)) begin
      @(negedge clk_core);
    end
  endtask

  task automatic finish_stream(int last);
    int idle;
    stop_at = last;
    while (next_g <= stop_at) begin
      @(negedge clk_core);
    end
    idle = 0;
    while (idle < 1000) begin
      @(negedge clk_core);
      idle = (in_frame || undrained || issues.size() != 0) ? 0 : idle + 1;
    end
  endtask

  // Pins change away from the sample clock's edges, so the edge counts below are exact.
  task automatic off_edge();
    @(posedge clk_smp);
    #(700);
  endtask

  task automatic sample_reset(realtime width);
    off_edge();
    restart_t        = cyc;
    event_edge       = smp_edges;
    restart_cause    = CAUSE_SMP;
    restart_expected = 1'b1;
    drop_ok          = 1'b1;
    rst_smp_n        = 1'b0;
    #(width);
    off_edge();
    rst_smp_n    = 1'b1;
    release_edge = smp_edges + 1;
  endtask

  task automatic core_reset(realtime width);
    off_edge();
    event_edge       = smp_edges;
    restart_cause    = CAUSE_CORE;
    restart_expected = 1'b1;
    drop_ok          = 1'b1;
    rst_core_n       = 1'b0;
    #(width);
    off_edge();
    rst_core_n   = 1'b1;
    release_edge = smp_edges + 1;
  endtask

  task automatic enable_pulse(int low_cycles);
    @(negedge clk_core);
    restart_t        = cyc;
    event_edge       = smp_edges;
    restart_cause    = CAUSE_ENABLE;
    restart_expected = 1'b1;
    drop_ok          = 1'b1;
    enable           = 1'b0;
    wait_cycles(low_cycles);
    enable = 1'b1;
  endtask

  function automatic void expect_count(string name, int seen, int low, int high);
    if (seen < low || seen > high) begin
      fail($sformatf("%s: %0d, expected %0d to %0d", name, seen, low, high));
    end
  endfunction

  function automatic void check_intervals(int low, int high);
    for (int i = 1; i < real_starts.size(); i++) begin
      if (real_starts[i] - real_starts[i-1] < low || real_starts[i] - real_starts[i-1] > high) begin
        fail($sformatf("frame sets started %0d cycles apart", real_starts[i] - real_starts[i-1]));
      end
    end
  endfunction

  initial begin
    string  test;
    longint slow_end;

    if (!$value$plusargs("test=%s", test)) begin
      test = "continuous";
    end
    inject  = $test$plusargs("inject");
    verbose = $test$plusargs("verbose");
    if (test == "lost") begin
      smp_half = 1045.0;
    end

    // POWER-ON RESET
    #(20000);
    off_edge();
    rst_smp_n  = 1'b1;
    rst_core_n = 1'b1;
    enable     = 1'b1;
    #(60000);
    streaming = 1'b1;

    case (test)
      "continuous": begin
        finish_stream(4095);
        expect_count("frame sets", n_real, 13, 13);
        expect_count("full dummy frames", n_full, 1, 1);
        expect_count("cut dummy frames", n_cut, 0, 0);
        check_intervals(1151, 1153);
      end

      "gaps": begin
        gap_after[256 * 3 + 1023]  = 71;
        gap_after[256 * 7 + 1023]  = 187;
        gap_after[256 * 11 + 1023] = 297;
        finish_stream(256 * 16 + 1023);
        expect_count("cut dummy frames", n_cut, 1, 1);
        expect_count("full dummy frames", n_full, 3, 3);
        expect_count("sets that waited for a dummy frame", n_waited, 1, 1);
        expect_count("frame sets", n_real, 17, 17);
      end

      "underrun": begin
        gap_after[256 * 4 + 950] = 60;
        finish_stream(256 * 10 + 1023);
        expect_count("bad frame sets", n_bad, 1, 1);
        expect_count("frame sets", n_real, 11, 11);
      end

      "lost": begin
        finish_stream(256 * 40 + 1023);
        expect_count("skipped frame sets", n_lost, 1, 41);
        expect_count("started and skipped sets", n_real + n_lost, 41, 41);
      end

      "smp_reset": begin
        wait_real_sample(3, 400);
        sample_reset(16000);
        wait_real_sample(n_real + 2, 10);
        finish_stream(written_g[key(epoch, 0)] + 256 * 6 + 1023);
        expect_count("bad frame sets", n_bad, 1, 1);
        expect_count("framing epochs", epochs_seen, 2, 2);
      end

      "core_reset": begin
        wait_real_sample(3, 400);
        core_reset(16000);
        wait_real_sample(n_real + 2, 10);
        finish_stream(written_g[key(epoch, 0)] + 256 * 6 + 1023);
        expect_count("framing epochs", epochs_seen, 2, 2);
      end

      "enable": begin
        wait_real_sample(3, 600);
        enable_pulse(2000);
        wait_real_sample(n_real + 2, 10);
        finish_stream(written_g[key(epoch, 0)] + 256 * 6 + 1023);
        expect_count("bad frame sets", n_bad, 1, 1);
        expect_count("framing epochs", epochs_seen, 2, 2);
      end

      "overflow": begin
        wait_real_sample(1, 10);
        if (overflow) begin
          fail("overflow set before any drop");
        end
        loose   = 1'b1;
        drop_ok = 1'b1;
        core_half = 2000.0;
        slow_end = cyc + 300;
        while (cyc < slow_end) begin
          @(negedge clk_core);
        end
        core_half = 347.222;
        wait_cycles(100);
        if (!overflow) begin
          fail("overflow not set by dropped samples");
        end
        sample_reset(16000);
        wait_cycles(200);
        if (!overflow) begin
          fail("overflow cleared by a sample-side reset");
        end
        core_reset(16000);
        wait_cycles(100);
        if (overflow) begin
          fail("overflow not cleared by the core reset");
        end
        finish_stream(written_g[key(epoch, 0)] + 256 * 6 + 1023);
      end

      default: begin
        fail($sformatf("unknown test %s", test));
      end
    endcase

    if (in_frame) begin
      fail("frame still in progress at the end");
    end
    if (test != "overflow") begin
      expect_count("samples checked", checked, 1000, 1 << 30);
    end
    check_skips();
    $display("test %s: %0d frame sets, %0d bad, %0d skipped, %0d full and %0d cut dummy frames", test, n_real,
             n_bad, n_lost, n_full, n_cut);
    $display("test %s: %0d samples checked, worst last write to last read %0d cycles (set %0d)", test, checked,
             latency, latency_set);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(400_000_000);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
