// Two-port register-file bank with its address and read-data registers.
module sram_tp #(
  parameter int DEPTH = 64,
  parameter int WIDTH = 64,
  parameter int AW    = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             rd_req,
  input  logic [AW-1:0]    rd_addr,
  output logic [WIDTH-1:0] rdata,
  input  logic             wr_req,
  input  logic [AW-1:0]    wr_addr,
  input  logic [WIDTH-1:0] wdata
);

  // A read requested in cycle t returns its word in cycle t+3. A write requested
  // in cycle t is seen by reads requested from cycle t+1 on.

  // ADDRESS REGISTERS
  logic             ren_q;
  logic [AW-1:0]    raddr_q;
  logic             wen_q;
  logic [AW-1:0]    waddr_q;
  logic [WIDTH-1:0] wdata_q;
  logic [WIDTH-1:0] rd_raw;

  always_ff @(posedge clk) begin
    ren_q   <= rd_req;
    raddr_q <= rd_addr;
    wen_q   <= wr_req;
    waddr_q <= wr_addr;
    wdata_q <= wdata;
  end

  // MACRO CLOCK GATES
  // Each port takes an edge only in a cycle with its enable high, where it acts anyway, so rd_raw holds
  // its word as before. No flop sits behind the gates, so scan shift needs no test enable here.
  logic read_clk;
  logic write_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (ren_q),
    .test_enable (1'b0),
    .gated_clk   (read_clk)
  );

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wen_q),
    .test_enable (1'b0),
    .gated_clk   (write_clk)
  );

  // MACRO
  if (DEPTH == 128 && WIDTH == 64) begin : g_128x64
    fakeregfile_128x64 u_macro (
      .rdata_out (rd_raw),
      .raddr_in  (raddr_q),
      .ren_in    (ren_q),
      .rclk      (read_clk),
      .waddr_in  (waddr_q),
      .wen_in    (wen_q),
      .wdata_in  (wdata_q),
      .wmask_in  ({WIDTH{1'b1}}),
      .wclk      (write_clk)
    );
  end else if (DEPTH == 64 && WIDTH == 64) begin : g_64x64
    fakeregfile_64x64 u_macro (
      .rdata_out (rd_raw),
      .raddr_in  (raddr_q),
      .ren_in    (ren_q),
      .rclk      (read_clk),
      .waddr_in  (waddr_q),
      .wen_in    (wen_q),
      .wdata_in  (wdata_q),
      .wmask_in  ({WIDTH{1'b1}}),
      .wclk      (write_clk)
    );
  end else if (DEPTH == 32 && WIDTH == 46) begin : g_32x46
    fakeregfile_32x46 u_macro (
      .rdata_out (rd_raw),
      .raddr_in  (raddr_q),
      .ren_in    (ren_q),
      .rclk      (read_clk),
      .waddr_in  (waddr_q),
      .wen_in    (wen_q),
      .wdata_in  (wdata_q),
      .wmask_in  ({WIDTH{1'b1}}),
      .wclk      (write_clk)
    );
  end

  // READ-DATA REGISTER
  always_ff @(posedge clk) begin
    rdata <= rd_raw;
  end

endmodule
