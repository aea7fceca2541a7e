--- a/edprx.sv
+++ b/edprx.sv
@@ -350,7 +350,11 @@
     .ctl_valid (core_ctl_valid),
     .clear     (core_clear),
     .sts_live  (core_sts_live),
-    .sts_held  (core_sts)
+    .sts_held  (core_sts),
+    // the core's status word carries no event flag
+    /* verilator lint_off PINCONNECTEMPTY */
+    .taken     ()
+    /* verilator lint_on PINCONNECTEMPTY */
   );
 
   // registers
--- a/edprx_link.sv
+++ b/edprx_link.sv
@@ -32,6 +32,8 @@
   logic [LINK_CTL_W-1:0] ctl;
   logic                  ctl_valid;
   logic                  counter_clear;
+  logic                  sts_taken;
+  logic                  restart_flag;
   logic [LINK_STS_W-1:0] sts_live;
   logic                  word_valid;
   logic [127:0]          word_data;
@@ -86,7 +88,8 @@
     .ctl_valid (ctl_valid),
     .clear     (counter_clear),
     .sts_live  (sts_live),
-    .sts_held  (sts_held)
+    .sts_held  (sts_held),
+    .taken     (sts_taken)
   );
 
   // gated part
@@ -162,7 +165,18 @@
     .value (overflow_count)
   );
 
-  assign sts_live = {overflow_count, restart_count, vote_count, code_count, ready};
+  // restart flag
+  // held until a channel round takes it, so that a restart is reported once
+  // whatever a clear or a saturated count does to the restart count
+  always_ff @(posedge clk or negedge root_rst_n) begin
+    if (!root_rst_n) begin
+      restart_flag <= 1'b0;
+    end else begin
+      restart_flag <= restart || restart_flag && !sts_taken;
+    end
+  end
+
+  assign sts_live = {restart_flag, overflow_count, restart_count, vote_count, code_count, ready};
 
   assign mem_clk = gclk;
 
--- a/edprx_pkg.sv
+++ b/edprx_pkg.sv
@@ -45,11 +45,12 @@
   localparam int CORE_STS_CRC_B = 81;
 
   // link status word
-  localparam int LINK_STS_W = 65;
+  localparam int LINK_STS_W = 66;
   localparam int LINK_STS_READY = 0;
   localparam int LINK_STS_CODE_ERRORS = 1;
   localparam int LINK_STS_VOTE_ERRORS = 17;
   localparam int LINK_STS_RESTARTS = 33;
   localparam int LINK_STS_OVERFLOWS = 49;
+  localparam int LINK_STS_RESTARTED = 65;
 
 endpackage
--- a/edprx_reg_bank.sv
+++ b/edprx_reg_bank.sv
@@ -60,7 +60,9 @@
   localparam int IRQ_FRAME = 4;
   localparam int IRQ_CODE_A = 5;
   localparam int IRQ_CODE_B = 6;
-  localparam int IRQ_W = 7;
+  localparam int IRQ_ALIGN_A = 7;
+  localparam int IRQ_ALIGN_B = 8;
+  localparam int IRQ_W = 9;
 
   // channels: core, link A, link B
   localparam int CORE = 0;
@@ -91,6 +93,7 @@
   logic [LINK_STS_W-1:0] linka_snapshot;
   logic [LINK_STS_W-1:0] linkb_snapshot;
   logic [2:0]            snapshot_update;
+  logic [2:1]            round_end;
   logic [2:0]            copied;
 
   logic [1:0] lock;
@@ -233,10 +236,13 @@
     .sts_in    (core_sts),
     .sts       (core_snapshot),
     .sts_update(snapshot_update[CORE]),
+    /* verilator lint_off PINCONNECTEMPTY */
+    .round_end (),
+    /* verilator lint_on PINCONNECTEMPTY */
     .copied    (copied[CORE])
   );
 
-  edprx_reg_channel_src #(.CTL_W(LINK_CTL_W), .STS_W(LINK_STS_W)) u_linka_channel (
+  edprx_reg_channel_src #(.CTL_W(LINK_CTL_W), .STS_W(LINK_STS_W), .COMPARE_W(LINK_STS_RESTARTED)) u_linka_channel (
     .clk       (clk),
     .rst_n     (rst_n),
     .ctl       ({clear_bit[LINKA], linka_invert, linka_scramble}),
@@ -246,10 +252,11 @@
     .sts_in    (linka_sts),
     .sts       (linka_snapshot),
     .sts_update(snapshot_update[LINKA]),
+    .round_end (round_end[LINKA]),
     .copied    (copied[LINKA])
   );
 
-  edprx_reg_channel_src #(.CTL_W(LINK_CTL_W), .STS_W(LINK_STS_W)) u_linkb_channel (
+  edprx_reg_channel_src #(.CTL_W(LINK_CTL_W), .STS_W(LINK_STS_W), .COMPARE_W(LINK_STS_RESTARTED)) u_linkb_channel (
     .clk       (clk),
     .rst_n     (rst_n),
     .ctl       ({clear_bit[LINKB], linkb_invert, linkb_scramble}),
@@ -259,6 +266,7 @@
     .sts_in    (linkb_sts),
     .sts       (linkb_snapshot),
     .sts_update(snapshot_update[LINKB]),
+    .round_end (round_end[LINKB]),
     .copied    (copied[LINKB])
   );
 
@@ -289,6 +297,8 @@
                            || snapshot_update[LINKB] && linkb_snapshot[LINK_STS_OVERFLOWS +: 16] != overflow_b_seen;
     irq_event[IRQ_CODE_A] = snapshot_update[LINKA] && linka_snapshot[LINK_STS_CODE_ERRORS +: 16] != code_a_seen;
     irq_event[IRQ_CODE_B] = snapshot_update[LINKB] && linkb_snapshot[LINK_STS_CODE_ERRORS +: 16] != code_b_seen;
+    irq_event[IRQ_ALIGN_A] = round_end[LINKA] && linka_snapshot[LINK_STS_RESTARTED];
+    irq_event[IRQ_ALIGN_B] = round_end[LINKB] && linkb_snapshot[LINK_STS_RESTARTED];
   end
 
   // previous snapshot values that raise events
--- a/edprx_reg_channel_dst.sv
+++ b/edprx_reg_channel_dst.sv
@@ -11,7 +11,8 @@
   output logic             ctl_valid,
   output logic             clear,
   input  logic [STS_W-1:0] sts_live,
-  output logic [STS_W-1:0] sts_held
+  output logic [STS_W-1:0] sts_held,
+  output logic             taken
 );
 
   // the clear bit is the top bit of every control word
@@ -28,6 +29,7 @@
   );
 
   assign load = req_seen && !ack;
+  assign taken = load;
 
   // four-phase round
   always_ff @(posedge clk or negedge rst_n) begin
--- a/edprx_reg_channel_src.sv
+++ b/edprx_reg_channel_src.sv
@@ -1,6 +1,7 @@
 module edprx_reg_channel_src #(
   parameter int CTL_W = 11,
-  parameter int STS_W = 97
+  parameter int STS_W = 97,
+  parameter int COMPARE_W = STS_W
 ) (
   input  logic             clk,
   input  logic             rst_n,
@@ -11,6 +12,7 @@
   input  logic [STS_W-1:0] sts_in,
   output logic [STS_W-1:0] sts,
   output logic             sts_update,
+  output logic             round_end,
   output logic             copied
 );
 
@@ -45,9 +47,11 @@
       req <= 1'b0;
       copied <= 1'b0;
       sts_update <= 1'b0;
+      round_end <= 1'b0;
       sts <= '0;
     end else begin
       sts_update <= 1'b0;
+      round_end <= finish;
       if (start) begin
         req <= 1'b1;
       end
@@ -55,7 +59,7 @@
         req <= 1'b0;
         copied <= 1'b1;
         sts <= sts_in;
-        sts_update <= sts_in != sts;
+        sts_update <= sts_in[COMPARE_W-1:0] != sts[COMPARE_W-1:0];
       end
     end
   end
