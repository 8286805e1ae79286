diff -ruN a/tb/bbrx_model.sv b/tb/bbrx_model.sv
--- a/tb/bbrx_model.sv
+++ b/tb/bbrx_model.sv
@@ -35,6 +35,7 @@
   localparam bit [11:0] REG_ROWS = 12'h040;
   localparam bit [11:0] REG_PASSES = 12'h044;
   localparam bit [11:0] REG_CUTS = 12'h048;
+  localparam bit [11:0] REG_HWCFG = 12'h04C;
   localparam bit [11:0] REG_CODE0 = 12'h100;
   localparam bit [11:0] REG_CODE1 = 12'h120;
 
@@ -42,6 +43,10 @@
   localparam bit [31:0] MFCTRL_RESET = 32'h0000_1219;
   localparam bit [31:0] STORECFG_RESET = 32'h007F_0000;
 
+  // HWCFG takes the length from the build's BBRX_TAPS rather than from the design's package, so that
+  // a wrong length in the RTL shows as a mismatch.
+  localparam bit [31:0] HWCFG_VALUE = {20'h0, 4'd1, 8'(`BBRX_TAPS)};   // revision 1 in [11:8]
+
   // OPERATION CODES
   localparam bit [5:0] OP_NOP = 6'h00;
   localparam bit [5:0] OP_LOAD = 6'h01;
diff -ruN a/tb/bbrx_tb.sv b/tb/bbrx_tb.sv
--- a/tb/bbrx_tb.sv
+++ b/tb/bbrx_tb.sv
@@ -405,6 +405,21 @@
           $sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, value, expected, mask));
   endtask
 
+  function automatic void check_hwcfg_reads(string what);
+    check(u_ahb.list_rdata.size() > 0, {what, ": no HWCFG read was made"});
+    foreach (u_ahb.list_rdata[k])
+      check(u_ahb.list_rdata[k] == HWCFG_VALUE && !u_ahb.list_error[k] && u_ahb.list_waits[k] == 0,
+            $sformatf("%s: HWCFG read %0d gave %08h with ERROR %0d and %0d wait states, expected %08h", what, k,
+                      u_ahb.list_rdata[k], u_ahb.list_error[k], u_ahb.list_waits[k], HWCFG_VALUE));
+  endfunction
+
+  task automatic read_hwcfg(int count, string what);
+    u_ahb.clear();
+    repeat (count) u_ahb.add(0, REG_HWCFG, 0);
+    u_ahb.run_list();
+    check_hwcfg_reads(what);
+  endtask
+
   // The status registers lag the core by a few hclk cycles, so they are read a little after the update.
   task automatic wait_update_done(string what);
     bit [31:0] value;
@@ -1788,17 +1803,49 @@
                     cuts, 16 * passes));
   endtask
 
+  // RESET RELEASE UNDER HWCFG READS
+  localparam int RELEASE_CORE = 0;
+  localparam int RELEASE_SAMPLE = 1;
+
+  // HWCFG is read in every hclk cycle from before the release until well after it, so that one read
+  // has its address phase at the first hclk edge after the release.
+  task automatic release_under_reads(int reset, string what);
+    realtime first_edge = -1.0;
+    bit first_read = 0;
+    u_ahb.clear();
+    repeat (32) u_ahb.add(0, REG_HWCFG, 0);
+    fork
+      u_ahb.run_list();
+      begin
+        repeat (3) @(posedge hclk);
+        if (reset == RELEASE_CORE) begin
+          @(negedge hclk);
+          core_reset_release();
+        end else begin
+          @(negedge clk_smp);
+          smp_rst_n = 1;
+        end
+        @(posedge hclk);
+        first_edge = $realtime;
+      end
+    join
+    check_hwcfg_reads(what);
+    foreach (u_ahb.list_issued[k])
+      if (u_ahb.list_issued[k] == first_edge) first_read = 1;
+    check(first_read, $sformatf("%s: no HWCFG read started at the first hclk edge after the release (%0.3f ns)", what,
+                                first_edge));
+  endtask
+
   // The sample reset ends once the core has recovered, and the line fills from new samples.
   task automatic end_sample_reset(bit core_reset, string what);
     if (core_reset) begin
-      core_reset_release();
+      release_under_reads(RELEASE_CORE, {what, ", HWCFG around the core reset release"});
       wait_op_ready(3000.0, what);
       wait_update_done(what);
       u_dec.quiet_allowed = 0;
     end
     repeat (12) @(posedge clk_smp);
-    @(negedge clk_smp);
-    smp_rst_n = 1;
+    release_under_reads(RELEASE_SAMPLE, {what, ", HWCFG around the sample reset release"});
     fill_check(what);
   endtask
 
@@ -1831,6 +1878,7 @@
     sample_t predicted[$];
     bit [31:0] first_peak;
     realtime released;
+    realtime first_edge;
     longint passes;
     longint cuts;
     longint cycles;
@@ -1863,6 +1911,7 @@
     foreach (core_registers[k])
       check(u_ahb.list_error[k], $sformatf("core reset: read of %03h without an ERROR response", core_registers[k]));
     read_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "core reset, ID");
+    read_hwcfg(4, "core reset");
 
     // configuration and a CTRL arm written in the reset: no update starts, and the command is lost
     reg_write(REG_MFCTRL, mfctrl(7, 0, 1, 0));
@@ -1942,6 +1991,31 @@
     end
     wait_update_done("hresetn");
     read_expect(REG_STATUS, 0, 32'h0000_000C, "hresetn, STATUS after the automatic update");
+
+    // hresetn again, with HWCFG read from the first cycle after it
+    @(posedge hclk);
+    #1.0;
+    hresetn = 0;
+    repeat (3) @(posedge hclk);
+    #1.0;
+    hresetn = 1;
+    u_ahb.update_may_pend = 1;
+    model.registers.set_defaults();
+    model.update(0, 0, 0);
+    u_ahb.clear();
+    repeat (4) u_ahb.add(0, REG_HWCFG, 0);
+    fork
+      u_ahb.run_list(1);
+      begin
+        @(posedge hclk);
+        first_edge = $realtime;
+      end
+    join
+    check_hwcfg_reads("hresetn, HWCFG from the first cycle after it");
+    check(u_ahb.list_issued[0] == first_edge,
+          $sformatf("hresetn: first HWCFG read started at %0.3f ns, not at the first hclk edge after hresetn (%0.3f ns)",
+                    u_ahb.list_issued[0], first_edge));
+    wait_update_done("hresetn, HWCFG");
     measure_passes(25, "hresetn, default configuration");
 
     // pass count 0 acts as 1 and 63 as 50, which needs a slower sample clock
@@ -1998,6 +2072,7 @@
     arm();
     repeat (8) @(posedge clk_smp);
     read_expect(REG_STATUS, 32'h4, 32'h0000_001C, "sample reset, STATUS during the reset");
+    read_hwcfg(4, "sample reset");
     #0.1;
     smp_send = 1;
     @(negedge clk_smp);
@@ -2388,11 +2463,12 @@
     bit [31:0] masks[10] = '{32'h0000_333F, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_FFFF, 32'h0000_FFFF,
                              32'h00FF_FF13, 32'hFFFF_FFFF, last_mask, 32'hFFFF_FFFF, last_mask};
     bit [31:0] resets[10] = '{MFCTRL_RESET, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 16, 0, STORECFG_RESET, 0, 0, 0, 0};
-    bit [11:0] unused[4] = '{12'h00C, 12'h04C, REG_CODE0 + 12'(4 * CODE_WORDS), 12'hFFC};
+    bit [11:0] unused[4] = '{12'h00C, 12'h050, REG_CODE0 + 12'(4 * CODE_WORDS), 12'hFFC};
     bit [11:0] held[$];
     bit [31:0] held_masks[$];
-    bit [11:0] free[$] = '{REG_CLKSEL, REG_ID, REG_CLKSTAT, REG_STATUS, REG_CUTS};
+    bit [11:0] free[$] = '{REG_CLKSEL, REG_ID, REG_CLKSTAT, REG_STATUS, REG_CUTS, REG_HWCFG};
     read_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
+    read_expect(REG_HWCFG, HWCFG_VALUE, 32'hFFFF_FFFF, "HWCFG");
     for (int k = 0; k < 10; k++) read_expect(addresses[k], resets[k], 32'hFFFF_FFFF, "reset value");
     foreach (patterns[p])
       for (int k = 0; k < 10; k++) begin
@@ -2406,6 +2482,8 @@
       reg_write(REG_CODE1 + 4 * k, 0);
     end
     foreach (patterns[p]) begin
+      reg_write(REG_HWCFG, patterns[p]);
+      read_expect(REG_HWCFG, HWCFG_VALUE, 32'hFFFF_FFFF, "HWCFG after a write");
       foreach (unused[k]) begin
         reg_write(unused[k], patterns[p]);
         read_expect(unused[k], 0, 32'hFFFF_FFFF, "unlisted address");
@@ -2484,6 +2562,7 @@
     read_expect(REG_CLKSTAT, 0, 32'h0000_0003, "CLKSTAT after CLKSEL writes of the applied source");
     foreach (unused[k]) read_expect(unused[k], 0, 32'hFFFF_FFFF, "unlisted address written behind an update");
     read_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID written behind an update");
+    read_expect(REG_HWCFG, HWCFG_VALUE, 32'hFFFF_FFFF, "HWCFG written behind an update");
 
     // back to the reset values
     for (int k = 0; k < 6; k++) reg_write(addresses[k], resets[k]);
diff -ruN a/tb/bbrx_tb_ahb.sv b/tb/bbrx_tb_ahb.sv
--- a/tb/bbrx_tb_ahb.sv
+++ b/tb/bbrx_tb_ahb.sv
@@ -24,6 +24,7 @@
   bit [31:0] list_rdata[$];
   bit        list_error[$];
   int        list_waits[$];
+  realtime   list_issued[$];                // hclk edge that took the address phase
   realtime   list_end[$];
 
   bit busy = 0;
@@ -66,6 +67,7 @@
     list_rdata.delete();
     list_error.delete();
     list_waits.delete();
+    list_issued.delete();
     list_end.delete();
   endfunction
 
@@ -91,6 +93,7 @@
     list_rdata.delete();
     list_error.delete();
     list_waits.delete();
+    list_issued.delete();
     list_end.delete();
 
     if (!now) begin
@@ -134,6 +137,7 @@
 
       // address phase
       if (ready && issued < count && htrans == 2'b10) begin
+        list_issued.push_back($realtime);
         issued++;
         data_phase = 1;
       end
