diff -ruN a/tb/foremast_gmf_tb.sv b/tb/foremast_gmf_tb.sv
--- a/tb/foremast_gmf_tb.sv
+++ b/tb/foremast_gmf_tb.sv
@@ -210,6 +210,8 @@
   longint return_due[$];
   int credits_to_send;
   int manual_pulses;
+  int reset_offer_cycles;
+  dsp_item_t reset_offer_beat;
   longint credits_delivered;
   longint beats_since_link;
   bit credit_driven;
@@ -366,6 +368,16 @@
       pulse_watch = 0;
     end
     arr_credit = credit_driven;
+
+    // Keep a beat, a metadata word and credits offered into a reset
+    if (reset_offer_cycles > 0 && rst_n === 0) begin
+      reset_offer_cycles--;
+      dsp_valid = 1;
+      dsp_addr = reset_offer_beat.addr;
+      dsp_data = reset_offer_beat.data;
+      meta_valid = 1;
+      arr_credit = 1;
+    end
   endfunction
 
   // Drivers hold back only while rst_n is low and the reset has not yet acted
@@ -377,11 +389,21 @@
   function automatic void sample_step();
     bit link;
 
-    if (rst_n === 0 && cycle == reset_assert_cycle + 4)
+    // The reset acts on the third edge after rst_n falls, and every ready
+    // and valid output and arr_link_up is low from that edge on
+    if (rst_n === 0 && cycle == reset_assert_cycle + 3)
       judge = 1;
-    if (!judge || (rst_n === 0 && cycle <= reset_assert_cycle + 3))
+    if (!judge || (rst_n === 0 && cycle <= reset_assert_cycle + 2))
       return;
 
+    // Take no transfer once the reset has acted
+    if (rst_n === 0 && dsp_valid === 1 && dsp_ready !== 0)
+      fail($sformatf("dispatch beat taken on edge %0d, with the reset in effect", cycle + 1));
+    if (rst_n === 0 && meta_valid === 1 && meta_ready !== 0)
+      fail($sformatf("metadata word taken on edge %0d, with the reset in effect", cycle + 1));
+    if (rst_n === 0 && arr_credit === 1 && arr_link_up !== 0)
+      fail($sformatf("credit in cycle %0d counts, with the reset in effect", cycle));
+
     link = (arr_link_up === 1);
     if (arr_link_up !== 0 && arr_link_up !== 1)
       fail("arr_link_up is unknown");
@@ -1668,6 +1690,20 @@
     set_stalls(10, 10, 80);
     wait_idle();
 
+    note("reset_clk: rst_n with a beat, a metadata word and credits offered");
+    set_stalls(10, 10, 80);
+    low_panel = balanced_panel(1, 1, 8, 32);
+    index = queue_panel(low_panel);
+    while (panels.size() > index && panels[index].accepted.size() < panels[index].beats / 2)
+      step();
+    reset_offer_beat = dsp_q[0];
+    reset_offer_cycles = 8;
+    clk_reset();
+    step(2);
+    index = queue_panel(rewrite_panel(low_panel, 1, 1));
+    report_first_transfers(index);
+    wait_idle();
+
     note("reset_clk: rst_n in mid dispatch with no gather");
     low_panel = balanced_panel(1, 1, 8, 32);
     index = queue_panel(low_panel);
