// Register bridge: four-phase handshake on clk_reg turned into single accesses in the core domain.
module reg_bridge (
  // REGISTER SIDE
  input  logic        clk_reg,
  input  logic        rst_reg,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // CORE SIDE
  input  logic        clk_core,
  input  logic        rst_core,
  output logic        acc_req,
  output logic        acc_write,
  output logic [11:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata
);

  // REGISTER SIDE INPUTS
  logic        req_held;
  logic        write_held;
  logic [11:0] addr_held;
  logic [31:0] wdata_held;

  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      req_held <= 1'b0;
    end else begin
      req_held <= reg_req;
    end
  end

  // The fields freeze while the request is high, so the core may sample them whenever it sees the request.
  always_ff @(posedge clk_reg) begin
    if (!req_held) begin
      write_held <= reg_write;
      addr_held  <= reg_addr;
      wdata_held <= reg_wdata;
    end
  end

  // SYNCHRONISERS INTO THE CORE
  logic req_core;
  logic reg_side_rst;

  cdc_sync u_req_sync (
    .clk (clk_core),
    .d   (req_held),
    .q   (req_core)
  );

  cdc_sync u_rst_sync (
    .clk (clk_core),
    .d   (rst_reg),
    .q   (reg_side_rst)
  );

  // CORE ACCESS
  logic busy;                             // access issued, acc_done not yet seen
  logic discard;                          // register side reset while busy
  logic ack_core;
  logic [31:0] rdata_core;
  logic start;

  assign start = req_core & ~busy & ~ack_core & ~reg_side_rst;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      acc_req <= 1'b0;
      busy    <= 1'b0;
      discard <= 1'b0;
    end else begin
      acc_req <= start;
      busy    <= start | (busy & ~acc_done);
      discard <= busy & ~acc_done & (discard | reg_side_rst);
    end
  end

  always_ff @(posedge clk_core) begin
    if (start) begin
      acc_write <= write_held;
      acc_addr  <= addr_held;
      acc_wdata <= wdata_held;
    end
  end

  // The core reset leaves the acknowledge and its data alone, so an access
  // acknowledged just before a core reset still completes with its data.
  always_ff @(posedge clk_core) begin
    if (reg_side_rst | ~req_core) begin
      ack_core   <= 1'b0;
      rdata_core <= '0;
    end else if (acc_done & busy & ~discard) begin
      ack_core   <= 1'b1;
      rdata_core <= acc_write ? '0 : acc_rdata;
    end
  end

  // ACKNOWLEDGE ON THE REGISTER SIDE
  logic ack_reg;

  cdc_sync u_ack_sync (
    .clk (clk_reg),
    .d   (ack_core),
    .q   (ack_reg)
  );

  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= ack_reg;
      if (ack_reg & ~reg_ack) begin
        reg_rdata <= rdata_core;
      end
    end
  end

endmodule
