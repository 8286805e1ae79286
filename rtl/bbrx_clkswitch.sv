// Glitch-free switch of the core clock between the two synthesizers.
module bbrx_clkswitch (
  input  logic clk_wl,
  input  logic clk_cl,
  input  logic scan_clk,
  input  logic hclk,
  input  logic test_mode,
  input  logic rst_wl_n,                    // core reset, released on clk_wl
  input  logic rst_cl_n,                    // core reset, released on clk_cl
  input  logic core_run_hclk,               // core out of reset, seen on hclk
  input  logic hresetn,
  input  logic sel_write,
  input  logic sel_request,
  output logic clk_core,
  output logic core_quiet,
  output logic sel_applied,
  output logic sel_busy
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam logic [2:0] QUIET_EDGES = 3'd7;  // new-source edges before the ports may rise

  // HCLK SIDE
  logic applied;                            // 0 clk_wl, 1 clk_cl
  logic kept_valid;
  logic kept_value;
  logic both_reset;
  logic both_reset_1;
  logic both_reset_2;
  logic power_on;
  logic wl_on_hclk;
  logic cl_on_hclk;
  logic idle;
  logic take_write;
  logic take_kept;

  // CLK_WL SIDE
  logic sel_wl;
  logic cl_keep_wl;
  logic wl_keep;
  logic wl_on;
  logic [2:0] wl_count;
  logic wl_enable;
  logic wl_quiet;

  // CLK_CL SIDE
  logic sel_cl;
  logic wl_keep_cl;
  logic cl_keep;
  logic cl_on;
  logic [2:0] cl_count;
  logic cl_enable;
  logic cl_quiet;

  // GATED CLOCKS
  logic wl_gated;
  logic cl_gated;
  logic scan_gated;

  // BRANCH STATE SEEN ON HCLK
  bbrx_sync u_wl_on_hclk (
    .clk      (hclk),
    .data_in  (wl_on),
    .data_out (wl_on_hclk)
  );

  bbrx_sync u_cl_on_hclk (
    .clk      (hclk),
    .data_in  (cl_on),
    .data_out (cl_on_hclk)
  );

  // IDLE AND REQUESTS
  assign idle = core_run_hclk & (applied ? (cl_on_hclk & ~wl_on_hclk) : (wl_on_hclk & ~cl_on_hclk));
  assign take_write = hresetn & sel_write & idle & (sel_request != applied);
  assign take_kept = hresetn & ~sel_write & kept_valid & idle & (kept_value != applied);

  // The applied source has no reset, since it must outlive a core reset.
  // Both resets seen together at three hclk edges in a row mark a power-on.
  assign both_reset = ~hresetn & ~core_run_hclk;
  assign power_on = both_reset & both_reset_2;

  always_ff @(posedge hclk) begin
    both_reset_1 <= both_reset;
    both_reset_2 <= both_reset & both_reset_1;
  end

  always_ff @(posedge hclk) begin
    if (power_on) begin
      applied <= 1'b0;
    end else if (take_write) begin
      applied <= sel_request;
    end else if (take_kept) begin
      applied <= kept_value;
    end
  end

  // KEPT REQUEST
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      kept_valid <= 1'b0;
    end else if (sel_write) begin
      kept_valid <= ~idle;
    end else if (idle) begin
      kept_valid <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (sel_write) begin
      kept_value <= sel_request;
    end
  end

  // CLK_WL BRANCH
  bbrx_sync u_sel_wl (
    .clk      (clk_wl),
    .data_in  (applied),
    .data_out (sel_wl)
  );

  bbrx_sync u_cl_keep_wl (
    .clk      (clk_wl),
    .data_in  (cl_keep),
    .data_out (cl_keep_wl)
  );

  // A branch opens only while the other one is seen shut, and once open it
  // ignores that view. The other side may see the new select first and raise
  // its keep early, and that must not cut this branch before its quiet edge.
  assign wl_enable = wl_keep & (wl_on | ~cl_keep_wl) & ~test_mode;

  always_ff @(posedge clk_wl) begin
    if (!rst_wl_n) begin
      wl_keep <= 1'b0;
      wl_on <= 1'b0;
      wl_count <= '0;
    end else begin
      wl_keep <= ~sel_wl;
      wl_on <= wl_enable;
      if (!wl_enable) begin
        wl_count <= '0;
      end else if (wl_count != QUIET_EDGES) begin
        wl_count <= wl_count + 3'd1;
      end
    end
  end

  // Quiet rises one cycle ahead of the keep flop, so the ports fall at the
  // last edge that the branch passes.
  assign wl_quiet = sel_wl | (wl_count != QUIET_EDGES);

  // CLK_CL BRANCH
  bbrx_sync u_sel_cl (
    .clk      (clk_cl),
    .data_in  (applied),
    .data_out (sel_cl)
  );

  bbrx_sync u_wl_keep_cl (
    .clk      (clk_cl),
    .data_in  (wl_keep),
    .data_out (wl_keep_cl)
  );

  assign cl_enable = cl_keep & (cl_on | ~wl_keep_cl) & ~test_mode;

  always_ff @(posedge clk_cl) begin
    if (!rst_cl_n) begin
      cl_keep <= 1'b0;
      cl_on <= 1'b0;
      cl_count <= '0;
    end else begin
      cl_keep <= sel_cl;
      cl_on <= cl_enable;
      if (!cl_enable) begin
        cl_count <= '0;
      end else if (cl_count != QUIET_EDGES) begin
        cl_count <= cl_count + 3'd1;
      end
    end
  end

  assign cl_quiet = ~sel_cl | (cl_count != QUIET_EDGES);

  // GATES AND MERGE
  bbrx_icg u_gate_wl (
    .clk         (clk_wl),
    .enable      (wl_enable),
    .test_enable (1'b0),
    .gclk        (wl_gated)
  );

  bbrx_icg u_gate_cl (
    .clk         (clk_cl),
    .enable      (cl_enable),
    .test_enable (1'b0),
    .gclk        (cl_gated)
  );

  bbrx_icg u_gate_scan (
    .clk         (scan_clk),
    .enable      (test_mode),
    .test_enable (1'b0),
    .gclk        (scan_gated)
  );

  bbrx_clkor u_merge (
    .clk_a   (wl_gated),
    .clk_b   (cl_gated),
    .clk_c   (scan_gated),
    .clk_out (clk_core)
  );

  // OUTPUTS
  // Each half of core_quiet comes from its own branch domain. The half of a
  // shut branch stays high and steady while the other branch runs, so only
  // the running branch's half moves against clk_core.
  assign core_quiet = wl_quiet & cl_quiet & ~test_mode;
  assign sel_applied = applied;

  // Busy also covers a kept request that will start a switch, so CLKSTAT
  // never shows a free switch for the one cycle between two switches.
  assign sel_busy = ~idle | (kept_valid & (kept_value != applied));

  // PHASE CHECK
  // Phases are measured on the 1 ps grid, where half of the 909 ps clk_wl
  // period comes out as 454 or 455 ps, so the bound is 454 ps.
  localparam longint MIN_PHASE_PS = 454;

  // The first edge has no earlier one to measure from, which $past shows as
  // time zero, so it is skipped. While both branches are held in reset, as at
  // power-on, the gates may still pass what they powered up with until their
  // own clocks reset them, and the core is in reset, so phases are not judged.
  phase_check: assert property (
    @(edge clk_core) disable iff (!rst_wl_n && !rst_cl_n)
    (!$isunknown({clk_core, $past(clk_core)}) && ($past($time) > 0)) |-> ($time - $past($time) >= MIN_PHASE_PS)
  ) else $error("clk_core phase shorter than 454.5 ps");

endmodule
