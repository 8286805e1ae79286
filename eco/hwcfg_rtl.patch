diff -ruN a/rtl/bbrx_ahb_regs.sv b/rtl/bbrx_ahb_regs.sv
--- a/rtl/bbrx_ahb_regs.sv
+++ b/rtl/bbrx_ahb_regs.sv
@@ -255,6 +255,18 @@
     assign code1_read[w] = 32'(word1);
   end
 
+  // HARDWARE CONFIGURATION
+  // HWCFG holds constants only: the correlator length and the revision, each revision bit taken
+  // from its pair of tie cells.
+  logic [3:0]  revision;
+  logic [31:0] hwcfg_word;
+
+  for (genvar b = 0; b < 4; b++) begin : g_revision
+    bbrx_revision_bit #(.VALUE(HWCFG_REVISION[b])) u_bit (.value(revision[b]));
+  end
+
+  assign hwcfg_word = {20'b0, revision, 8'(TAPS)};
+
   // READ DATA
   logic [31:0] code_word;
   logic [31:0] register_word;
@@ -289,6 +301,7 @@
       REG_ROWS[11:2]:     register_word = {16'b0, status_rows};
       REG_PASSES[11:2]:   register_word = status_passes;
       REG_CUTS[11:2]:     register_word = status_cuts;
+      REG_HWCFG[11:2]:    register_word = hwcfg_word;
       default:            register_word = code_word;
     endcase
   end
diff -ruN a/rtl/bbrx_pkg.sv b/rtl/bbrx_pkg.sv
--- a/rtl/bbrx_pkg.sv
+++ b/rtl/bbrx_pkg.sv
@@ -84,9 +84,14 @@
   localparam logic [11:0] REG_ROWS = 12'h040;
   localparam logic [11:0] REG_PASSES = 12'h044;
   localparam logic [11:0] REG_CUTS = 12'h048;
+  localparam logic [11:0] REG_HWCFG = 12'h04C;
   localparam logic [11:0] REG_CODE0 = 12'h100;
   localparam logic [11:0] REG_CODE1 = 12'h120;
 
   localparam logic [31:0] BBRX_ID = 32'h4242_5258;
 
+  // HWCFG revision: 1 after ECO 1. In the layout each bit is a tie-high and a tie-low cell side by
+  // side, of which metal connects one, so that a metal-only change can set another revision.
+  localparam logic [3:0] HWCFG_REVISION = 4'd1;
+
 endpackage
diff -ruN a/rtl/bbrx_revision_bit.sv b/rtl/bbrx_revision_bit.sv
--- a/rtl/bbrx_revision_bit.sv
+++ b/rtl/bbrx_revision_bit.sv
@@ -0,0 +1,36 @@
+// One revision bit from a tie-high and a tie-low cell placed side by side.
+module bbrx_revision_bit #(
+  parameter bit VALUE = 1'b0
+) (
+  output logic value
+);
+
+  // Both cells stay, the unused one too, so that a metal-only change can give the bit the other
+  // value by connecting the other cell.
+  (* keep *) logic high;
+  (* keep *) logic low;
+
+  bbrx_tie_high u_high (.value(high));
+  bbrx_tie_low u_low (.value(low));
+
+  assign value = VALUE ? high : low;
+
+endmodule
+
+// Tie-high cell wrapper.
+module bbrx_tie_high (
+  output logic value
+);
+
+  TIEHIx1_ASAP7_75t_R u_cell (.H(value));
+
+endmodule
+
+// Tie-low cell wrapper.
+module bbrx_tie_low (
+  output logic value
+);
+
+  TIELOx1_ASAP7_75t_R u_cell (.L(value));
+
+endmodule
diff -ruN a/sim/TIEHIx1_ASAP7_75t_R.sv b/sim/TIEHIx1_ASAP7_75t_R.sv
--- a/sim/TIEHIx1_ASAP7_75t_R.sv
+++ b/sim/TIEHIx1_ASAP7_75t_R.sv
@@ -0,0 +1,8 @@
+// Simulation model of the kit's tie-high cell.
+module TIEHIx1_ASAP7_75t_R (
+  output logic H
+);
+
+  assign H = 1'b1;
+
+endmodule
diff -ruN a/sim/TIELOx1_ASAP7_75t_R.sv b/sim/TIELOx1_ASAP7_75t_R.sv
--- a/sim/TIELOx1_ASAP7_75t_R.sv
+++ b/sim/TIELOx1_ASAP7_75t_R.sv
@@ -0,0 +1,8 @@
+// Simulation model of the kit's tie-low cell.
+module TIELOx1_ASAP7_75t_R (
+  output logic L
+);
+
+  assign L = 1'b0;
+
+endmodule
diff -ruN a/tb/bbrx_tb.f b/tb/bbrx_tb.f
--- a/tb/bbrx_tb.f
+++ b/tb/bbrx_tb.f
@@ -26,6 +26,7 @@
 rtl/bbrx_slice.sv
 rtl/bbrx_xchg.sv
 rtl/bbrx_symout.sv
+rtl/bbrx_revision_bit.sv
 rtl/bbrx_ahb_regs.sv
 rtl/bbrx_ahb_update.sv
 rtl/bbrx_ahb_status.sv
@@ -36,6 +37,8 @@
 sim/AO22x2_ASAP7_75t_R.sv
 sim/ICGx2_ASAP7_75t_R.sv
 sim/OR3x4_ASAP7_75t_R.sv
+sim/TIEHIx1_ASAP7_75t_R.sv
+sim/TIELOx1_ASAP7_75t_R.sv
 sim/fakeram7_256x32.sv
 sim/fakeregfile_64x64.sv
 tb/bbrx_model.sv
