// Test multiplexer at a clock root, passing scan_clk in test mode.
module bbrx_clkmux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic func_select;

  assign func_select = ~test_mode;

  AO22x2_ASAP7_75t_R u_cell (
    .A1 (clk_func),
    .A2 (func_select),
    .B1 (clk_test),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
