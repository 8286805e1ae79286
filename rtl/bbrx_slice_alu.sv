// Sixteen-bit slice ALU: add, subtract, logic, signed maximum and minimum, move.
module bbrx_slice_alu
  import bbrx_pkg::*;
(
  input  logic [2:0]  func,
  input  logic [15:0] operand_a,
  input  logic [15:0] operand_b,
  output logic [15:0] result
);

  logic        subtract;
  logic [15:0] addend;
  logic [15:0] sum;
  logic        a_less;

  // SHARED ADDER
  // Subtract, maximum and minimum all use a - b, so only func 0 adds.
  assign subtract = (func != ALU_ADD);
  assign addend = subtract ? ~operand_b : operand_b;
  assign sum = operand_a + addend + {15'b0, subtract};

  // SIGNED COMPARE FROM THE DIFFERENCE
  assign a_less = (operand_a[15] & ~operand_b[15]) | (~(operand_a[15] ^ operand_b[15]) & sum[15]);

  // RESULT
  always_comb begin
    case (func)
      ALU_ADD: result = sum;
      ALU_SUB: result = sum;
      ALU_AND: result = operand_a & operand_b;
      ALU_OR: result = operand_a | operand_b;
      ALU_XOR: result = operand_a ^ operand_b;
      ALU_MAX: result = a_less ? operand_b : operand_a;
      ALU_MIN: result = a_less ? operand_a : operand_b;
      default: result = operand_a;
    endcase
  end

endmodule
