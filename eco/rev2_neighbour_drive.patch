diff -ruN a/tb/bbrx_tb_decoder.sv b/tb/bbrx_tb_decoder.sv
--- a/tb/bbrx_tb_decoder.sv
+++ b/tb/bbrx_tb_decoder.sv
@@ -9,7 +9,10 @@
   output logic        sym_ready
 );
 
-  localparam real DRIVE_NS = 0.1;
+  // The neighbour drives 250 ps after the synthesizer edge, as one whose clock is balanced to
+  // the mean port-register latency (230 ps at SS, 147 ps at FF) may, so that a run with the
+  // layout's delays keeps to the port's minimum input delay at every corner.
+  localparam real DRIVE_NS = 0.25;
 
   // SETTINGS
   bit enabled = 0;                          // off until the reset has acted
diff -ruN a/tb/bbrx_tb_sequencer.sv b/tb/bbrx_tb_sequencer.sv
--- a/tb/bbrx_tb_sequencer.sv
+++ b/tb/bbrx_tb_sequencer.sv
@@ -9,7 +9,10 @@
   output logic [63:0] op_data
 );
 
-  localparam real DRIVE_NS = 0.1;
+  // The neighbour drives 250 ps after the synthesizer edge, as one whose clock is balanced to
+  // the mean port-register latency (230 ps at SS, 147 ps at FF) may, so that a run with the
+  // layout's delays keeps to the port's minimum input delay at every corner.
+  localparam real DRIVE_NS = 0.25;
   localparam int MODE_IDLE = 0;
   localparam int MODE_QUEUE = 1;
   localparam int MODE_WORKLOAD = 2;
