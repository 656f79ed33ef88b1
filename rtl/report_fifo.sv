// Report FIFO: two rings of one report each, ahead of the registered report port.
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

  localparam int BEATS = 17;

  // RINGS
  // A ring holds one report and turns every cycle, so it needs no hold gate. Position 16 takes the written
  // beat or the beat leaving position 0, and is also the read tap. The plain stages take the inverted output
  // of the stage before them, so even positions hold the complement and the 16 plain stages close the ring.
  // Beat b of a report written from cycle t is at the tap in cycles t + 1 + b + 17n.
  logic [63:0] ring [2][BEATS];
  logic [4:0]  tap_beat [2];     // beat at the tap in this cycle
  logic [1:0]  busy;
  logic        wr_ring;
  logic        wr_active;
  logic        wr_first;

  assign wr_first = wr & ~wr_active;

  for (genvar q = 0; q < 2; q++) begin : g_ring
    logic ring_write;

    assign ring_write = wr & (wr_ring == 1'(q));

    always_ff @(posedge clk) begin
      for (int k = 0; k < BEATS - 1; k++) begin
        ring[q][k] <= ~ring[q][k+1];
      end
      ring[q][BEATS-1] <= ring_write ? ~wdata : ring[q][0];
    end

    always_ff @(posedge clk) begin
      if (wr_first && wr_ring == 1'(q)) begin
        tap_beat[q] <= '0;
      end else begin
        tap_beat[q] <= (tap_beat[q] == 5'(BEATS - 1)) ? 5'd0 : tap_beat[q] + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ring   <= 1'b0;
      wr_active <= 1'b0;
    end else if (wr) begin
      wr_ring   <= wr_ring ^ wlast;
      wr_active <= ~wlast;
    end
  end

  // ROOM
  // A report is outstanding until its last beat has left the port, which keeps the rule of 34 beats with
  // the output registers counted: a second report fits only behind at most 17 beats.
  logic [1:0] outstanding;

  assign outstanding = 2'(busy[0]) + 2'(busy[1]) + 2'(rpt_valid & rpt_last);
  assign room        = outstanding <= 2'd1;

  // READ SIDE
  // The next beat is loaded when it passes the tap. A beat that is not taken then comes round again 17
  // cycles later, so back-pressure leaves gaps in rpt_valid but never reorders beats. Both outcomes are
  // prepared from registers, so rpt_ready only selects between them.
  logic       rd_ring;
  logic [4:0] rd_beat;
  logic       avail;
  logic       load;
  logic       rd_done;
  logic [1:0] busy_set;
  logic [1:0] busy_clear;
  logic [63:0] tap;

  assign avail   = busy[rd_ring] & (tap_beat[rd_ring] == rd_beat);
  assign load    = rpt_ready | ~rpt_valid;
  assign rd_done = avail & (rd_beat == 5'(BEATS - 1));
  assign tap     = ~ring[rd_ring][BEATS-1];

  for (genvar q = 0; q < 2; q++) begin : g_busy
    assign busy_set[q]   = wr_first & (wr_ring == 1'(q));
    assign busy_clear[q] = load & rd_done & (rd_ring == 1'(q));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy      <= '0;
      rd_ring   <= 1'b0;
      rd_beat   <= '0;
      rpt_valid <= 1'b0;
      rpt_last  <= 1'b0;
    end else begin
      busy <= (busy | busy_set) & ~busy_clear;
      if (load) begin
        rpt_valid <= avail;
        rpt_last  <= rd_done;
        if (avail) begin
          rd_ring <= rd_ring ^ rd_done;
          rd_beat <= rd_done ? 5'd0 : rd_beat + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      rpt_data <= tap;
    end
  end

endmodule
