--- a/rtl/dlp_regs.sv
+++ b/rtl/dlp_regs.sv
@@ -153,13 +153,18 @@
   end
 
   // Spare control bits
-  // Plain flops with a hold mux on an ungated clock, so that a metal-only
-  // change can rewire the D input of any bit from write_spare and host_wdata.
+  // Bits 6 to 0 are plain flops with a hold mux on an ungated clock. Bit 7 is
+  // set in the cycle after the return stack fills and cleared by a write of one,
+  // and the set wins when both fall in the same cycle. It stays on the A step's
+  // flop, so it keeps the core reset.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       spare <= '0;
-    end else if (write_spare) begin
-      spare <= host_wdata[7:0];
+    end else begin
+      if (write_spare) begin
+        spare[6:0] <= host_wdata[6:0];
+      end
+      spare[7] <= stack_fill | (spare[7] & ~(write_spare & host_wdata[7]));
     end
   end
 
@@ -189,9 +194,6 @@
   end
 
   // Sample status
-  // The stack depth flops also give the previous cycle's depth, from which
-  // a metal-only change can form the cycle in which the depth reaches 8.
-  // stack_fill itself has no use before that change.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       status_busy        <= 1'b0;
