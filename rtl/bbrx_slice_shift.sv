// Sixteen-bit barrel shifter: left, arithmetic right, logical right, rotate left.
module bbrx_slice_shift (
  input  logic [1:0]  mode,                 // 0 left, 1 arithmetic right, 2 logical right, 3 rotate left
  input  logic [3:0]  amount,
  input  logic [15:0] operand,
  output logic [15:0] result
);

  logic        right;
  logic [3:0]  left_amount;
  logic [15:0] rotate_by_1;
  logic [15:0] rotate_by_2;
  logic [15:0] rotate_by_4;
  logic [15:0] rotated;
  logic [15:0] low_fill;                    // bits a left shift clears
  logic [15:0] high_fill;                   // bits a right shift clears or fills with the sign
  logic        sign_fill;

  // ONE ROTATOR FOR ALL MODES
  // A right shift by n is a left rotate by 16 - n, then the wrapped bits are masked.
  assign right = (mode == 2'd1) | (mode == 2'd2);
  assign left_amount = right ? (4'd0 - amount) : amount;
  assign rotate_by_1 = left_amount[0] ? {operand[14:0], operand[15]} : operand;
  assign rotate_by_2 = left_amount[1] ? {rotate_by_1[13:0], rotate_by_1[15:14]} : rotate_by_1;
  assign rotate_by_4 = left_amount[2] ? {rotate_by_2[11:0], rotate_by_2[15:12]} : rotate_by_2;
  assign rotated = left_amount[3] ? {rotate_by_4[7:0], rotate_by_4[15:8]} : rotate_by_4;

  // MASKS
  assign low_fill = ~(16'hFFFF << amount);
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      high_fill[i] = low_fill[15 - i];
    end
  end
  assign sign_fill = (mode == 2'd1) & operand[15];

  // RESULT
  always_comb begin
    case (mode)
      2'd0: result = rotated & ~low_fill;
      2'd3: result = rotated;
      default: result = (rotated & ~high_fill) | (high_fill & {16{sign_fill}});
    endcase
  end

endmodule
