`timescale 1ns/1ps

module bbrx_tb_quiet_check
  import bbrx_model_pkg::*;
(
  input logic clk_wl,
  input logic clk_cl,
  input logic clk_core,
  input logic test_mode,
  input logic rst_wl_n,
  input logic rst_cl_n,
  input logic wl_enable,
  input logic cl_enable,
  input logic wl_quiet,
  input logic cl_quiet
);

  // BRANCH THAT DRIVES CLK_CORE
  // A branch drives clk_core while its gate is open, that is while the enable that its ICG latched
  // in the low phase of the synthesizer clock is high, so that each rising edge of that clock
  // reaches clk_core. The two latches copy the gates. clk_core is stopped while both are shut.
  logic wl_open;
  logic cl_open;
  logic wl_drives;
  logic cl_drives;

  always_latch begin
    if (!clk_wl) wl_open = wl_enable;
  end

  always_latch begin
    if (!clk_cl) cl_open = cl_enable;
  end

  assign wl_drives = wl_open & ~cl_open;
  assign cl_drives = cl_open & ~wl_open;

  // START
  // Checks begin one edge after each branch has been reset, because the branch flops and the gates
  // start unknown.
  logic [1:0] wl_known = '0;
  logic [1:0] cl_known = '0;
  logic armed;

  always @(posedge clk_wl) wl_known <= {wl_known[0], wl_known[0] | (rst_wl_n === 1'b0)};
  always @(posedge clk_cl) cl_known <= {cl_known[0], cl_known[0] | (rst_cl_n === 1'b0)};

  assign armed = wl_known[1] & cl_known[1] & (test_mode === 1'b0);

  // SHUT HALF STEADY BETWEEN CORE EDGES OF THE OTHER BRANCH
  quiet_wl_shut: assert property (
    @(posedge clk_core) disable iff (!armed)
    ($past(armed) && $past(cl_drives) && cl_drives) |-> $stable(wl_quiet)
  ) else $error("quiet check: wl_quiet moved between two clk_core edges of the clk_cl branch");

  quiet_cl_shut: assert property (
    @(posedge clk_core) disable iff (!armed)
    ($past(armed) && $past(wl_drives) && wl_drives) |-> $stable(cl_quiet)
  ) else $error("quiet check: cl_quiet moved between two clk_core edges of the clk_wl branch");

  // EACH HALF MOVES ON ITS OWN BRANCH OR WHILE CLK_CORE IS STOPPED
  quiet_wl_edge: assert property (
    @(posedge clk_wl) disable iff (!armed)
    cl_drives |=> $stable(wl_quiet)
  ) else $error("quiet check: wl_quiet changed at a clk_wl edge that its gate held back while clk_cl drove clk_core");

  quiet_cl_edge: assert property (
    @(posedge clk_cl) disable iff (!armed)
    wl_drives |=> $stable(cl_quiet)
  ) else $error("quiet check: cl_quiet changed at a clk_cl edge that its gate held back while clk_wl drove clk_core");

  // CLK_CORE PHASES
  realtime last_rise = 0.0;
  realtime last_fall = 0.0;

  initial core_watched = 1;

  always @(posedge clk_core) begin
    if (armed && last_fall > 0.0 && $realtime - last_fall < core_low_min) core_low_min = $realtime - last_fall;
    if (armed && last_fall > 0.0 && $realtime - last_fall > core_low_max) core_low_max = $realtime - last_fall;
    if (armed) core_rises++;
    last_rise = armed ? $realtime : 0.0;
  end

  always @(negedge clk_core) begin
    if (armed && last_rise > 0.0 && $realtime - last_rise < core_high_min) core_high_min = $realtime - last_rise;
    last_fall = armed ? $realtime : 0.0;
  end

endmodule

// The checker reads the switch's own signals by name, so it is bound into the switch module. The
// sign-off bench may not reach inside the design, so this file is left out of it and runs in the
// four-state simulation of the bench.
bind bbrx_clkswitch bbrx_tb_quiet_check u_quiet_check (
  .clk_wl    (clk_wl),
  .clk_cl    (clk_cl),
  .clk_core  (clk_core),
  .test_mode (test_mode),
  .rst_wl_n  (rst_wl_n),
  .rst_cl_n  (rst_cl_n),
  .wl_enable (wl_enable),
  .cl_enable (cl_enable),
  .wl_quiet  (wl_quiet),
  .cl_quiet  (cl_quiet)
);
