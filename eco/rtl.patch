diff -ruN a/rtl/foremast_gmf.sv b/rtl/foremast_gmf.sv
--- a/rtl/foremast_gmf.sv
+++ b/rtl/foremast_gmf.sv
@@ -87,6 +87,7 @@
 
   logic [1:0]                          ecc_inject;
   logic                                ecc_inject_taken;
+  logic                                inject_written;
   logic                                ecc_event_valid;
   logic [1:0]                          ecc_corrected;
   logic [1:0]                          ecc_uncorrectable;
@@ -162,6 +163,7 @@
     .panel_writes_done(panel_writes_done),
     .ecc_inject(ecc_inject),
     .ecc_inject_taken(ecc_inject_taken),
+    .inject_written(inject_written),
     .wr_valid(wr_valid),
     .wr_row(wr_row),
     .wr_data(wr_data),
@@ -354,6 +356,7 @@
     .pause(pause),
     .ecc_inject(ecc_inject),
     .ecc_inject_taken(ecc_inject_taken),
+    .inject_written(inject_written),
     .link_up(arr_link_up),
     .stat_busy(stat_busy),
     .stat_buffers(stat_buffers),
diff -ruN a/rtl/gmf_dispatch_ingress.sv b/rtl/gmf_dispatch_ingress.sv
--- a/rtl/gmf_dispatch_ingress.sv
+++ b/rtl/gmf_dispatch_ingress.sv
@@ -22,6 +22,7 @@
   output logic [1:0]               panel_writes_done,
   input  logic [1:0]               ecc_inject,
   output logic                     ecc_inject_taken,
+  input  logic                     inject_written,
   output logic [NUM_BANKS-1:0]     wr_valid,
   output logic [BANK_ROW_BITS-1:0] wr_row,
   output logic [DATA_BITS-1:0]     wr_data,
@@ -179,8 +180,9 @@
 
   // Take the pending error mode once
   // The register file clears its mode the cycle after ecc_inject_taken, so the
-  // next beat is masked from the old mode for that cycle.
-  assign inject_mode = ecc_inject_taken ? 2'd0 : ecc_inject;
+  // next beat is masked from the old mode for that cycle. A mode written on
+  // the edge that took the old one is new, and is not masked.
+  assign inject_mode = (ecc_inject_taken & ~inject_written) ? 2'd0 : ecc_inject;
 
   // Capture the beat
   always_ff @(posedge clk) begin
diff -ruN a/rtl/gmf_reg_file.sv b/rtl/gmf_reg_file.sv
--- a/rtl/gmf_reg_file.sv
+++ b/rtl/gmf_reg_file.sv
@@ -17,6 +17,7 @@
   output logic                     pause,
   output logic [1:0]               ecc_inject,
   input  logic                     ecc_inject_taken,
+  output logic                     inject_written,
   input  logic                     link_up,
   input  logic                     stat_busy,
   input  logic [1:0]               stat_buffers,
@@ -35,7 +36,7 @@
 
   localparam int NP = NUM_BANKS / 2;
   localparam int BANK_BITS = $clog2(NUM_BANKS);
-  localparam logic [31:0] ID_VALUE = {16'h474D, 8'h01, 8'(NUM_BANKS)};
+  localparam logic [31:0] ID_VALUE = {16'h474D, 8'h02, 8'(NUM_BANKS)};
 
   localparam logic [9:0] ADDRESS_ID = 10'h000;
   localparam logic [9:0] ADDRESS_CONTROL = 10'h001;
@@ -150,8 +151,18 @@
     end
   end
 
+  // Mark an ECC_INJECT write for the next cycle
+  // A beat that takes the pending mode clears it one cycle later. A mode
+  // written on the beat's own edge must survive that clear. No reset: the
+  // write strobe is low from the first edge of a reset on, so the mark is
+  // low from the second.
+  always_ff @(posedge clk) begin
+    inject_written <= write_strobe & (access_address == ADDRESS_ECC_INJECT);
+  end
+
   // Control and error injection
-  // A write of ECC_INJECT wins over the clear by a beat that took the old mode.
+  // A write of ECC_INJECT wins over the clear by a beat that took the old
+  // mode, and a mode written on that beat's edge is not cleared.
   always_ff @(posedge clk) begin
     if (rst) begin
       pause <= 1'b0;
@@ -162,7 +173,7 @@
       end
       if (write_strobe & (access_address == ADDRESS_ECC_INJECT)) begin
         ecc_inject <= (access_wdata[1:0] == 2'd3) ? 2'd0 : access_wdata[1:0];
-      end else if (ecc_inject_taken) begin
+      end else if (ecc_inject_taken & ~inject_written) begin
         ecc_inject <= 2'd0;
       end
     end
