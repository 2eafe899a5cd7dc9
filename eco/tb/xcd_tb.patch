--- a/tb/xcd_tb.sv
+++ b/tb/xcd_tb.sv
@@ -1429,6 +1429,8 @@
     malformed_case("truncated", 2);
   endtask
 
+  `include "xcd_tb_eco1.svh"
+
   // ==============================================================
   // Main
   // ==============================================================
@@ -1436,6 +1438,7 @@
     void'($value$plusargs("test=%s", test));
     void'($value$plusargs("cases=%s", cases_dir));
     void'($value$plusargs("case=%s", case_name));
+    void'($value$plusargs("base_cases=%s", base_dir));
     tables_dir = {cases_dir, "/tables"};
     void'($value$plusargs("tables=%s", tables_dir));
     config_updates = 0;
@@ -1464,6 +1467,8 @@
       "powerdown_abort": run_powerdown_abort();
       "registers":       run_registers();
       "malformed":       run_malformed();
+      "escapes":         run_escapes();
+      "range_edges":     run_range_edges();
       default:           fail($sformatf("unknown test %s", test));
     endcase
 
