// Restart probe: the first sample taken after a core reset, alone or with smp_rst_n also low.
//
// Every sample carries its own rising clk_smp edge number in smp_a_i, and the probe reads which
// sample the core side takes first after core_rst_n rises. Edges are counted from the rise of
// core_rst_n (edge 1 is the first rising clk_smp edge after it), as in BBRX interface, section
// Resets. Each try prints one line, and tests/reset/restart_tally.py checks the lines against the
// rules of that section.
//
// Plusargs:
//   +rate_msps=R  sample rate, 44 (default) or 15.36
//   +seed=S       seed of the random draw
//   +tries=N      random tries after the power-on reset (default 1500)
//   +poweron      only the power-on reset, from a random start state of the sample side
//   +max_cycles=M longest core reset, in clk_smp cycles (default 8)
//
// Lines:
//   POWERON span=<edges in the reset> low=<first edge low> j=<edge before the rise> first=<edge>
//   TRY kind=<alone|both> span=<edges in the reset> during=<0|1> rel=<edge> j=<edge> first=<edge>
//   PROBE DONE tries=<N>
// rel is the first rising clk_smp edge that finds smp_rst_n low, counted from c0, the last rising
// edge before core_rst_n falls. during is 1 when smp_rst_n fell before core_rst_n rose. first is
// -1 when no sample was taken within 40 edges.
`timescale 1ns/1ps
module bbrx_restart_probe;

  logic clk_wl = 1'b0;
  logic clk_cl = 1'b0;
  logic hclk = 1'b0;
  logic clk_smp = 1'b0;
  logic core_rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic smp_rst_n = 1'b1;
  logic [9:0] tag = 10'd0;

  logic op_ready;
  logic sym_valid;
  logic [31:0] sym_data;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic [15:0] scan_out;

  real rate_msps = 44.0;
  realtime smp_half;

  initial begin
    void'($value$plusargs("rate_msps=%f", rate_msps));
    smp_half = 500.0 / rate_msps;
  end

  initial begin #0.2; forever #0.4545 clk_wl = ~clk_wl; end
  initial begin #0.37; forever #0.651 clk_cl = ~clk_cl; end
  initial begin #1.1; forever #2.0 hclk = ~hclk; end
  initial begin #0.7; forever #(smp_half) clk_smp = ~clk_smp; end

  bbrx dut (
    .clk_wl     (clk_wl),
    .clk_cl     (clk_cl),
    .core_rst_n (core_rst_n),
    .clk_smp    (clk_smp),
    .smp_rst_n  (smp_rst_n),
    .smp_valid  (1'b1),
    .smp_a_i    (tag),
    .smp_a_q    (10'd0),
    .smp_b_i    (10'd0),
    .smp_b_q    (10'd0),
    .op_valid   (1'b0),
    .op_data    (64'd0),
    .op_ready   (op_ready),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (1'b0),
    .haddr      (12'd0),
    .htrans     (2'd0),
    .hwrite     (1'b0),
    .hsize      (3'd2),
    .hwdata     (32'd0),
    .hready     (hreadyout),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .sym_valid  (sym_valid),
    .sym_data   (sym_data),
    .sym_ready  (1'b1),
    .scan_clk   (1'b0),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  // EDGES AND SAMPLES
  // n counts the rising clk_smp edges. The sample offered at edge k carries k, set at the falling
  // edge before it. Everything that reads n does so away from the rising edge.
  int n = 0;
  int first_low = -1;
  bit watch_low = 1'b0;
  int taken = -1;
  bit watch_taken = 1'b0;

  always @(posedge clk_smp) begin
    n++;
    if (watch_low && smp_rst_n === 1'b0) begin
      first_low = n;
      watch_low = 1'b0;
    end
  end

  always @(negedge clk_smp) tag = 10'(n + 1);

  always @(posedge dut.u_ingest.clk_core) begin
    if (watch_taken && dut.u_ingest.sample_data_valid === 1'b1) begin
      taken = dut.u_ingest.sample_data[9:0];
      watch_taken = 1'b0;
    end
  end

  function automatic int edge_of(int tag_value, int rise);
    return (tag_value < 0) ? -1 : (tag_value - (rise % 1024) + 1024) % 1024;
  endfunction

  function automatic realtime pick_ns(realtime low, realtime high);
    return low + $urandom_range(0, int'((high - low) * 1000.0)) / 1000.0;
  endfunction

  // POWER-ON
  // The reset of BBRX integration notes, section Power-on: hresetn and core_rst_n together for 3
  // to 16 hclk cycles with every clock running, smp_rst_n falling up to 3 ns later and rising
  // after edge j, at least 4 clk_smp cycles after it fell.
  task automatic power_on(int j_target, output int span, output int low, output int j,
                          output int first);
    int rise;
    #0.3;
    hresetn = 1'b0;
    core_rst_n = 1'b0;
    watch_low = 1'b1;
    #(pick_ns(0.0, 3.0));
    smp_rst_n = 1'b0;
    repeat ($urandom_range(3, 16)) @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    core_rst_n = 1'b1;
    rise = n;
    taken = -1;
    watch_taken = 1'b1;
    @(negedge clk_smp);
    while (first_low < 0 || n < rise + j_target || n < first_low + 3) @(negedge clk_smp);
    smp_rst_n = 1'b1;
    j = n - rise;
    repeat (40) @(posedge clk_smp);
    @(negedge clk_smp);
    span = rise;
    low = first_low - rise;
    first = edge_of(taken, rise);
  endtask

  // The sample side starts from an unknown state at power-on. Its synchronizers and write state
  // are set at random before the resets, each to a value that the registers can hold.
  logic [8:0] start_bits;

  task automatic random_start();
    start_bits = 9'($urandom());
    force dut.u_ingest.u_core_running.stage1 = start_bits[0];
    force dut.u_ingest.u_core_running.stage2 = start_bits[1];
    force dut.u_ingest.u_opened_smp.stage1 = start_bits[2];
    force dut.u_ingest.u_opened_smp.stage2 = start_bits[3];
    force dut.u_ingest.u_acknowledge_smp.stage1 = start_bits[4];
    force dut.u_ingest.u_acknowledge_smp.stage2 = start_bits[5];
    case (start_bits[8:6] % 6)
      0: force dut.u_ingest.write_state = dut.u_ingest.write_state.first();
      1: force dut.u_ingest.write_state = dut.u_ingest.write_state.first().next(1);
      2: force dut.u_ingest.write_state = dut.u_ingest.write_state.first().next(2);
      3: force dut.u_ingest.write_state = dut.u_ingest.write_state.first().next(3);
      4: force dut.u_ingest.write_state = dut.u_ingest.write_state.first().next(4);
      default: force dut.u_ingest.write_state = dut.u_ingest.write_state.first().next(5);
    endcase
    #0.05;
    release dut.u_ingest.u_core_running.stage1;
    release dut.u_ingest.u_core_running.stage2;
    release dut.u_ingest.u_opened_smp.stage1;
    release dut.u_ingest.u_opened_smp.stage2;
    release dut.u_ingest.u_acknowledge_smp.stage1;
    release dut.u_ingest.u_acknowledge_smp.stage2;
    release dut.u_ingest.write_state;
  endtask

  // ONE TRY
  // A core reset of dur_ns from a random point of the clk_smp cycle. With both set, smp_rst_n
  // falls sfall_ns after core_rst_n (before it when negative) and rises after edge j, at least 4
  // clk_smp cycles after the first edge that finds it low.
  task automatic one_try(bit both, realtime dur_ns, realtime sfall_ns, int j_target,
                         output int span, output bit during, output int rel, output int j,
                         output int first);
    realtime t_core_fall;
    realtime t_smp_fall;
    realtime t_core_rise;
    int c0;
    int rise;
    @(posedge clk_smp);
    #(pick_ns(0.001, 2.0 * smp_half - 0.001));
    t_core_fall = $realtime + ((both && sfall_ns < 0.0) ? -sfall_ns : 0.0);
    t_smp_fall = t_core_fall + sfall_ns;
    t_core_rise = t_core_fall + dur_ns;
    first_low = -1;
    watch_low = both;
    taken = -1;
    watch_taken = 1'b0;
    fork
      if (both) begin
        #(t_smp_fall - $realtime);
        smp_rst_n = 1'b0;
      end
      begin
        #(t_core_fall - $realtime);
        c0 = n;
        core_rst_n = 1'b0;
      end
      begin
        #(t_core_rise - $realtime);
        core_rst_n = 1'b1;
        rise = n;
        watch_taken = 1'b1;
      end
    join
    @(negedge clk_smp);
    if (both) begin
      while (first_low < 0 || n < rise + j_target || n < first_low + 3) @(negedge clk_smp);
      smp_rst_n = 1'b1;
    end
    j = n - rise;
    repeat (40) @(posedge clk_smp);
    @(negedge clk_smp);
    span = rise - c0;
    during = both && (t_smp_fall < t_core_rise);
    rel = both ? first_low - c0 : 0;
    first = edge_of(taken, rise);
  endtask

  initial begin
    int seed;
    int tries;
    int max_cycles;
    int span;
    int low;
    int rel;
    int j;
    int first;
    bit during;
    bit both;
    realtime cycle;
    seed = 1;
    tries = 1500;
    max_cycles = 8;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("tries=%d", tries));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($urandom(seed));
    cycle = 2.0 * smp_half;
    if ($test$plusargs("poweron")) begin
      random_start();
      power_on(int'($urandom_range(0, 8)) - 2, span, low, j, first);
      $display("POWERON span=%0d low=%0d j=%0d first=%0d", span, low, j, first);
      $display("PROBE DONE tries=0");
      $finish;
    end
    power_on(5, span, low, j, first);
    for (int t = 0; t < tries; t++) begin
      realtime dur_ns;
      realtime sfall_ns;
      int j_target;
      both = ($urandom_range(0, 4) != 0);
      dur_ns = pick_ns(5.0, 5.0 + max_cycles * cycle);
      sfall_ns = pick_ns(-4.0 * cycle, 8.0 * cycle);
      j_target = int'($urandom_range(0, 16)) - 2;
      one_try(both, dur_ns, sfall_ns, j_target, span, during, rel, j, first);
      $display("TRY kind=%s span=%0d during=%0d rel=%0d j=%0d first=%0d",
               both ? "both" : "alone", span, during, rel, j, first);
    end
    $display("PROBE DONE tries=%0d", tries);
    $finish;
  end

endmodule
