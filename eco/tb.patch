--- a/tb/fte_tb.sv
+++ b/tb/fte_tb.sv
@@ -1494,6 +1494,13 @@
     start_rx();
     reg_write(REG_CTRL, CTRL_RX);
     wait_rx_word(rx_words - 40);
+
+    // a disabled manual entry leaves its slot empty
+    for (int k = 0; k < TAPS; k++) begin
+      if (!rx_cfg[RC_LTAP + k][30]) begin
+        reg_check(REG_LSLOT + 8'(k), '0);
+      end
+    end
     reg_write(REG_CTRL, '0);
     rx_mode = RX_OFF;
     wait_rx_down();
@@ -2301,11 +2308,8 @@
 
   // APPLY AGAINST A SEARCH RISE
   // CTRL.search rises once an attempt, at a word swept across the apply of a
-  // pass. The slots emptied by the rise must read as the empty slots after a
-  // reset, and the manual taps must be in force again once search falls.
-  // An empty slot reads delay 100 where the specification gives 0, which the
-  // test empty_slots reports, so the reading after the reset is taken as the
-  // empty one here.
+  // pass. The slots emptied by the rise must read 0, as after a reset, and the
+  // manual taps must be in force again once search falls.
   // A CTRL write issued APPLY_LEAD words ahead of an apply word reaches the
   // controller two cycles before that word (measured in run 041). The
   // attempts sweep 4 words either side, since the synchronizers move it.
@@ -2338,10 +2342,8 @@
     power_up();
     repeat (3) @(negedge mclk);
     for (int k = 0; k < TAPS; k++) begin
-      reg_read(REG_LSLOT + 8'(k), empty[k]);
-      if (empty[k][30] !== 1'b0 || empty[k][11:0] !== '0) begin
-        fail($sformatf("LSLOT[%0d] after the reset reads 0x%08h, not an empty slot", k, empty[k]));
-      end
+      empty[k] = '0;
+      reg_check(REG_LSLOT + 8'(k), '0);
     end
 
     bring_up("apply", "", 1, 0);
