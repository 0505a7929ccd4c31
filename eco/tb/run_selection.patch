--- a/tb/dlp_tb_tests.svh
+++ b/tb/dlp_tb_tests.svh
@@ -2489,6 +2489,8 @@
     check_registers("lanes end");
   endtask
 
+  `include "dlp_b_tests.svh"
+
   // Run selection and verdict
   initial begin
     int watchdog_us = 3000;
@@ -2532,6 +2534,7 @@
       "resets":     test_resets();
       "registers":  test_registers();
       "lanes":      test_lanes();
+      "b_step":     test_b_step();
       "random":     test_random(12);
       default:      fail($sformatf("unknown test %s", test));
     endcase
