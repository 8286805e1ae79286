// AHB-Lite register slave with the configuration and status crossings to the core.
module bbrx_ahb
  import bbrx_pkg::*;
(
  // AHB-LITE
  // Transfers are whole words, so hsize and the byte lane bits of haddr are not decoded,
  // and htrans[0] (SEQ against NONSEQ) changes nothing.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                    hclk,
  input  logic                    hresetn,
  input  logic                    hsel,
  input  logic [11:0]             haddr,
  input  logic [1:0]              htrans,
  input  logic                    hwrite,
  input  logic [2:0]              hsize,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]             hwdata,
  input  logic                    hready,
  output logic [31:0]             hrdata,
  output logic                    hreadyout,
  output logic                    hresp,

  // CORE CLOCK AND RESETS
  input  logic                    clk_core,
  input  logic                    rst_core_n,
  input  logic                    core_rst_n,

  // CLOCK SWITCH
  output logic                    sel_write,
  output logic                    sel_request,
  input  logic                    sel_applied,
  input  logic                    sel_busy,

  // CONFIGURATION
  output logic                    cfg_load,
  output logic                    cfg_valid,
  output logic                    cmd_arm,
  output logic                    cmd_stop,
  output logic [5:0]              cfg_pass_count,
  output logic [1:0]              cfg_antenna,
  output logic [1:0]              cfg_dwell_segments,
  output logic [2*CODE_CHIPS-1:0] cfg_code0,
  output logic [2*CODE_CHIPS-1:0] cfg_code1,
  output logic [31:0]             cfg_thr1,
  output logic [31:0]             cfg_thr2,
  output logic [15:0]             cfg_window,
  output logic [15:0]             cfg_delay,
  output logic [1:0]              cfg_write_mode,
  output logic                    cfg_store_antenna,
  output logic [7:0]              cfg_base_row,
  output logic [7:0]              cfg_last_row,

  // CORE STATUS
  input  logic                    stat_overflow,
  input  logic [31:0]             stat_passes,
  input  logic [31:0]             stat_cuts,
  input  logic [1:0]              stat_trig_state,
  input  logic                    stat_mf_ready,
  input  logic [31:0]             stat_peak_mag,
  input  logic [15:0]             stat_peak_index,
  input  logic [5:0]              stat_peak_phase,
  input  logic                    stat_peak_corr,
  input  logic                    stat_peak_dwell,
  input  logic [15:0]             stat_sync_index,
  input  logic [15:0]             stat_rows,
  input  logic                    stat_overrun,
  input  logic                    stat_late,
  input  logic                    stat_storing
);

  // UPDATE HANDSHAKE
  logic       update_pending;
  logic       update_write;
  logic       ctrl_write;
  logic       update_request;
  logic       update_ack;
  logic [1:0] update_command;

  // STATUS PATH
  logic        core_in_reset;
  logic        status_toggle;
  logic        status_ack;
  logic [6:0]  hold_flags;
  logic [31:0] hold_peak_mag;
  logic [23:0] hold_peak_info;
  logic [15:0] hold_sync_index;
  logic [15:0] hold_rows;
  logic [31:0] hold_passes;
  logic [31:0] hold_cuts;
  logic [6:0]  status_flags;
  logic [31:0] status_peak_mag;
  logic [23:0] status_peak_info;
  logic [15:0] status_sync_index;
  logic [15:0] status_rows;
  logic [31:0] status_passes;
  logic [31:0] status_cuts;

  bbrx_ahb_regs u_regs (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .hsel               (hsel),
    .haddr              (haddr[11:2]),
    .transfer           (htrans[1]),
    .hwrite             (hwrite),
    .hwdata             (hwdata),
    .hready             (hready),
    .hrdata             (hrdata),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .sel_write          (sel_write),
    .sel_request        (sel_request),
    .sel_applied        (sel_applied),
    .sel_busy           (sel_busy),
    .update_pending     (update_pending),
    .update_write       (update_write),
    .ctrl_write         (ctrl_write),
    .core_in_reset      (core_in_reset),
    .status_flags       (status_flags),
    .status_peak_mag    (status_peak_mag),
    .status_peak_info   (status_peak_info),
    .status_sync_index  (status_sync_index),
    .status_rows        (status_rows),
    .status_passes      (status_passes),
    .status_cuts        (status_cuts),
    .cfg_pass_count     (cfg_pass_count),
    .cfg_antenna        (cfg_antenna),
    .cfg_dwell_segments (cfg_dwell_segments),
    .cfg_code0          (cfg_code0),
    .cfg_code1          (cfg_code1),
    .cfg_thr1           (cfg_thr1),
    .cfg_thr2           (cfg_thr2),
    .cfg_window         (cfg_window),
    .cfg_delay          (cfg_delay),
    .cfg_write_mode     (cfg_write_mode),
    .cfg_store_antenna  (cfg_store_antenna),
    .cfg_base_row       (cfg_base_row),
    .cfg_last_row       (cfg_last_row)
  );

  bbrx_ahb_update u_update (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .core_in_reset  (core_in_reset),
    .update_write   (update_write),
    .ctrl_write     (ctrl_write),
    .ctrl_command   (hwdata[1:0]),
    .update_ack     (update_ack),
    .update_request (update_request),
    .update_command (update_command),
    .update_pending (update_pending)
  );

  bbrx_ahb_load u_load (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .update_request (update_request),
    .update_command (update_command),
    .update_ack     (update_ack),
    .cfg_load       (cfg_load),
    .cfg_valid      (cfg_valid),
    .cmd_arm        (cmd_arm),
    .cmd_stop       (cmd_stop)
  );

  bbrx_ahb_capture u_capture (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .status_ack      (status_ack),
    .stat_overflow   (stat_overflow),
    .stat_passes     (stat_passes),
    .stat_cuts       (stat_cuts),
    .stat_trig_state (stat_trig_state),
    .stat_mf_ready   (stat_mf_ready),
    .stat_peak_mag   (stat_peak_mag),
    .stat_peak_index (stat_peak_index),
    .stat_peak_phase (stat_peak_phase),
    .stat_peak_corr  (stat_peak_corr),
    .stat_peak_dwell (stat_peak_dwell),
    .stat_sync_index (stat_sync_index),
    .stat_rows       (stat_rows),
    .stat_overrun    (stat_overrun),
    .stat_late       (stat_late),
    .stat_storing    (stat_storing),
    .status_toggle   (status_toggle),
    .hold_flags      (hold_flags),
    .hold_peak_mag   (hold_peak_mag),
    .hold_peak_info  (hold_peak_info),
    .hold_sync_index (hold_sync_index),
    .hold_rows       (hold_rows),
    .hold_passes     (hold_passes),
    .hold_cuts       (hold_cuts)
  );

  bbrx_ahb_status u_status (
    .hclk              (hclk),
    .core_rst_n        (core_rst_n),
    .rst_core_n        (rst_core_n),
    .status_toggle     (status_toggle),
    .hold_flags        (hold_flags),
    .hold_peak_mag     (hold_peak_mag),
    .hold_peak_info    (hold_peak_info),
    .hold_sync_index   (hold_sync_index),
    .hold_rows         (hold_rows),
    .hold_passes       (hold_passes),
    .hold_cuts         (hold_cuts),
    .status_ack        (status_ack),
    .core_in_reset     (core_in_reset),
    .status_flags      (status_flags),
    .status_peak_mag   (status_peak_mag),
    .status_peak_info  (status_peak_info),
    .status_sync_index (status_sync_index),
    .status_rows       (status_rows),
    .status_passes     (status_passes),
    .status_cuts       (status_cuts)
  );

endmodule
