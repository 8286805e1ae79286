`timescale 1ns/1ps
module bbrx_switch_probe;

  localparam int POINTS = 3;
  localparam int CLASSES = 4;

  // CLOCK PINS OF THE NETLIST
  wire gate_wl = bbrx_tb.dut.\u_clkctl.u_switch.u_gate_wl.u_cell .GCLK;
  wire gate_cl = bbrx_tb.dut.\u_clkctl.u_switch.u_gate_cl.u_cell .GCLK;
`ifdef BBRX_MERGE_OUT
  wire merge = bbrx_tb.dut.\u_clkctl.u_switch.u_merge.u_out .Y;
`else
  wire merge = bbrx_tb.dut.\u_clkctl.u_switch.u_merge.u_cell .Y;
`endif
  wire op_clock = bbrx_tb.dut.\u_opif.op_ready_q$_DFF_P_ .CLK;
  wire symbol_clock = bbrx_tb.dut.\u_symout.sym_valid_q$_DFF_P_ .CLK;

  wire [POINTS-1:0] point = {symbol_clock, op_clock, merge};
  string point_name[POINTS] = '{"merge", "op_ready_q", "sym_valid_q"};

  // PHASE CLASSES
  // A switch lasts from the CLKSEL write until the ports have been back for four cycles.
  localparam int STEADY_WL = 0;
  localparam int STEADY_CL = 1;
  localparam int WL_TO_CL = 2;
  localparam int CL_TO_WL = 3;
  string class_name[CLASSES] = '{"steady_wl", "steady_cl", "wl_to_cl", "cl_to_wl"};

  // Phases are judged from the first rise of op_ready, once power-on is over.
  bit started = 0;
  bit in_switch = 0;
  int from_source;
  int errors = 0;

  initial begin
    @(posedge bbrx_tb.op_ready);
    started = 1;
  end

  // LIMIT AND TIME GRID
  // A run on a grid finer than 1 ps sets both, and the figures are then printed to that grid.
  real min_phase_ps = 454.5;
  real grid_ps = 1.0;
  int ps_digits = 1;
  int ns_digits = 3;

  initial begin
    void'($value$plusargs("phase_limit_ps=%f", min_phase_ps));
    if ($value$plusargs("grid_ps=%f", grid_ps)) begin
      automatic int digits = $rtoi(0.5 - $log10(grid_ps));
      if (digits > 1) ps_digits = digits;
      if (digits > 0) ns_digits = digits + 3;
    end
  end

  function automatic string figure(real value, int width, int digits);
    return $sformatf($sformatf("%%%0d.%0df", width, digits), value);
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("DELAYS ERROR %s, at %0.3f ns", text, $realtime);
  endfunction

  // The testbench changes its applied source only once the CLKSEL write is over.
  function automatic int phase_class();
    if (in_switch) return from_source ? CL_TO_WL : WL_TO_CL;
    return bbrx_tb.applied_source ? STEADY_CL : STEADY_WL;
  endfunction

  // SHORTEST PHASES AND INSERTION
  real shortest[POINTS][CLASSES][2];
  int phases[POINTS][CLASSES];
  int unknown[POINTS];
  real insertion[POINTS];
  realtime wl_rise = 0.0;

  always @(posedge bbrx_tb.clk_wl) wl_rise = $realtime;

  initial foreach (shortest[p, c, level]) shortest[p][c][level] = 1.0e9;

  for (genvar p = 0; p < POINTS; p++) begin : g_point
    realtime last = -1.0;
    logic level = 1'bx;

    always @(point[p]) begin
      if (started && $isunknown(point[p])) begin
        unknown[p]++;
      end else if (started && last >= 0.0 && !$isunknown(level) && level !== point[p]) begin
        automatic real width = ($realtime - last) * 1000.0;
        automatic int c = phase_class();
        phases[p][c]++;
        if (width < shortest[p][c][level]) shortest[p][c][level] = width;
        if (c == STEADY_WL && point[p] === 1'b1) insertion[p] = ($realtime - wl_rise) * 1000.0;
      end
      last = $realtime;
      level = point[p];
    end
  end

  // SOURCE OF EACH REGISTER EDGE
  // The tree is shorter than a phase, so at a rising edge at a register the merge is still high
  // with the gate that sent it.
  function automatic int edge_source();
    if (merge !== 1'b1) return -1;
    if (gate_wl === 1'b1 && gate_cl !== 1'b1) return 0;
    if (gate_cl === 1'b1 && gate_wl !== 1'b1) return 1;
    return -1;
  endfunction

  int op_source = -1;
  int symbol_source = -1;
  longint op_edges = 0;
  longint symbol_edges = 0;

  always @(posedge op_clock) begin
    op_source = edge_source();
    op_edges++;
  end

  always @(posedge symbol_clock) begin
    symbol_source = edge_source();
    symbol_edges++;
  end

  // PORTS AROUND EACH SWITCH
  // The same checks as the testbench makes at zero delay, with each port edge credited to the
  // last clock edge at its own register rather than to a clock edge at the same instant.
  int switches_seen[2];
  realtime gap_ns[2];
  bit fell = 0;
  bit rose = 0;
  longint fall_edge;
  longint rise_edge;
  longint first_symbol_edge;
  int to_source;
  realtime last_old_edge;
  bit new_edge_seen;

  always @(posedge bbrx_tb.gap_watch) begin
    in_switch = 1;
    fell = 0;
    rose = 0;
    first_symbol_edge = -1;
    new_edge_seen = 0;
    from_source = bbrx_tb.applied_source;
    to_source = 1 - from_source;
  end

  always @(posedge merge) begin
    if (in_switch && !new_edge_seen) begin
      automatic int source = edge_source();
      if (source == from_source) last_old_edge = $realtime;
      if (source == to_source) begin
        new_edge_seen = 1;
        gap_ns[to_source] = $realtime - last_old_edge;
      end
    end
  end

  always @(negedge bbrx_tb.op_ready) begin
    if (in_switch && !fell) begin
      fell = 1;
      fall_edge = op_edges;
      if (op_source != from_source)
        fail($sformatf("op_ready fell after an edge of source %0d, not %0d", op_source, from_source));
    end
  end

  always @(posedge bbrx_tb.sym_valid) begin
    if (in_switch && fell && !rose && first_symbol_edge < 0) begin
      first_symbol_edge = symbol_edges;
      if (symbol_source != 1 - from_source)
        fail($sformatf("sym_valid rose in a switch after an edge of source %0d", symbol_source));
    end
  end

  always @(posedge bbrx_tb.op_ready) begin
    if (in_switch && fell && !rose) begin
      rose = 1;
      rise_edge = op_edges;
      if (op_source != 1 - from_source)
        fail($sformatf("op_ready rose after an edge of source %0d, not %0d", op_source, 1 - from_source));
      if (first_symbol_edge >= 0 && first_symbol_edge < rise_edge)
        fail($sformatf("sym_valid rose %0d clk_core edges before op_ready", rise_edge - first_symbol_edge));
      if (rise_edge - fall_edge < 8)
        fail($sformatf("ports quiet for %0d clk_core edges only", rise_edge - fall_edge));
    end
  end

  always @(negedge bbrx_tb.gap_watch) begin
    if (in_switch) begin
      if (!rose) fail("ports did not come back in a switch");
      if (rose && new_edge_seen) switches_seen[1 - from_source]++;
      in_switch = 0;
    end
  end

  // RESULTS
  // No phase inside a switch may be shorter than the same pin's phases on the running clocks,
  // less the grid. The merge gate and the tree fall slower than they rise, so every low
  // phase of a running clock is already shorter than half the clk_wl period at these pins.
  // That narrowing is printed against the half period, and the pulse width check of the timing
  // reports judges it against the cells' minimum.
  function automatic string padded(string text, int width);
    while (text.len() < width) text = {text, " "};
    return text;
  endfunction

  final begin
    string failures[$];
    $display("DELAYS %s%s%7s %8s %8s", padded("point", 13), padded("phases", 10), "count", "high ps", "low ps");
    foreach (shortest[p, c]) begin
      if (phases[p][c] == 0) continue;
      $display("DELAYS %s%s%7d %s %s", padded(point_name[p], 13), padded(class_name[c], 10), phases[p][c],
               figure(shortest[p][c][1], 8, ps_digits), figure(shortest[p][c][0], 8, ps_digits));
      for (int level = 0; level < 2; level++) begin
        automatic real steady = shortest[p][STEADY_WL][level] < shortest[p][STEADY_CL][level]
                      ? shortest[p][STEADY_WL][level] : shortest[p][STEADY_CL][level];
        if (shortest[p][c][level] < min_phase_ps)
          $display("DELAYS %s %s: %s phase of %s ps, %s ps under half the clk_wl period", point_name[p],
                   class_name[c], level ? "high" : "low", figure(shortest[p][c][level], 0, ps_digits),
                   figure(min_phase_ps - shortest[p][c][level], 0, ps_digits));
        if (c >= WL_TO_CL && shortest[p][c][level] < steady - grid_ps)
          failures.push_back($sformatf("%s %s: %s phase of %s ps, shorter than the running clocks' %s ps",
                                       point_name[p], class_name[c], level ? "high" : "low",
                                       figure(shortest[p][c][level], 0, ps_digits), figure(steady, 0, ps_digits)));
      end
    end
    $display("DELAYS insertion from the clk_wl pin: merge %s ps, op_ready_q %s ps, sym_valid_q %s ps",
             figure(insertion[0], 0, ps_digits), figure(insertion[1], 0, ps_digits),
             figure(insertion[2], 0, ps_digits));
    foreach (unknown[p])
      if (unknown[p] > 0) failures.push_back($sformatf("%s: %0d unknown levels", point_name[p], unknown[p]));
    for (int source = 0; source < 2; source++) begin
      automatic string name = source ? "wl_to_cl" : "cl_to_wl";
      if (switches_seen[source] == 0)
        failures.push_back($sformatf("%s: no switch edge seen", name));
      else
        $display("DELAYS %s: %0d switch, merge idle for %s ns between the last old edge and the first new one",
                 name, switches_seen[source], figure(gap_ns[source], 0, ns_digits));
    end
    foreach (failures[k]) $display("DELAYS ERROR %s", failures[k]);
    $display("DELAYS %s with %0d errors", (errors + failures.size()) ? "FAIL" : "PASS", errors + failures.size());
  end

endmodule
