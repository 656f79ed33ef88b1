// Eight-entry sample FIFO from the sample clock to the core clock, with Gray-coded pointers.
module sample_fifo #(
  parameter int WIDTH = 128
) (
  // WRITE SIDE
  input  logic             wclk,
  input  logic             wrst,
  input  logic             w_valid,
  input  logic [WIDTH-1:0] w_data,

  // READ SIDE
  input  logic             rclk,
  input  logic             rrst,
  output logic             r_valid,
  output logic [WIDTH-1:0] r_data,
  output logic             wside_rst,
  output logic             overflow
);

  localparam int DEPTH = 8;

  logic [WIDTH-1:0] mem [DEPTH];

  logic [3:0] wbin;
  logic [3:0] wgray;
  logic [3:0] rbin;
  logic [3:0] rgray;

  // INPUT REGISTERS
  logic             in_valid;
  logic [WIDTH-1:0] in_data;

  always_ff @(posedge wclk) begin
    if (wrst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= w_valid;
    end
  end

  always_ff @(posedge wclk) begin
    in_data <= w_data;
  end

  // WRITE-SIDE HOLD
  // The pointer and the overflow toggle are cleared one cycle after writes stop, so the core sees the hold
  // before any multi-bit jump of the Gray pointer reaches it.
  logic core_rst_w;     // core reset seen in the sample domain
  logic w_hold;
  logic w_hold_q;

  cdc_sync u_core_rst_sync (
    .clk (wclk),
    .d   (rrst),
    .q   (core_rst_w)
  );

  assign w_hold = wrst | core_rst_w;

  always_ff @(posedge wclk) begin
    w_hold_q <= w_hold;
  end

  // WRITE POINTER
  logic [3:0] rgray_w;
  logic [3:0] wbin_next;
  logic       full;
  logic       push;
  logic       drop;
  logic       ovf_toggle;

  cdc_sync #(.WIDTH(4)) u_rptr_sync (
    .clk (wclk),
    .d   (rgray),
    .q   (rgray_w)
  );

  assign full      = (wgray == {~rgray_w[3:2], rgray_w[1:0]});
  assign push      = in_valid & ~w_hold & ~full;
  assign drop      = in_valid & ~w_hold & full;
  assign wbin_next = wbin + 4'd1;

  always_ff @(posedge wclk) begin
    if (w_hold_q) begin
      wbin       <= '0;
      wgray      <= '0;
      ovf_toggle <= 1'b0;
    end else begin
      if (push) begin
        wbin  <= wbin_next;
        wgray <= wbin_next ^ (wbin_next >> 1);
      end
      if (drop) begin
        ovf_toggle <= ~ovf_toggle;
      end
    end
  end

  always_ff @(posedge wclk) begin
    if (push) begin
      mem[wbin[2:0]] <= in_data;
    end
  end

  // READ-SIDE HOLD
  // The write side's hold, which a core reset also raises, comes back within the minimum core reset length, so
  // the read pointer is held until both pointers are clear. The hold is registered to keep the core reset's tree
  // out of the read enable. An entry read in the first cycle of a hold is either cleared from r_valid by the core
  // reset or discarded by the scheduler, whose own hold follows wside_rst by the same cycle.
  logic r_hold;

  cdc_sync u_wside_sync (
    .clk (rclk),
    .d   (w_hold_q),
    .q   (wside_rst)
  );

  always_ff @(posedge rclk) begin
    r_hold <= rrst | wside_rst;
  end

  // READ POINTER
  // filled compares the next read pointer with the write pointer as synchronised one cycle earlier. The view is
  // at most one entry behind, and the read enable comes straight from registers.
  logic [3:0] wgray_r;
  logic [3:0] rbin_next;
  logic [3:0] rgray_next;
  logic [3:0] rgray_after;
  logic       filled;
  logic       pop;

  cdc_sync #(.WIDTH(4)) u_wptr_sync (
    .clk (rclk),
    .d   (wgray),
    .q   (wgray_r)
  );

  assign pop         = filled & ~r_hold;
  assign rbin_next   = rbin + 4'd1;
  assign rgray_next  = rbin_next ^ (rbin_next >> 1);
  assign rgray_after = pop ? rgray_next : rgray;

  always_ff @(posedge rclk) begin
    if (r_hold) begin
      rbin   <= '0;
      rgray  <= '0;
      filled <= 1'b0;
    end else begin
      if (pop) begin
        rbin  <= rbin_next;
        rgray <= rgray_next;
      end
      filled <= (rgray_after != wgray_r);
    end
  end

  always_ff @(posedge rclk) begin
    if (rrst) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= pop;
    end
  end

  // The register takes the popped entry and zero otherwise, so it never samples an entry that is being
  // written and needs no hold. It holds the complement, because the flops have an inverted output only.
  logic [WIDTH-1:0] read_data;
  logic [WIDTH-1:0] r_data_n;

  always_comb begin
    read_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (pop && rbin[2:0] == 3'(e)) begin
        read_data = read_data | mem[e];
      end
    end
  end

  always_ff @(posedge rclk) begin
    r_data_n <= ~read_data;
  end

  assign r_data = ~r_data_n;

  // OVERFLOW
  // The follower has no reset, so it tracks the toggle through a core reset and sees no false edge after it.
  logic ovf_r;
  logic ovf_seen;

  cdc_sync u_ovf_sync (
    .clk (rclk),
    .d   (ovf_toggle),
    .q   (ovf_r)
  );

  always_ff @(posedge rclk) begin
    ovf_seen <= ovf_r;
  end

  always_ff @(posedge rclk) begin
    if (rrst) begin
      overflow <= 1'b0;
    end else if (ovf_r ^ ovf_seen) begin
      overflow <= 1'b1;
    end
  end

endmodule
