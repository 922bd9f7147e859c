diff -ruN a/rtl/foremast_gmf.sv b2/rtl/foremast_gmf.sv
--- a/rtl/foremast_gmf.sv
+++ b2/rtl/foremast_gmf.sv
@@ -55,6 +55,7 @@
   end
 
   logic                                rst;
+  logic                                rst_next;
   logic [NUM_BANKS-1:0]                bank_rst;
   logic                                reg_rst;
   logic                                reg_port_enable;
@@ -137,6 +138,7 @@
     .reg_rst_n(reg_rst_n),
     .test_mode(test_mode),
     .rst(rst),
+    .rst_next(rst_next),
     .bank_rst(bank_rst),
     .reg_rst(reg_rst),
     .reg_port_enable(reg_port_enable)
@@ -148,6 +150,7 @@
   ) u_ingress (
     .clk(clk),
     .rst(rst),
+    .rst_next(rst_next),
     .scan_en(scan_en),
     .dsp_valid(dsp_valid),
     .dsp_ready(dsp_ready),
@@ -295,6 +298,7 @@
   gmf_array_egress u_egress (
     .clk(clk),
     .rst(rst),
+    .rst_next(rst_next),
     .scan_en(scan_en),
     .issue_valid(issue_valid),
     .issue_read(issue_read),
diff -ruN a/rtl/gmf_array_egress.sv b2/rtl/gmf_array_egress.sv
--- a/rtl/gmf_array_egress.sv
+++ b2/rtl/gmf_array_egress.sv
@@ -5,6 +5,7 @@
 (
   input  logic                      clk,
   input  logic                      rst,
+  input  logic                      rst_next,
   input  logic                      scan_en,
   input  logic                      issue_valid,
   input  logic                      issue_read,
@@ -76,14 +77,24 @@
   // hold an older beat.
   assign data_beat = stage_valid[8] & stage_read[8];
 
+  // Clear valid and the link on the edge at which rst rises
+  // No beat or credit may pass once the reset has taken effect, and rst
+  // alone would clear the registers one edge later. Valid falls with the
+  // link, so the array never sees a beat while the link is down.
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst | rst_next) begin
       arr_valid <= 1'b0;
+    end else begin
+      arr_valid <= stage_valid[8];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
       arr_mask <= 1'b0;
       arr_first <= 1'b0;
       arr_error <= 1'b0;
     end else begin
-      arr_valid <= stage_valid[8];
       arr_mask <= stage_valid[8] & stage_mask[8];
       arr_first <= stage_valid[8] & stage_first[8];
       arr_error <= data_beat & (|lane_uncorrectable);
@@ -119,11 +130,17 @@
 
   // Bring up the link and take credits while it is up
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst | rst_next) begin
       arr_link_up <= 1'b0;
-      credit_return <= 1'b0;
     end else begin
       arr_link_up <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      credit_return <= 1'b0;
+    end else begin
       credit_return <= arr_credit & arr_link_up;
     end
   end
diff -ruN a/rtl/gmf_dispatch_ingress.sv b2/rtl/gmf_dispatch_ingress.sv
--- a/rtl/gmf_dispatch_ingress.sv
+++ b2/rtl/gmf_dispatch_ingress.sv
@@ -7,6 +7,7 @@
 ) (
   input  logic                     clk,
   input  logic                     rst,
+  input  logic                     rst_next,
   input  logic                     scan_en,
   input  logic                     dsp_valid,
   output logic                     dsp_ready,
@@ -170,8 +171,11 @@
   // pop keeps ready off the bank credit logic.
   assign occupancy = 3'(in_valid) + fifo_count;
 
+  // Clear ready on the edge at which rst rises
+  // No port may take a transfer once the reset has taken effect, and rst
+  // alone would clear the register one edge later.
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst | rst_next) begin
       dsp_ready <= 1'b0;
     end else begin
       dsp_ready <= active_next & ((occupancy + 3'(accept)) <= 3'd4);
diff -ruN a/rtl/gmf_reset.sv b2/rtl/gmf_reset.sv
--- a/rtl/gmf_reset.sv
+++ b2/rtl/gmf_reset.sv
@@ -9,6 +9,7 @@
   input  logic                 reg_rst_n,
   input  logic                 test_mode,
   output logic                 rst,
+  output logic                 rst_next,
   output logic [NUM_BANKS-1:0] bank_rst,
   output logic                 reg_rst,
   output logic                 reg_port_enable
@@ -55,6 +56,9 @@
     bank_rst <= reset_bank_middle;
   end
 
+  // Give the value that rst takes on the next edge
+  assign rst_next = reset_spine_middle;
+
   // Close the register port as soon as its reset asserts
   assign reg_port_enable = reg_clk_rst_n;
 
