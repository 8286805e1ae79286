diff -ruN a/rtl/bbrx_clkor.sv b/rtl/bbrx_clkor.sv
--- a/rtl/bbrx_clkor.sv
+++ b/rtl/bbrx_clkor.sv
@@ -1,4 +1,4 @@
-// One-gate merge of gated clocks that are never high together.
+// Two-stage merge of gated clocks that are never high together.
 module bbrx_clkor (
   input  logic clk_a,
   input  logic clk_b,
@@ -6,10 +6,28 @@
   output logic clk_out
 );
 
-  OR3x4_ASAP7_75t_R u_cell (
+  logic merged_n;
+  logic low;
+
+  // A NOR3 and a NOR3 with one input used: each edge crosses one three-PMOS stack and one single
+  // NMOS, so the rise and fall delays match closely, unlike an OR3, whose fall is the slow edge.
+  // The first stage keeps the name and pins of the one-gate merge, which the constraints name,
+  // and the second takes it on B, the input whose edges matched best.
+  NOR3x2_ASAP7_75t_R u_cell (
     .A (clk_a),
     .B (clk_b),
     .C (clk_c),
+    .Y (merged_n)
+  );
+
+  TIELOx1_ASAP7_75t_R u_low (
+    .L (low)
+  );
+
+  NOR3x2_ASAP7_75t_R u_out (
+    .A (low),
+    .B (merged_n),
+    .C (low),
     .Y (clk_out)
   );
 
diff -ruN a/sim/NOR3x2_ASAP7_75t_R.sv b/sim/NOR3x2_ASAP7_75t_R.sv
--- a/sim/NOR3x2_ASAP7_75t_R.sv
+++ b/sim/NOR3x2_ASAP7_75t_R.sv
@@ -0,0 +1,11 @@
+// Simulation model of the kit's three-input NOR.
+module NOR3x2_ASAP7_75t_R (
+  output logic Y,
+  input  logic A,
+  input  logic B,
+  input  logic C
+);
+
+  assign Y = !(A | B | C);
+
+endmodule
diff -ruN a/tb/bbrx_tb.f b/tb/bbrx_tb.f
--- a/tb/bbrx_tb.f
+++ b/tb/bbrx_tb.f
@@ -36,6 +36,7 @@
 rtl/bbrx.sv
 sim/AO22x2_ASAP7_75t_R.sv
 sim/ICGx2_ASAP7_75t_R.sv
+sim/NOR3x2_ASAP7_75t_R.sv
 sim/OR3x4_ASAP7_75t_R.sv
 sim/TIEHIx1_ASAP7_75t_R.sv
 sim/TIELOx1_ASAP7_75t_R.sv
