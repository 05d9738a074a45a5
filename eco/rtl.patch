--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -135,8 +135,10 @@
       if (txtap_hit[k]) begin
         read_data = 31'({txtap_en[k], txtap_d[k], txtap_t[k]});
       end
+      // An empty slot reads 0. The slot in force keeps a clamped delay for
+      // it, which the canceler compares at every apply.
       if (address == LSLOT + 8'(k)) begin
-        read_data = {lslot_en[k], 4'b0, lslot_d[k], 4'b0, lslot_cfull[k]};
+        read_data = lslot_en[k] ? {1'b1, 4'b0, lslot_d[k], 4'b0, lslot_cfull[k]} : '0;
       end
       if (address == PSLOT + 8'(k)) begin
         read_data = 31'({pslot_en[k], pslot_d[k], pslot_t[k]});
