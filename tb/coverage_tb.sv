// Self-checking testbench of lorikeet_cca for the corner cases that the main bench's runs leave out.
`timescale 1ns / 1ps

module coverage_tb;

  // PART
  // The two-chain part is built with LORIKEET_LANES defined, and its cases lie in a folder of their own.
`ifdef LORIKEET_LANES
  localparam int          LANES        = `LORIKEET_LANES;
`else
  localparam int          LANES        = 2;
`endif
  localparam string       CASE_ROOT    = (LANES == 1) ? "tests/cases/two_chain/" : "tests/cases/";

  // CONSTANTS
  localparam int          CHAINS       = 2 * LANES;
  localparam int          SCAN_CHAINS  = 10;
  localparam int          BEATS        = 17;
  localparam int          MAX_REPORTS  = 32;
  localparam int          MAX_VARIANTS = 520;
  localparam int          VARIANT_SIZE = 1 + 2 * BEATS;
  localparam int          PLAN_MAGIC   = 32'h4C4B_4356;
  localparam real         SMP_PERIOD   = 3.125;
  localparam real         REG_PERIOD   = 10.0;
  localparam real         ACK_MAX      = 2000.0;   // ns, far above the 300 ns of a waiting table access

  // PLAN WORDS
  localparam int          P_SEED       = 1;
  localparam int          P_SAMPLES    = 2;
  localparam int          P_SETUP      = 3;
  localparam int          P_LOADS      = 4;
  localparam int          P_REPORTS    = 5;
  localparam int          P_SWITCH     = 6;
  localparam int          P_VARIANTS   = 7;
  localparam int          P_CLEAR_AT   = 8;
  localparam int          P_NOISE_I    = 9;
  localparam int          P_NOISE_Q    = 10;
  localparam int          P_OFFSET     = 11;
  localparam int          P_CHECK_BIN  = 15;

  // REGISTER MAP
  localparam int          A_CTRL            = 'h001;
  localparam int          A_STATUS          = 'h002;
  localparam int          A_FRAMES_DONE     = 'h020;
  localparam int          A_FRAMES_LOST     = 'h021;
  localparam int          A_FRAMES_BAD      = 'h022;
  localparam int          A_REPORTS_DROPPED = 'h023;
  localparam int          A_TABLE           = 'h800;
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
  logic [31:0] plan_mem    [0:31];
  logic [31:0] wave_mem    [0:1023];
  logic [63:0] setup_mem   [0:31];
  logic [63:0] load_mem    [0:2047];
  logic [63:0] exp_mem     [0:MAX_REPORTS*BEATS-1];
  logic [63:0] variant_mem [0:MAX_VARIANTS*VARIANT_SIZE-1];

  string test_name;
  int    errors;
  int    report_count;
  int    switch_index;
  int    variant_count;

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

  // CLOCKS
  real core_period;

  initial begin
    clk_core = 1'b0;
    #(0.13);
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_smp = 1'b0;
    #(0.41);
    forever #(SMP_PERIOD / 2.0) clk_smp = ~clk_smp;
  end

  initial begin
    clk_reg = 1'b0;
    #(1.7);
    forever #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
  end

  // SAMPLES
  // Chain c carries wave[(n + offset[c]) mod 1024] plus hashed noise of the plan's width.
  bit smp_run;
  int smp_n;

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

  function automatic int noise(input logic [15:0] bits, input int width);
    if (width == 0) return 0;
    return int'($signed(bits)) >>> (16 - width);
  endfunction

  function automatic logic [64*LANES-1:0] sample_set(input int n);
    logic [64*LANES-1:0] data;
    for (int c = 0; c < CHAINS; c++) begin
      logic [31:0] h;
      logic [31:0] w;
      h = hash32({n[29:0], 2'(c)} ^ plan_mem[P_SEED]);
      w = wave_mem[(n + plan_mem[P_OFFSET + c]) % 1024];
      data[32*c +: 32] = {sat16(int'($signed(w[31:16])) + noise(h[31:16], plan_mem[P_NOISE_Q])),
                          sat16(int'($signed(w[15:0])) + noise(h[15:0], plan_mem[P_NOISE_I]))};
    end
    return data;
  endfunction

  always @(negedge clk_smp) begin
    if (smp_run && smp_n < plan_mem[P_SAMPLES]) begin
      smp_valid = 1'b1;
      smp_data  = sample_set(smp_n);
      smp_n++;
    end else begin
      smp_valid = 1'b0;
      smp_data  = '0;
    end
  end

  // Returns once sample n is on the port, half a clk_smp period before it is taken.
  task automatic wait_sample(input int n);
    wait (smp_n > n);
  endtask

  // REGISTER PORT
  task automatic reg_access(input bit write, input int addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    real start;
    rdata = 'x;
    @(negedge clk_reg);
    reg_write = write;
    reg_addr  = 12'(addr);
    reg_wdata = wdata;
    reg_req   = 1'b1;
    start     = $realtime;
    forever begin
      @(posedge clk_reg);
      if (reg_ack === 1'b1) begin
        rdata = reg_rdata;
        break;
      end
      if ($realtime - start > ACK_MAX) begin
        fail($sformatf("access to 0x%03h not acknowledged", addr));
        break;
      end
    end
    @(negedge clk_reg);
    reg_req = 1'b0;
    start   = $realtime;
    while (reg_ack !== 1'b0) begin
      @(posedge clk_reg);
      if ($realtime - start > ACK_MAX) begin
        fail($sformatf("reg_ack stuck high after access to 0x%03h", addr));
        break;
      end
    end
  endtask

  task automatic reg_write_word(input int addr, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1, addr, data, ignored);
  endtask

  task automatic reg_expect(input int addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_access(0, addr, 32'h0, data);
    if (data !== value) begin
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, addr, data, value));
    end
  endtask

  // Polls CTRL until ref_clear reads 0, with enable as given.
  task automatic wait_clear(input bit enable);
    logic [31:0] data;
    for (int i = 0; i < 20; i++) begin
      reg_access(0, A_CTRL, 32'h0, data);
      if (data[0] !== enable) begin
        fail($sformatf("CTRL reads 0x%08h during a clear, enable should be %0d", data, enable));
      end
      if (data[1] === 1'b0) begin
        return;
      end
    end
    fail("CTRL.ref_clear still reads 1 after 20 reads");
  endtask

  // REPORT PORT
  int          beat;
  int          received;
  logic [63:0] current [0:BEATS-1];
  bit          alive [0:MAX_VARIANTS-1];

  function automatic bit same_as_variant(input int v, input int which);
    for (int b = 0; b < BEATS; b++) begin
      if (current[b] !== variant_mem[v * VARIANT_SIZE + 1 + which * BEATS + b]) return 0;
    end
    return 1;
  endfunction

  task automatic check_variants(input int which);
    int first;
    first = -1;
    for (int v = 0; v < variant_count; v++) begin
      alive[v] = (which == 0 || alive[v]) && same_as_variant(v, which);
      if (alive[v] && first < 0) begin
        first = v;
      end
    end
    if (first < 0) begin
      fail($sformatf("report %0d (header 0x%016h) fits no position of the switch to the cleared table",
                     received, current[0]));
    end else if (which == 1) begin
      $display("clear met frame set %0d from output position %0d", switch_index,
               variant_mem[first * VARIANT_SIZE]);
    end
  endtask

  task automatic check_report();
    if (received >= report_count) begin
      fail($sformatf("unexpected report %0d, header 0x%016h", received, current[0]));
    end else if (switch_index >= 0 && received == switch_index) begin
      check_variants(0);
    end else if (switch_index >= 0 && received == switch_index + 1) begin
      check_variants(1);
    end else begin
      for (int b = 0; b < BEATS; b++) begin
        if (current[b] !== exp_mem[received * BEATS + b]) begin
          fail($sformatf("report %0d beat %0d is 0x%016h, expected 0x%016h",
                         received, b, current[b], exp_mem[received * BEATS + b]));
          break;
        end
      end
    end
  endtask

  bit monitors_on;

  always @(posedge clk_core) begin
    if (monitors_on) begin
      if ($isunknown(rpt_valid)) begin
        fail("rpt_valid is unknown");
      end else if (rpt_valid && rpt_ready) begin
        current[beat] = rpt_data;
        if (rpt_last !== (beat == BEATS - 1)) begin
          fail($sformatf("rpt_last is %b on beat %0d", rpt_last, beat));
        end
        beat++;
        if (beat == BEATS) begin
          check_report();
          beat = 0;
          received++;
        end
      end
    end
  end

  // STEPS
  task automatic power_on();
    rst_core_n = 1'b0;
    rst_smp_n  = 1'b0;
    rst_reg_n  = 1'b0;
    #(100.0);
    rst_core_n = 1'b1;
    rst_smp_n  = 1'b1;
    rst_reg_n  = 1'b1;
    repeat (4) @(posedge clk_reg);
    monitors_on = 1;
  endtask

  task automatic set_up_table();
    reg_write_word(A_CTRL, 32'h2);
    wait_clear(0);
    for (int i = 0; i < plan_mem[P_LOADS]; i++) begin
      int k;
      k = load_mem[2 * i][9:0];
      reg_write_word(A_TABLE + 2 * k, load_mem[2 * i + 1][31:0]);
      reg_write_word(A_TABLE + 2 * k + 1, load_mem[2 * i + 1][63:32]);
    end
    for (int i = 0; i < plan_mem[P_SETUP]; i++) begin
      reg_write_word(setup_mem[i][43:32], setup_mem[i][31:0]);
    end
  endtask

  // smp_valid stays low while CTRL.enable rises, so the first sample driven is sample 0.
  task automatic start_framing();
    repeat (8) @(posedge clk_smp);
    reg_write_word(A_CTRL, 32'h1);
    repeat (8) @(posedge clk_smp);
    smp_run = 1;
  endtask

  task automatic wait_reports();
    real start;
    wait_sample(plan_mem[P_SAMPLES] - 1);
    start = $realtime;
    while (received < report_count && $realtime - start < 10000.0) begin
      @(posedge clk_core);
    end
    if (received < report_count) begin
      fail($sformatf("%0d of %0d reports arrived", received, report_count));
    end

    // a report past the plan would arrive within the flush
    #(3000.0);
    if (beat != 0) begin
      fail("a report stopped part way");
    end
  endtask

  task automatic check_counters();
    reg_expect(A_FRAMES_DONE, report_count, "at the end");
    reg_expect(A_FRAMES_LOST, 32'h0, "at the end");
    reg_expect(A_FRAMES_BAD, 32'h0, "at the end");
    reg_expect(A_REPORTS_DROPPED, 32'h0, "at the end");
    reg_expect(A_STATUS, 32'h0, "at the end");
  endtask

  // TEST: SATURATING NEGATION AFTER THE FIRST FFT STAGE
  task automatic test_saturate();
    power_on();
    set_up_table();
    start_framing();
    wait_reports();
    check_counters();
  endtask

  // TEST: CTRL.REF_CLEAR WHILE THE CORRELATOR READS THE TABLE
  // Enable stays set, so the frames go on and the power state is kept.
  task automatic test_clear();
    int k;
    k = plan_mem[P_CHECK_BIN];
    power_on();
    set_up_table();
    start_framing();
    wait_sample(plan_mem[P_CLEAR_AT]);
    reg_write_word(A_CTRL, 32'h3);
    wait_clear(1);
    wait_reports();
    check_counters();
    reg_expect(A_TABLE + 2 * k, MASKED_HALF, "loaded bin after the clear");
    reg_expect(A_TABLE + 2 * k + 1, MASKED_HALF, "loaded bin after the clear");
  endtask

  // SET-UP AND DISPATCH
  task automatic read_case();
    string folder;
    folder = {CASE_ROOT, "coverage_", test_name};
    plan_mem[0] = 32'h0;
    wave_mem[0] = 'x;
    setup_mem[0] = 'x;
    load_mem[0] = 'x;
    exp_mem[0] = 'x;
    variant_mem[0] = 'x;
    $readmemh({folder, "/plan.hex"}, plan_mem);
    if (plan_mem[0] !== PLAN_MAGIC) begin
      fail($sformatf("no case files in %s", folder));
      finish_run();
    end
    $readmemh({folder, "/wave.hex"}, wave_mem);
    $readmemh({folder, "/setup.hex"}, setup_mem);
    $readmemh({folder, "/load.hex"}, load_mem);
    $readmemh({folder, "/expect.hex"}, exp_mem);
    $readmemh({folder, "/variants.hex"}, variant_mem);
    if ($isunknown({wave_mem[0], setup_mem[0], load_mem[0], exp_mem[0], variant_mem[0]})) begin
      fail($sformatf("a case file in %s is missing", folder));
      finish_run();
    end
    report_count  = plan_mem[P_REPORTS];
    switch_index  = (plan_mem[P_SWITCH] == 32'hFFFF_FFFF) ? -1 : int'(plan_mem[P_SWITCH]);
    variant_count = plan_mem[P_VARIANTS];
    if (report_count > MAX_REPORTS || variant_count > MAX_VARIANTS
        || (switch_index >= 0 && variant_count == 0)) begin
      fail($sformatf("case %s does not fit the bench", folder));
      finish_run();
    end
  endtask

  initial begin
    // Every bench variable is set here, because a run may start from random contents.
    errors = 0;
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_reg_n = 1'b0;
    smp_valid = 1'b0;
    smp_data = '0;
    rpt_ready = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    smp_run = 0;
    smp_n = 0;
    beat = 0;
    received = 0;
    monitors_on = 0;
    for (int v = 0; v < MAX_VARIANTS; v++) begin
      alive[v] = 0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "saturate";
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.69444;
    end
    read_case();

    // watchdog
    fork
      begin
        #(300000.0);
        fail("watchdog: the test did not finish within 300 us");
        finish_run();
      end
    join_none

    case (test_name)
      "saturate": test_saturate();
      "clear":    test_clear();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
