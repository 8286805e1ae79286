// Clock roots, core clock switch and core reset release for every domain.
module bbrx_clkctl (
  input  logic clk_wl,
  input  logic clk_cl,
  input  logic clk_smp,
  input  logic hclk,
  input  logic scan_clk,
  input  logic test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic scan_en,                     // no scanned flop here
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic core_rst_n,
  input  logic hresetn,
  input  logic sel_write,
  input  logic sel_request,
  output logic clk_core,
  output logic clk_smp_root,
  output logic hclk_root,
  output logic rst_core_n,
  output logic core_quiet,
  output logic sel_applied,
  output logic sel_busy
);

  logic rst_wl_n;
  logic rst_cl_n;
  logic core_run_hclk;
  logic branch_run;                         // branches may leave reset

  // TEST MUXES
  bbrx_clkmux u_smp_mux (
    .clk_func  (clk_smp),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_smp_root)
  );

  bbrx_clkmux u_hclk_mux (
    .clk_func  (hclk),
    .clk_test  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (hclk_root)
  );

  // CORE RESET RELEASE
  bbrx_reset_sync u_reset_hclk (
    .clk       (hclk_root),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_run_hclk)
  );

  // The switch may set its applied select at any hclk edge while core_run_hclk is low, so the
  // branches leave reset only an hclk cycle after it rises, once their select synchronizers
  // show the new value.
  always_ff @(posedge hclk_root or negedge core_rst_n) begin
    if (!core_rst_n) begin
      branch_run <= 1'b0;
    end else begin
      branch_run <= core_run_hclk;
    end
  end

  bbrx_reset_sync u_reset_wl (
    .clk       (clk_wl),
    .rst_in_n  (branch_run),
    .rst_out_n (rst_wl_n)
  );

  bbrx_reset_sync u_reset_cl (
    .clk       (clk_cl),
    .rst_in_n  (branch_run),
    .rst_out_n (rst_cl_n)
  );

  // Released by clk_core edges, which return once the applied branch is on.
  bbrx_reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_in_n  (core_rst_n),
    .rst_out_n (rst_core_n)
  );

  // SWITCH
  bbrx_clkswitch u_switch (
    .clk_wl        (clk_wl),
    .clk_cl        (clk_cl),
    .scan_clk      (scan_clk),
    .hclk          (hclk_root),
    .test_mode     (test_mode),
    .rst_wl_n      (rst_wl_n),
    .rst_cl_n      (rst_cl_n),
    .core_run_hclk (core_run_hclk),
    .hresetn       (hresetn),
    .sel_write     (sel_write),
    .sel_request   (sel_request),
    .clk_core      (clk_core),
    .core_quiet    (core_quiet),
    .sel_applied   (sel_applied),
    .sel_busy      (sel_busy)
  );

endmodule
