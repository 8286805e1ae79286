// Dwell accumulators of one correlator.
module bbrx_mf_dwell
  import bbrx_pkg::*;
#(
  parameter int SUM_W = 16,
  parameter int DWELL_W = 18,
  parameter int NEED_W = 7                  // low bits of the interval index
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       clear,         // line restart
  input  logic [1:0]                 segments,
  input  logic [31:0]                threshold,

  // PASS AT ISSUE
  input  logic                       issue_valid,
  input  logic [5:0]                 issue_phase,
  input  logic                       issue_last,
  input  logic [NEED_W-1:0]          issue_index,

  // ADDER TREE
  output logic signed [DWELL_W-1:0]  base_i,
  output logic signed [DWELL_W-1:0]  base_q,
  input  logic signed [SUM_W-1:0]    pass_i,
  input  logic signed [SUM_W-1:0]    pass_q,
  input  logic signed [DWELL_W-1:0]  dwell_i,
  input  logic signed [DWELL_W-1:0]  dwell_q,

  // PASS RESULT
  input  logic                       result_valid,
  input  logic [5:0]                 result_phase,
  input  logic [NEED_W-1:0]          result_index,
  input  logic [31:0]                result_mag,
  output logic                       dwell_valid
);

  logic [DWELLS-1:0]         busy;
  logic [DWELLS-1:0]         second;                // first segment added
  logic [NEED_W-1:0]         need [DWELLS];         // interval of the next segment, low bits
  logic signed [DWELL_W-1:0] acc_i [DWELLS];
  logic signed [DWELL_W-1:0] acc_q [DWELLS];
  logic [DWELLS-1:0]         due;
  logic [DWELLS-1:0]         add_next;
  logic [DWELLS-1:0]         drop_next;
  logic                      finish_next;
  logic                      at_first;
  logic                      at_second;
  logic                      before_first;
  logic                      before_second;
  logic                      three;
  logic [DWELLS-1:0]         add_b;
  logic [DWELLS-1:0]         add_c;
  logic [DWELLS-1:0]         add_d;
  logic [DWELLS-1:0]         add_e;
  logic [DWELLS-1:0]         drop_b;
  logic [DWELLS-1:0]         drop_c;
  logic [DWELLS-1:0]         drop_d;
  logic [DWELLS-1:0]         drop_e;
  logic                      finish_b;
  logic                      finish_c;
  logic                      finish_d;
  logic                      finish_e;
  logic signed [SUM_W-1:0]   start_i_d;
  logic signed [SUM_W-1:0]   start_q_d;
  logic signed [SUM_W-1:0]   start_i_e;
  logic signed [SUM_W-1:0]   start_q_e;
  logic                      start_hit;
  logic [DWELLS-1:0]         lowest_free;
  logic [DWELLS-1:0]         start;
  logic [DWELLS-1:0]         segment_write;
  logic [NEED_W-1:0]         next_need;

  // SEGMENT DECISION AT ISSUE
  // Pass TAPS * m of interval need[j] adds segment m to accumulator j. If the
  // interval ends before that pass, the accumulator is dropped. The state is
  // updated four cycles later, which cannot hide a change that matters here,
  // because an accumulator acts at most once in 4 * TAPS intervals. For the
  // same reason the low NEED_W bits of the index identify the interval, since
  // the interval that an accumulator needs always resolves it.
  assign at_first = 7'(issue_phase) == 7'(TAPS);
  assign at_second = 7'(issue_phase) == 7'(2 * TAPS);
  assign before_first = 7'(issue_phase) < 7'(TAPS);
  assign before_second = 7'(issue_phase) < 7'(2 * TAPS);
  assign three = segments == 2'd3;

  always_comb begin
    for (int j = 0; j < DWELLS; j++) begin
      due[j] = issue_valid & busy[j] & (need[j] == issue_index);
      add_next[j] = due[j] & (second[j] ? at_second : at_first);
      drop_next[j] = due[j] & issue_last & (second[j] ? before_second : before_first);
    end
  end

  assign finish_next = |(add_next & (three ? second : {DWELLS{1'b1}}));

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      add_b <= '0;
      add_c <= '0;
      add_d <= '0;
      add_e <= '0;
      drop_b <= '0;
      drop_c <= '0;
      drop_d <= '0;
      drop_e <= '0;
      finish_b <= 1'b0;
      finish_c <= 1'b0;
      finish_d <= 1'b0;
      finish_e <= 1'b0;
    end else begin
      add_b <= add_next;
      add_c <= add_b;
      add_d <= add_c;
      add_e <= add_d;
      drop_b <= drop_next;
      drop_c <= drop_b;
      drop_d <= drop_c;
      drop_e <= drop_d;
      finish_b <= finish_next;
      finish_c <= finish_b;
      finish_d <= finish_c;
      finish_e <= finish_d;
    end
  end

  assign dwell_valid = finish_e;

  // ACCUMULATOR READ
  always_comb begin
    base_i = '0;
    base_q = '0;
    for (int j = 0; j < DWELLS; j++) begin
      base_i = base_i | (acc_i[j] & {DWELL_W{add_b[j]}});
      base_q = base_q | (acc_q[j] & {DWELL_W{add_b[j]}});
    end
  end

  // START AT PASS 0
  // The start needs the magnitude of pass 0, so it is taken at the result
  // stage, in pass order with the segment and drop updates.
  assign start_hit = result_valid & (result_phase == 6'd0) & segments[1] & (result_mag >= threshold);
  assign lowest_free = ~busy & (busy + 1'b1);
  assign start = lowest_free & {DWELLS{start_hit}};
  assign segment_write = add_e & ~{DWELLS{finish_e}};
  assign next_need = result_index + NEED_W'(LINE);

  always_ff @(posedge clk) begin
    start_i_d <= pass_i;
    start_q_d <= pass_q;
    start_i_e <= start_i_d;
    start_q_e <= start_q_d;
  end

  // ACCUMULATOR STATE
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      busy <= '0;
    end else begin
      busy <= (busy & ~(add_e & {DWELLS{finish_e}}) & ~drop_e) | start;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < DWELLS; j++) begin
      if (start[j] || segment_write[j]) begin
        need[j] <= next_need;
        second[j] <= ~start[j];
      end
    end
  end

  // ACCUMULATOR DATA
  // Each accumulator has its own clock gate. A segment sum is written two
  // cycles after its decision, and a start at the result stage.
  for (genvar j = 0; j < DWELLS; j++) begin : g_acc
    logic                      acc_clk;
    logic signed [DWELL_W-1:0] value_i;
    logic signed [DWELL_W-1:0] value_q;

    bbrx_icg u_acc_gate (
      .clk         (clk),
      .enable      (start[j] | (add_c[j] & ~finish_c)),
      .test_enable (scan_en),
      .gclk        (acc_clk)
    );

    always_ff @(posedge acc_clk) begin
      if (start[j]) begin
        value_i <= DWELL_W'(start_i_e);
        value_q <= DWELL_W'(start_q_e);
      end else begin
        value_i <= dwell_i;
        value_q <= dwell_q;
      end
    end

    assign acc_i[j] = value_i;
    assign acc_q[j] = value_q;
  end

endmodule
