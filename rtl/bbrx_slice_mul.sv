// Signed 8x8 multiplier in two stages: radix-4 recoding, then the partial-product sum.
module bbrx_slice_mul (
  input  logic        clk,
  input  logic        negate,
  input  logic [7:0]  multiplicand,
  input  logic [7:0]  multiplier,
  output logic [15:0] product               // valid in the cycle after the operands
);

  // FIRST STAGE
  // The multiplier becomes four digits from -2 to 2. A negated product flips
  // the sign of every digit, which costs nothing here and keeps -128 x -128
  // in range.
  logic [8:0] multiplier_pairs;
  logic [3:0] digit_one;
  logic [3:0] digit_two;
  logic [3:0] digit_negative;
  logic [7:0] multiplicand_q;
  logic [3:0] digit_one_q;
  logic [3:0] digit_two_q;
  logic [3:0] digit_negative_q;

  assign multiplier_pairs = {multiplier, 1'b0};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      digit_one[i] = multiplier_pairs[2 * i] ^ multiplier_pairs[2 * i + 1];
      digit_two[i] = (multiplier_pairs[2 * i +: 3] == 3'b100) | (multiplier_pairs[2 * i +: 3] == 3'b011);
      digit_negative[i] = multiplier_pairs[2 * i + 2] ^ negate;
    end
  end

  always_ff @(posedge clk) begin
    multiplicand_q <= multiplicand;
    digit_one_q <= digit_one;
    digit_two_q <= digit_two;
    digit_negative_q <= digit_negative;
  end

  // SECOND STAGE
  // A negative row is inverted here and its +1 joins the sum as a bit at the
  // row's weight. A zero digit with the negative flag still sums to zero.
  logic [8:0]  magnitude [4];
  logic [8:0]  row [4];
  logic [15:0] term [4];
  logic [15:0] row_carries;

  always_comb begin
    row_carries = 16'b0;
    for (int i = 0; i < 4; i++) begin
      if (digit_one_q[i]) begin
        magnitude[i] = {multiplicand_q[7], multiplicand_q};
      end else if (digit_two_q[i]) begin
        magnitude[i] = {multiplicand_q, 1'b0};
      end else begin
        magnitude[i] = 9'b0;
      end
      row[i] = magnitude[i] ^ {9{digit_negative_q[i]}};
      term[i] = {{7{row[i][8]}}, row[i]} << (2 * i);
      row_carries[2 * i] = digit_negative_q[i];
    end
  end

  assign product = term[0] + term[1] + term[2] + term[3] + row_carries;

endmodule
