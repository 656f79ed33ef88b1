// Self-checking top-level testbench of lorikeet_cca against the reference model's reports.
`timescale 1ns / 1ps

module lorikeet_cca_tb;

  // PART
  // The two-chain part is the same RTL at one lane, built with LORIKEET_LANES defined. Its expected reports
  // come from the model at one lane and lie in a folder of their own.
`ifdef LORIKEET_LANES
  localparam int    LANES        = `LORIKEET_LANES;
`else
  localparam int    LANES        = 2;
`endif
  localparam string CASE_ROOT    = (LANES == 1) ? "tests/cases/two_chain/" : "tests/cases/";

  // CONSTANTS
  localparam int    CHAINS       = 2 * LANES;
  localparam int    SCAN_CHAINS  = 10;
  localparam int    BEATS        = 17;
  localparam int    MAX_REPORTS  = 256;
  localparam int    MAX_EPOCHS   = 32;
  localparam int    PARAM_BASE   = 8;
  localparam int    LIST_BASE    = 24;
  localparam int    LATENCY_MAX  = 2200;
  localparam int    LATENCY_SLACK = 40;     // core cycles from the model scheduler's figure
  localparam int    GOLDEN       = 32'h9E37_79B9;
  localparam int    PLAN_MAGIC   = 32'h4C4B_5450;
  localparam int    REQUIRED     = 1 << 8;
  localparam int    DROPPABLE    = 1 << 9;
  localparam int    LATENCY      = 1 << 10;
  localparam int    BOUND        = 1 << 11;  // latency against LATENCY_MAX alone
  localparam int    FLUSH_IDLE   = 320;      // idle core cycles before a dummy frame
  localparam real   ACCESS_MAX   = 300.0;    // ns, 60 ns and up to 240 ns of bank wait
  localparam real   ACK_DROP_MAX = 200.0;    // ns from reg_req low to reg_ack low

  // REGISTER MAP
  localparam int          A_ID              = 'h000;
  localparam int          A_CTRL            = 'h001;
  localparam int          A_STATUS          = 'h002;
  localparam int          A_AVG_CTRL        = 'h003;
  localparam int          A_ENERGY_RATIO    = 'h004;
  localparam int          A_PRE_THRESH      = 'h005;
  localparam int          A_REF_SEL         = 'h010;
  localparam int          A_FRAMES_DONE     = 'h020;
  localparam int          A_FRAMES_LOST     = 'h021;
  localparam int          A_FRAMES_BAD      = 'h022;
  localparam int          A_REPORTS_DROPPED = 'h023;
  localparam int          A_TABLE           = 'h800;

  localparam logic [31:0] ID_VALUE          = 32'h4C4B_0000 | 32'(LANES);
  localparam logic [31:0] AVG_CTRL_RESET    = 32'h0006_0102;
  localparam logic [31:0] RATIO_RESET       = 32'h0000_0020;
  localparam logic [31:0] THRESH_RESET      = 32'h0001_0000;
  localparam logic [31:0] REF_SEL_RESET     = 32'h0000_3210;
  localparam logic [31:0] MASKED_HALF       = 32'h8888_8888;

  // DUT PORTS
  logic                     clk_core;
  logic                     rst_core_n;
  logic                     clk_smp;
  logic                     rst_smp_n;
  logic                     clk_reg;
  logic                     rst_reg_n;
  logic                     smp_valid;
  logic [64*LANES-1:0]      smp_data;
  logic                     rpt_valid;
  logic                     rpt_ready;
  logic                     rpt_last;
  logic [63:0]              rpt_data;
  logic                     reg_req;
  logic                     reg_ack;
  logic                     reg_write;
  logic [11:0]              reg_addr;
  logic [31:0]              reg_wdata;
  logic [31:0]              reg_rdata;
  logic                     scan_en;
  logic                     scan_mode;
  logic [SCAN_CHAINS-1:0]   scan_in;
  logic [SCAN_CHAINS-1:0]   scan_out;

`ifdef LORIKEET_LANES
  lorikeet_cca_2ch dut (
`else
  lorikeet_cca dut (
`endif
    .clk_core  (clk_core),
    .rst_core_n(rst_core_n),
    .clk_smp   (clk_smp),
    .rst_smp_n (rst_smp_n),
    .clk_reg   (clk_reg),
    .rst_reg_n (rst_reg_n),
    .smp_valid (smp_valid),
    .smp_data  (smp_data),
    .rpt_valid (rpt_valid),
    .rpt_ready (rpt_ready),
    .rpt_last  (rpt_last),
    .rpt_data  (rpt_data),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CASE FILES
  logic [31:0] plan_mem  [0:63];
  logic [7:0]  env_mem   [0:63];
  logic [63:0] setup_mem [0:63];
  logic [63:0] load_mem  [0:255];
  logic [63:0] exp_mem   [0:MAX_REPORTS*(BEATS+1)-1];
  logic [31:0] ltf_mem   [0:1023];
  logic [31:0] tone_mem  [0:1023];

  string test_name;
  int    seed;
  int    revision;     // ID.REVISION of the release under test
  int    errors;
  int    exp_count;

  // CLOCKING
  real core_period;
  real smp_period;
  real reg_period;
  real core_phase;
  real smp_phase;
  real reg_phase;
  real reg_stretch;    // ns added once to the next low phase of clk_reg
  real core_stretch;   // and of clk_core
  real smp_stretch;    // and of clk_smp

  // RANDOM NUMBERS
  // Each process draws from its own generator, so the order in which a simulator runs
  // processes of one time step does not change the stimulus.
  logic [31:0] rng_main;
  logic [31:0] rng_smp;
  logic [31:0] rng_core;

  function automatic logic [31:0] xorshift(input logic [31:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic [31:0] rand_main();
    rng_main = xorshift(rng_main);
    return rng_main;
  endfunction

  function automatic real rand_unit();
    return real'(rand_main() >> 8) / 16777216.0;
  endfunction

  // MESSAGES
  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL: %s (at %0.3f ns)", message, $realtime);
    if (errors >= 10) begin
      finish_run();
    end
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  // STIMULUS
  function automatic logic [31:0] hash32(input logic [31:0] x);
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [15:0] sat16(input int value);
    if (value > 32767) return 16'h7FFF;
    if (value < -32768) return 16'h8000;
    return value[15:0];
  endfunction

  function automatic logic [64*LANES-1:0] sample_set(input logic [31:0] epoch_seed, input int n);
    logic [64*LANES-1:0] data;
    logic [7:0]   env;
    env = env_mem[(n >> 9) % 64];
    for (int c = 0; c < CHAINS; c++) begin
      logic [31:0] h;
      logic [31:0] ltf;
      logic [31:0] tone;
      int          i_part;
      int          q_part;
      h = hash32({n[29:0], 2'(c)} ^ epoch_seed);
      i_part = int'($signed(h[10:0]));
      q_part = int'($signed(h[26:16]));
      if (env[c]) begin
        ltf = ltf_mem[(n + 37 * c) % 1024];
        i_part += int'($signed(ltf[15:0]));
        q_part += int'($signed(ltf[31:16]));
      end
      if (env[4+c]) begin
        tone = tone_mem[(n + 101 * c) % 1024];
        i_part += int'($signed(tone[15:0]));
        q_part += int'($signed(tone[31:16]));
      end
      data[32*c +: 32] = {sat16(q_part), sat16(i_part)};
    end
    return data;
  endfunction

  function automatic logic [31:0] seed_of_epoch(input int epoch);
    return plan_mem[1] + epoch * GOLDEN;
  endfunction

  function automatic int last_sample_of(input int frame, input int parity);
    return 512 * frame + 256 * parity + 1023;
  endfunction

  // Nearest distance of time t to a rising edge of a clock.
  function automatic real edge_distance(input real t, input real phase, input real period);
    real x;
    x = t - phase;
    x = x - period * $floor(x / period);
    return (x < period - x) ? x : period - x;
  endfunction

  function automatic real clear_of(input real t, input real phase, input real period);
    while (edge_distance(t, phase, period) < 0.04) begin
      t = t + 0.05;
    end
    return t;
  endfunction

  // CLOCK GENERATORS
  task automatic run_core_clock();
    real next_edge;
    next_edge = core_phase;
    forever begin
      #(next_edge - $realtime);
      clk_core = ~clk_core;
      next_edge = next_edge + core_period / 2.0;
      if (!clk_core && core_stretch > 0.0) begin
        next_edge = next_edge + core_stretch;
        core_phase = core_phase + core_stretch;
        core_stretch = 0.0;
      end
    end
  endtask

  task automatic run_smp_clock();
    real next_edge;
    next_edge = smp_phase;
    forever begin
      #(next_edge - $realtime);
      clk_smp = ~clk_smp;
      next_edge = next_edge + smp_period / 2.0;
      if (!clk_smp && smp_stretch > 0.0) begin
        next_edge = next_edge + smp_stretch;
        smp_phase = smp_phase + smp_stretch;
        smp_stretch = 0.0;
      end
    end
  endtask

  task automatic run_reg_clock();
    real next_edge;
    next_edge = reg_phase;
    forever begin
      #(next_edge - $realtime);
      clk_reg = ~clk_reg;
      next_edge = next_edge + reg_period / 2.0;
      if (!clk_reg && reg_stretch > 0.0) begin
        next_edge = next_edge + reg_stretch;
        reg_phase = reg_phase + reg_stretch;
        reg_stretch = 0.0;
      end
    end
  endtask

  // SAMPLE ENGINE
  localparam int SMP_IDLE = 0;
  localparam int SMP_RUN  = 1;
  localparam int SMP_JUNK = 2;

  int          smp_mode;
  int          smp_n;
  int          smp_epoch;
  logic [31:0] smp_seed;
  int          gap_index;
  int          gap_left;
  int          gap_count;
  int          pause_at;
  int          pause_length;
  real         pause_stretch;   // ns added to the pause through clk_smp
  bit          restart_pending;
  real         restart_time;
  int          restart_edges;
  real         sample_time [0:MAX_EPOCHS-1][0:255];

  task automatic begin_epoch();
    smp_epoch++;
    smp_n     = 0;
    smp_seed  = seed_of_epoch(smp_epoch);
    gap_index = (smp_epoch == 0) ? 0 : gap_count;
    gap_left  = 0;
    smp_mode  = SMP_RUN;
  endtask

  task automatic run_sample_engine();
    bit          counted;
    logic [64*LANES-1:0] junk;
    forever begin
      @(negedge clk_smp);
      counted = 0;
      rng_smp = xorshift(rng_smp);
      junk = {CHAINS{rng_smp}};

      // Restart after a sample-side reset: the first two edges after the release drop
      // their samples and the third takes sample 0 of the new framing.
      if (restart_pending && $realtime + smp_period / 2.0 > restart_time) begin
        restart_edges++;
        if (restart_edges == 3) begin
          restart_pending = 0;
          begin_epoch();
        end
      end

      if (restart_pending || smp_mode == SMP_JUNK) begin
        smp_valid = 1'b1;
        smp_data  = junk;
      end else if (smp_mode == SMP_RUN) begin
        if (gap_left == 0 && gap_index < gap_count && smp_n == plan_mem[LIST_BASE + 2 * gap_index]) begin
          gap_left = plan_mem[LIST_BASE + 2 * gap_index + 1];
          gap_index++;
        end
        if (gap_left == 0 && smp_n == pause_at) begin
          gap_left = pause_length;
          pause_at = -1;
          smp_stretch = pause_stretch;
        end
        if (gap_left > 0) begin
          gap_left--;
          smp_valid = 1'b0;
          smp_data  = junk;
        end else begin
          smp_valid = 1'b1;
          smp_data  = sample_set(smp_seed, smp_n);
          counted   = 1;
        end
      end else begin
        smp_valid = 1'b0;
        smp_data  = junk;
      end

      @(posedge clk_smp);
      if (counted) begin
        if ((smp_n & 255) == 255 && (smp_n >> 8) < 256) begin
          sample_time[smp_epoch % MAX_EPOCHS][smp_n >> 8] = $realtime;
        end
        smp_n++;
      end
    end
  endtask

  // Returns just after the clk_smp edge that took sample n of the current framing.
  task automatic wait_sample(input int n);
    int epoch;
    epoch = smp_epoch;
    wait (smp_epoch != epoch || smp_n > n);
    if (smp_epoch != epoch) begin
      fail($sformatf("framing restarted while waiting for sample %0d", n));
    end
  endtask

  // RESETS
  bit  monitors_on;
  bit  reg_abort;
  int  core_reset_edges;
  int  reg_reset_edges;
  int  core_resets;

  task automatic pulse_core_reset(input real length);
    real fall;
    real rise;
    fall = clear_of($realtime, core_phase, core_period);
    #(fall - $realtime);
    rst_core_n = 1'b0;
    core_resets++;
    rise = fall + length;
    #(rise - $realtime);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_smp_reset(input real length, input bit restart);
    real rise;
    rise = clear_of($realtime + length, smp_phase, smp_period);
    rst_smp_n = 1'b0;
    if (restart) begin
      restart_pending = 1;
      restart_time    = rise;
      restart_edges   = 0;
    end
    #(rise - $realtime);
    rst_smp_n = 1'b1;
  endtask

  task automatic pulse_reg_reset(input real length);
    real fall;
    real rise;
    fall = clear_of($realtime, reg_phase, reg_period);
    #(fall - $realtime);
    rst_reg_n = 1'b0;
    reg_abort = 1;
    rise = clear_of(fall + length, reg_phase, reg_period);
    #(rise - $realtime);
    rst_reg_n = 1'b1;
    reg_abort = 0;
  endtask

  // All three resets from the same instant; each pin rises after its own length.
  task automatic pulse_all_resets(input real core_length, input real smp_length, input real reg_length);
    fork
      pulse_core_reset(core_length);
      pulse_smp_reset(smp_length, 0);
      pulse_reg_reset(reg_length);
    join
  endtask

  // REGISTER PORT
  bit  acc_open;
  bit  acc_acked;
  bit  acc_is_write;
  real acc_req_time;
  real acc_ack_time;
  bit  ack_q;

  task automatic reg_access(input bit write, input int addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit acked,
                            input bit timed = 1, input bit immediate = 0);
    real start;
    int  reset_edges;
    acked = 0;
    rdata = 'x;
    if (!immediate) begin
      @(negedge clk_reg);
    end
    if (reg_abort) begin
      wait (!reg_abort);
    end

    // An immediate access can follow one that ended on a rising edge of clk_reg. Its
    // request and fields are driven just after that edge, because driving them in the
    // edge's own time step races the block's input registers.
    #(clear_of($realtime, reg_phase, reg_period) - $realtime);
    reg_write    = write;
    reg_addr     = 12'(addr);
    reg_wdata    = wdata;
    reg_req      = 1'b1;
    acc_open     = 1;
    acc_acked    = 0;
    acc_is_write = write;
    start        = $realtime;
    acc_req_time = start;

    // phase 2: wait for the acknowledge
    // A register-side reset resets the requester too. It keeps reg_req for the three
    // edges in which the block may not yet see its reset, and takes an acknowledge
    // that comes in them.
    reset_edges = 0;
    forever begin
      @(posedge clk_reg);
      if (reg_ack === 1'b1) begin
        acked = 1;
        rdata = reg_rdata;
        acc_ack_time = $realtime;
        break;
      end
      if (reg_abort) begin
        reset_edges++;
        if (reset_edges >= 3) begin
          break;
        end
      end
      if (timed && $realtime - start > ACCESS_MAX + reg_period) begin
        fail($sformatf("register access to 0x%03h not acknowledged within %0.0f ns", addr, ACCESS_MAX));
        timed = 0;
      end
      if ($realtime - start > 20000.0) begin
        fail($sformatf("register access to 0x%03h never acknowledged", addr));
        break;
      end
    end

    // phase 3 and 4: drop the request, wait for the acknowledge to fall
    @(negedge clk_reg);
    if (!acked) begin
      reg_req  = 1'b0;
      acc_open = 0;
      return;
    end
    reg_req = 1'b0;
    start = $realtime;
    forever begin
      @(posedge clk_reg);
      if (reg_ack !== 1'b1 || reg_abort) begin
        break;
      end
      if ($realtime - start > ACK_DROP_MAX) begin
        fail($sformatf("reg_ack stuck high after access to 0x%03h", addr));
        break;
      end
    end
    acc_open = 0;
  endtask

  task automatic reg_write_checked(input int addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit          acked;
    reg_access(1, addr, data, rdata, acked);
    if (!acked) begin
      fail($sformatf("write of 0x%03h not acknowledged", addr));
    end
  endtask

  task automatic reg_read_checked(input int addr, output logic [31:0] data);
    bit acked;
    reg_access(0, addr, 32'h0, data, acked);
    if (!acked) begin
      fail($sformatf("read of 0x%03h not acknowledged", addr));
    end
  endtask

  task automatic reg_expect(input int addr, input logic [31:0] value, input string what);
    logic [31:0] data;

    // ID_VALUE holds the REVISION of releases 1.0 and 1.1, which is 0. A later release reads its own in bits
    // 11:8, which +revision gives.
    if (addr == A_ID) begin
      value[11:8] = revision[3:0];
    end
    reg_read_checked(addr, data);
    if (data !== value) begin
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, addr, data, value));
    end
  endtask

  // Register port monitor: one acknowledge per request, none in reset, write data 0.
  always @(posedge clk_reg) begin
    if (monitors_on) begin
      if ($isunknown(reg_ack)) begin
        fail("reg_ack is unknown");
      end
      if (rst_reg_n === 1'b0) begin
        reg_reset_edges++;
        if (reg_reset_edges >= 4 && reg_ack !== 1'b0) begin
          fail("reg_ack high while the register side is in reset");
        end
      end else begin
        reg_reset_edges = 0;
      end
      if (reg_ack === 1'b1 && !ack_q) begin
        if (reg_req !== 1'b1 || !acc_open) begin
          fail("reg_ack rose with no request open");
        end else if (acc_acked) begin
          fail("access acknowledged twice");
        end
        acc_acked = 1;
      end
      if (reg_ack === 1'b1 && acc_is_write && reg_rdata !== 32'h0) begin
        fail($sformatf("reg_rdata is 0x%08h during a write acknowledge", reg_rdata));
      end
      if (reg_ack === 1'b1 && !acc_is_write && $isunknown(reg_rdata)) begin
        fail("reg_rdata is unknown during a read acknowledge");
      end
      ack_q = (reg_ack === 1'b1);
    end
  end

  // REPORT PORT
  localparam int READY_LOW    = 0;
  localparam int READY_HIGH   = 1;
  localparam int READY_RANDOM = 2;

  int          ready_mode;
  int          ready_percent;
  int          beat;
  int          exp_ptr;
  int          exp_index;
  int          received;
  int          headers_seen;
  int          dropped;
  int          worst_latency;
  int          latency_checked;
  int          worst_deviation;
  int          report_cycles [0:MAX_REPORTS-1];
  real         report_time [0:MAX_REPORTS-1];
  bit          verbose;
  bit          hold_valid;
  logic [64:0] hold_beat;
  bit          abandon;

  always @(negedge clk_core) begin
    rng_core = xorshift(rng_core);
    case (ready_mode)
      READY_LOW:  rpt_ready = 1'b0;
      READY_HIGH: rpt_ready = 1'b1;
      default:    rpt_ready = (rng_core % 100) < ready_percent;
    endcase
  end

  always @(negedge rst_core_n) begin
    abandon = 1;
  end

  function automatic logic [63:0] expected_beat(input int index, input int b);
    return exp_mem[index * (BEATS + 1) + 1 + b];
  endfunction

  function automatic logic [31:0] meta_of(input int index);
    return exp_mem[index * (BEATS + 1)][31:0];
  endfunction

  // Finds the expected report for a header: droppable reports may be skipped over.
  task automatic match_header(input logic [63:0] header);
    int index;
    index = exp_ptr;
    while (index < exp_count) begin
      logic [63:0] want;
      want = expected_beat(index, 0);
      if (want[58] == header[58] && want[47:32] == header[47:32]) begin
        break;
      end
      if ((meta_of(index) & DROPPABLE) == 0) begin
        index = exp_count;
        break;
      end
      index++;
    end
    if (index >= exp_count) begin
      fail($sformatf("unexpected report header 0x%016h (next expected %0d of %0d)", header, exp_ptr, exp_count));
      exp_index = -1;
      return;
    end
    dropped += index - exp_ptr;
    exp_index = index;
  endtask

  task automatic take_beat(input logic [63:0] data, input bit last);
    logic [63:0] want;
    if (beat == 0) begin
      headers_seen++;
      if (data[63:60] != 4'hA || data[57:48] != 10'h0) begin
        fail($sformatf("malformed report header 0x%016h", data));
      end
      match_header(data);
      if (exp_index >= 0) begin
        report_time[exp_index] = $realtime;
        check_latency(exp_index, data);
      end
    end
    if (exp_index >= 0) begin
      want = expected_beat(exp_index, beat);
      if (data !== want) begin
        fail($sformatf("report %0d beat %0d is 0x%016h, expected 0x%016h", exp_index, beat, data, want));
      end
    end
    if (last !== (beat == BEATS - 1)) begin
      fail($sformatf("rpt_last is %b on beat %0d", last, beat));
    end
    beat++;
    if (beat == BEATS || last === 1'b1) begin
      beat = 0;
      received++;
      if (exp_index >= 0) begin
        exp_ptr = exp_index + 1;
      end
    end
  endtask

  task automatic check_latency(input int index, input logic [63:0] header);
    int  last;
    int  epoch;
    int  cycles;
    int  predicted;
    int  deviation;
    real took;
    epoch = meta_of(index) & 8'hFF;
    last = last_sample_of(header[47:32], header[58]);
    if ((last >> 8) >= 256) begin
      if ((meta_of(index) & (LATENCY | BOUND)) != 0) begin
        fail($sformatf("no sample time kept for the last sample of report %0d", index));
      end
      return;
    end
    took = $realtime - sample_time[epoch % MAX_EPOCHS][last >> 8];
    // The int' cast of a real already rounds to the nearest cycle.
    cycles = int'(took / core_period);
    report_cycles[index] = cycles;
    if ((meta_of(index) & (LATENCY | BOUND)) == 0 || header[59]) begin
      return;
    end
    latency_checked++;
    if (cycles > worst_latency) begin
      worst_latency = cycles;
    end
    if (cycles > LATENCY_MAX) begin
      fail($sformatf("report %0d came %0d core cycles after its last sample", index, cycles));
    end
    if ((meta_of(index) & LATENCY) == 0) begin
      if (verbose) begin
        $display("report %0d: %0d core cycles", index, cycles);
      end
      return;
    end

    // The model's scheduler gives each frame set's latency at the nominal clock ratio.
    predicted = meta_of(index) >> 16;
    deviation = (cycles > predicted) ? cycles - predicted : predicted - cycles;
    if (deviation > worst_deviation) begin
      worst_deviation = deviation;
    end
    if (verbose) begin
      $display("report %0d: %0d core cycles, model %0d", index, cycles, predicted);
    end
    if (deviation > LATENCY_SLACK) begin
      fail($sformatf("report %0d came %0d core cycles after its last sample, the model's scheduler %0d",
                     index, cycles, predicted));
    end
  endtask

  always @(posedge clk_core) begin
    if (monitors_on) begin
      if (abandon || rst_core_n !== 1'b1) begin
        // A core reset abandons a report in progress; rpt_valid falls within three cycles.
        abandon = 0;
        beat = 0;
        exp_index = -1;
        hold_valid = 0;
        if (rst_core_n === 1'b0) begin
          core_reset_edges++;
          if (core_reset_edges >= 4 && rpt_valid !== 1'b0) begin
            fail("rpt_valid high more than three cycles into a core reset");
          end
        end
      end else begin
        core_reset_edges = 0;
        if ($isunknown(rpt_valid)) begin
          fail("rpt_valid is unknown");
        end
        if (hold_valid && (rpt_valid !== 1'b1 || {rpt_last, rpt_data} !== hold_beat)) begin
          fail("report beat changed or withdrawn before it was taken");
        end
        if (rpt_valid === 1'b1 && $isunknown({rpt_last, rpt_data})) begin
          fail("report beat is unknown");
        end
        if (rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
          take_beat(rpt_data, rpt_last);
        end
        hold_valid = (rpt_valid === 1'b1 && rpt_ready !== 1'b1);
        hold_beat  = {rpt_last, rpt_data};
      end
    end
  end

  // Skips the rest of a framing that a core reset ended; its required reports must be in.
  task automatic cut_framing(input int epoch);
    while (exp_ptr < exp_count && (meta_of(exp_ptr) & 8'hFF) <= epoch) begin
      if ((meta_of(exp_ptr) & REQUIRED) != 0) begin
        fail($sformatf("report %0d of framing %0d missing at the core reset", exp_ptr, epoch));
      end
      exp_ptr++;
    end
  endtask

  task automatic wait_reports(input real limit);
    real start;
    start = $realtime;
    while (exp_ptr < exp_count && $realtime - start < limit) begin
      @(posedge clk_core);
    end
    if (exp_ptr < exp_count) begin
      fail($sformatf("report %0d of %0d never arrived", exp_ptr, exp_count));
    end
    repeat (40) @(posedge clk_core);
    if (beat != 0) begin
      fail("a report stopped part way");
    end
  endtask

  task automatic wait_header(input int count);
    wait (headers_seen >= count);
  endtask

  // SET-UP STEPS
  task automatic clear_table();
    logic [31:0] data;
    reg_write_checked(A_CTRL, 32'h2);
    for (int i = 0; i < 20; i++) begin
      reg_read_checked(A_CTRL, data);
      if (data[1] == 1'b0) begin
        return;
      end
    end
    fail("CTRL.ref_clear still reads 1 after 20 reads");
  endtask

  task automatic load_table();
    for (int i = 0; i < plan_mem[4]; i++) begin
      int k;
      k = load_mem[2 * i][9:0];
      reg_write_checked(A_TABLE + 2 * k, load_mem[2 * i + 1][31:0]);
      reg_write_checked(A_TABLE + 2 * k + 1, load_mem[2 * i + 1][63:32]);
    end
  endtask

  task automatic apply_setup();
    for (int i = 0; i < plan_mem[3]; i++) begin
      reg_write_checked(setup_mem[i][43:32], setup_mem[i][31:0]);
    end
  endtask

  // Holds smp_valid low while CTRL.enable rises, so the next sample is sample 0.
  task automatic start_framing();
    smp_mode = SMP_IDLE;
    repeat (8) @(posedge clk_smp);
    reg_write_checked(A_CTRL, 32'h1);
    begin_epoch();
  endtask

  task automatic power_on(input real core_length, input real smp_length, input real reg_length);
    pulse_all_resets(core_length, smp_length, reg_length);

    // Outputs are judged only once every synchroniser has seen its reset.
    repeat (4) @(posedge clk_reg);
    monitors_on = 1;
  endtask

  task automatic check_counters(input int done, input int lost, input int bad, input int drops,
                                input string what);
    reg_expect(A_FRAMES_DONE, done, what);
    reg_expect(A_FRAMES_LOST, lost, what);
    reg_expect(A_FRAMES_BAD, bad, what);
    reg_expect(A_REPORTS_DROPPED, drops, what);
    reg_expect(A_STATUS, 32'h0, what);
  endtask

  task automatic check_reset_values(input string what);
    reg_expect(A_ID, ID_VALUE, what);
    reg_expect(A_CTRL, 32'h0, what);
    reg_expect(A_STATUS, 32'h0, what);
    reg_expect(A_AVG_CTRL, AVG_CTRL_RESET, what);
    reg_expect(A_ENERGY_RATIO, RATIO_RESET, what);
    reg_expect(A_PRE_THRESH, THRESH_RESET, what);
    for (int j = 0; j < 16; j++) begin
      reg_expect(A_REF_SEL + j, REF_SEL_RESET, what);
    end
    reg_expect(A_FRAMES_DONE, 32'h0, what);
    reg_expect(A_FRAMES_LOST, 32'h0, what);
    reg_expect(A_FRAMES_BAD, 32'h0, what);
    reg_expect(A_REPORTS_DROPPED, 32'h0, what);
  endtask

  // Frame sets whose last sample lies inside a stream of n samples.
  function automatic int frame_sets_in(input int n);
    int count;
    count = 0;
    for (int i = 0; 1023 + 256 * i < n; i++) begin
      count++;
    end
    return count;
  endfunction

  function automatic int reports_of_epoch(input int epoch);
    int count;
    count = 0;
    for (int i = 0; i < exp_count; i++) begin
      if ((meta_of(i) & 8'hFF) == epoch) begin
        count++;
      end
    end
    return count;
  endfunction

  // TEST: SUSTAINED WORKLOAD
  task automatic test_workload();
    int samples;
    int due;
    samples = plan_mem[2];
    power_on(100.0, 100.0, 100.0);
    clear_table();
    load_table();
    apply_setup();
    start_framing();
    wait_sample(samples - 1);
    smp_mode = SMP_IDLE;
    wait_reports(10000.0);

    due = frame_sets_in(samples);
    $display("FIGURE frame_latency_cycles %0d", worst_latency);
    $display("FIGURE frames_lost %0d", due - received);
    $display("workload: %0d frame sets measured, worst %0d cycles, %0d lost", latency_checked, worst_latency, due - received);
    $display("workload: latency within %0d core cycles of the model's scheduler", worst_deviation);
    if (latency_checked != due) begin
      fail($sformatf("latency measured on %0d of %0d frame sets", latency_checked, due));
    end
    check_counters(received, 0, 0, 0, "after the workload");
  endtask

  // TEST: GAPS IN SMP_VALID
  task automatic test_gaps();
    int samples;
    samples = plan_mem[2];
    power_on(100.0, 100.0, 100.0);
    clear_table();
    load_table();
    apply_setup();
    start_framing();
    wait_sample(samples - 1);
    smp_mode = SMP_IDLE;
    wait_reports(10000.0);
    $display("gaps: %0d frame sets, worst latency %0d core cycles, %0d from the model's scheduler",
             latency_checked, worst_latency, worst_deviation);
    if (latency_checked != exp_count) begin
      fail($sformatf("latency measured on %0d of %0d frame sets", latency_checked, exp_count));
    end
    check_counters(received, 0, 0, 0, "after the gaps");
  endtask

  // TEST: REPORT BACK-PRESSURE AND FIFO OVERFLOW
  task automatic long_stretch(input int cycles, input int stored);
    int earlier;
    ready_mode = READY_HIGH;
    wait_header(headers_seen + 1);
    repeat (100) @(posedge clk_core);
    ready_mode = READY_LOW;
    repeat (cycles) @(posedge clk_core);
    earlier = headers_seen;
    ready_mode = READY_HIGH;
    repeat (100) @(posedge clk_core);
    if (headers_seen - earlier != stored) begin
      fail($sformatf("%0d reports left the FIFO after a %0d-cycle stall, expected %0d",
                     headers_seen - earlier, cycles, stored));
    end
  endtask

  task automatic test_backpressure();
    int samples;
    samples = plan_mem[2];
    power_on(100.0, 100.0, 100.0);
    clear_table();
    apply_setup();
    ready_mode = READY_RANDOM;
    ready_percent = 30;
    start_framing();

    // Short stalls never fill the FIFO; stalls of 4.5 and 3.5 report periods fill it
    // with two reports and drop the rest.
    wait_header(3);
    long_stretch(4 * 1152 + 576, 2);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    wait_header(headers_seen + 2);
    long_stretch(3 * 1152 + 576, 2);
    ready_mode = READY_RANDOM;
    ready_percent = 20;
    wait_sample(samples - 1);
    smp_mode = SMP_IDLE;
    ready_mode = READY_HIGH;
    wait_reports(10000.0);
    if (dropped != 3) begin
      fail($sformatf("%0d reports dropped, expected 3", dropped));
    end
    check_counters(received + dropped, 0, 0, dropped, "after back-pressure");
  endtask

  // TEST: REGISTERS AND THE REFERENCE TABLE
  logic [63:0] table_model [0:1023];
  logic [31:0] staging_model;

  task automatic table_write(input int addr, input logic [31:0] data);
    int k;
    k = (addr - A_TABLE) >> 1;
    reg_write_checked(addr, data);
    if (addr[0] == 1'b0) begin
      staging_model = data;
    end else begin
      table_model[k] = {data, staging_model};
    end
  endtask

  task automatic table_check(input int k, input string what);
    reg_expect(A_TABLE + 2 * k, table_model[k][31:0], what);
    reg_expect(A_TABLE + 2 * k + 1, table_model[k][63:32], what);
  endtask

  task automatic rw_pattern(input int addr, input logic [31:0] mask, input logic [31:0] reset_value);
    logic [31:0] pattern;
    pattern = rand_main() & mask;
    reg_write_checked(addr, pattern);
    reg_expect(addr, pattern, "read-back");
    reg_write_checked(addr, ~pattern & mask);
    reg_expect(addr, ~pattern & mask, "read-back");
    reg_write_checked(addr, reset_value);
  endtask

  // A read with reg_wdata unlike the register's contents must leave them unchanged.
  task automatic read_keeps(input int addr, input logic [31:0] value);
    logic [31:0] data;
    bit          acked;
    reg_access(0, addr, ~value, data, acked);
    if (!acked || data !== value) begin
      fail($sformatf("read of 0x%03h with reg_wdata 0x%08h returned 0x%08h, expected 0x%08h",
                     addr, ~value, data, value));
    end
    reg_expect(addr, value, "after a read with reg_wdata set");
  endtask

  task automatic ro_pattern(input int addr, input logic [31:0] value);
    reg_write_checked(addr, 32'hFFFF_FFFF);
    reg_expect(addr, value, "write to a read-only register");
  endtask

  // FRAMES_DONE read while reports flow: between the headers seen before the request and
  // those seen shortly after the acknowledge.
  task automatic counter_window();
    int          low;
    logic [31:0] value;
    low = headers_seen;
    reg_read_checked(A_FRAMES_DONE, value);
    repeat (100) @(posedge clk_core);
    if (value < low || value > headers_seen) begin
      fail($sformatf("FRAMES_DONE read %0d with %0d to %0d reports out", value, low, headers_seen));
    end
  endtask

  task automatic table_access_during_frames();
    int          k;
    int          i;
    logic [31:0] data;
    i = rand_main() % plan_mem[4];
    k = load_mem[2 * i][9:0];
    if (rand_main() % 2 == 0) begin
      int half;
      half = rand_main() % 2;
      reg_read_checked(A_TABLE + 2 * k + half, data);
      if (data !== table_model[k][32*half +: 32]) begin
        fail($sformatf("table bin %0d half %0d reads 0x%08h during frames", k, half, data));
      end
    end else begin
      // The same word again, so frames in their odd half see no change.
      table_write(A_TABLE + 2 * k, table_model[k][31:0]);
      table_write(A_TABLE + 2 * k + 1, table_model[k][63:32]);
    end
    if (acc_ack_time - acc_req_time > ACCESS_MAX) begin
      fail($sformatf("table access took %0.0f ns", acc_ack_time - acc_req_time));
    end
  endtask

  task automatic test_registers();
    int samples;
    int ratio_trigger;
    int thresh_trigger;
    int race_writes;
    int staging_writes;
    int staged_bin;
    int read_bin;
    samples        = plan_mem[2];
    ratio_trigger  = 1023 + 256 * plan_mem[PARAM_BASE + 0] + 170;
    thresh_trigger = 1023 + 256 * plan_mem[PARAM_BASE + 2] + 170;
    race_writes    = plan_mem[PARAM_BASE + 4];
    staging_writes = plan_mem[PARAM_BASE + 5];

    power_on(100.0, 100.0, 100.0);
    check_reset_values("after power-on");

    // map
    rw_pattern(A_AVG_CTRL, 32'h000F_0F0F, AVG_CTRL_RESET);
    rw_pattern(A_ENERGY_RATIO, 32'h0000_00FF, RATIO_RESET);
    rw_pattern(A_PRE_THRESH, 32'hFFFF_FFFF, THRESH_RESET);
    for (int j = 0; j < 16; j++) begin
      rw_pattern(A_REF_SEL + j, 32'h0000_FFFF, REF_SEL_RESET);
    end
    ro_pattern(A_ID, ID_VALUE);
    ro_pattern(A_STATUS, 32'h0);
    ro_pattern(A_FRAMES_DONE, 32'h0);
    ro_pattern(A_REPORTS_DROPPED, 32'h0);
    for (int i = 0; i < 4; i++) begin
      int unlisted;
      unlisted = (i == 0) ? 12'h006 : (i == 1) ? 12'h00F : (i == 2) ? 12'h024 : 12'h7FF;
      reg_write_checked(unlisted, 32'hFFFF_FFFF);
      reg_expect(unlisted, 32'h0, "unlisted address");
    end
    reg_write_checked(A_CTRL, 32'h1);
    reg_expect(A_CTRL, 32'h1, "CTRL.enable");
    reg_write_checked(A_CTRL, 32'h0);
    reg_expect(A_CTRL, 32'h0, "CTRL.enable");

    // reads with reg_wdata set
    read_keeps(A_CTRL, 32'h0);
    read_keeps(A_AVG_CTRL, AVG_CTRL_RESET);
    read_keeps(A_ENERGY_RATIO, RATIO_RESET);
    read_keeps(A_PRE_THRESH, THRESH_RESET);
    for (int j = 0; j < 16; j++) begin
      reg_write_checked(A_REF_SEL + j, REF_SEL_RESET ^ (32'h1111 * j));
      read_keeps(A_REF_SEL + j, REF_SEL_RESET ^ (32'h1111 * j));
      reg_write_checked(A_REF_SEL + j, REF_SEL_RESET);
    end

    // A table write right after CTRL.ref_clear waits for the clear and survives it.
    reg_write_checked(A_CTRL, 32'h2);
    for (int i = 0; i < race_writes; i++) begin
      table_write(plan_mem[LIST_BASE + 2 * i], plan_mem[LIST_BASE + 2 * i + 1]);
    end
    clear_table_wait();
    table_check((plan_mem[LIST_BASE] - A_TABLE) >> 1, "write queued behind ref_clear");
    reg_expect(A_TABLE + 2 * 7, MASKED_HALF, "cleared table");
    reg_expect(A_TABLE + 2 * 7 + 1, MASKED_HALF, "cleared table");

    // R4: every spectrum of the loaded bins, both halves, read back
    for (int i = 0; i < plan_mem[4]; i++) begin
      int k;
      k = load_mem[2 * i][9:0];
      table_write(A_TABLE + 2 * k, load_mem[2 * i + 1][31:0]);
      table_write(A_TABLE + 2 * k + 1, load_mem[2 * i + 1][63:32]);
    end
    for (int i = 0; i < plan_mem[4]; i++) begin
      table_check(load_mem[2 * i][9:0], "loaded table");
    end

    // staging register: an upper half alone commits the staged lower half again
    for (int i = race_writes; i < race_writes + staging_writes; i++) begin
      table_write(plan_mem[LIST_BASE + 2 * i], plan_mem[LIST_BASE + 2 * i + 1]);
    end
    for (int i = race_writes; i < race_writes + staging_writes; i++) begin
      table_check((plan_mem[LIST_BASE + 2 * i] - A_TABLE) >> 1, "staging");
    end

    // table reads with reg_wdata set, between a lower and an upper half
    staged_bin = load_mem[0][9:0];
    read_bin   = load_mem[2][9:0];
    table_write(A_TABLE + 2 * staged_bin, table_model[staged_bin][31:0]);
    read_keeps(A_TABLE + 2 * read_bin, table_model[read_bin][31:0]);
    read_keeps(A_TABLE + 2 * read_bin + 1, table_model[read_bin][63:32]);
    table_write(A_TABLE + 2 * staged_bin + 1, table_model[staged_bin][63:32]);
    table_check(staged_bin, "staging across table reads");

    apply_setup();
    start_framing();

    // Accesses meet frames until shortly before each shadowed write, which starts
    // at its sample so that it falls midway between two frame boundaries.
    while (smp_n < ratio_trigger - 150) begin
      access_or_pause();
    end
    wait_sample(ratio_trigger);
    reg_write_checked(A_ENERGY_RATIO, plan_mem[PARAM_BASE + 1]);
    while (smp_n < thresh_trigger - 150) begin
      access_or_pause();
    end
    wait_sample(thresh_trigger);
    reg_write_checked(A_PRE_THRESH, plan_mem[PARAM_BASE + 3]);
    reg_expect(A_ENERGY_RATIO, plan_mem[PARAM_BASE + 1], "shadowed ENERGY_RATIO");
    reg_expect(A_PRE_THRESH, plan_mem[PARAM_BASE + 3], "shadowed PRE_THRESH");
    while (smp_n < samples - 200) begin
      access_or_pause();
    end
    wait_sample(samples - 1);
    smp_mode = SMP_IDLE;
    wait_reports(10000.0);
    check_counters(received, 0, 0, 0, "after the register test");
  endtask

  task automatic clear_table_wait();
    logic [31:0] data;
    for (int i = 0; i < 20; i++) begin
      reg_read_checked(A_CTRL, data);
      if (data[1] == 1'b0) begin
        return;
      end
    end
    fail("CTRL.ref_clear still reads 1 after 20 reads");
  endtask

  task automatic access_or_pause();
    case (rand_main() % 4)
      0: counter_window();
      1, 2: table_access_during_frames();
      default: repeat (rand_main() % 200) @(posedge clk_core);
    endcase
  endtask

  // TEST: EACH RESET ALONE IN MID-TRAFFIC
  task automatic test_resets();
    int          smp_at;
    int          cut_report;
    int          samples;
    int          k;
    int          first_e1;
    int          e2_reports;
    logic [31:0] data;
    logic [31:0] avg_ctrl;
    bit          acked;
    bit          write_acked;
    smp_at     = plan_mem[PARAM_BASE + 0];
    cut_report = plan_mem[PARAM_BASE + 1];
    samples    = plan_mem[PARAM_BASE + 2];
    avg_ctrl   = setup_mem[0][31:0];

    power_on(100.0, 100.0, 100.0);
    clear_table();
    apply_setup();
    start_framing();

    // rst_smp_n: the frame set being read turns bad, framing restarts, state is kept;
    // the register port works in the first cycle after the release.
    wait_sample(smp_at);
    #(rand_unit() * smp_period);
    pulse_smp_reset(100.0, 1);
    reg_access(0, A_AVG_CTRL, 32'h0, data, acked, 1, 1);
    if (!acked || data !== avg_ctrl) begin
      fail($sformatf("AVG_CTRL read 0x%08h in the first cycle after rst_smp_n", data));
    end
    wait (smp_epoch == 1);
    first_e1 = reports_of_epoch(0);
    wait_header(first_e1);
    reg_expect(A_FRAMES_BAD, 32'h1, "bad frame set after rst_smp_n");
    reg_expect(A_FRAMES_DONE, first_e1, "FRAMES_DONE after rst_smp_n");

    // R9: a minimum rst_reg_n while an upper-half write waits for its bank. Bin 600 lies in
    // bank 0, which the correlator reads through output positions 512 to 767 of a frame,
    // from about 850 cycles after the frame's last sample. A probe read at that phase of the
    // frame before must wait, so the write waits too and the request after the reset
    // reaches the core while it still waits.
    k = 600;
    reg_write_checked(A_TABLE + 2 * k, MASKED_HALF);
    wait_sample(1023 + 200);
    reg_read_checked(A_TABLE + 2 * k, data);
    if (acc_ack_time - acc_req_time < 100.0) begin
      fail($sformatf("probe of bank 0 took %0.0f ns, so the write below would not wait",
                     acc_ack_time - acc_req_time));
    end
    wait_sample(1279 + 200);
    fork
      reg_access(1, A_TABLE + 2 * k + 1, 32'h1234_5678, data, write_acked, 0);
      begin
        wait (reg_req === 1'b1);
        #(reg_period);
        pulse_reg_reset(40.0);
      end
    join
    reg_access(0, A_TABLE + 2 * k + 1, 32'h0, data, acked, 1, 1);
    if (!acked || (data !== 32'h1234_5678 && (write_acked || data !== MASKED_HALF))) begin
      fail($sformatf("table word read 0x%08h after a write cut by rst_reg_n", data));
    end
    reg_expect(A_TABLE + 2 * k, MASKED_HALF, "lower half after a dropped commit");

    // rst_core_n at beat 5 of a report, with a read in flight; the report is abandoned
    wait_header(first_e1 + cut_report + 1);
    wait (beat >= 3);
    fork
      begin
        reg_access(0, A_AVG_CTRL, 32'h0, data, acked, 0);
        if (!acked || (data !== avg_ctrl && data !== AVG_CTRL_RESET)) begin
          fail($sformatf("AVG_CTRL read 0x%08h across rst_core_n", data));
        end
      end
      begin
        wait (beat >= 5);
        smp_mode = SMP_JUNK;
        pulse_core_reset(100.0);
      end
    join
    cut_framing(1);

    // a second core reset, with a request and rpt_ready in the first cycle after it
    ready_mode = READY_LOW;
    pulse_core_reset(100.0);
    ready_mode = READY_HIGH;
    rpt_ready = 1'b1;
    reg_access(0, A_ENERGY_RATIO, 32'h0, data, acked, 1, 1);
    if (!acked || data !== RATIO_RESET) begin
      fail($sformatf("ENERGY_RATIO read 0x%08h in the first cycle after rst_core_n", data));
    end
    repeat (20) @(posedge clk_smp);
    check_counters(0, 0, 0, 0, "after rst_core_n");
    reg_expect(A_CTRL, 32'h0, "after rst_core_n");

    // framing 2, with a register-side reset alone in mid-traffic
    apply_setup();
    start_framing();
    wait_sample(700);
    pulse_reg_reset(100.0);
    reg_expect(A_AVG_CTRL, avg_ctrl, "after rst_reg_n alone");
    wait_sample(samples - 1);
    smp_mode = SMP_IDLE;
    wait_reports(10000.0);
    e2_reports = reports_of_epoch(2);
    check_counters(e2_reports, 0, 0, 0, "at the end");
  endtask

  // TEST: MINIMUM-LENGTH RESETS FROM A RANDOM START
  task automatic test_min_resets();
    int          smp_at;
    int          core_at;
    int          together_at;
    int          samples;
    logic [31:0] data;
    bit          acked;
    smp_at      = plan_mem[PARAM_BASE + 0];
    core_at     = plan_mem[PARAM_BASE + 1];
    together_at = plan_mem[PARAM_BASE + 2];
    samples     = plan_mem[PARAM_BASE + 3];

    power_on(16.0, 16.0, 40.0);
    check_reset_values("after minimum resets from a random start");
    clear_table();
    apply_setup();
    start_framing();

    // sample side alone
    wait_sample(smp_at);
    #(rand_unit() * smp_period);
    pulse_smp_reset(16.0, 1);

    // register side alone, during a read
    wait (smp_epoch == 1);
    wait_sample(300);
    fork
      reg_access(0, A_AVG_CTRL, 32'h0, data, acked, 0);
      begin
        #(15.0 + rand_unit() * 10.0);
        pulse_reg_reset(40.0);
      end
    join
    if (acked && data !== AVG_CTRL_RESET) begin
      fail($sformatf("AVG_CTRL read 0x%08h with rst_reg_n during the access", data));
    end
    reg_access(0, A_ENERGY_RATIO, 32'h0, data, acked, 1, 1);
    if (!acked || data !== setup_mem[0][31:0]) begin
      fail($sformatf("ENERGY_RATIO read 0x%08h in the first cycle after rst_reg_n", data));
    end

    // core side alone
    wait_sample(core_at);
    smp_mode = SMP_JUNK;
    #(rand_unit() * smp_period);
    pulse_core_reset(16.0);
    cut_framing(1);
    repeat (8) @(posedge clk_smp);
    reg_expect(A_FRAMES_DONE, 32'h0, "after a minimum rst_core_n");
    apply_setup();
    start_framing();

    // all three together
    wait_sample(together_at);
    smp_mode = SMP_JUNK;
    #(rand_unit() * smp_period);
    pulse_all_resets(16.0, 16.0, 40.0);
    cut_framing(2);
    repeat (4) @(posedge clk_reg);
    reg_expect(A_CTRL, 32'h0, "after minimum resets together");
    reg_expect(A_ENERGY_RATIO, RATIO_RESET, "after minimum resets together");
    reg_expect(A_FRAMES_DONE, 32'h0, "after minimum resets together");
    apply_setup();
    start_framing();
    wait_sample(samples - 1);
    smp_mode = SMP_IDLE;
    wait_reports(10000.0);
    check_counters(reports_of_epoch(3), 0, 0, 0, "at the end");
  endtask

  // Takes effect at a rising edge of clk_core, and moves the edge grid that clear_of uses.
  task automatic set_core_period(input real period);
    @(posedge clk_core);
    core_phase  = $realtime + core_period / 2.0 + period / 2.0;
    core_period = period;
  endtask

  task automatic set_smp_period(input real period);
    @(posedge clk_smp);
    smp_phase  = $realtime + smp_period / 2.0 + period / 2.0;
    smp_period = period;
  endtask

  // A core clock at half the sample rate fills the sample FIFO, which then drops samples
  // and sets STATUS.fifo_overflow until the next core reset. CTRL.enable is 0, so the
  // core discards what it reads and no report is made.
  task automatic fifo_overflow();
    real nominal;
    nominal = core_period;
    reg_expect(A_STATUS, 32'h0, "before the sample FIFO fills");
    set_core_period(2.0 * smp_period);
    smp_mode = SMP_JUNK;
    repeat (100) @(posedge clk_smp);
    smp_mode = SMP_IDLE;
    set_core_period(nominal);
    reg_expect(A_STATUS, 32'h1, "after the sample FIFO overflowed");
    repeat (20) @(posedge clk_smp);
    reg_expect(A_STATUS, 32'h1, "sticky overflow once the FIFO is empty");
    pulse_core_reset(16.0);
    repeat (8) @(posedge clk_smp);
    reg_expect(A_STATUS, 32'h0, "overflow after a core reset");
  endtask

  // STATUS CLEARS
  localparam int CLEAR_RESET_TRIES = 9;
  localparam int CLEAR_OFFSETS     = 13;
  localparam int REG_RESET_TRIES   = 12;
  localparam int CORE_RESET_PHASES = 9;

  task automatic make_overflow();
    real nominal;
    nominal = core_period;
    set_core_period(2.0 * smp_period);
    smp_mode = SMP_JUNK;
    repeat (40) @(posedge clk_smp);
    smp_mode = SMP_IDLE;
    set_core_period(nominal);
    repeat (8) @(posedge clk_smp);
  endtask

  // Same stretch of clk_reg as reg_write_taken, for a read or a write.
  task automatic reg_access_taken(input bit write, input real taken, input int addr, input logic [31:0] wdata,
                                  output logic [31:0] rdata);
    real base;
    bit  acked;
    base = reg_phase + reg_period * ($floor((taken - reg_phase) / reg_period) - 1.0);
    if (base < $realtime) begin
      fail($sformatf("access to 0x%03h meant for %0.1f ns issued late", addr, taken));
    end else begin
      #(base + 0.1 - $realtime);
      reg_stretch = taken - (base + reg_period);
      #(taken - 2.0 - $realtime);
    end
    reg_access(write, addr, wdata, rdata, acked, 1, 1);
    if (!acked) begin
      fail($sformatf("access to 0x%03h not acknowledged", addr));
    end
  endtask

  // One dropped sample against one access of STATUS taken offset ns after a pause of clk_core ends. The FIFO
  // takes eight of nine samples during the pause and drops the ninth 1.5 core periods after it, half way
  // through a core cycle and so clear of the core edges that the synchroniser samples it at.
  task automatic overflow_try(input bit write, input real offset, output logic [31:0] rdata);
    real start;
    real drop;
    real resume;
    real first;
    @(posedge clk_smp);
    start  = $realtime;
    drop   = start + 10.0 * smp_period;
    resume = drop - 1.5 * core_period;
    fork
      begin
        #(0.1);
        smp_mode = SMP_JUNK;
        first = core_edge_after($realtime);
        #(first + 0.05 - $realtime);
        core_stretch = resume - (first + core_period);
        repeat (9) @(posedge clk_smp);
        #(0.1);
        smp_mode = SMP_IDLE;
      end
      reg_access_taken(write, resume + offset, A_STATUS, 32'h1, rdata);
    join
    repeat (8) @(posedge clk_smp);
  endtask

  task automatic status_clear();
    logic [31:0] data;
    logic [31:0] value;
    bit          acked;
    real         fall;
    int          waited;
    int          answered;
    real         offset [CLEAR_OFFSETS];
    logic        seen [CLEAR_OFFSETS];
    logic        kept [CLEAR_OFFSETS];
    int          detect;
    int          performed;
    int          dropped_writes;
    bit          answered_read;

    // writes of STATUS
    make_overflow();
    reg_expect(A_STATUS, 32'h1, "overflow before the writes of STATUS");
    reg_write_checked(A_STATUS, 32'hFFFF_FFFE);
    reg_expect(A_STATUS, 32'h1, "after a write of STATUS with bit 0 clear");
    reg_write_checked(A_STATUS, 32'h1);
    reg_expect(A_STATUS, 32'h0, "after a clear of STATUS");
    reg_write_checked(A_STATUS, 32'hFFFF_FFFF);
    reg_expect(A_STATUS, 32'h0, "after a clear of a clear STATUS");
    make_overflow();
    reg_expect(A_STATUS, 32'h1, "overflow after a clear");
    reg_write_checked(A_STATUS, 32'h0);
    reg_expect(A_STATUS, 32'h1, "after a write of STATUS with bit 0 clear");

    // A clear with rst_core_n falling at steps of a third of a clk_reg period from the request. A write
    // acknowledged three clk_reg periods or more after rst_core_n rises was performed after the reset,
    // because an acknowledge made before it crosses in less.
    waited = 0;
    answered = 0;
    for (int i = 0; i < CLEAR_RESET_TRIES; i++) begin
      if (i > 0) begin
        make_overflow();
        reg_expect(A_STATUS, 32'h1, "overflow before a clear across rst_core_n");
      end
      fall = 0.0;
      fork
        reg_access(1, A_STATUS, 32'h1, data, acked, 0);
        begin
          wait (reg_req === 1'b1);
          #(0.5 + i * reg_period / 3.0);
          fall = clear_of($realtime, core_phase, core_period);
          pulse_core_reset(16.0);
        end
      join
      if (!acked) begin
        fail($sformatf("clear of STATUS with rst_core_n %0.1f ns after the request not acknowledged",
                       fall - acc_req_time));
      end else if (acc_ack_time > fall + 16.0 + 3.0 * reg_period) begin
        waited++;
      end else begin
        answered++;
      end
      repeat (8) @(posedge clk_smp);
      reg_expect(A_STATUS, 32'h0, "after a clear across rst_core_n");
    end
    make_overflow();
    reg_expect(A_STATUS, 32'h1, "overflow after the clears across rst_core_n");
    $display("sweep_fifo: %0d clears of STATUS performed after rst_core_n, %0d acknowledged before it",
             waited, answered);
    if (waited == 0 || answered == 0) begin
      fail("the core resets missed a phase of the clear");
    end

    // A clear against the detection of a single dropped sample, in steps of a third of a core period, and a
    // read taken at the same instants. A clear in the cycle of the detection leaves the bit set, so the bit
    // after a clear must read 1 exactly where the read did not yet see the overflow. This relies on a read
    // and a write taken at one clk_reg edge being performed in the same core cycle. Only a drop half way
    // through a core cycle is tried.
    for (int i = 0; i < CLEAR_OFFSETS; i++) begin
      offset[i] = core_period * (i / 3.0 - 5.0 / 6.0);
      reg_write_checked(A_STATUS, 32'h1);
      reg_expect(A_STATUS, 32'h0, "before a read at the overflow");
      overflow_try(0, offset[i], value);
      seen[i] = value[0];
      reg_expect(A_STATUS, 32'h1, "after a single dropped sample");
      overflow_try(1, offset[i], value);
      reg_read_checked(A_STATUS, value);
      kept[i] = value[0];
      if (verbose) begin
        $display("clear at %0.3f ns from the pause end: read %b, bit after the clear %b", offset[i], seen[i],
                 kept[i]);
      end
    end
    for (int i = 0; i < CLEAR_OFFSETS; i++) begin
      if ($isunknown({seen[i], kept[i]}) || kept[i] === seen[i]) begin
        fail($sformatf("at %0.3f ns a read gave %b and the bit after a clear read %b", offset[i], seen[i],
                       kept[i]));
      end
      if (i > 0 && (seen[i] < seen[i - 1] || kept[i] > kept[i - 1])) begin
        fail($sformatf("clear against an overflow not monotone at %0.3f ns", offset[i]));
      end
    end
    if (kept[0] !== 1'b1 || kept[CLEAR_OFFSETS - 1] !== 1'b0) begin
      fail("the clears did not reach both sides of the overflow");
    end
    for (int i = 1; i < CLEAR_OFFSETS; i++) begin
      if (kept[i - 1] === 1'b1 && kept[i] === 1'b0) begin
        $display("sweep_fifo: the overflow stayed set after clears up to %0.3f ns from the pause end, cleared from %0.3f ns",
                 offset[i - 1], offset[i]);
      end
    end

    // R27: a read in the core cycle that detects the overflow returns the old value, and the bit is set. The
    // last clear that left the bit set was performed in that cycle, so a read taken at the same instant is
    // performed there too, and one taken at the next offset a cycle later.
    detect = -1;
    for (int i = 0; i + 1 < CLEAR_OFFSETS; i++) begin
      if (kept[i] === 1'b1 && kept[i + 1] === 1'b0) begin
        detect = i;
      end
    end
    if (detect < 0) begin
      fail("R27: no clear was performed in the cycle that detected the overflow");
    end else begin
      reg_write_checked(A_STATUS, 32'h1);
      reg_expect(A_STATUS, 32'h0, "before a read in the cycle of the detection");
      overflow_try(0, offset[detect], value);
      if (value !== 32'h0) begin
        fail($sformatf("R27: STATUS read 0x%08h in the core cycle that detected the overflow, not the old value 0",
                       value));
      end
      reg_expect(A_STATUS, 32'h1, "R27: after a read in the cycle of the detection");
      reg_write_checked(A_STATUS, 32'h1);
      reg_expect(A_STATUS, 32'h0, "before a read a cycle after the detection");
      overflow_try(0, offset[detect + 1], value);
      if (value !== 32'h1) begin
        fail($sformatf("R27: STATUS read 0x%08h in the core cycle after the detection", value));
      end
      $display("sweep_fifo: R27, reads at %0.3f and %0.3f ns from the pause end gave the old and the new bit",
               offset[detect], offset[detect + 1]);
    end

    // A sample-side reset clears the overflow toggle in the sample domain, and the core must not take that edge
    // for an overflow once the bit has been cleared. A core reset and one dropped sample leave the toggle set.
    pulse_core_reset(16.0);
    repeat (8) @(posedge clk_smp);
    overflow_try(0, 3.0 * core_period, value);
    reg_write_checked(A_STATUS, 32'h1);
    reg_expect(A_STATUS, 32'h0, "after a clear with the overflow toggle set");
    pulse_smp_reset(16.0, 0);
    repeat (8) @(posedge clk_smp);
    reg_expect(A_STATUS, 32'h0, "after rst_smp_n with no sample dropped");

    // R23, the core reset: with the toggle set, a minimum core reset at each phase of clk_smp clears the bit,
    // and the toggle's clearing edge, which can reach the core after its reset has ended, sets nothing.
    for (int i = 0; i < CORE_RESET_PHASES; i++) begin
      pulse_core_reset(16.0);
      repeat (8) @(posedge clk_smp);
      overflow_try(0, 3.0 * core_period, value);
      reg_expect(A_STATUS, 32'h1, "R23: one dropped sample before a core reset");
      @(posedge clk_smp);
      #(0.1 + i * smp_period / CORE_RESET_PHASES);
      pulse_core_reset(16.0);
      repeat (8) @(posedge clk_smp);
      reg_expect(A_STATUS, 32'h0, "R23: after a core reset with the overflow toggle set");
      repeat (400) @(posedge clk_core);
      reg_expect(A_STATUS, 32'h0, "R23: well after a core reset with the overflow toggle set");
    end

    // R26: rst_reg_n in steps of half a clk_reg cycle through a STATUS write. The access is never acknowledged
    // once the reset has reached it, and a clear may have been performed. A write with bit 0 clear changes
    // nothing, and an acknowledged clear was performed. The register-side reset is no overflow, so a cleared
    // bit stays clear.
    performed = 0;
    dropped_writes = 0;
    for (int c = 0; c < REG_RESET_TRIES; c++) begin
      logic [31:0] wdata;
      wdata = c[0] ? 32'hFFFF_FFFE : 32'h1;
      make_overflow();
      reg_expect(A_STATUS, 32'h1, "R26: overflow before a STATUS write cut by rst_reg_n");
      fork
        reg_access(1, A_STATUS, wdata, data, acked, 0);
        begin
          wait (reg_req === 1'b1);
          #((c >> 1) * reg_period / 2.0 + 0.5);
          pulse_reg_reset(40.0);
        end
      join
      reg_access(0, A_STATUS, 32'h0, value, answered_read, 1, 1);
      if (!answered_read) begin
        fail("R26: read of STATUS in the first cycle after rst_reg_n not acknowledged");
      end else if (wdata[0] == 1'b0 && value !== 32'h1) begin
        fail($sformatf("R26: STATUS reads 0x%08h after a write with bit 0 clear cut by rst_reg_n at step %0d",
                       value, c >> 1));
      end else if (wdata[0] == 1'b1 && acked && value !== 32'h0) begin
        fail($sformatf("R26: STATUS reads 0x%08h after an acknowledged clear with rst_reg_n at step %0d",
                       value, c >> 1));
      end else if (value !== 32'h0 && value !== 32'h1) begin
        fail($sformatf("R26: STATUS reads 0x%08h after a clear cut by rst_reg_n at step %0d", value, c >> 1));
      end else if (wdata[0] == 1'b1 && !acked) begin
        if (value === 32'h0) begin
          performed++;
        end else begin
          dropped_writes++;
        end
      end
      if (value === 32'h0) begin
        repeat (400) @(posedge clk_core);
        reg_expect(A_STATUS, 32'h0, "R26: well after a clear cut by rst_reg_n");
      end
      reg_write_checked(A_STATUS, 32'h1);
      reg_expect(A_STATUS, 32'h0, "R26: after a clear that follows rst_reg_n");
    end
    $display("sweep_fifo: R26, %0d clears cut by rst_reg_n were performed and %0d dropped", performed,
             dropped_writes);
    if (performed + dropped_writes == 0) begin
      fail("R26: no register reset cut a clear before its acknowledge");
    end

    reg_write_checked(A_STATUS, 32'h1);
    reg_expect(A_STATUS, 32'h0, "after the clears");
  endtask

  // Releases 1.0 and 1.1 have a read-only STATUS, which keeps an overflow until a core reset.
  task automatic status_read_only();
    make_overflow();
    reg_expect(A_STATUS, 32'h1, "overflow before the writes of STATUS");
    reg_write_checked(A_STATUS, 32'h1);
    reg_expect(A_STATUS, 32'h1, "after a write of 1 to a read-only STATUS");
    reg_write_checked(A_STATUS, 32'hFFFF_FFFF);
    reg_expect(A_STATUS, 32'h1, "after a write of ones to a read-only STATUS");
    reg_write_checked(A_STATUS, 32'hFFFF_FFFE);
    reg_expect(A_STATUS, 32'h1, "after a write of STATUS with bit 0 clear");
    reg_write_checked(A_STATUS, 32'h0);
    reg_expect(A_STATUS, 32'h1, "after a write of 0 to a read-only STATUS");
    repeat (20) @(posedge clk_smp);
    reg_expect(A_STATUS, 32'h1, "sticky overflow after the writes of STATUS");
    pulse_core_reset(16.0);
    repeat (8) @(posedge clk_smp);
    reg_expect(A_STATUS, 32'h0, "overflow after a core reset");
    reg_write_checked(A_STATUS, 32'h1);
    reg_expect(A_STATUS, 32'h0, "after a write of 1 to a clear STATUS");
  endtask

  // TEST: RESETS SWEPT OVER THE PHASES OF A FIFO TRANSFER
  task automatic test_sweep_fifo();
    int  phases;
    int  smp_at;
    int  core_at;
    int  samples;
    real step;
    phases  = plan_mem[PARAM_BASE + 0];
    smp_at  = plan_mem[PARAM_BASE + 1];
    core_at = plan_mem[PARAM_BASE + 2];
    samples = plan_mem[PARAM_BASE + 3];

    // Steps of 0.37 ns walk across one clk_smp period and through both halves of every
    // core cycle within it.
    step = 0.37 * smp_period / 3.125;

    power_on(100.0, 100.0, 100.0);
    fifo_overflow();
    if (revision > 0) begin
      status_clear();
    end
    clear_table();
    apply_setup();
    start_framing();
    for (int i = 0; i < phases; i++) begin
      wait_sample(smp_at);
      #(0.1 + i * step);
      pulse_smp_reset(16.0, 1);
      wait (!restart_pending);
    end
    for (int i = 0; i < phases; i++) begin
      int epoch;
      epoch = smp_epoch;
      wait_sample(core_at);
      smp_mode = SMP_JUNK;
      #(0.1 + i * step);
      pulse_core_reset(16.0);
      cut_framing(epoch);
      repeat (8) @(posedge clk_smp);
      reg_expect(A_STATUS, 32'h0, "FIFO overflow after a core reset");
      apply_setup();
      start_framing();
    end
    wait_sample(samples - 1);
    smp_mode = SMP_IDLE;
    wait_reports(10000.0);
    check_counters(reports_of_epoch(smp_epoch), 0, 0, 0, "at the end");

    // Revision 0 checks its read-only STATUS after the sweep, which then runs as in release 1.1. The core
    // reset clears CTRL.enable first, so the overflow's samples make no report.
    if (revision == 0) begin
      pulse_core_reset(16.0);
      repeat (8) @(posedge clk_smp);
      status_read_only();
    end
  endtask

  // TEST: RESETS IN EACH CYCLE OF A REGISTER HANDSHAKE
  task automatic test_sweep_handshake();
    int          cycles;
    logic [31:0] value;
    logic [31:0] next;
    logic [31:0] data;
    bit          acked;
    bit          write;
    real         reset_start;
    cycles = plan_mem[PARAM_BASE + 0];
    value  = plan_mem[PARAM_BASE + 1];

    power_on(100.0, 100.0, 100.0);
    reg_write_checked(A_PRE_THRESH, value);

    // register side: an access cut before its acknowledge is never acknowledged, and a
    // write may or may not have been performed
    for (int c = 0; c < cycles; c++) begin
      write = c[0];
      next = rand_main();
      fork
        reg_access(write, A_PRE_THRESH, next, data, acked, 0);
        begin
          wait (reg_req === 1'b1);
          #(c * reg_period + 0.5 + rand_unit() * (reg_period - 1.0));
          pulse_reg_reset(40.0);
        end
      join
      if (acked && !write && data !== value) begin
        fail($sformatf("read 0x%08h, expected 0x%08h, with rst_reg_n in cycle %0d", data, value, c));
      end
      if (acked && write) begin
        value = next;
      end
      reg_access(0, A_PRE_THRESH, 32'h0, data, acked, 1, 1);
      if (!acked) begin
        fail("read in the first cycle after rst_reg_n not acknowledged");
      end else if (data !== value && !(write && data === next)) begin
        fail($sformatf("PRE_THRESH reads 0x%08h after rst_reg_n in cycle %0d", data, c));
      end
      value = data;
    end

    // core side: an access meeting rst_core_n completes once, with the value from before
    // the reset or the reset value
    for (int c = 0; c < cycles; c++) begin
      write = c[0];
      next = rand_main();
      reset_start = 0.0;
      fork
        reg_access(write, A_PRE_THRESH, next, data, acked, 0);
        begin
          wait (reg_req === 1'b1);
          #(c * reg_period + 0.5 + rand_unit() * (reg_period - 1.0));
          reset_start = $realtime;
          pulse_core_reset(16.0);
        end
      join
      if (!acked) begin
        fail($sformatf("access with rst_core_n in cycle %0d not acknowledged", c));
      end else if (!write && data !== value && !(data === THRESH_RESET && acc_ack_time > reset_start)) begin
        fail($sformatf("read 0x%08h with rst_core_n in cycle %0d", data, c));
      end
      reg_access(0, A_PRE_THRESH, 32'h0, data, acked, 1, 1);
      if (!acked) begin
        fail("read in the first cycle after rst_core_n not acknowledged");
      end else if (data !== THRESH_RESET && !(write && data === next)) begin
        fail($sformatf("PRE_THRESH reads 0x%08h after rst_core_n in cycle %0d", data, c));
      end
      value = rand_main();
      reg_write_checked(A_PRE_THRESH, value);
    end
    check_reset_values_after_core();
    scan_mode_resets();
  endtask

  // With scan_mode high and scan_en low every synchroniser is bypassed, so each domain is
  // in reset exactly while its pin is low. scan_mode changes while all three pins are low.
  task automatic scan_mode_resets();
    logic [31:0] value;
    fork
      pulse_all_resets(100.0, 100.0, 100.0);
      begin
        #(50.0);
        scan_mode = 1'b1;
      end
    join
    repeat (4) @(posedge clk_reg);
    check_reset_values("after resets in scan mode");
    value = rand_main();
    reg_write_checked(A_PRE_THRESH, value);
    reg_write_checked(A_REF_SEL + 9, 32'h0000_1E2D);
    reg_expect(A_PRE_THRESH, value, "in scan mode");
    reg_expect(A_REF_SEL + 9, 32'h0000_1E2D, "in scan mode");

    // each pin alone
    pulse_reg_reset(40.0);
    reg_expect(A_PRE_THRESH, value, "after rst_reg_n in scan mode");
    pulse_smp_reset(16.0, 0);
    reg_expect(A_PRE_THRESH, value, "after rst_smp_n in scan mode");
    pulse_core_reset(16.0);
    reg_expect(A_PRE_THRESH, THRESH_RESET, "after rst_core_n in scan mode");
    reg_expect(A_REF_SEL + 9, REF_SEL_RESET, "after rst_core_n in scan mode");
  endtask

  task automatic check_reset_values_after_core();
    reg_expect(A_CTRL, 32'h0, "after the sweep");
    reg_expect(A_AVG_CTRL, AVG_CTRL_RESET, "after the sweep");
    reg_expect(A_FRAMES_DONE, 32'h0, "after the sweep");
  endtask

  // DIRECTED CASES
  task automatic wait_for_report(input int index, input real limit);
    real start;
    start = $realtime;
    while (exp_ptr <= index && $realtime - start < limit) begin
      @(posedge clk_core);
    end
    if (exp_ptr <= index) begin
      fail($sformatf("report %0d never arrived", index));
    end
  endtask

  task automatic find_report(input int epoch, input int frame, input int parity, output int index);
    for (index = 0; index < exp_count; index++) begin
      logic [63:0] header;
      header = expected_beat(index, 0);
      if ((meta_of(index) & 8'hFF) == epoch && header[47:32] == frame && header[58] == parity) begin
        return;
      end
    end
    fail($sformatf("no expected report of set (%0d, %0d) in framing %0d", frame, parity, epoch));
    finish_run();
  endtask

  // A write is taken at the clk_reg edge given here. One low phase of clk_reg is stretched so that its next
  // rising edge falls exactly then. The port is idle meanwhile, and the register clock is asynchronous to the
  // others anyway.
  task automatic reg_write_taken(input real taken, input int addr, input logic [31:0] data);
    real         base;
    logic [31:0] rdata;
    bit          acked;
    base = reg_phase + reg_period * ($floor((taken - reg_phase) / reg_period) - 1.0);
    if (base < $realtime) begin
      fail($sformatf("write of 0x%03h meant for %0.1f ns issued late", addr, taken));
    end else begin
      #(base + 0.1 - $realtime);
      reg_stretch = taken - (base + reg_period);
      #(taken - 2.0 - $realtime);
    end
    reg_access(1, addr, data, rdata, acked, 1, 1);
    if (!acked) begin
      fail($sformatf("write of 0x%03h not acknowledged", addr));
    end
  endtask

  // A write reaches the core's registers about four core cycles after it is taken, through the bridge's
  // synchroniser.
  task automatic reg_write_at(input real target, input int addr, input logic [31:0] data);
    reg_write_taken(target - 4.0 * core_period, addr, data);
  endtask

  // A write taken half way through a core cycle passes the two flops of the bridge's synchroniser at the
  // next two core edges, and the bridge's request register then performs it in the cycle that starts at
  // the third. cycle is the core edge that starts the cycle in which the write is to be performed.
  task automatic reg_write_in(input real cycle, input int addr, input logic [31:0] data);
    reg_write_taken(cycle - 2.5 * core_period, addr, data);
  endtask

  function automatic real core_edge_after(input real t);
    return core_phase + core_period * ($floor((t - core_phase) / core_period) + 1.0);
  endfunction

  // TEST: A FRAME SET THAT WAITS FOR A CUT AND IS THE LAST BEFORE THE STREAM STOPS
  task automatic test_case_flush_cut();
    int  pause_sample;
    int  stop;
    int  reach;
    int  steps;
    int  critical;
    int  base;
    int  shortest;
    int  longest;
    int  latency [0:63];
    real lead;
    pause_sample = plan_mem[PARAM_BASE + 1];
    stop         = plan_mem[PARAM_BASE + 2];
    reach        = plan_mem[PARAM_BASE + 3];
    steps        = plan_mem[PARAM_BASE + 4];
    if (plan_mem[PARAM_BASE + 0] != FLUSH_IDLE) begin
      fail($sformatf("the case files assume a flush after %0d idle cycles, the bench %0d",
                     plan_mem[PARAM_BASE + 0], FLUSH_IDLE));
    end

    // Frame set (0, 1) is ready 256 sample periods after (0, 0) and so lead ns after the
    // 1024 reads of (0, 0) end. The dummy frame starts FLUSH_IDLE cycles after them. The
    // pauses step across that point by one sample period, which is 4.5 core cycles. Then
    // the last pause before the set first waits for a cut is lengthened by steps of half a
    // core cycle, through a longer period of clk_smp, up to the next whole period.
    lead = 256.0 * smp_period - 1024.0 * core_period;
    critical = int'($ceil(((FLUSH_IDLE + 1) * core_period - lead) / smp_period));
    base = -1;
    shortest = 0;
    longest = 0;

    power_on(100.0, 100.0, 100.0);
    clear_table();
    load_table();
    apply_setup();
    for (int epoch = 0; epoch <= 2 * reach + steps; epoch++) begin
      int index;
      if (epoch > 0) begin
        reg_write_checked(A_CTRL, 32'h0);
        apply_setup();
      end
      pause_at = pause_sample;
      if (epoch <= 2 * reach) begin
        pause_length = critical - reach + epoch;
        pause_stretch = 0.0;
      end else begin
        if (base < 0) begin
          fail("no whole pause made the set wait for a cut");
          finish_run();
        end
        pause_length = base;
        pause_stretch = (epoch - 2 * reach) * core_period / 2.0;
      end
      start_framing();
      wait_sample(stop - 1);
      smp_mode = SMP_IDLE;
      find_report(epoch, 0, 1, index);
      wait_for_report(index, 10000.0);
      latency[epoch] = report_cycles[index];
      $display("case_flush_cut: pause of %0d sample periods and %0.1f core cycles before sample %0d, set (0, 1) reported after %0d cycles",
               pause_length, pause_stretch / core_period, pause_sample, latency[epoch]);
      if (epoch > 0 && epoch <= 2 * reach && base < 0 && latency[epoch] - latency[epoch - 1] >= 256) begin
        base = pause_length - 1;
      end
      if (epoch == 0 || latency[epoch] < shortest) begin
        shortest = latency[epoch];
      end
      if (latency[epoch] > longest) begin
        longest = latency[epoch];
      end
    end
    wait_reports(10000.0);
    $display("case_flush_cut: latency of set (0, 1) from %0d to %0d cycles", shortest, longest);

    // A set that waits for the cut loses most of the dummy frame's first half.
    if (longest - shortest < 256) begin
      fail($sformatf("latencies of %0d to %0d cycles: no pause made the set wait for a cut", shortest, longest));
    end
    check_counters(received, 0, 0, 0, "after the flush and cut");
  endtask

  // TEST: A BAD FIRST FRAME SET AFTER A RESET, AND HELD WRITE-BACKS OF THE BIN STATE
  task automatic test_case_bad_first();
    int pause_sample;
    int samples;
    int fast_samples;
    int fast_cycles;
    int first;
    int span;
    pause_sample = plan_mem[PARAM_BASE + 0];
    samples      = plan_mem[PARAM_BASE + 1];
    fast_samples = plan_mem[PARAM_BASE + 2];
    fast_cycles  = plan_mem[PARAM_BASE + 3];

    // framing 0: the gap of the plan starves frame set (0, 0)
    power_on(100.0, 100.0, 100.0);
    clear_table();
    apply_setup();
    start_framing();
    wait_sample(samples - 1);
    smp_mode = SMP_IDLE;
    wait_for_report(reports_of_epoch(0) - 1, 10000.0);
    check_counters(reports_of_epoch(0), 0, 1, 0, "after a starved first frame set");

    // framing 1 after a core reset, ended by a minimum rst_smp_n while (0, 0) is read
    pulse_core_reset(100.0);
    repeat (8) @(posedge clk_smp);
    apply_setup();
    start_framing();
    wait_sample(pause_sample);
    #(rand_unit() * smp_period);
    pulse_smp_reset(16.0, 1);
    wait (smp_epoch == 2);
    wait_sample(samples - 1);
    smp_mode = SMP_IDLE;
    wait_for_report(exp_count - reports_of_epoch(3) - 1, 10000.0);
    check_counters(reports_of_epoch(1) + reports_of_epoch(2), 0, 1, 0, "after rst_smp_n in the first frame set");

    // framing 3: with fast_cycles core cycles to 256 sample periods, every frame set starts two cycles
    // after the one before has been read, and the bins pause for those two cycles. The reports then
    // follow each other by fast_cycles, but for the last, which waits for the flush. A report can come
    // a few cycles after its place, so the span of the framing's reports is held to that spacing within
    // 8 cycles, which a pause one cycle longer or shorter exceeds.
    reg_write_checked(A_CTRL, 32'h0);
    set_smp_period(fast_cycles / 256.0 * core_period);
    apply_setup();
    start_framing();
    wait_sample(fast_samples - 1);
    smp_mode = SMP_IDLE;
    wait_reports(10000.0);
    first = exp_count - reports_of_epoch(3);
    span = int'((report_time[exp_count - 2] - report_time[first]) / core_period);
    if (span < (exp_count - 2 - first) * fast_cycles - 8 || span > (exp_count - 2 - first) * fast_cycles + 8) begin
      fail($sformatf("reports %0d to %0d of the fast framing span %0d core cycles, not %0d a frame set",
                     first, exp_count - 2, span, fast_cycles));
    end
    check_counters(reports_of_epoch(1) + reports_of_epoch(2) + reports_of_epoch(3), 0, 1, 0,
                   "after the framing with the fast sample clock");
  endtask

  // TEST: SHADOWED WRITES AROUND THE FIRST BIN OF A FRAME SET
  // Each write of the plan names a frame set A, the set B after it and a window, and is performed in one
  // core cycle: window 1 in the cycle before B's first bin, so that B takes it, window 2 in the cycle of
  // that first bin and window 3 in the cycle after A's last score, so that only the set after B takes
  // them. A design that takes a setting one cycle early or late then changes a report. The cycles follow
  // from the design's latencies. A sample taken at a clk_smp edge is written into the sample FIFO at the
  // next one, and the first core edge after that starts cycle 0 of the FIFO's synchroniser. The core
  // reads the sample in cycle 2 and takes it in cycle 3, which makes its set ready, and the set starts in
  // cycle 4. The first word's lower sample reaches the FFT 5 cycles after the start, the last sample 1023
  // cycles later, and the first bin leaves the FFT 20 cycles after that. A set's report is taken
  // LAST_SCORE_CYCLES after the edge that ends its last score. The sample clock runs at exactly 4.5 core
  // periods here, so every set keeps the same phase and its report follows the one before by 1152 cycles.
  localparam int FIRST_BIN_CYCLES  = 4 + 5 + 1023 + 20;
  localparam int LAST_SCORE_CYCLES = 9;
  localparam int SET_CYCLES        = 1152;

  task automatic test_case_shadow();
    int samples;
    int writes;
    samples = plan_mem[2];
    writes  = plan_mem[PARAM_BASE + 0];

    set_smp_period(4.5 * core_period);
    power_on(100.0, 100.0, 100.0);
    clear_table();
    load_table();
    apply_setup();
    start_framing();
    for (int i = 0; i < writes; i++) begin
      logic [31:0] item;
      int          set;
      int          earlier;
      real         ready;
      real         b_first;
      real         cycle;
      item = plan_mem[LIST_BASE + 2 * i];
      set  = item[15:0];
      wait_sample(256 * set + 1023);
      ready = sample_time[smp_epoch % MAX_EPOCHS][set + 3] + 64.0 * smp_period;
      b_first = core_edge_after(ready + smp_period) + FIRST_BIN_CYCLES * core_period;
      case (item[31:28])
        1:       cycle = b_first - core_period;
        2:       cycle = b_first;
        default: begin
          find_report(smp_epoch, (set - 1) >> 1, (set - 1) & 1, earlier);
          wait_for_report(earlier, 10000.0);
          cycle = report_time[earlier] + (SET_CYCLES - LAST_SCORE_CYCLES) * core_period;
        end
      endcase
      if (verbose) begin
        $display("write %0d: 0x%03h = 0x%08h in window %0d of set %0d, %0.0f cycles from B's first bin",
                 i, item[27:16], plan_mem[LIST_BASE + 2 * i + 1], item[31:28], set,
                 (cycle - b_first) / core_period);
      end
      reg_write_in(cycle, item[27:16], plan_mem[LIST_BASE + 2 * i + 1]);
    end
    wait_sample(samples - 1);
    smp_mode = SMP_IDLE;
    wait_reports(10000.0);

    // The windows rest on every set keeping the same phase.
    for (int i = 1; i + 1 < exp_count; i++) begin
      int spacing;
      spacing = int'((report_time[i] - report_time[i - 1]) / core_period);
      if (spacing != SET_CYCLES) begin
        fail($sformatf("report %0d came %0d cycles after report %0d, not %0d", i, spacing, i - 1, SET_CYCLES));
      end
    end
    check_counters(received, 0, 0, 0, "after the shadowed writes");
  endtask

  // TEST: CORE RESET BETWEEN THE TWO HALVES OF A REFERENCE WORD
  logic [63:0] word_mem [0:255];
  real         ack_rise;
  real         lower_span;     // request to acknowledge of the lower half
  real         upper_span;     // and of the upper half
  real         halves_span;    // lower half's acknowledge to the upper half's
  int          staging_used;
  int          staging_calibration;
  int          staging_classes [0:3];

  always @(posedge reg_ack) begin
    ack_rise = $realtime;
  end

  // Where the core reset fell in the upper half's access. The commit time is estimated from
  // the calibration, so the two middle classes can be off by a few cycles.
  localparam int BEFORE_REQUEST = 0;
  localparam int WAITING        = 1;
  localparam int COMMITTED      = 2;
  localparam int ACKNOWLEDGED   = 3;

  localparam int AFTER_UPPER    = 0;    // core reset once the upper half is acknowledged
  localparam int AFTER_LOWER    = 1;    // offset ns after the lower half's acknowledge

  // One framing in which the upper half of a word in bank 0 waits while bins 512 to 767 of
  // set (0, 0) leave the FFT. Those bins come 603 to 348 cycles before that set's report,
  // whose latency the calibration framing measured, and the upper half is committed in the
  // next cycle.
  task automatic staging_try(input int mode, input real offset);
    int          k;
    int          epoch;
    logic [63:0] word;
    logic [63:0] model_word;
    logic [31:0] low;
    logic [31:0] high;
    bit          acked;
    real         ends;
    real         commit;
    real         lower_ack;
    real         upper_request;
    real         upper_ack;
    real         reset_fall;
    int          class_seen;
    if (4 * staging_used + 3 > 255 || staging_used >= plan_mem[PARAM_BASE + 0]) begin
      fail("the case files hold too few words for the staging sweep");
      finish_run();
    end
    k    = word_mem[4 * staging_used][9:0];
    word = word_mem[4 * staging_used + 1];

    start_framing();
    epoch = smp_epoch;
    wait_sample(1023);
    ends = sample_time[epoch % MAX_EPOCHS][3];
    commit = ends + (staging_calibration - 347) * core_period;
    acked = 0;
    upper_request = 0.0;
    upper_ack = 0.0;
    lower_ack = 0.0;
    reset_fall = 0.0;
    fork
      begin
        real lower_request;
        reg_write_at(ends + (staging_calibration - 603 - 40) * core_period, A_TABLE + 2 * k, word[31:0]);
        lower_request = acc_req_time;
        lower_ack = ack_rise;
        lower_span = lower_ack - lower_request;
        reg_access(1, A_TABLE + 2 * k + 1, word[63:32], low, acked, 0, 1);
        upper_request = acc_req_time;
        upper_ack = acked ? ack_rise : 0.0;
      end
      begin
        wait (reg_req === 1'b1);
        case (mode)
          AFTER_LOWER: begin
            wait (reg_ack === 1'b1);
            #(offset);
          end
          default: begin
            wait (reg_ack === 1'b1);
            wait (reg_ack === 1'b0);
            wait (reg_ack === 1'b1);
          end
        endcase
        smp_mode = SMP_JUNK;
        reset_fall = clear_of($realtime, core_phase, core_period);
        pulse_core_reset(16.0);
      end
    join
    cut_framing(epoch);
    upper_span = upper_ack - upper_request;
    halves_span = upper_ack - lower_ack;

    if (!acked) begin
      fail($sformatf("upper half of bin %0d not acknowledged with rst_core_n %0.1f ns after the lower half's",
                     k, reset_fall - lower_ack));
    end
    if (reset_fall < upper_request) begin
      class_seen = BEFORE_REQUEST;
    end else if (reset_fall < commit) begin
      class_seen = WAITING;
    end else if (reset_fall < upper_ack) begin
      class_seen = COMMITTED;
    end else begin
      class_seen = ACKNOWLEDGED;
    end
    staging_classes[class_seen]++;

    reg_access(0, A_TABLE + 2 * k, 32'h0, low, acked, 1, 1);
    reg_access(0, A_TABLE + 2 * k + 1, 32'h0, high, acked, 1, 1);
    model_word = word_mem[4 * staging_used + ((class_seen == ACKNOWLEDGED) ? 3 : 2)];
    if (verbose) begin
      $display("bin %0d: rst_core_n %0.1f ns after the lower half's acknowledge, %0.0f cycles from the commit, class %0d, reads 0x%08h_%08h",
               k, reset_fall - lower_ack, (reset_fall - commit) / core_period, class_seen, high, low);
    end
    if ({high, low} !== model_word) begin
      fail($sformatf("bin %0d reads 0x%08h_%08h, the model 0x%016h, with rst_core_n %0.1f ns after the lower half's acknowledge",
                     k, high, low, model_word, reset_fall - lower_ack));
    end
    if ({high, low} !== word) begin
      fail($sformatf("bin %0d reads 0x%08h_%08h, written 0x%016h, with rst_core_n %0.1f ns after the lower half's acknowledge",
                     k, high, low, word, reset_fall - lower_ack));
    end
    staging_used++;
  endtask

  task automatic test_case_staging_reset();
    int  samples;
    int  index;
    real step;
    int  steps;
    samples = plan_mem[PARAM_BASE + 1];
    word_mem[0] = 'x;
    $readmemh({CASE_ROOT, test_name, "/words.hex"}, word_mem);
    if ($isunknown(word_mem[0])) begin
      fail("words.hex of the case is missing");
      finish_run();
    end
    staging_used = 0;
    for (int i = 0; i < 4; i++) begin
      staging_classes[i] = 0;
    end

    // calibration: the latency of set (0, 0)
    power_on(100.0, 100.0, 100.0);
    clear_table();
    start_framing();
    wait_sample(samples - 1);
    smp_mode = SMP_IDLE;
    find_report(0, 0, 0, index);
    wait_for_report(index, 10000.0);
    staging_calibration = report_cycles[index];
    pulse_core_reset(16.0);
    cut_framing(0);

    // The upper half must wait for its bank when no reset meets it.
    staging_try(AFTER_UPPER, 0.0);
    if (upper_span < lower_span + 100.0 * core_period) begin
      fail($sformatf("the upper half took %0.1f ns and the lower half %0.1f ns, so the upper half did not wait for its bank",
                     upper_span, lower_span));
    end

    // A minimum core reset in every clk_reg cycle from the lower half's acknowledge to the
    // upper half's, each at another phase of the core clock.
    step = reg_period + core_period / 3.0;
    steps = int'($ceil((halves_span + reg_period) / step));
    for (int i = 0; i < steps; i++) begin
      staging_try(AFTER_LOWER, i * step);
    end
    $display("case_staging_reset: %0d tries, core reset before the upper request %0d, while it waited %0d, after its expected commit %0d, after its acknowledge %0d",
             staging_used, staging_classes[BEFORE_REQUEST], staging_classes[WAITING], staging_classes[COMMITTED],
             staging_classes[ACKNOWLEDGED]);
    if (staging_classes[BEFORE_REQUEST] == 0 || staging_classes[WAITING] == 0 || staging_classes[COMMITTED] == 0) begin
      fail("the sweep missed a phase of the upper half's access");
    end
    check_counters(0, 0, 0, 0, "after the staging sweep");
  endtask

  // SET-UP AND DISPATCH
  // A case folder may hold its own tone waveform in place of the common one.
  task automatic read_case();
    string folder;
    string tone_file;
    int    tone_handle;
    folder = {CASE_ROOT, test_name};
    plan_mem[0] = 32'h0;
    env_mem[0] = 'x;
    setup_mem[0] = 'x;
    load_mem[0] = 'x;
    exp_mem[0] = 'x;
    ltf_mem[0] = 'x;
    tone_mem[0] = 'x;
    $readmemh({folder, "/plan.hex"}, plan_mem);
    if (plan_mem[0] !== PLAN_MAGIC) begin
      fail($sformatf("no case files in %s", folder));
      finish_run();
    end
    $readmemh({folder, "/env.hex"}, env_mem);
    $readmemh({folder, "/setup.hex"}, setup_mem);
    $readmemh({folder, "/load.hex"}, load_mem);
    $readmemh({folder, "/expect.hex"}, exp_mem);
    $readmemh("tests/cases/common/ltf.hex", ltf_mem);
    tone_file = {folder, "/tone.hex"};
    tone_handle = $fopen(tone_file, "r");
    if (tone_handle != 0) begin
      $fclose(tone_handle);
    end else begin
      tone_file = "tests/cases/common/tone.hex";
    end
    $readmemh(tone_file, tone_mem);
    if ($isunknown({env_mem[0], setup_mem[0], load_mem[0], exp_mem[0], ltf_mem[0], tone_mem[0]})) begin
      fail($sformatf("a case file in %s or tests/cases/common is missing", folder));
      finish_run();
    end
    exp_count = plan_mem[5];
    gap_count = plan_mem[6];
    for (int i = 0; i < exp_count; i++) begin
      if (exp_mem[i * (BEATS + 1)][63:32] !== i) begin
        fail($sformatf("expected report %0d is out of place in expect.hex", i));
        finish_run();
      end
    end
  endtask

  initial begin
    // Every bench variable is set here, because a run may start from random contents.
    errors = 0;
    clk_core = 1'b0;
    clk_smp = 1'b0;
    clk_reg = 1'b0;
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_reg_n = 1'b0;
    smp_valid = 1'b0;
    smp_data = '0;
    rpt_ready = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    smp_mode = SMP_IDLE;
    smp_n = 0;
    smp_epoch = -1;
    smp_seed = 0;
    gap_index = 0;
    gap_left = 0;
    gap_count = 0;
    pause_at = -1;
    pause_length = 0;
    pause_stretch = 0.0;
    restart_pending = 0;
    restart_time = 0.0;
    restart_edges = 0;
    monitors_on = 0;
    reg_abort = 0;
    core_reset_edges = 0;
    reg_reset_edges = 0;
    core_resets = 0;
    acc_open = 0;
    acc_acked = 0;
    acc_is_write = 0;
    acc_req_time = 0.0;
    acc_ack_time = 0.0;
    ack_q = 0;
    ack_rise = 0.0;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    beat = 0;
    exp_ptr = 0;
    exp_index = -1;
    received = 0;
    headers_seen = 0;
    dropped = 0;
    worst_latency = 0;
    latency_checked = 0;
    worst_deviation = 0;
    for (int i = 0; i < MAX_REPORTS; i++) begin
      report_cycles[i] = 0;
      report_time[i] = 0.0;
    end
    verbose = $test$plusargs("verbose");
    hold_valid = 0;
    hold_beat = '0;
    abandon = 0;
    staging_model = 0;

    // plusargs
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.69444;
    end
    if (!$value$plusargs("revision=%d", revision)) begin
      revision = 0;
    end
    rng_main = 32'h2545_F491 ^ seed;
    rng_smp  = 32'h1B87_3593 ^ (seed << 8);
    rng_core = 32'hCC9E_2D51 ^ (seed << 16);
    void'(rand_main());

    // Mutually asynchronous clocks: phases by seed, and periods within 0.4% of nominal
    // for every seed but the first.
    smp_period = 3.125;
    reg_period = 10.0;
    if (seed != 1) begin
      smp_period = smp_period * (1.0 + (rand_unit() - 0.5) * 0.008);
      reg_period = reg_period * (1.0 + (rand_unit() - 0.5) * 0.008);
    end
    core_phase = 0.05 + rand_unit() * (core_period - 0.1);
    smp_phase  = 0.05 + rand_unit() * (smp_period - 0.1);
    reg_phase  = 0.05 + rand_unit() * (reg_period - 0.1);
    reg_stretch = 0.0;
    smp_stretch = 0.0;
    core_stretch = 0.0;
    $display("test %s seed %0d: periods %0.5f %0.5f %0.5f ns, phases %0.3f %0.3f %0.3f ns",
             test_name, seed, core_period, smp_period, reg_period, core_phase, smp_phase, reg_phase);
    $display("registers of revision %0d, %0d lanes, cases in %s", revision, LANES, CASE_ROOT);
    if (revision < 0 || revision > 1) begin
      fail($sformatf("unknown revision %0d (0 for releases 1.0 and 1.1, 1 for release 1.2)", revision));
      finish_run();
    end
    if (LANES != 1 && LANES != 2) begin
      fail($sformatf("no cases for %0d lanes (1 for the two-chain part, 2 for the block)", LANES));
      finish_run();
    end

    read_case();
    fork
      run_core_clock();
      run_smp_clock();
      run_reg_clock();
      run_sample_engine();
    join_none

    // watchdog
    fork
      begin
        #(400000.0);
        fail("watchdog: the test did not finish within 400 us");
        finish_run();
      end
    join_none

    case (test_name)
      "workload":           test_workload();
      "gaps":               test_gaps();
      "backpressure":       test_backpressure();
      "registers":          test_registers();
      "resets":             test_resets();
      "min_resets":         test_min_resets();
      "sweep_fifo":         test_sweep_fifo();
      "sweep_handshake":    test_sweep_handshake();
      "case_flush_cut":     test_case_flush_cut();
      "case_bad_first":     test_case_bad_first();
      "case_shadow":        test_case_shadow();
      "case_staging_reset": test_case_staging_reset();
      default:              fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
