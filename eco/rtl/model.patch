--- a/model/dlp_model_pkg.sv
+++ b/model/dlp_model_pkg.sv
@@ -14,6 +14,10 @@
   localparam int STACK_DEPTH   = 8;
   localparam int SUBPIXELS     = 16;
 
+  // B step: binning cycles that a release strobe stalls with SPARE bit 0 set, and the stack flag
+  localparam int RELEASE_STALL_CYCLES = 3;
+  localparam int SPARE_STACK_FLAG     = 7;
+
   // Opcodes
   localparam bit [3:0] OP_STATE    = 4'd1;
   localparam bit [3:0] OP_TRIANGLE = 4'd2;
@@ -585,7 +589,11 @@
         REG_PRIMS:     prims = data;
         REG_APPENDS:   appends = data;
         REG_FRAMES:    frames = data;
-        REG_SPARE:     spare = data[7:0];
+        REG_SPARE: begin
+          spare[6:0] = data[6:0];
+          if (data[SPARE_STACK_FLAG])
+            spare[SPARE_STACK_FLAG] = 0;
+        end
         default: ;
       endcase
       return result;
@@ -736,6 +744,8 @@
               break;
             end
             stack.push_back(pc + 8);
+            if (stack.size() == STACK_DEPTH)
+              spare[SPARE_STACK_FLAG] = 1;
             pc = {word[31:3], 3'b000};
           end
           OP_RETURN: begin
