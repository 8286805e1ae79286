// Vector slice: four input registers, two accumulators, ALU, shifter and multiplier.
module bbrx_slice
  import bbrx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        issue_valid,
  input  logic [5:0]  issue_opcode,
  input  logic [2:0]  issue_func,
  input  logic [1:0]  issue_dest,
  input  logic [1:0]  issue_srca,
  input  logic [1:0]  issue_srcb,
  input  logic        issue_acc,
  input  logic [19:0] issue_imm,
  input  logic        issue_lane,
  input  logic        load_valid,
  input  logic [1:0]  load_dest,
  input  logic        load_lane,
  input  logic [15:0] load_data,
  input  logic        xchg_valid,
  input  logic [1:0]  xchg_dest,
  input  logic        xchg_lane,
  input  logic [15:0] xchg_data,
  output logic [15:0] read_data
);

  // STATE
  logic [15:0] input_reg [4];
  logic [23:0] accumulator [2];

  // DECODE
  logic issue_here;
  logic is_alu;
  logic is_alui;
  logic is_shift;
  logic is_mac;
  logic is_mul;
  logic is_accrd;
  logic is_accclr;
  logic is_multiply;
  logic e1_write;

  assign issue_here = issue_valid & issue_lane;
  assign is_alu = (issue_opcode == OP_ALU);
  assign is_alui = (issue_opcode == OP_ALUI);
  assign is_shift = (issue_opcode == OP_SHIFT);
  assign is_mac = (issue_opcode == OP_MAC);
  assign is_mul = (issue_opcode == OP_MUL);
  assign is_accrd = (issue_opcode == OP_ACCRD);
  assign is_accclr = (issue_opcode == OP_ACCCLR);
  assign is_multiply = is_mac | is_mul | is_accclr;
  assign e1_write = issue_here & (is_alu | is_alui | is_shift);

  // CLOCK GATE
  // Every flop below runs on the gated clock. The enable covers each stage
  // that still has to write, and the whole reset so that the valid bits clear.
  logic gclk;
  logic clock_enable;
  logic mac_e2_valid;
  logic mac_e3_valid;
  logic accrd_e2_valid;
  logic load_write;
  logic xchg_write;

  assign load_write = load_valid & load_lane;
  assign xchg_write = xchg_valid & xchg_lane;
  assign clock_enable = ~rst_n
                      | e1_write
                      | (issue_here & (is_multiply | is_accrd))
                      | mac_e2_valid
                      | mac_e3_valid
                      | accrd_e2_valid
                      | load_write
                      | xchg_write;

  bbrx_icg u_icg (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // READ PORTS
  logic [15:0] operand_a;
  logic [15:0] operand_b;

  assign operand_a = input_reg[issue_srca];
  assign operand_b = input_reg[issue_srcb];
  assign read_data = operand_a;

  // ALU AND SHIFTER
  logic [15:0] alu_b;
  logic [15:0] alu_result;
  logic [3:0]  shift_amount;
  logic [15:0] shift_result;
  logic [15:0] e1_result;

  assign alu_b = is_alui ? issue_imm[15:0] : operand_b;

  bbrx_slice_alu u_alu (
    .func      (issue_func),
    .operand_a (operand_a),
    .operand_b (alu_b),
    .result    (alu_result)
  );

  assign shift_amount = issue_func[2] ? operand_b[3:0] : issue_imm[3:0];

  bbrx_slice_shift u_shift (
    .mode    (issue_func[1:0]),
    .amount  (shift_amount),
    .operand (operand_a),
    .result  (shift_result)
  );

  // ALUI move loads the immediate, not operand a.
  always_comb begin
    if (is_shift) begin
      e1_result = shift_result;
    end else if (is_alui && (issue_func == ALU_MOVE)) begin
      e1_result = issue_imm[15:0];
    end else begin
      e1_result = alu_result;
    end
  end

  // MULTIPLIER, E1 AND E2
  // ACCCLR runs through as a product of zero.
  logic [7:0]  multiplicand;
  logic [7:0]  multiplier;
  logic        negate;
  logic [15:0] product;

  assign multiplicand = issue_func[1] ? operand_a[15:8] : operand_a[7:0];
  assign multiplier = is_accclr ? 8'b0 : (issue_func[2] ? operand_b[15:8] : operand_b[7:0]);
  assign negate = issue_func[0] & ~is_accclr;

  bbrx_slice_mul u_mul (
    .clk          (gclk),
    .negate       (negate),
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .product      (product)
  );

  logic mac_e2_acc;
  logic mac_e2_keep;                        // MAC adds to the accumulator, MUL and ACCCLR replace it

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      mac_e2_valid <= 1'b0;
    end else begin
      mac_e2_valid <= issue_here & is_multiply;
    end
  end

  always_ff @(posedge gclk) begin
    mac_e2_acc <= issue_acc;
    mac_e2_keep <= is_mac;
  end

  // PRODUCT REGISTER, E2
  logic        mac_e3_acc;
  logic        mac_e3_keep;
  logic [15:0] mac_e3_product;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      mac_e3_valid <= 1'b0;
    end else begin
      mac_e3_valid <= mac_e2_valid;
    end
  end

  always_ff @(posedge gclk) begin
    mac_e3_acc <= mac_e2_acc;
    mac_e3_keep <= mac_e2_keep;
    mac_e3_product <= product;
  end

  // ACCUMULATE, E3
  logic [23:0] accumulate_base;
  logic [23:0] accumulate_sum;

  assign accumulate_base = mac_e3_keep ? accumulator[mac_e3_acc] : 24'b0;
  assign accumulate_sum = accumulate_base + {{8{mac_e3_product[15]}}, mac_e3_product};

  always_ff @(posedge gclk) begin
    for (int i = 0; i < 2; i++) begin
      if (mac_e3_valid && (mac_e3_acc == i[0])) begin
        accumulator[i] <= accumulate_sum;
      end
    end
  end

  // ACCUMULATOR READ, E1
  logic signed [23:0] accrd_value;
  logic [4:0]         accrd_amount;
  logic signed [23:0] accrd_shifted;
  logic               accrd_in_range;
  logic [15:0]        accrd_saturated;
  logic [15:0]        accrd_result;
  logic [1:0]         accrd_e2_dest;

  assign accrd_value = accumulator[issue_acc];
  assign accrd_amount = (issue_imm[4:0] > 5'd23) ? 5'd23 : issue_imm[4:0];
  assign accrd_shifted = accrd_value >>> accrd_amount;
  assign accrd_in_range = (accrd_shifted[23:15] == {9{accrd_shifted[15]}});
  assign accrd_saturated = accrd_in_range ? accrd_shifted[15:0] : {accrd_shifted[23], {15{~accrd_shifted[23]}}};

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      accrd_e2_valid <= 1'b0;
    end else begin
      accrd_e2_valid <= issue_here & is_accrd;
    end
  end

  always_ff @(posedge gclk) begin
    accrd_result <= accrd_saturated;
    accrd_e2_dest <= issue_dest;
  end

  // REGISTER WRITES
  // The issue stage keeps the three write sources on different registers, so
  // their order below is arbitrary.
  logic        late_write;
  logic [1:0]  late_dest;
  logic [15:0] late_data;

  assign late_write = accrd_e2_valid | xchg_write;
  assign late_dest = accrd_e2_valid ? accrd_e2_dest : xchg_dest;
  assign late_data = accrd_e2_valid ? accrd_result : xchg_data;

  always_ff @(posedge gclk) begin
    for (int r = 0; r < 4; r++) begin
      if (load_write && (load_dest == r[1:0])) begin
        input_reg[r] <= load_data;
      end else if (late_write && (late_dest == r[1:0])) begin
        input_reg[r] <= late_data;
      end else if (e1_write && (issue_dest == r[1:0])) begin
        input_reg[r] <= e1_result;
      end
    end
  end

  // WRITE ORDER CHECKS
  // Nothing is judged at time zero, where the state is still the power-up one
  // and no reset can have reached the slice yet.
  assert property (@(posedge clk) disable iff (!rst_n || $time == 0) !(load_write && late_write && (load_dest == late_dest)));
  assert property (@(posedge clk) disable iff (!rst_n || $time == 0) !(load_write && e1_write && (load_dest == issue_dest)));
  assert property (@(posedge clk) disable iff (!rst_n || $time == 0) !(late_write && e1_write && (late_dest == issue_dest)));
  assert property (@(posedge clk) disable iff (!rst_n || $time == 0) !(accrd_e2_valid && xchg_write));

endmodule
