// Four-state reset check: every control output is known once the resets have acted.
`timescale 1ns/1ps
module bbrx_reset_tb;

  logic        clk_wl = 1'b0;
  logic        clk_cl = 1'b0;
  logic        clk_smp = 1'b0;
  logic        hclk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        smp_rst_n = 1'b0;
  logic        hresetn = 1'b0;

  logic        op_ready;
  logic        sym_valid;
  logic [31:0] sym_data;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic [15:0] scan_out;

  int          errors = 0;

  always #0.4545 clk_wl = ~clk_wl;
  always #0.651 clk_cl = ~clk_cl;
  always #11.3635 clk_smp = ~clk_smp;
  always #2.0 hclk = ~hclk;
  always #5.0 scan_clk = ~scan_clk;

  bbrx dut (
    .clk_wl     (clk_wl),
    .clk_cl     (clk_cl),
    .core_rst_n (core_rst_n),
    .clk_smp    (clk_smp),
    .smp_rst_n  (smp_rst_n),
    .smp_valid  (1'b0),
    .smp_a_i    (10'd0),
    .smp_a_q    (10'd0),
    .smp_b_i    (10'd0),
    .smp_b_q    (10'd0),
    .op_valid   (1'b0),
    .op_data    (64'd0),
    .op_ready   (op_ready),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (1'b0),
    .haddr      (12'd0),
    .htrans     (2'd0),
    .hwrite     (1'b0),
    .hsize      (3'd2),
    .hwdata     (32'd0),
    .hready     (1'b1),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .sym_valid  (sym_valid),
    .sym_data   (sym_data),
    .sym_ready  (1'b1),
    .scan_clk   (scan_clk),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  // CONTROL OUTPUTS
  task automatic check_known(input string when);
    if ($isunknown(op_ready)) begin
      $display("RESET FAIL %s: op_ready is %b", when, op_ready);
      errors++;
    end
    if ($isunknown(sym_valid)) begin
      $display("RESET FAIL %s: sym_valid is %b", when, sym_valid);
      errors++;
    end
    if ($isunknown(hreadyout)) begin
      $display("RESET FAIL %s: hreadyout is %b", when, hreadyout);
      errors++;
    end
    if ($isunknown(hresp)) begin
      $display("RESET FAIL %s: hresp is %b", when, hresp);
      errors++;
    end
  endtask

  // The resets overlap for 100 ns, as at power-on, so every domain sees at
  // least 25 of its own edges with its reset asserted.
  initial begin
    #100.0;
    hresetn = 1'b1;
    smp_rst_n = 1'b1;
    core_rst_n = 1'b1;
    #5.0;
    check_known("5 ns after release");
    repeat (200) begin
      #3.7;
      check_known("after release");
    end
    if (errors == 0) begin
      $display("RESET PASS: op_ready=%b sym_valid=%b hreadyout=%b hresp=%b", op_ready, sym_valid, hreadyout, hresp);
    end else begin
      $error("RESET FAIL: %0d unknown control outputs", errors);
    end
    $finish;
  end

endmodule
