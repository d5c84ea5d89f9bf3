--- a/rtl/dcu.sv
+++ b/rtl/dcu.sv
@@ -51,6 +51,7 @@
   logic clk_basis;
   logic clk_drift;
   logic rst_core;
+  logic rst_core_next;
   logic rst_tel;
   logic lane_clock_on;
   logic basis_clock_on;
@@ -115,13 +116,15 @@
   dcu_reset_sync u_reset_core (
     .clk       (clk_always),
     .rst_n     (rst_core_n),
-    .rst       (rst_core)
+    .rst       (rst_core),
+    .rst_next  (rst_core_next)
   );
 
   dcu_reset_sync u_reset_tel (
     .clk       (clk_tel),
     .rst_n     (rst_tel_n),
-    .rst       (rst_tel)
+    .rst       (rst_tel),
+    .rst_next  ()
   );
 
   // SCAN PORTS
@@ -149,6 +152,7 @@
     .clk           (clk_west),
     .clk_always    (clk_always),
     .rst           (rst_core),
+    .rst_next      (rst_core_next),
     .s_axis_tdata  (s_axis_tdata),
     .s_axis_tuser  (s_axis_tuser),
     .s_axis_tlast  (s_axis_tlast),
--- a/rtl/dcu_ingress.sv
+++ b/rtl/dcu_ingress.sv
@@ -7,6 +7,7 @@
   input  logic         clk,
   input  logic         clk_always,      // always-on branch
   input  logic         rst,
+  input  logic         rst_next,        // rst one cycle ahead
 
   input  logic [127:0] s_axis_tdata,
   input  logic [1:0]   s_axis_tuser,
@@ -101,8 +102,10 @@
       tready_next = s_axis_tvalid & seq_idle;
   end
 
+  // Ready falls one cycle ahead of the reset, so that no beat completes its
+  // handshake at the first edge at which this logic samples the reset.
   always_ff @(posedge clk_always) begin
-    if (rst)
+    if (rst | rst_next)
       tready <= 1'b0;
     else
       tready <= tready_next;
--- a/rtl/dcu_reset_sync.sv
+++ b/rtl/dcu_reset_sync.sv
@@ -2,7 +2,8 @@
 module dcu_reset_sync (
   input  logic clk,
   input  logic rst_n,        // port reset, asynchronous, active low
-  output logic rst           // internal synchronous reset, active high
+  output logic rst,          // internal synchronous reset, active high
+  output logic rst_next      // rst one cycle ahead
 );
 
   logic sync1;
@@ -22,6 +23,7 @@
     tree2 <= tree1;
   end
 
-  assign rst = tree2;
+  assign rst      = tree2;
+  assign rst_next = tree1;
 
 endmodule
