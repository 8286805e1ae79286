// Status copy on hclk and the core-in-reset flag seen by the bus.
module bbrx_ahb_status (
  input  logic        hclk,
  input  logic        core_rst_n,       // asynchronous
  input  logic        rst_core_n,       // clk_core

  // HOLDING REGISTER, CLK_CORE
  input  logic        status_toggle,
  input  logic [6:0]  hold_flags,
  input  logic [31:0] hold_peak_mag,
  input  logic [23:0] hold_peak_info,
  input  logic [15:0] hold_sync_index,
  input  logic [15:0] hold_rows,
  input  logic [31:0] hold_passes,
  input  logic [31:0] hold_cuts,

  // COPY
  output logic        status_ack,
  output logic        core_in_reset,
  output logic [6:0]  status_flags,
  output logic [31:0] status_peak_mag,
  output logic [23:0] status_peak_info,
  output logic [15:0] status_sync_index,
  output logic [15:0] status_rows,
  output logic [31:0] status_passes,
  output logic [31:0] status_cuts
);

  logic core_up;                        // core_rst_n, asserted at once
  logic core_running;                   // rst_core_n, released on clk_core
  logic toggle_seen;
  logic core_live;
  logic copy;

  bbrx_reset_sync u_core_reset_sync (
    .clk       (hclk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_up)
  );

  bbrx_sync u_running_sync (
    .clk      (hclk),
    .data_in  (rst_core_n),
    .data_out (core_running)
  );

  bbrx_sync u_toggle_sync (
    .clk      (hclk),
    .data_in  (status_toggle),
    .data_out (toggle_seen)
  );

  assign core_live = core_up && core_running;
  assign copy = core_live && (toggle_seen != status_ack);

  // These flops follow the core, not the bus, so hresetn leaves them alone. The flag clears
  // only when the first status captured after the reset has arrived, so a read never sees
  // values from before the reset.
  always_ff @(posedge hclk) begin
    if (!core_live) begin
      status_ack <= 1'b0;
      core_in_reset <= 1'b1;
    end else if (copy) begin
      status_ack <= toggle_seen;
      core_in_reset <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (copy) begin
      status_flags <= hold_flags;
      status_peak_mag <= hold_peak_mag;
      status_peak_info <= hold_peak_info;
      status_sync_index <= hold_sync_index;
      status_rows <= hold_rows;
      status_passes <= hold_passes;
      status_cuts <= hold_cuts;
    end
  end

endmodule
