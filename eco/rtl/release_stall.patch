--- a/rtl/dlp_stall_hub.sv
+++ b/rtl/dlp_stall_hub.sv
@@ -9,6 +9,7 @@
   input  logic             lanes_busy,
   input  logic             slots_busy,
   input  logic             rast_release,
+  input  logic             release_enable,
   output logic             release_d1,
   output logic             stall_banks,
   output logic             stall_bin,
@@ -18,14 +19,13 @@
 
   assign stall_banks = |flag;
 
-  // OR in a spare input, tied low until a metal-only change uses it. Both cells
-  // are instantiated so that synthesis keeps them.
+  // Stall binning in the release strobe's cycle and the two after it while
+  // SPARE bit 0 is set. The term enters the hub's spare OR input, after the
+  // point where the fetch and LISTS_FULL take the bank flags.
+  logic release_d2;
   logic spare_stall;
 
-  sky130_fd_sc_hd__conb_1 u_spare_tie (
-    .HI (),
-    .LO (spare_stall)
-  );
+  assign spare_stall = release_enable & (rast_release | release_d1 | release_d2);
 
   sky130_fd_sc_hd__or2_4 u_stall_or (
     .A (stall_banks),
@@ -66,4 +66,11 @@
     end
   end
 
+  // Delay the strobe once more, on an ungated clock
+  // The metal-only change builds this flop from a spare scan flop, which has no
+  // reset. It loads the reset value of release_d1 on the first edge in reset.
+  always_ff @(posedge clk) begin
+    release_d2 <= release_d1;
+  end
+
 endmodule
--- a/rtl/dlp_top.sv
+++ b/rtl/dlp_top.sv
@@ -395,18 +395,19 @@
   logic slots_busy;
 
   dlp_stall_hub u_stall_hub (
-    .clk          (core_clk),
-    .rst_n        (rst_n),
-    .flag         (flag),
-    .win_waiting  (win_valid[0]),
-    .lanes_busy   (lanes_busy),
-    .slots_busy   (slots_busy),
-    .rast_release (rast_release),
-    .release_d1   (release_d1),
-    .stall_banks  (stall_banks),
-    .stall_bin    (stall_bin),
-    .stall_fetch  (stall_fetch),
-    .lists_full   (fault_event[FAULT_FULL])
+    .clk            (core_clk),
+    .rst_n          (rst_n),
+    .flag           (flag),
+    .win_waiting    (win_valid[0]),
+    .lanes_busy     (lanes_busy),
+    .slots_busy     (slots_busy),
+    .rast_release   (rast_release),
+    .release_enable (spare[0]),
+    .release_d1     (release_d1),
+    .stall_banks    (stall_banks),
+    .stall_bin      (stall_bin),
+    .stall_fetch    (stall_fetch),
+    .lists_full     (fault_event[FAULT_FULL])
   );
 
   // Slots and the reader
