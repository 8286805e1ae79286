// One-gate merge of gated clocks that are never high together.
module bbrx_clkor (
  input  logic clk_a,
  input  logic clk_b,
  input  logic clk_c,
  output logic clk_out
);

  OR3x4_ASAP7_75t_R u_cell (
    .A (clk_a),
    .B (clk_b),
    .C (clk_c),
    .Y (clk_out)
  );

endmodule
