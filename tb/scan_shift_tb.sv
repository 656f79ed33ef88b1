// Shift bench that pushes a pseudo-random stream through every scan chain of the gate netlist.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS = 10;
  localparam int  MAX_STEPS = 16384;
  localparam real PERIOD = 10.0;           // ns, every clock port at 100 MHz in shift

  // DUT PORTS
  logic              clk;
  logic              scan_en;
  logic              scan_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic              rpt_valid;
  logic              rpt_last;
  logic [63:0]       rpt_data;
  logic              reg_ack;
  logic [31:0]       reg_rdata;

  // The two-chain part is built with LORIKEET_LANES defined.
`ifdef LORIKEET_LANES
  lorikeet_cca_2ch dut (
`else
  lorikeet_cca dut (
`endif
    .clk_core  (clk),
    .rst_core_n(1'b1),
    .clk_smp   (clk),
    .rst_smp_n (1'b1),
    .clk_reg   (clk),
    .rst_reg_n (1'b1),
    .smp_valid (1'b0),
    .smp_data  ('0),
    .rpt_valid (rpt_valid),
    .rpt_ready (1'b0),
    .rpt_last  (rpt_last),
    .rpt_data  (rpt_data),
    .reg_req   (1'b0),
    .reg_ack   (reg_ack),
    .reg_write (1'b0),
    .reg_addr  ('0),
    .reg_wdata ('0),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // STREAMS
  int   length [CHAINS];
  int   steps;
  logic pattern [CHAINS][MAX_STEPS];
  logic seen    [CHAINS][MAX_STEPS];

  function automatic logic [31:0] xorshift(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    int          longest;
    int          extra;
    logic [31:0] state;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain])) begin
        $display("SHIFT ERROR no length for chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
    end
    if (!$value$plusargs("extra=%d", extra)) extra = 128;
    steps = longest + extra;
    if (steps > MAX_STEPS) begin
      $display("SHIFT ERROR %0d steps exceed the bench's %0d", steps, MAX_STEPS);
      $finish;
    end

    // A different stream on every chain, so that crossed chains are seen too.
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h2545_F491 ^ (32'h9E37_79B9 * (chain + 1));
      for (int step = 0; step < steps; step++) begin
        state = xorshift(state);
        pattern[chain][step] = state[16];
      end
    end
  end

  // SHIFT
  // The scan input changes on the falling edge, and the scan output is sampled there before it does.
  initial begin
    clk       = 1'b0;
    scan_en   = 1'b1;
    scan_mode = 1'b1;
    scan_in   = '0;
    #1;
    for (int step = 0; step < steps; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][step];
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) seen[chain][step] = scan_out[chain];
    end
    report();
    $finish;
  end

  // VERDICT
  // After step k the last flop of a chain of length L holds the bit driven at step k - L + 1,
  // inverted once for every stage.
  task automatic report();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int   first_known;
      int   wrong;
      int   wrong_inverted;
      int   first_wrong;
      logic invert;

      first_known = -1;
      for (int step = 0; step < steps; step++) begin
        if (!$isunknown(seen[chain][step])) begin
          first_known = step + 1;
          break;
        end
      end
      invert         = 1'(length[chain] % 2);
      wrong          = 0;
      wrong_inverted = 0;
      first_wrong    = -1;
      for (int step = length[chain] - 1; step < steps; step++) begin
        logic expected;
        expected = pattern[chain][step - length[chain] + 1] ^ invert;
        if (seen[chain][step] !== expected) begin
          wrong++;
          if (first_wrong < 0) first_wrong = step + 1;
        end
        if (seen[chain][step] !== ~expected) wrong_inverted++;
      end
      $display("SHIFT chain %0d length %0d shifts %0d first_known %0d compared %0d wrong %0d wrong_inverted %0d first_wrong %0d",
               chain, length[chain], steps, first_known, steps - length[chain] + 1, wrong, wrong_inverted,
               first_wrong);
    end
    $display("SHIFT DONE");
  endtask

endmodule
