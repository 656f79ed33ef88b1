// Single-port 256x64 SRAM bank with its address and read-data registers.
module sram_sp_256x64 (
  input  logic        clk,
  input  logic        req,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // A read requested in cycle t returns its word in cycle t+3.

  // ADDRESS REGISTERS
  logic        ce_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [63:0] wdata_q;
  logic [63:0] rd_raw;

  always_ff @(posedge clk) begin
    ce_q    <= req;
    we_q    <= req & write;
    addr_q  <= addr;
    wdata_q <= wdata;
  end

  // MACRO CLOCK GATE
  // The macro takes an edge only in a cycle with ce_q high, where it acts anyway, so rd_raw holds its word
  // as before. No flop sits behind the gate, so scan shift needs no test enable here.
  logic macro_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (ce_q),
    .test_enable (1'b0),
    .gated_clk   (macro_clk)
  );

  // MACRO
  fakeram_256x64 u_macro (
    .rd_out  (rd_raw),
    .addr_in (addr_q),
    .we_in   (we_q),
    .wd_in   (wdata_q),
    .clk     (macro_clk),
    .ce_in   (ce_q)
  );

  // READ-DATA REGISTER
  always_ff @(posedge clk) begin
    rdata <= rd_raw;
  end

endmodule
