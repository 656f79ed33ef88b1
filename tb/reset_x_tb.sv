// Four-state bench that resets the block from an unknown state and watches its control outputs.
`timescale 1ns / 1ps

module reset_x_tb;

  localparam int  RESETS     = 2;
  localparam real CORE_HALF  = 0.34722;
  localparam real SMP_HALF   = 1.5625;
  localparam real REG_HALF   = 5.0;
  localparam real SETTLE     = 100.0;      // ns of running clocks before the first reset
  localparam real WATCH      = 1500.0;     // ns after the last release of each reset
  localparam real READ_AFTER = 400.0;      // ns from the last release to the register read
  localparam int  ACK_CYCLES = 64;         // clk_reg cycles a handshake phase may take
  localparam int  OUTPUTS    = 3;

  // DUT PORTS
  logic         clk_core = 1'b0;
  logic         clk_smp  = 1'b0;
  logic         clk_reg  = 1'b0;
  logic         rst_core_n;
  logic         rst_smp_n;
  logic         rst_reg_n;
  logic         rpt_valid;
  logic         rpt_ready;
  logic         rpt_last;
  logic [63:0]  rpt_data;
  logic         reg_req;
  logic         reg_ack;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic [9:0]   scan_out;

  // The two-chain part is built with LORIKEET_LANES defined.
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
    .smp_valid (1'b0),
    .smp_data  ('0),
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
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   ('0),
    .scan_out  (scan_out)
  );

  // CLOCKS
  // The three clocks are asynchronous, so each starts at its own offset.
  initial begin
    #0.11;
    forever #CORE_HALF clk_core = ~clk_core;
  end

  initial begin
    #0.53;
    forever #SMP_HALF clk_smp = ~clk_smp;
  end

  initial begin
    #1.37;
    forever #REG_HALF clk_reg = ~clk_reg;
  end

  // JUDGED OUTPUTS
  // Each output is judged from the release of its own domain's reset until the next assertion.
  string names [OUTPUTS] = '{"rpt_valid", "rpt_last", "reg_ack"};
  int    round;
  logic  judging  [OUTPUTS];
  realtime asserted;
  int    judged   [RESETS][OUTPUTS];
  int    unknown  [RESETS][OUTPUTS];
  real   first_unknown [RESETS][OUTPUTS];
  real   last_unknown  [RESETS][OUTPUTS];

  task automatic sample(int output_index, logic value);
    if (round < 0) return;
    if ($isunknown(value)) last_unknown[round][output_index] = $realtime - asserted;
    if (!judging[output_index]) return;
    judged[round][output_index]++;
    if ($isunknown(value)) begin
      if (unknown[round][output_index] == 0) first_unknown[round][output_index] = $realtime - asserted;
      unknown[round][output_index]++;
    end
  endtask

  always @(negedge clk_core) begin
    sample(0, rpt_valid);
    sample(1, rpt_last);
  end

  always @(negedge clk_reg) sample(2, reg_ack);

  // RESETS
  real core_ns;
  real smp_ns;
  real reg_ns;

  task automatic pulse(int index);
    judging = '{default: 1'b0};
    asserted = $realtime;
    round = index;
    {rst_core_n, rst_smp_n, rst_reg_n} = 3'b000;
    fork
      begin #core_ns rst_core_n = 1'b1; judging[0] = 1'b1; judging[1] = 1'b1; end
      begin #smp_ns  rst_smp_n  = 1'b1; end
      begin #reg_ns  rst_reg_n  = 1'b1; judging[2] = 1'b1; end
    join
  endtask

  // REGISTER READ
  int          answered [RESETS];
  logic [31:0] read_data [RESETS];

  task automatic read_id();
    int cycles;
    @(posedge clk_reg) #1;
    reg_write = 1'b0;
    reg_addr  = '0;
    reg_req   = 1'b1;
    cycles = 0;
    while (reg_ack !== 1'b1 && cycles < ACK_CYCLES) begin
      @(posedge clk_reg) #1;
      cycles++;
    end
    if (reg_ack !== 1'b1) return;
    read_data[round] = reg_rdata;
    reg_req = 1'b0;
    cycles = 0;
    while (reg_ack !== 1'b0 && cycles < ACK_CYCLES) begin
      @(posedge clk_reg) #1;
      cycles++;
    end
    if (reg_ack === 1'b0) answered[round] = 1;
  endtask

  // SEQUENCE
  // The first reset meets the state of power-up. The report port is held off in it, so a report
  // flop without its reset keeps its unknown value, and released for the second.
  initial begin
    real longest;

    if (!$value$plusargs("core_ns=%f", core_ns) || !$value$plusargs("smp_ns=%f", smp_ns)
        || !$value$plusargs("reg_ns=%f", reg_ns)) begin
      $display("RESETX ERROR reset lengths missing: +core_ns= +smp_ns= +reg_ns=");
      $finish;
    end
    longest = core_ns > smp_ns ? core_ns : smp_ns;
    longest = reg_ns > longest ? reg_ns : longest;

    round = -1;
    judging = '{default: 1'b0};
    judged = '{default: '{default: 0}};
    unknown = '{default: '{default: 0}};
    first_unknown = '{default: '{default: -1.0}};
    last_unknown = '{default: '{default: -1.0}};
    answered = '{default: 0};
    read_data = '{default: '0};
    {rst_core_n, rst_smp_n, rst_reg_n} = 3'b111;
    rpt_ready = 1'b0;
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
    #SETTLE;

    for (int index = 0; index < RESETS; index++) begin
      rpt_ready = index > 0;
      #0.29;
      pulse(index);
      #READ_AFTER;
      read_id();
      #(WATCH - READ_AFTER);
    end
    judging = '{default: 1'b0};

    for (int index = 0; index < RESETS; index++) begin
      for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
        $display("RESETX reset %0d output %s judged %0d unknown %0d first_unknown_ns %.2f last_unknown_ns %.2f",
                 index + 1, names[output_index], judged[index][output_index], unknown[index][output_index],
                 first_unknown[index][output_index], last_unknown[index][output_index]);
      end
      $display("RESETX reset %0d read answered %0d rdata %08h", index + 1, answered[index], read_data[index]);
    end
    $display("RESETX lengths core_ns %.2f smp_ns %.2f reg_ns %.2f", core_ns, smp_ns, reg_ns);
    $display("RESETX DONE");
    $finish;
  end

endmodule
