// Simulation model of the kit's three-input OR.
module OR3x4_ASAP7_75t_R (
  output logic Y,
  input  logic A,
  input  logic B,
  input  logic C
);

  assign Y = A | B | C;

endmodule
