// Core side of the status path: holding register and request toggle.
module bbrx_ahb_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        status_ack,       // hclk

  // CORE STATUS
  input  logic        stat_overflow,
  input  logic [31:0] stat_passes,
  input  logic [31:0] stat_cuts,
  input  logic [1:0]  stat_trig_state,
  input  logic        stat_mf_ready,
  input  logic [31:0] stat_peak_mag,
  input  logic [15:0] stat_peak_index,
  input  logic [5:0]  stat_peak_phase,
  input  logic        stat_peak_corr,
  input  logic        stat_peak_dwell,
  input  logic [15:0] stat_sync_index,
  input  logic [15:0] stat_rows,
  input  logic        stat_overrun,
  input  logic        stat_late,
  input  logic        stat_storing,

  // HOLDING REGISTER
  output logic        status_toggle,
  output logic [6:0]  hold_flags,       // {late, overrun, overflow, storing, mf ready, trigger state}
  output logic [31:0] hold_peak_mag,
  output logic [23:0] hold_peak_info,   // {dwell, correlator, phase, index}
  output logic [15:0] hold_sync_index,
  output logic [15:0] hold_rows,
  output logic [31:0] hold_passes,
  output logic [31:0] hold_cuts
);

  logic ack_seen;
  logic capture;                        // holding register loads at the next edge

  bbrx_sync u_ack_sync (
    .clk      (clk),
    .data_in  (status_ack),
    .data_out (ack_seen)
  );

  // The holding register is free once hclk has acknowledged the last toggle. The load
  // enable is registered because it fans out to every bit of the holding register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture <= 1'b0;
      status_toggle <= 1'b0;
    end else begin
      capture <= !capture && (ack_seen == status_toggle);
      status_toggle <= status_toggle ^ capture;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      hold_flags <= {stat_late, stat_overrun, stat_overflow, stat_storing, stat_mf_ready, stat_trig_state};
      hold_peak_mag <= stat_peak_mag;
      hold_peak_info <= {stat_peak_dwell, stat_peak_corr, stat_peak_phase, stat_peak_index};
      hold_sync_index <= stat_sync_index;
      hold_rows <= stat_rows;
      hold_passes <= stat_passes;
      hold_cuts <= stat_cuts;
    end
  end

endmodule
