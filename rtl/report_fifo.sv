// Report FIFO: 34 beats, two whole reports, ahead of the registered report port.
module report_fifo (
  input  logic        clk,
  input  logic        rst,

  // WRITE SIDE
  input  logic        wr,
  input  logic [63:0] wdata,
  input  logic        wlast,
  output logic        room,

  // REPORT PORT
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic        rpt_last,
  output logic [63:0] rpt_data
);

  // The output registers hold the 34th beat.
  localparam int DEPTH  = 33;
  localparam int REPORT = 17;

  // STORAGE
  logic [64:0] mem [DEPTH];
  logic [5:0]  wr_ptr;
  logic [5:0]  rd_ptr;
  logic [5:0]  count;

  always_ff @(posedge clk) begin
    if (wr) begin
      mem[wr_ptr] <= {wlast, wdata};
    end
  end

  // Beats held, counting the output registers.
  assign room = count + 6'(rpt_valid) <= 6'(DEPTH + 1 - REPORT);

  // POINTERS
  // Both outcomes are prepared from registers, so rpt_ready only selects between them.
  logic       load;
  logic       avail;
  logic [5:0] wr_next;
  logic [5:0] rd_next;
  logic [5:0] rd_after_load;
  logic [5:0] count_after_load;
  logic [5:0] count_after_hold;

  assign load             = rpt_ready | ~rpt_valid;
  assign avail            = count != 6'd0;
  assign wr_next          = (wr_ptr == 6'(DEPTH - 1)) ? 6'd0 : wr_ptr + 6'd1;
  assign rd_next          = (rd_ptr == 6'(DEPTH - 1)) ? 6'd0 : rd_ptr + 6'd1;
  assign rd_after_load    = avail ? rd_next : rd_ptr;
  assign count_after_hold = count + 6'(wr);
  assign count_after_load = count_after_hold - 6'(avail);

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      count  <= '0;
    end else begin
      if (wr) begin
        wr_ptr <= wr_next;
      end
      if (load) begin
        rd_ptr <= rd_after_load;
        count  <= count_after_load;
      end else begin
        count  <= count_after_hold;
      end
    end
  end

  // OUTPUT REGISTERS
  logic [64:0] head;

  assign head = mem[rd_ptr];

  always_ff @(posedge clk) begin
    if (rst) begin
      rpt_valid <= 1'b0;
      rpt_last  <= 1'b0;
    end else if (load) begin
      rpt_valid <= avail;
      rpt_last  <= avail & head[64];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      rpt_data <= head[63:0];
    end
  end

endmodule
