--- a/rtl/ctrl_regs.sv
+++ b/rtl/ctrl_regs.sv
@@ -53,8 +53,14 @@
   // beside it by the layout, so that a change to the metal layers alone can move the bit.
   logic [7:0] metal_revision;
 
+  localparam logic [7:0] METAL_REVISION = 8'h01;
+
   for (genvar index = 0; index < 8; index++) begin : g_metal_revision
-    (* keep *) TIELOx1_ASAP7_75t_R u_tie (.L(metal_revision[index]));
+    if (METAL_REVISION[index]) begin : g_high
+      (* keep *) TIEHIx1_ASAP7_75t_R u_tie (.H(metal_revision[index]));
+    end else begin : g_low
+      (* keep *) TIELOx1_ASAP7_75t_R u_tie (.L(metal_revision[index]));
+    end
   end
 
   // word indices in the low page
