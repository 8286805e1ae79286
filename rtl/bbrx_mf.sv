// Matched-filter bank: delay line, two correlators, dwell accumulators and magnitudes.
module bbrx_mf
  import bbrx_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // CONFIGURATION
  input  logic                    cfg_load,
  input  logic [5:0]              cfg_pass_count,
  input  logic [1:0]              cfg_antenna,
  input  logic [1:0]              cfg_dwell_segments,
  input  logic [2*CODE_CHIPS-1:0] cfg_code0,
  input  logic [2*CODE_CHIPS-1:0] cfg_code1,
  input  logic [31:0]             cfg_thr1,

  // SAMPLE FIFO
  input  logic [6:0]              sample_waiting,
  output logic                    sample_pop,
  input  logic [39:0]             sample_data,
  input  logic                    sample_data_valid,
  input  logic                    sample_restart,

  // RESULTS
  output logic [1:0]              res_valid,
  output logic [63:0]             res_mag,
  output logic [11:0]             res_phase,
  output logic [1:0]              dwell_valid,
  output logic [63:0]             dwell_mag,
  output logic [15:0]             res_index,
  output logic                    res_last,
  output logic                    mf_ready,

  // LINE TO THE STORE UNIT
  output logic                    line_valid,
  output logic [39:0]             line_sample,
  output logic [15:0]             line_index,

  // STATUS
  output logic [31:0]             stat_passes,
  output logic [31:0]             stat_cuts
);

  localparam int SUM_W = $clog2(TAPS * 1024 + 1) + 1;
  localparam int DWELL_W = $clog2(3 * TAPS * 1024 + 1) + 1;
  localparam int NEED_W = $clog2(LINE + 1);

  // CONFIGURATION COPY
  // The antenna select is held once per tap, so that no single register
  // drives the 22 selects of every tap in front of the adder tree.
  logic                    cfg_clk;
  logic [5:0]              pass_last;
  logic [TAPS-1:0]         antenna [2];          // one copy per tap
  logic [1:0]              segments;
  logic [31:0]             threshold;
  logic [2*CODE_CHIPS-1:0] code [2];

  bbrx_icg u_cfg_gate (
    .clk         (clk),
    .enable      (cfg_load | ~rst_n),
    .test_enable (scan_en),
    .gclk        (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      pass_last <= 6'd24;
      antenna[0] <= '0;
      antenna[1] <= '1;
      segments <= 2'd1;
      threshold <= 32'hFFFF_FFFF;
    end else begin
      if (cfg_pass_count == 6'd0) begin
        pass_last <= 6'd0;
      end else if (cfg_pass_count > 6'(MAX_PASSES)) begin
        pass_last <= 6'(MAX_PASSES - 1);
      end else begin
        pass_last <= cfg_pass_count - 6'd1;
      end
      antenna[0] <= {TAPS{cfg_antenna[0]}};
      antenna[1] <= {TAPS{cfg_antenna[1]}};
      segments <= cfg_dwell_segments;
      threshold <= cfg_thr1;
    end
  end

  always_ff @(posedge cfg_clk) begin
    code[0] <= cfg_code0;
    code[1] <= cfg_code1;
  end

  // SEQUENCER
  logic        shift;
  logic [39:0] held_sample;
  logic        issue_valid;
  logic [5:0]  issue_phase;
  logic        issue_last;
  logic [15:0] issue_index;

  bbrx_mf_seq u_seq (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .pass_last         (pass_last),
    .sample_waiting    (sample_waiting),
    .sample_pop        (sample_pop),
    .sample_data       (sample_data),
    .sample_data_valid (sample_data_valid),
    .sample_restart    (sample_restart),
    .shift             (shift),
    .held_sample       (held_sample),
    .mf_ready          (mf_ready),
    .line_valid        (line_valid),
    .line_index        (line_index),
    .issue_valid       (issue_valid),
    .issue_phase       (issue_phase),
    .issue_last        (issue_last),
    .issue_index       (issue_index),
    .stat_passes       (stat_passes),
    .stat_cuts         (stat_cuts)
  );

  assign line_sample = held_sample;

  // DELAY LINE
  logic [42*TAPS-1:0] taps;

  bbrx_mf_line u_line (
    .clk     (clk),
    .scan_en (scan_en),
    .shift   (shift),
    .sample  (held_sample),
    .taps    (taps)
  );

  // PASS TAGS
  // Tags are named by the cycle after issue in which they hold (b to e). The
  // e stage drives the result ports.
  logic        valid_b;
  logic        valid_c;
  logic        valid_d;
  logic        valid_e;
  logic        last_b;
  logic        last_c;
  logic        last_d;
  logic        last_e;
  logic [5:0]  phase_b;
  logic [5:0]  phase_c;
  logic [5:0]  phase_d;
  logic [5:0]  phase_e;
  logic [15:0] index_b;
  logic [15:0] index_c;
  logic [15:0] index_d;
  logic [15:0] index_e;

  always_ff @(posedge clk) begin
    if (!rst_n || sample_restart) begin
      valid_b <= 1'b0;
      valid_c <= 1'b0;
      valid_d <= 1'b0;
      valid_e <= 1'b0;
      last_b <= 1'b0;
      last_c <= 1'b0;
      last_d <= 1'b0;
      last_e <= 1'b0;
    end else begin
      valid_b <= issue_valid;
      valid_c <= valid_b;
      valid_d <= valid_c;
      valid_e <= valid_d;
      last_b <= issue_valid & issue_last;
      last_c <= last_b;
      last_d <= last_c;
      last_e <= last_d;
    end
  end

  always_ff @(posedge clk) begin
    phase_b <= issue_phase;
    phase_c <= phase_b;
    phase_d <= phase_c;
    phase_e <= phase_d;
    index_b <= issue_index;
    index_c <= index_b;
    index_d <= index_c;
    index_e <= index_d;
  end

  assign res_valid = {2{valid_e}};
  assign res_phase = {2{phase_e}};
  assign res_index = index_e;
  assign res_last = last_e;

  // CORRELATORS
  for (genvar c = 0; c < 2; c++) begin : g_corr
    logic signed [DWELL_W-1:0] base_i;
    logic signed [DWELL_W-1:0] base_q;
    logic signed [SUM_W-1:0]   pass_i;
    logic signed [SUM_W-1:0]   pass_q;
    logic signed [DWELL_W-1:0] dwell_i;
    logic signed [DWELL_W-1:0] dwell_q;

    bbrx_mf_corr #(
      .SUM_W   (SUM_W),
      .DWELL_W (DWELL_W)
    ) u_corr (
      .clk         (clk),
      .code        (code[c]),
      .antenna     (antenna[c]),
      .window_load (~issue_valid | issue_last),
      .taps        (taps),
      .base_i      (base_i),
      .base_q      (base_q),
      .pass_i      (pass_i),
      .pass_q      (pass_q),
      .dwell_i     (dwell_i),
      .dwell_q     (dwell_q)
    );

    bbrx_mf_square #(
      .WIDTH (SUM_W)
    ) u_pass_square (
      .clk       (clk),
      .in_i      (pass_i),
      .in_q      (pass_q),
      .magnitude (res_mag[32*c +: 32])
    );

    bbrx_mf_square #(
      .WIDTH (DWELL_W)
    ) u_dwell_square (
      .clk       (clk),
      .in_i      (dwell_i),
      .in_q      (dwell_q),
      .magnitude (dwell_mag[32*c +: 32])
    );

    bbrx_mf_dwell #(
      .SUM_W   (SUM_W),
      .DWELL_W (DWELL_W),
      .NEED_W  (NEED_W)
    ) u_dwell (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .clear        (sample_restart),
      .segments     (segments),
      .threshold    (threshold),
      .issue_valid  (issue_valid),
      .issue_phase  (issue_phase),
      .issue_last   (issue_last),
      .issue_index  (issue_index[NEED_W-1:0]),
      .base_i       (base_i),
      .base_q       (base_q),
      .pass_i       (pass_i),
      .pass_q       (pass_q),
      .dwell_i      (dwell_i),
      .dwell_q      (dwell_q),
      .result_valid (valid_e),
      .result_phase (phase_e),
      .result_index (index_e[NEED_W-1:0]),
      .result_mag   (res_mag[32*c +: 32]),
      .dwell_valid  (dwell_valid[c])
    );
  end

endmodule
