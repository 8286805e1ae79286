// One correlator: code window, tap terms and the two-stage adder trees.
module bbrx_mf_corr
  import bbrx_pkg::*;
#(
  parameter int SUM_W = 16,
  parameter int DWELL_W = 18
) (
  input  logic                       clk,
  input  logic [2*CODE_CHIPS-1:0]    code,
  input  logic [TAPS-1:0]            antenna,       // one copy per tap
  input  logic                       window_load,   // the next pass is pass 0
  input  logic [42*TAPS-1:0]         taps,
  input  logic signed [DWELL_W-1:0]  base_i,        // accumulator added in this pass
  input  logic signed [DWELL_W-1:0]  base_q,
  output logic signed [SUM_W-1:0]    pass_i,
  output logic signed [SUM_W-1:0]    pass_q,
  output logic signed [DWELL_W-1:0]  dwell_i,
  output logic signed [DWELL_W-1:0]  dwell_q
);

  localparam int GROUP_TAPS = 8;
  localparam int GROUPS = (TAPS + GROUP_TAPS - 1) / GROUP_TAPS;
  localparam int GROUP_W = $clog2(GROUP_TAPS * 1024 + 1) + 1;

  // FULL ADDER ROWS
  function automatic logic [2*GROUP_W-1:0] add3(logic [GROUP_W-1:0] a, logic [GROUP_W-1:0] b, logic [GROUP_W-1:0] c);
    logic [GROUP_W-1:0] carry;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, a ^ b ^ c};
  endfunction

  function automatic logic [2*GROUP_W-1:0] reduce4(logic [GROUP_W-1:0] a, logic [GROUP_W-1:0] b, logic [2*GROUP_W-1:0] cd);
    logic [2*GROUP_W-1:0] first;
    first = add3(a, b, cd[GROUP_W-1:0]);
    return add3(first[GROUP_W-1:0], first[2*GROUP_W-1:GROUP_W], cd[2*GROUP_W-1:GROUP_W]);
  endfunction

  logic [2*CODE_CHIPS-1:0]   window;
  logic signed [GROUP_W-1:0] term_i [TAPS];
  logic signed [GROUP_W-1:0] term_q [TAPS];
  logic [TAPS-1:0]           flip_i;
  logic [TAPS-1:0]           flip_q;
  logic [GROUP_W-1:0]        sum_i_next [GROUPS];
  logic [GROUP_W-1:0]        sum_q_next [GROUPS];
  logic [GROUP_W-1:0]        carry_i_next [GROUPS];
  logic [GROUP_W-1:0]        carry_q_next [GROUPS];
  logic [GROUP_W-1:0]        sum_i [GROUPS];
  logic [GROUP_W-1:0]        sum_q [GROUPS];
  logic [GROUP_W-1:0]        carry_i [GROUPS];
  logic [GROUP_W-1:0]        carry_q [GROUPS];
  logic signed [GROUP_W-1:0] group_i [GROUPS];
  logic signed [GROUP_W-1:0] group_q [GROUPS];
  logic signed [SUM_W-1:0]   total_i;
  logic signed [SUM_W-1:0]   total_q;
  logic signed [DWELL_W-1:0] extended_i;
  logic signed [DWELL_W-1:0] extended_q;

  // CODE WINDOW
  // Pass p reads chips p to p + TAPS - 1 from window positions 0 to TAPS - 1,
  // so the window is loaded with the code ahead of pass 0 and moves one chip
  // per pass.
  always_ff @(posedge clk) begin
    if (window_load) begin
      window <= code;
    end else begin
      window <= {2'b00, window[2*CODE_CHIPS-1:2]};
    end
  end

  // TAP TERMS
  // With s = i + q and d = q - i, the product with the conjugate chip is
  // (s, d), (d, -s), (-d, s) or (-s, -d) for chips 0 to 3. A negation is an
  // inversion here, and its +1 is added as a flip bit in the tree.
  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    logic signed [10:0] tap_sum;
    logic signed [10:0] tap_diff;
    logic [1:0]         chip;
    logic               swap;

    assign tap_sum = antenna[k] ? taps[42*k+21 +: 11] : taps[42*k +: 11];
    assign tap_diff = antenna[k] ? {taps[42*k+32 +: 10], taps[42*k+21]} : {taps[42*k+11 +: 10], taps[42*k]};
    assign chip = window[2*k +: 2];
    assign swap = chip[0] ^ chip[1];
    assign flip_i[k] = chip[1];
    assign flip_q[k] = chip[0];
    assign term_i[k] = GROUP_W'(swap ? tap_diff : tap_sum) ^ {GROUP_W{chip[1]}};
    assign term_q[k] = GROUP_W'(swap ? tap_sum : tap_diff) ^ {GROUP_W{chip[0]}};
  end

  // FIRST TREE STAGE
  // Each group of eight taps is reduced by four levels of full adders to a
  // sum row and a carry row, which are registered as they are. The flip bits
  // of a group enter as a ninth row (their count).
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [GROUP_W-1:0] row_i [GROUP_TAPS+1];
    logic [GROUP_W-1:0] row_q [GROUP_TAPS+1];
    logic [GROUP_W-1:0] first_i [6];
    logic [GROUP_W-1:0] first_q [6];
    logic [GROUP_W-1:0] second_i [2];
    logic [GROUP_W-1:0] second_q [2];

    always_comb begin
      row_i[GROUP_TAPS] = '0;
      row_q[GROUP_TAPS] = '0;
      for (int n = 0; n < GROUP_TAPS; n++) begin
        if (g * GROUP_TAPS + n < TAPS) begin
          row_i[n] = term_i[g*GROUP_TAPS+n];
          row_q[n] = term_q[g*GROUP_TAPS+n];
          row_i[GROUP_TAPS] = row_i[GROUP_TAPS] + GROUP_W'(flip_i[g*GROUP_TAPS+n]);
          row_q[GROUP_TAPS] = row_q[GROUP_TAPS] + GROUP_W'(flip_q[g*GROUP_TAPS+n]);
        end else begin
          row_i[n] = '0;
          row_q[n] = '0;
        end
      end
    end

    // rows 9 to 6 to 4 to 3 to 2
    assign {first_i[1], first_i[0]} = add3(row_i[0], row_i[1], row_i[2]);
    assign {first_i[3], first_i[2]} = add3(row_i[3], row_i[4], row_i[5]);
    assign {first_i[5], first_i[4]} = add3(row_i[6], row_i[7], row_i[8]);
    assign {second_i[1], second_i[0]} = add3(first_i[0], first_i[1], first_i[2]);
    assign {carry_i_next[g], sum_i_next[g]} = reduce4(second_i[0], second_i[1], add3(first_i[3], first_i[4], first_i[5]));
    assign {first_q[1], first_q[0]} = add3(row_q[0], row_q[1], row_q[2]);
    assign {first_q[3], first_q[2]} = add3(row_q[3], row_q[4], row_q[5]);
    assign {first_q[5], first_q[4]} = add3(row_q[6], row_q[7], row_q[8]);
    assign {second_q[1], second_q[0]} = add3(first_q[0], first_q[1], first_q[2]);
    assign {carry_q_next[g], sum_q_next[g]} = reduce4(second_q[0], second_q[1], add3(first_q[3], first_q[4], first_q[5]));
  end

  always_ff @(posedge clk) begin
    sum_i <= sum_i_next;
    sum_q <= sum_q_next;
    carry_i <= carry_i_next;
    carry_q <= carry_q_next;
  end

  // SECOND TREE STAGE
  // The rows wrap at the group width, so a group is added up and only then
  // sign-extended.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_i[g] = sum_i[g] + carry_i[g];
      group_q[g] = sum_q[g] + carry_q[g];
    end
  end

  always_comb begin
    total_i = '0;
    total_q = '0;
    extended_i = base_i;
    extended_q = base_q;
    for (int g = 0; g < GROUPS; g++) begin
      total_i = total_i + SUM_W'(group_i[g]);
      total_q = total_q + SUM_W'(group_q[g]);
      extended_i = extended_i + DWELL_W'(group_i[g]);
      extended_q = extended_q + DWELL_W'(group_q[g]);
    end
  end

  always_ff @(posedge clk) begin
    pass_i <= total_i;
    pass_q <= total_q;
    dwell_i <= extended_i;
    dwell_q <= extended_q;
  end

endmodule
