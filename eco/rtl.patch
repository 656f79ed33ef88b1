diff -ruN a/rtl/lorikeet_cca.sv b/rtl/lorikeet_cca.sv
--- a/rtl/lorikeet_cca.sv
+++ b/rtl/lorikeet_cca.sv
@@ -55,6 +55,7 @@
   logic [64*LANES-1:0]   smp_data_c;
   logic                  smp_side_rst;
   logic                  fifo_overflow;
+  logic                  overflow_clear;
 
   sample_fifo #(.WIDTH(64*LANES)) u_fifo (
     .wclk         (clk_smp),
@@ -66,7 +67,8 @@
     .r_valid      (smp_valid_c),
     .r_data       (smp_data_c),
     .wside_rst    (smp_side_rst),
-    .overflow     (fifo_overflow)
+    .overflow     (fifo_overflow),
+    .overflow_clear (overflow_clear)
   );
 
   // REGISTER BRIDGE AND REGISTERS
@@ -137,6 +139,7 @@
     .pre_thresh    (pre_thresh),
     .ref_sel       (ref_sel),
     .fifo_overflow (fifo_overflow),
+    .overflow_clear (overflow_clear),
     .ta_req        (ta_req),
     .ta_write      (ta_write),
     .ta_addr       (ta_addr),
diff -ruN a/rtl/reg_block.sv b/rtl/reg_block.sv
--- a/rtl/reg_block.sv
+++ b/rtl/reg_block.sv
@@ -29,6 +29,7 @@
 
   // STATUS
   input  logic         fifo_overflow,
+  output logic         overflow_clear,
 
   // REFERENCE TABLE
   output logic         ta_req,
@@ -58,6 +59,7 @@
   localparam logic [11:0] ADDR_REPORTS_DROPPED = 12'h023;
 
   localparam logic [31:0] ID_VALUE = 32'h4C4B_0000 | 32'(LANES);
+  localparam logic [3:0]  REVISION = 4'd1;
 
   // DECODE
   logic local_req;
@@ -66,6 +68,20 @@
   assign local_req   = acc_req & ~acc_addr[11];
   assign local_write = local_req & acc_write;
 
+  // REVISION
+  // Each bit comes from a tie cell of its own, beside one of the other value, so that a change in metal
+  // alone can set it.
+  logic [3:0] revision;
+
+  for (genvar b = 0; b < 4; b++) begin : g_revision
+    tie_cell #(.VALUE(REVISION[b])) u_tie (
+      .value (revision[b])
+    );
+  end
+
+  // STATUS CLEAR
+  assign overflow_clear = local_write & (acc_addr == ADDR_STATUS) & acc_wdata[0];
+
   // CONTROL AND PARAMETERS
   logic [15:0] ref_sel_reg [16];
 
@@ -148,7 +164,7 @@
       read_value = {16'h0, ref_sel_reg[acc_addr[3:0]]};
     end else begin
       case (acc_addr)
-        ADDR_ID:              read_value = ID_VALUE;
+        ADDR_ID:              read_value = ID_VALUE | {20'h0, revision, 8'h0};
         ADDR_CTRL:            read_value = {30'h0, clear_busy | clear_start, enable};
         ADDR_STATUS:          read_value = {31'h0, fifo_overflow};
         ADDR_AVG_CTRL:        read_value = {12'h0, floor_up, 4'h0, floor_down, 4'h0, avg_shift};
diff -ruN a/rtl/sample_fifo.sv b/rtl/sample_fifo.sv
--- a/rtl/sample_fifo.sv
+++ b/rtl/sample_fifo.sv
@@ -14,7 +14,8 @@
   output logic             r_valid,
   output logic [WIDTH-1:0] r_data,
   output logic             wside_rst,
-  output logic             overflow
+  output logic             overflow,
+  input  logic             overflow_clear
 );
 
   localparam int DEPTH = 8;
@@ -184,6 +185,8 @@
 
   // OVERFLOW
   // The follower has no reset, so it tracks the toggle through a core reset and sees no false edge after it.
+  // A write-side hold clears the toggle one sample cycle after w_hold_q rises, so that edge arrives here while
+  // wside_rst is high and is masked. The write side drops nothing while it holds, so no overflow is lost.
   logic ovf_r;
   logic ovf_seen;
 
@@ -200,8 +203,10 @@
   always_ff @(posedge rclk) begin
     if (rrst) begin
       overflow <= 1'b0;
-    end else if (ovf_r ^ ovf_seen) begin
+    end else if ((ovf_r ^ ovf_seen) & ~wside_rst) begin
       overflow <= 1'b1;
+    end else if (overflow_clear) begin
+      overflow <= 1'b0;
     end
   end
 
diff -ruN a/rtl/tie_cell.sv b/rtl/tie_cell.sv
--- a/rtl/tie_cell.sv
+++ b/rtl/tie_cell.sv
@@ -0,0 +1,22 @@
+// Constant from a kit tie cell, with a tie cell of the other value beside it.
+module tie_cell #(
+  parameter bit VALUE = 1'b0
+) (
+  output logic value
+);
+
+  logic high;
+  logic low;
+
+  // Both cells stay through synthesis, so a change in metal alone can move the output to the other one.
+  (* keep *) TIEHIx1_ASAP7_75t_L u_high (
+    .H (high)
+  );
+
+  (* keep *) TIELOx1_ASAP7_75t_L u_low (
+    .L (low)
+  );
+
+  assign value = VALUE ? high : low;
+
+endmodule
