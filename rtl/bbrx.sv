// BBRX spread-spectrum receiver baseband, top level.
module bbrx
  import bbrx_pkg::*;
(
  // SYNTHESIZER CLOCKS AND CORE RESET
  input  logic        clk_wl,
  input  logic        clk_cl,
  input  logic        core_rst_n,

  // SAMPLE PORT
  input  logic        clk_smp,
  input  logic        smp_rst_n,
  input  logic        smp_valid,
  input  logic [9:0]  smp_a_i,
  input  logic [9:0]  smp_a_q,
  input  logic [9:0]  smp_b_i,
  input  logic [9:0]  smp_b_q,

  // OPERATION PORT
  input  logic        op_valid,
  input  logic [63:0] op_data,
  output logic        op_ready,

  // AHB-LITE
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // SOFT SYMBOLS
  output logic        sym_valid,
  output logic [31:0] sym_data,
  input  logic        sym_ready,

  // SCAN
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // CLOCKS AND RESETS
  logic clk_core;
  logic clk_smp_root;
  logic hclk_root;
  logic rst_core_n;                         // core reset, released on clk_core
  logic core_quiet;                         // ports held quiet around a switch
  logic sel_write;                          // CLKSEL write, data phase
  logic sel_request;
  logic sel_applied;
  logic sel_busy;

  // CONFIGURATION, HCLK SIDE VALUES LOADED BY THE CORE ON cfg_load
  logic                    cfg_load;
  logic                    cfg_valid;
  logic                    cmd_arm;
  logic                    cmd_stop;
  logic [5:0]              cfg_pass_count;
  logic [1:0]              cfg_antenna;
  logic [1:0]              cfg_dwell_segments;
  logic [2*CODE_CHIPS-1:0] cfg_code0;
  logic [2*CODE_CHIPS-1:0] cfg_code1;
  logic [31:0]             cfg_thr1;
  logic [31:0]             cfg_thr2;
  logic [15:0]             cfg_window;
  logic [15:0]             cfg_delay;
  logic [1:0]              cfg_write_mode;
  logic                    cfg_store_antenna;
  logic [7:0]              cfg_base_row;
  logic [7:0]              cfg_last_row;    // region rows minus one

  // SAMPLE FIFO
  logic [6:0]  sample_waiting;
  logic        sample_pop;
  logic [39:0] sample_data;
  logic        sample_data_valid;
  logic        sample_restart;
  logic        stat_overflow;

  // MATCHED FILTER RESULTS
  logic [1:0]  res_valid;
  logic [63:0] res_mag;
  logic [11:0] res_phase;
  logic [1:0]  dwell_valid;
  logic [63:0] dwell_mag;
  logic [15:0] res_index;
  logic        res_last;
  logic        mf_ready;
  logic        line_valid;
  logic [39:0] line_sample;
  logic [15:0] line_index;
  logic [31:0] stat_passes;
  logic [31:0] stat_cuts;

  // TRIGGER
  logic        sync_valid;
  logic [15:0] sync_index;
  logic [16:0] sync_lag;
  logic [1:0]  stat_trig_state;
  logic [31:0] stat_peak_mag;
  logic [15:0] stat_peak_index;
  logic [5:0]  stat_peak_phase;
  logic        stat_peak_corr;
  logic        stat_peak_dwell;

  // STORE UNIT
  logic         row_request;
  logic         row_grant;
  logic [7:0]   row_address;
  logic [255:0] row_data;
  logic [15:0]  committed_rows;
  logic         release_valid;
  logic [15:0]  release_rows;
  logic         stat_overrun;
  logic         stat_late;
  logic         stat_storing;

  // ISSUE STAGE
  logic        issue_valid;
  logic [5:0]  issue_opcode;
  logic [2:0]  issue_func;
  logic [1:0]  issue_dest;
  logic [1:0]  issue_srca;
  logic [1:0]  issue_srcb;
  logic        issue_acc;
  logic [19:0] issue_imm;
  logic [15:0] issue_mask;

  // VECTOR MEMORY
  logic         mem_valid;
  logic         mem_write;
  logic [11:0]  mem_addr;
  logic [7:0]   mem_word_enable;
  logic [1:0]   mem_dest;
  logic [15:0]  mem_lane_mask;
  logic         mem_hold;
  logic [255:0] store_words;
  logic [255:0] bank_words;
  logic [15:0]  low_word;                 // upper half of the carried word
  logic [3:0]   load_offset;
  logic         load_valid;
  logic [1:0]   load_dest;
  logic [15:0]  load_mask;
  logic [255:0] load_data;

  // SLICES, EXCHANGE AND SYMBOLS
  logic [255:0] vec_rdata;
  logic         xchg_valid;
  logic [1:0]   xchg_dest;
  logic [15:0]  xchg_mask;
  logic [255:0] xchg_data;
  logic         sym_push;
  logic [7:0]   sym_pairs;
  logic [4:0]   sym_free;

  assign scan_out = '0;                     // chains are stitched after placement

  bbrx_clkctl u_clkctl (
    .clk_wl       (clk_wl),
    .clk_cl       (clk_cl),
    .clk_smp      (clk_smp),
    .hclk         (hclk),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .core_rst_n   (core_rst_n),
    .hresetn      (hresetn),
    .sel_write    (sel_write),
    .sel_request  (sel_request),
    .clk_core     (clk_core),
    .clk_smp_root (clk_smp_root),
    .hclk_root    (hclk_root),
    .rst_core_n   (rst_core_n),
    .core_quiet   (core_quiet),
    .sel_applied  (sel_applied),
    .sel_busy     (sel_busy)
  );

  bbrx_ingest u_ingest (
    .clk_smp           (clk_smp_root),
    .smp_rst_n         (smp_rst_n),
    .smp_valid         (smp_valid),
    .smp_a_i           (smp_a_i),
    .smp_a_q           (smp_a_q),
    .smp_b_i           (smp_b_i),
    .smp_b_q           (smp_b_q),
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .cmd_arm           (cmd_arm),
    .sample_waiting    (sample_waiting),
    .sample_pop        (sample_pop),
    .sample_data       (sample_data),
    .sample_data_valid (sample_data_valid),
    .sample_restart    (sample_restart),
    .stat_overflow     (stat_overflow)
  );

  bbrx_mf u_mf (
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .scan_en            (scan_en),
    .cfg_load           (cfg_load),
    .cfg_pass_count     (cfg_pass_count),
    .cfg_antenna        (cfg_antenna),
    .cfg_dwell_segments (cfg_dwell_segments),
    .cfg_code0          (cfg_code0),
    .cfg_code1          (cfg_code1),
    .cfg_thr1           (cfg_thr1),
    .sample_waiting     (sample_waiting),
    .sample_pop         (sample_pop),
    .sample_data        (sample_data),
    .sample_data_valid  (sample_data_valid),
    .sample_restart     (sample_restart),
    .res_valid          (res_valid),
    .res_mag            (res_mag),
    .res_phase          (res_phase),
    .dwell_valid        (dwell_valid),
    .dwell_mag          (dwell_mag),
    .res_index          (res_index),
    .res_last           (res_last),
    .mf_ready           (mf_ready),
    .line_valid         (line_valid),
    .line_sample        (line_sample),
    .line_index         (line_index),
    .stat_passes        (stat_passes),
    .stat_cuts          (stat_cuts)
  );

  bbrx_trig u_trig (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .cfg_load        (cfg_load),
    .cmd_arm         (cmd_arm),
    .cmd_stop        (cmd_stop),
    .cfg_thr1        (cfg_thr1),
    .cfg_thr2        (cfg_thr2),
    .cfg_window      (cfg_window),
    .res_valid       (res_valid),
    .res_mag         (res_mag),
    .res_phase       (res_phase),
    .dwell_valid     (dwell_valid),
    .dwell_mag       (dwell_mag),
    .res_index       (res_index),
    .res_last        (res_last),
    .mf_ready        (mf_ready),
    .sync_valid      (sync_valid),
    .sync_index      (sync_index),
    .sync_lag        (sync_lag),
    .stat_state      (stat_trig_state),
    .stat_peak_mag   (stat_peak_mag),
    .stat_peak_index (stat_peak_index),
    .stat_peak_phase (stat_peak_phase),
    .stat_peak_corr  (stat_peak_corr),
    .stat_peak_dwell (stat_peak_dwell)
  );

  bbrx_store u_store (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .cfg_load          (cfg_load),
    .cmd_arm           (cmd_arm),
    .cmd_stop          (cmd_stop),
    .cfg_delay         (cfg_delay),
    .cfg_write_mode    (cfg_write_mode),
    .cfg_store_antenna (cfg_store_antenna),
    .cfg_base_row      (cfg_base_row),
    .cfg_last_row      (cfg_last_row),
    .sync_valid        (sync_valid),
    .sync_index        (sync_index),
    .sync_lag          (sync_lag),
    .line_valid        (line_valid),
    .line_sample       (line_sample),
    .line_index        (line_index),
    .release_valid     (release_valid),
    .release_rows      (release_rows),
    .row_request       (row_request),
    .row_grant         (row_grant),
    .row_address       (row_address),
    .row_data          (row_data),
    .committed_rows    (committed_rows),
    .stat_overrun      (stat_overrun),
    .stat_late         (stat_late),
    .stat_storing      (stat_storing)
  );

  bbrx_vmem u_vmem (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .mem_valid       (mem_valid),
    .mem_write       (mem_write),
    .mem_addr        (mem_addr),
    .mem_word_enable (mem_word_enable),
    .mem_dest        (mem_dest),
    .mem_lane_mask   (mem_lane_mask),
    .mem_hold        (mem_hold),
    .store_words     (store_words),
    .row_request     (row_request),
    .row_grant       (row_grant),
    .row_address     (row_address),
    .row_data        (row_data),
    .bank_words      (bank_words),
    .low_word        (low_word),
    .load_offset     (load_offset),
    .load_valid      (load_valid),
    .load_dest       (load_dest),
    .load_mask       (load_mask)
  );

  bbrx_xbar u_xbar (
    .vec_rdata   (vec_rdata),
    .mem_addr    (mem_addr),
    .store_words (store_words),
    .bank_words  (bank_words),
    .low_word    (low_word),
    .load_offset (load_offset),
    .load_data   (load_data)
  );

  bbrx_opif u_opif (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .core_quiet      (core_quiet),
    .cfg_valid       (cfg_valid),
    .op_valid        (op_valid),
    .op_data         (op_data),
    .op_ready        (op_ready),
    .issue_valid     (issue_valid),
    .issue_opcode    (issue_opcode),
    .issue_func      (issue_func),
    .issue_dest      (issue_dest),
    .issue_srca      (issue_srca),
    .issue_srcb      (issue_srcb),
    .issue_acc       (issue_acc),
    .issue_imm       (issue_imm),
    .issue_mask      (issue_mask),
    .mem_valid       (mem_valid),
    .mem_write       (mem_write),
    .mem_addr        (mem_addr),
    .mem_word_enable (mem_word_enable),
    .mem_dest        (mem_dest),
    .mem_lane_mask   (mem_lane_mask),
    .mem_hold        (mem_hold),
    .load_valid      (load_valid),
    .load_dest       (load_dest),
    .sym_push        (sym_push),
    .sym_pairs       (sym_pairs),
    .sym_free        (sym_free),
    .committed_rows  (committed_rows),
    .release_valid   (release_valid),
    .release_rows    (release_rows)
  );

  bbrx_slice u_slice [SLICES-1:0] (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .issue_valid  (issue_valid),
    .issue_opcode (issue_opcode),
    .issue_func   (issue_func),
    .issue_dest   (issue_dest),
    .issue_srca   (issue_srca),
    .issue_srcb   (issue_srcb),
    .issue_acc    (issue_acc),
    .issue_imm    (issue_imm),
    .issue_lane   (issue_mask),
    .load_valid   (load_valid),
    .load_dest    (load_dest),
    .load_lane    (load_mask),
    .load_data    (load_data),
    .xchg_valid   (xchg_valid),
    .xchg_dest    (xchg_dest),
    .xchg_lane    (xchg_mask),
    .xchg_data    (xchg_data),
    .read_data    (vec_rdata)
  );

  bbrx_xchg u_xchg (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .issue_valid  (issue_valid),
    .issue_opcode (issue_opcode),
    .issue_dest   (issue_dest),
    .issue_imm    (issue_imm),
    .issue_mask   (issue_mask),
    .vec_rdata    (vec_rdata),
    .xchg_valid   (xchg_valid),
    .xchg_dest    (xchg_dest),
    .xchg_mask    (xchg_mask),
    .xchg_data    (xchg_data)
  );

  bbrx_symout u_symout (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .core_quiet (core_quiet),
    .sym_push   (sym_push),
    .sym_pairs  (sym_pairs),
    .vec_rdata  (vec_rdata),
    .sym_free   (sym_free),
    .sym_valid  (sym_valid),
    .sym_data   (sym_data),
    .sym_ready  (sym_ready)
  );

  bbrx_ahb u_ahb (
    .hclk               (hclk_root),
    .hresetn            (hresetn),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hready),
    .hrdata             (hrdata),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .core_rst_n         (core_rst_n),
    .sel_write          (sel_write),
    .sel_request        (sel_request),
    .sel_applied        (sel_applied),
    .sel_busy           (sel_busy),
    .cfg_load           (cfg_load),
    .cfg_valid          (cfg_valid),
    .cmd_arm            (cmd_arm),
    .cmd_stop           (cmd_stop),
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
    .cfg_last_row       (cfg_last_row),
    .stat_overflow      (stat_overflow),
    .stat_passes        (stat_passes),
    .stat_cuts          (stat_cuts),
    .stat_trig_state    (stat_trig_state),
    .stat_mf_ready      (mf_ready),
    .stat_peak_mag      (stat_peak_mag),
    .stat_peak_index    (stat_peak_index),
    .stat_peak_phase    (stat_peak_phase),
    .stat_peak_corr     (stat_peak_corr),
    .stat_peak_dwell    (stat_peak_dwell),
    .stat_sync_index    (sync_index),
    .stat_rows          (committed_rows),
    .stat_overrun       (stat_overrun),
    .stat_late          (stat_late),
    .stat_storing       (stat_storing)
  );

endmodule
