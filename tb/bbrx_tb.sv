`timescale 1ns/1ps

module bbrx_tb;
  import bbrx_model_pkg::*;

  // CLOCKS
  logic clk_wl;
  logic clk_cl;
  logic hclk;
  logic scan_clk;
  logic clk_smp;
  realtime half_wl = 0.455;
  realtime half_cl = 0.651;
  bit wl_run = 1;
  bit hclk_run = 1;
  realtime last_wl_rise = -1.0;
  realtime last_cl_rise = -1.0;

  // NEIGHBOUR CLOCK, A COPY OF THE APPLIED SYNTHESIZER CLOCK
  bit neighbour_on_wl = 1;
  bit neighbour_on_cl = 0;
  int neighbour_source = 0;
  logic neighbour_clk;
  assign neighbour_clk = (clk_wl & neighbour_on_wl) | (clk_cl & neighbour_on_cl);

  // RESETS AND PORTS
  // Each reset starts high and falls at 0.3 ns, so that a flop with an asynchronous reset sees an edge
  // from any start state.
  logic core_rst_n = 1;
  logic hresetn = 1;
  logic smp_rst_n = 1;
  logic smp_valid = 0;
  logic [9:0] smp_a_i = 0;
  logic [9:0] smp_a_q = 0;
  logic [9:0] smp_b_i = 0;
  logic [9:0] smp_b_q = 0;
  logic op_valid;
  logic [63:0] op_data;
  logic op_ready;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic sym_valid;
  logic [31:0] sym_data;
  logic sym_ready;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = 0;
  logic [15:0] scan_out;

  assign hready = hreadyout;

  bbrx dut (
    .clk_wl     (clk_wl),
    .clk_cl     (clk_cl),
    .core_rst_n (core_rst_n),
    .clk_smp    (clk_smp),
    .smp_rst_n  (smp_rst_n),
    .smp_valid  (smp_valid),
    .smp_a_i    (smp_a_i),
    .smp_a_q    (smp_a_q),
    .smp_b_i    (smp_b_i),
    .smp_b_q    (smp_b_q),
    .op_valid   (op_valid),
    .op_data    (op_data),
    .op_ready   (op_ready),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .sym_valid  (sym_valid),
    .sym_data   (sym_data),
    .sym_ready  (sym_ready),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  bbrx_tb_sequencer u_seq (
    .clk      (neighbour_clk),
    .op_ready (op_ready),
    .op_valid (op_valid),
    .op_data  (op_data)
  );

  bbrx_tb_decoder u_dec (
    .clk       (neighbour_clk),
    .sym_valid (sym_valid),
    .sym_data  (sym_data),
    .sym_ready (sym_ready)
  );

  bbrx_tb_ahb u_ahb (
    .hclk      (hclk),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp)
  );

  string test_name = "";
  realtime watchdog_ns = 100000.0;

  // CLOCK GENERATION
  // A clock keeps the level it starts with, so a random start gives no phase shorter than half a period.
  initial begin
    if ($isunknown(clk_wl)) clk_wl = 0;
    if ($isunknown(clk_cl)) clk_cl = 0;
    if ($isunknown(hclk)) hclk = 0;
    if ($isunknown(scan_clk)) scan_clk = 0;
    if ($isunknown(clk_smp)) clk_smp = 0;
  end

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      // Both phases are rounded up to the picosecond so that no phase falls below half the period.
      half_wl = $ceil(period * 1000.0 / 2.0) / 1000.0;
    end
    #0.2;
    forever begin
      #(half_wl);
      clk_wl = wl_run ? ~clk_wl : 1'b0;
    end
  end

  initial begin
    #0.37;
    forever #(half_cl) clk_cl = ~clk_cl;
  end

  initial begin
    #1.1;
    forever begin
      #2.0;
      hclk = hclk_run ? ~hclk : 1'b0;
    end
  end

  initial begin
    #3.3;
    forever #5.0 scan_clk = ~scan_clk;
  end

  always @(posedge clk_wl) last_wl_rise = $realtime;
  always @(posedge clk_cl) last_cl_rise = $realtime;

  function automatic int edge_source();
    if ($realtime == last_wl_rise) return 0;
    if ($realtime == last_cl_rise) return 1;
    return -1;
  endfunction

  function automatic realtime source_period(int source);
    return source ? 2.0 * half_cl : 2.0 * half_wl;
  endfunction

  // SAMPLE CLOCK
  localparam int SMP_OFF = 0;
  localparam int SMP_WL = 1;                // locked to clk_wl edges
  localparam int SMP_CL = 2;                // locked to clk_cl edges
  localparam int SMP_FREE = 3;
  localparam int SMP_HELD = 4;              // the test drives clk_smp itself

  int smp_mode = SMP_OFF;
  int smp_edges = 25;                       // synthesizer edges per sample clock phase
  realtime smp_period = 22.727;
  realtime smp_swing = 0.0;                 // triangle modulation of the period
  int smp_swing_length = 16;
  longint smp_rises = 0;

  initial begin
    realtime next_edge;
    realtime period;
    int count;
    count = 0;
    forever begin
      case (smp_mode)
        SMP_WL: begin
          repeat (smp_edges) @(clk_wl);
          #0.2;
          clk_smp = ~clk_smp;
        end
        SMP_CL: begin
          repeat (smp_edges) @(clk_cl);
          #0.2;
          clk_smp = ~clk_smp;
        end
        SMP_FREE: begin
          period = smp_period;
          if (smp_swing != 0.0) period += ((count / smp_swing_length) % 2) ? -smp_swing : smp_swing;
          next_edge = $realtime + period / 2.0;
          #(next_edge - $realtime);
          clk_smp = 1;
          next_edge = next_edge + period / 2.0;
          #(next_edge - $realtime);
          clk_smp = 0;
          count++;
        end
        SMP_HELD: #1.0;
        default: begin
          if (clk_smp !== 1'b0) begin
            #(smp_period / 2.0);
            clk_smp = 0;
          end
          #1.0;
        end
      endcase
    end
  end

  // FRONT END
  bit smp_send = 0;
  bit model_feed = 1;
  bit core_in_reset = 1;
  int blind_edges = 0;                      // clk_smp edges after a core reset in which no sample is taken
  bit probe_blind = 0;                      // samples are driven into that time all the same
  bit capture_unfed = 0;
  sample_t unfed[$];                        // samples taken while the model is not fed
  bit [31:0] noise_seed = 32'h0bad_5eed;
  int noise_amplitude = 25;
  bit burst_on = 0;
  bit [15:0] burst_start = 0;
  int burst_amplitude = 100;
  bit [1:0] burst_antennas = 2'b01;
  bit [1:0] burst_code[$];
  longint samples_taken = 0;
  longint samples_driven = 0;
  sample_t presented = '0;

  function automatic int noise();
    noise_seed ^= noise_seed << 13;
    noise_seed ^= noise_seed >> 17;
    noise_seed ^= noise_seed << 5;
    return int'(noise_seed % (2 * noise_amplitude + 1)) - noise_amplitude;
  endfunction

  function automatic bit [9:0] clamp10(int value);
    if (value > 511) value = 511;
    if (value < -512) value = -512;
    return value[9:0];
  endfunction

  function automatic sample_t make_sample(bit [15:0] index);
    int a_i = noise();
    int a_q = noise();
    int b_i = noise();
    int b_q = noise();
    sample_t s;
    if (burst_on) begin
      bit [15:0] offset = index - burst_start;
      if (offset < 4 * burst_code.size()) begin
        bit [1:0] chip = burst_code[offset / 4];
        int part_i = chip[0] ? -burst_amplitude : burst_amplitude;
        int part_q = chip[1] ? -burst_amplitude : burst_amplitude;
        if (burst_antennas[0]) begin
          a_i += part_i;
          a_q += part_q;
        end
        if (burst_antennas[1]) begin
          b_i += part_i;
          b_q += part_q;
        end
      end
    end
    s.a_i = clamp10(a_i);
    s.a_q = clamp10(a_q);
    s.b_i = clamp10(b_i);
    s.b_q = clamp10(b_q);
    return s;
  endfunction

  // clk_wl cycles between sample clock edges, as the FIFO synchronizer sees them
  longint wl_cycles = 0;
  longint wl_cycles_last = 0;
  int interval_seen[int];

  always @(posedge clk_wl) wl_cycles++;

  always @(posedge clk_smp) begin
    bit blind;
    blind = blind_edges > 0;
    if (blind) blind_edges--;
    smp_rises++;
    if (smp_rises > 1) interval_seen[int'(wl_cycles - wl_cycles_last)]++;
    wl_cycles_last = wl_cycles;
    if (smp_valid === 1'b1 && smp_rst_n === 1'b1 && !core_in_reset && !blind) begin
      samples_taken++;
      if (model_feed) begin
        model.acquisition.sample_enters(presented);
        model.datapath.advance();
      end else if (capture_unfed) begin
        unfed.push_back(presented);
      end
    end
  end

  always @(negedge clk_smp) begin
    if (smp_send && (blind_edges == 0 || probe_blind)) begin
      presented = make_sample(model_feed ? model.acquisition.next_index : 16'(samples_driven));
      smp_a_i = presented.a_i;
      smp_a_q = presented.a_q;
      smp_b_i = presented.b_i;
      smp_b_q = presented.b_q;
      smp_valid = 1;
      samples_driven++;
    end else begin
      smp_valid = 0;
    end
  end

  // the samples that the front end will send next, with the noise left where it was
  function automatic void predict_samples(int count, ref sample_t samples[$]);
    bit [31:0] saved = noise_seed;
    samples.delete();
    for (int n = 0; n < count; n++) samples.push_back(make_sample(16'(model.acquisition.next_index + n)));
    noise_seed = saved;
  endfunction

  // CODES
  function automatic void wlan_preamble(ref bit [1:0] chips[$]);
    int barker[11] = '{1, -1, 1, 1, -1, 1, 1, 1, -1, -1, -1};
    bit data[8] = '{0, 1, 1, 0, 0, 0, 1, 0};
    int symbol = 1;
    chips.delete();
    for (int n = 0; n < CODE_CHIPS; n++) begin
      int value;
      if (n % 11 == 0 && n > 0) symbol = data[n / 11 - 1] ? -symbol : symbol;
      value = barker[n % 11] * symbol;
      chips.push_back(value < 0 ? 2'b11 : 2'b00);
    end
  endfunction

  function automatic void cellular_code(ref bit [1:0] chips[$]);
    bit [6:0] first = 7'd29;
    bit [6:0] second = 7'd1;
    chips.delete();
    for (int n = 0; n < CODE_CHIPS; n++) begin
      chips.push_back({second[0], first[0]});
      first = {first[0] ^ first[1], first[6:1]};
      second = {second[0] ^ second[3], second[6:1]};
    end
  endfunction

  function automatic bit [31:0] code_word(bit [1:0] chips[$], int w);
    bit [31:0] word = 0;
    for (int n = 0; n < 16; n++)
      if (16 * w + n < chips.size()) word[2 * n +: 2] = chips[16 * w + n];
    return word;
  endfunction

  // THRESHOLDS
  // A burst of amplitude 100 that meets all TAPS chips of a pass gives I = 200 TAPS and Q = 0.
  function automatic bit [31:0] of_full(real fraction);
    real full = 40000.0 * TAPS * TAPS;
    return 32'(longint'(fraction * full));
  endfunction

  // REGISTER ACCESS
  bit applied_source = 0;
  bit cuts_expected = 0;                    // CUTS may have moved since the core reset

  // A CTRL write in a core reset starts no update and its command is lost.
  task automatic reg_write(bit [11:0] address, bit [31:0] value);
    u_ahb.write(address, value);
    model.registers.set_register(address, value);
    if (core_in_reset) return;
    if (address == REG_UPDATE || address == REG_CTRL) u_ahb.update_may_pend = 1;
    if (address == REG_UPDATE) model.update(0, 0, 0);
    if (address == REG_CTRL) model.update(1, value[0], value[1]);
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] value);
    bit error;
    u_ahb.read(address, value, error);
    check(!error, $sformatf("read of %03h got an ERROR response", address));
  endtask

  task automatic read_expect(bit [11:0] address, bit [31:0] expected, bit [31:0] mask, string what);
    bit [31:0] value;
    reg_read(address, value);
    check((value & mask) == (expected & mask),
          $sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, value, expected, mask));
  endtask

  // The status registers lag the core by a few hclk cycles, so they are read a little after the update.
  task automatic wait_update_done(string what);
    bit [31:0] value;
    for (int k = 0; k < 200; k++) begin
      reg_read(REG_CLKSTAT, value);
      if (!value[3]) begin
        u_ahb.update_may_pend = 0;
        repeat (10) @(posedge hclk);
        return;
      end
    end
    fail($sformatf("%s: configuration update still pending (CLKSTAT %08h)", what, value));
  endtask

  task automatic wait_switch_done(string what, output bit [31:0] value);
    for (int k = 0; k < 200; k++) begin
      reg_read(REG_CLKSTAT, value);
      if (!value[1]) return;
    end
    fail($sformatf("%s: clock switch still busy (CLKSTAT %08h)", what, value));
  endtask

  task automatic write_codes(bit [1:0] chips0[$], bit [1:0] chips1[$]);
    for (int w = 0; w < CODE_WORDS; w++) begin
      reg_write(REG_CODE0 + 4 * w, code_word(chips0, w));
      reg_write(REG_CODE1 + 4 * w, code_word(chips1, w));
    end
  endtask

  task automatic arm();
    reg_write(REG_CTRL, 32'h1);
    wait_update_done("arm");
  endtask

  // A command lands while no sample is on its way, so no result meets it in the trigger.
  task automatic command_paused(bit [31:0] command, string what);
    bit sending = smp_send;
    smp_send = 0;
    repeat (3) @(posedge clk_smp);
    reg_write(REG_CTRL, command);
    wait_update_done(what);
    smp_send = sending;
  endtask

  task automatic arm_paused();
    command_paused(32'h1, "arm");
  endtask

  task automatic poll_state(int state, realtime limit_ns, string what);
    bit [31:0] value;
    realtime limit = $realtime + limit_ns;
    while ($realtime < limit) begin
      reg_read(REG_STATUS, value);
      if (value[3:2] == state) return;
      #50;
    end
    fail($sformatf("%s: trigger state %0d not reached, STATUS %08h, model state %0d", what, state, value,
                   model.acquisition.state));
  endtask

  // The model commits a row as its last sample enters, ahead of the core, except in a late store whose
  // first sample it does not know yet.
  function automatic bit rows_ahead(bit [15:0] rows);
    if (model.acquisition.store_state == STORE_LATE || model.datapath.ignore_wait) return 0;
    return 16'(model.acquisition.committed - rows) >= 16'h8000;
  endfunction

  task automatic wait_rows(int rows, realtime limit_ns, string what);
    bit [31:0] value;
    realtime limit = $realtime + limit_ns;
    while ($realtime < limit) begin
      reg_read(REG_ROWS, value);
      model.rows_seen = value[15:0];
      check(!rows_ahead(value[15:0]), $sformatf("%s: ROWS %0d ahead of the model's %0d", what, value[15:0],
                                                 model.acquisition.committed));
      if (value[15:0] >= rows) return;
      #40;
    end
    fail($sformatf("%s: %0d rows not committed, ROWS %0d, model %0d", what, rows, value[15:0],
                   model.acquisition.committed));
  endtask

  // A counter read while it moves can be a few hclk cycles old, so it is read until it holds still.
  task automatic read_steady(bit [11:0] address, output bit [31:0] value);
    bit [31:0] previous;
    reg_read(address, previous);
    for (int k = 0; k < 50; k++) begin
      #20;
      reg_read(address, value);
      if (value == previous) return;
      previous = value;
    end
    fail($sformatf("register %03h does not hold still", address));
  endtask

  // ROW POLLING FOR THE WORKLOAD SEQUENCER
  bit poll_rows = 0;

  initial begin
    bit [31:0] value;
    forever begin
      if (poll_rows) begin
        reg_read(REG_ROWS, value);
        model.rows_seen = value[15:0];
        check(!rows_ahead(value[15:0]), $sformatf("ROWS %0d ahead of the model's %0d", value[15:0], model.acquisition.committed));
        #150;
      end else begin
        #20;
      end
    end
  end

  // NEIGHBOUR CLOCK SWITCH
  task automatic neighbours_to(int source);
    if (source == neighbour_source) return;
    if (source == 1) begin
      @(negedge clk_wl);
      neighbour_on_wl = 0;
      @(negedge clk_cl);
      neighbour_on_cl = 1;
    end else begin
      @(negedge clk_cl);
      neighbour_on_cl = 0;
      @(negedge clk_wl);
      neighbour_on_wl = 1;
    end
    neighbour_source = source;
  endtask

  // The neighbours leave the old clock once they see op_ready low on it, which is after the last
  // transfer on the old source, and reach the new one well before its ninth edge.
  task automatic neighbours_follow(int source, realtime since);
    realtime limit = since + 12.0;
    bit seen = 0;
    while ($realtime < limit) begin
      @(posedge neighbour_clk);
      if ($realtime > since && op_ready !== 1'b1) begin
        seen = 1;
        break;
      end
    end
    check(seen, "op_ready did not fall on the old clock within 12 ns of the select change");
    neighbours_to(source);
  endtask

  // QUIET PORTS AROUND A SWITCH
  bit gap_watch = 0;
  bit in_gap = 0;
  realtime gap_fall_list[$];
  realtime gap_rise_list[$];
  int gap_fall_source[$];
  int gap_rise_source[$];
  // Output delays of one clk_core edge differ by a few ps, and the next edge is at least 454 ps later.
  localparam realtime GAP_SETTLE = 0.300;

  always @(negedge op_ready) begin
    if (gap_watch && !in_gap) begin
      in_gap = 1;
      gap_fall_list.push_back($realtime);
      gap_fall_source.push_back(edge_source());
      #GAP_SETTLE;
      check(sym_valid !== 1'b1, "sym_valid still high after op_ready fell for a switch");
    end
  end

  always @(posedge op_ready) begin
    if (gap_watch && in_gap) begin
      in_gap = 0;
      gap_rise_list.push_back($realtime);
      gap_rise_source.push_back(edge_source());
    end
  end

  always @(posedge sym_valid) begin
    if (gap_watch && in_gap) check(0, "sym_valid rose inside a switch gap");
  end

  // MEASUREMENT OVER WHOLE SAMPLE INTERVALS
  // PASSES and CUTS are read while no sample comes, so each read is exact, and the measured samples
  // arrive back to back between two such pauses.
  task automatic measure_intervals(int intervals, output longint passes, output longint cuts, output longint cycles,
                                   output longint operations, output longint nops);
    bit [31:0] passes_before;
    bit [31:0] passes_after;
    bit [31:0] cuts_before;
    bit [31:0] cuts_after;
    longint edges0;
    longint ops0;
    longint nops0;
    longint taken0;
    smp_send = 0;
    repeat (6) @(posedge clk_smp);
    read_steady(REG_PASSES, passes_before);
    read_steady(REG_CUTS, cuts_before);
    @(posedge clk_smp);
    smp_send = 1;
    taken0 = samples_taken;
    @(posedge clk_smp);
    edges0 = u_seq.edges;
    ops0 = u_seq.accepted;
    nops0 = u_seq.accepted_nops;
    repeat (intervals - 1) @(posedge clk_smp);
    smp_send = 0;
    @(posedge clk_smp);
    cycles = u_seq.edges - edges0;
    operations = u_seq.accepted - ops0;
    nops = u_seq.accepted_nops - nops0;
    check(samples_taken - taken0 == intervals, $sformatf("%0d samples taken in the window, %0d sent",
                                                          samples_taken - taken0, intervals));
    repeat (6) @(posedge clk_smp);
    read_steady(REG_PASSES, passes_after);
    read_steady(REG_CUTS, cuts_after);
    passes = 32'(passes_after - passes_before);
    cuts = 32'(cuts_after - cuts_before);
    smp_send = 1;
  endtask

  // SAMPLES, COUNTERS AND STATUS
  // exactly count samples enter, and then the port is idle
  task automatic send_samples(int count);
    longint target = samples_taken + count;
    @(posedge clk_smp);
    #0.1;
    smp_send = 1;
    while (samples_taken < target) begin
      @(posedge clk_smp);
      #0.1;
    end
    smp_send = 0;
  endtask

  // PASSES and CUTS against the model while no sample is on its way
  task automatic check_counters(string what);
    bit [31:0] passes;
    bit [31:0] cuts;
    bit [31:0] attempted = 32'(model.acquisition.attempted);
    check(!smp_send, {what, ": samples still sent while the counters are checked"});
    read_steady(REG_PASSES, passes);
    read_steady(REG_CUTS, cuts);
    if (cuts_expected)
      check(passes + cuts == attempted, $sformatf("%s: PASSES %0d and CUTS %0d, the model ran or cut %0d passes",
                                                  what, passes, cuts, attempted));
    else
      check(passes == attempted && cuts == 0, $sformatf("%s: PASSES %0d and CUTS %0d, the model ran %0d passes",
                                                        what, passes, cuts, attempted));
  endtask

  task automatic pause_samples();
    smp_send = 0;
    repeat (3) @(posedge clk_smp);
  endtask

  task automatic check_status(string what);
    bit [31:0] value;
    bit [31:0] mask = 32'(model.acquisition.status_mask());
    bit [31:0] expected = 32'(model.acquisition.status());
    reg_read(REG_STATUS, value);
    check((value & mask) == (expected & mask),
          $sformatf("%s: STATUS %08h, expected %08h under mask %08h", what, value, expected, mask));
  endtask

  task automatic check_rows(string what);
    bit [31:0] value;
    read_steady(REG_ROWS, value);
    check(value[15:0] == model.acquisition.committed,
          $sformatf("%s: ROWS %0d, the model committed %0d", what, value[15:0], model.acquisition.committed));
  endtask

  // The line fills with 4 TAPS new samples before any pass runs, and the first passes belong to the
  // interval of the last of them.
  task automatic fill_check(string what);
    longint attempted_before = model.acquisition.attempted;
    check(model.acquisition.filled == 0, {what, ": the model's line is not empty before the fill"});
    send_samples(LINE - 1);
    pause_samples();
    check_counters({what, ", one sample short of a full line"});
    check_status({what, ", one sample short of a full line"});
    send_samples(1);
    pause_samples();
    check(model.acquisition.attempted == attempted_before + model.core.passes(),
          $sformatf("%s: the model ran %0d passes on the full line", what, model.acquisition.attempted - attempted_before));
    check_counters({what, ", line just full"});
    check_status({what, ", line just full"});
  endtask

  function automatic bit dwell_running();
    foreach (model.acquisition.dwell_busy[c, d])
      if (model.acquisition.dwell_busy[c][d]) return 1;
    return 0;
  endfunction

  // OPERATION HELPERS
  function automatic void push(bit [63:0] op);
    u_seq.queue.push_back(op);
  endfunction

  task automatic drain(realtime limit_ns, string what);
    realtime limit = $realtime + limit_ns;
    while ($realtime < limit && (u_seq.queue.size() > 0 || model.datapath.pending.size() > 0
                                 || model.datapath.sym_value.size() > 0))
      #20;
    check(u_seq.queue.size() == 0, $sformatf("%s: %0d operations never accepted", what, u_seq.queue.size()));
    check(model.datapath.pending.size() == 0,
          $sformatf("%s: model still waits with %0d operations", what, model.datapath.pending.size()));
    check(model.datapath.sym_value.size() == 0,
          $sformatf("%s: %0d symbol words of the model never came out", what, model.datapath.sym_value.size()));
  endtask

  // every register of every lane to a known value
  function automatic void push_register_init(int salt);
    for (int r = 0; r < 4; r++)
      for (int i = 0; i < LANES; i++)
        push(make_op(OP_ALUI, 16'(1 << i), r, 0, 0, 0, 7, 0, 16'h1111 * (r + 1) + 16'h0123 * i + salt));
    for (int a = 0; a < 2; a++) push(make_op(OP_ACCCLR, 16'hFFFF, 0, 0, 0, a, 0, 0, 0));
  endfunction

  // halfwords of memory rows read back through R3 and SYM
  function automatic void push_row_readback(int halfword);
    push(make_op(OP_LOAD, 16'hFFFF, 3, 0, 0, 0, 0, halfword, 0));
    push(make_op(OP_SYM, 16'h0000, 0, 3, 0, 0, 0, 0, 8'hFF));
  endfunction

  // RANDOM OPERATION STREAM
  bit [31:0] op_seed = 32'h9e37_79b9;

  function automatic bit [31:0] op_random();
    op_seed ^= op_seed << 13;
    op_seed ^= op_seed >> 17;
    op_seed ^= op_seed << 5;
    return op_seed;
  endfunction

  // wait_ok: WAIT conditions that hold with no row committed; stores: STOREs allowed
  function automatic bit [63:0] random_op(int memory_base, int memory_rows, bit stores);
    bit [5:0] opcode;
    bit [15:0] mask = (op_random() % 4 == 0) ? 16'(op_random()) : 16'hFFFF;
    int dest = op_random() % 4;
    int srca = op_random() % 4;
    int srcb = op_random() % 4;
    int acc = op_random() % 2;
    int func = op_random() % 8;
    int addr = 16 * memory_base + (op_random() % (16 * (memory_rows - 1)));
    bit [19:0] imm = op_random();
    case (op_random() % 20)
      0, 1: opcode = OP_LOAD;
      2: opcode = stores ? OP_STORE : OP_ALU;
      3, 4: opcode = OP_ALU;
      5: opcode = OP_ALUI;
      6: opcode = OP_SHIFT;
      7, 8: opcode = OP_MAC;
      9: opcode = OP_MUL;
      10, 11: opcode = OP_ACCRD;
      12: opcode = OP_ACCCLR;
      13: opcode = OP_BCAST;
      14: opcode = OP_BFLY;
      15, 16: opcode = OP_SYM;
      17: begin
        opcode = OP_WAIT;
        imm[15:0] = (op_random() % 2) ? 16'h0000 : 16'h9000 + 16'(op_random() % 16'h7000);
      end
      18: opcode = OP_RELEASE;
      default: opcode = (op_random() % 2) ? OP_NOP : 6'h0F + 6'(op_random() % 49);
    endcase
    if (opcode == OP_SYM) begin
      mask = 16'(op_random());
      imm[7:0] = imm[7:0] | 8'h01;
    end
    return make_op(opcode, mask, dest, srca, srcb, acc, func, addr, imm);
  endfunction

  // RESETS
  task automatic power_on();
    int mode = smp_mode;
    if (mode == SMP_OFF) smp_mode = SMP_FREE;
    core_rst_n = 0;
    hresetn = 0;
    smp_rst_n = 0;
    core_in_reset = 1;
    repeat (12) @(posedge hclk);
    #1.0;
    hresetn = 1;
    core_rst_n = 1;
    core_in_reset = 0;
    blind_edges = 12;
    u_ahb.update_may_pend = 1;
    model.core_reset();
    model.registers.set_defaults();
    model.update(0, 0, 0);
    applied_source = 0;
    repeat (5) @(posedge clk_smp);
    @(negedge clk_smp);
    smp_rst_n = 1;
    smp_mode = mode;
    wait_op_ready(3000.0, "power-on");
    u_dec.quiet_allowed = 0;
  endtask

  task automatic wait_op_ready(realtime limit_ns, string what);
    realtime limit = $realtime + limit_ns;
    while ($realtime < limit && op_ready !== 1'b1) #1.0;
    check(op_ready === 1'b1, $sformatf("%s: op_ready not high within %0.0f ns", what, limit_ns));
  endtask

  // CLK_CORE PHASES SINCE THE LAST CLEAR
  // Phases are timed on the 1 ps grid, where half the 909 ps period of clk_wl is 454 or 455 ps.
  localparam int MIN_PHASE_PS = 454;

  function automatic int phase_ps(realtime phase);
    return int'(phase * 1000.0);
  endfunction

  function automatic void check_phases(string what);
    if (!core_watched) return;
    check(core_rises > 0, $sformatf("%s: no clk_core edge seen", what));
    check(phase_ps(core_high_min) >= MIN_PHASE_PS && phase_ps(core_low_min) >= MIN_PHASE_PS,
          $sformatf("%s: clk_core phases of %0d ps high and %0d ps low", what, phase_ps(core_high_min),
                    phase_ps(core_low_min)));
  endfunction

  function automatic void print_phases(string name);
    if (!core_watched) return;
    $display("FIGURE switch_%s_min_high_ps %0d", name, phase_ps(core_high_min));
    $display("FIGURE switch_%s_min_low_ps %0d", name, phase_ps(core_low_min));
    note($sformatf("%s: clk_core stopped low for %0d ps at the longest", name, phase_ps(core_low_max)));
  endfunction

  // CLKSEL write, the neighbours following, and the switch time from the end of the write
  task automatic switch_clock(int source, output realtime switch_ns, input string what);
    bit [31:0] status;
    realtime written;
    int first_gap;
    reg_read(REG_CLKSTAT, status);
    check(!status[1], $sformatf("%s: switch busy before the CLKSEL write", what));
    check(status[0] == applied_source, $sformatf("%s: CLKSTAT source %0d, expected %0d", what, status[0], applied_source));
    first_gap = gap_rise_list.size();
    gap_watch = 1;
    u_dec.quiet_allowed = 1;
    core_phases_clear();
    reg_write(REG_CLKSEL, source);
    written = u_ahb.list_end[0];
    applied_source = source;
    neighbours_follow(source, written);
    while (gap_rise_list.size() <= first_gap && $realtime < written + 200.0) #0.5;
    switch_ns = 0;
    if (gap_rise_list.size() > first_gap) begin
      realtime rise = gap_rise_list[first_gap];
      switch_ns = rise - written - 7.0 * source_period(source);
      check(gap_rise_source[first_gap] == source,
            $sformatf("%s: op_ready rose on a clock edge of source %0d", what, gap_rise_source[first_gap]));
      check(gap_fall_source[first_gap] == 1 - source,
            $sformatf("%s: op_ready fell on a clock edge of source %0d", what, gap_fall_source[first_gap]));
      check(rise - gap_fall_list[first_gap] > 7.0 * source_period(source),
            $sformatf("%s: ports quiet for %0.3f ns only", what, rise - gap_fall_list[first_gap]));
      check(switch_ns > 0.0 && switch_ns <= 7.812, $sformatf("%s: switch took %0.3f ns", what, switch_ns));
    end else begin
      fail($sformatf("%s: op_ready did not come back within 200 ns", what));
    end
    repeat (4) @(posedge neighbour_clk);
    check_phases(what);
    u_dec.quiet_allowed = 0;
    gap_watch = 0;
    in_gap = 0;
    wait_switch_done(what, status);
    check(status[0] == source && !status[1], $sformatf("%s: CLKSTAT %08h after the switch", what, status));
  endtask

  // PORTS QUIET IN A CORE RESET
  bit reset_watch = 0;

  initial #5.0 reset_watch = 1;

  always @(posedge op_ready) if (reset_watch && core_in_reset) fail("op_ready rose during a core reset");
  always @(posedge sym_valid) if (reset_watch && core_in_reset) fail("sym_valid rose during a core reset");

  // TESTS
  int offset_list[4] = '{3, 15, 1, 7};

  // COMMON CHECKS
  task automatic check_sync(string what);
    result_t peak = model.acquisition.peak;
    bit [31:0] info = {6'd0, peak.dwell, peak.corr, 2'd0, peak.phase, peak.index};
    check(model.acquisition.syncs > 0, $sformatf("%s: the model has no sync", what));
    check(model.acquisition.state == TRIG_SYNCED, $sformatf("%s: the model is not synced", what));
    check(!model.acquisition.start_uncertain, $sformatf("%s: the store starts too close to the sync to judge lateness", what));
    check(!model.acquisition.dwell_uncertain, $sformatf("%s: a dwell start met a freed accumulator", what));
    read_expect(REG_SYNCIDX, 32'(model.acquisition.sync_index), 32'h0000_FFFF, {what, ", SYNCIDX"});
    read_expect(REG_PEAKMAG, peak.mag, 32'hFFFF_FFFF, {what, ", PEAKMAG"});
    read_expect(REG_PEAKINFO, info, 32'h033F_FFFF, {what, ", PEAKINFO"});
    check_status(what);
    note($sformatf("%s: sync index %0d, peak %0d at index %0d, phase %0d, correlator %0d, dwell %0d", what,
                   model.acquisition.sync_index, peak.mag, peak.index, peak.phase, peak.corr, peak.dwell));
  endtask

  // the sync index is where pass 0 meets the code: 4 (TAPS - 1) samples after its first chip, plus the chip phase
  function automatic void check_aligned(string what, bit [15:0] code_start);
    bit [15:0] offset = model.acquisition.sync_index - code_start;
    check(offset >= 4 * (TAPS - 1) && offset <= 4 * (TAPS - 1) + 3,
          $sformatf("%s: sync index %0d is %0d samples after the code start", what, model.acquisition.sync_index, offset));
  endfunction

  function automatic bit [31:0] storecfg(int mode, int antenna, int first, int rows);
    return {8'd0, 8'(rows - 1), 8'(first), 3'd0, 1'(antenna), 2'd0, 2'(mode)};
  endfunction

  function automatic bit [31:0] mfctrl(int passes, int antenna0, int antenna1, int segments);
    return {18'd0, 2'(segments), 2'd0, 1'(antenna1), 1'(antenna0), 2'd0, 6'(passes)};
  endfunction

  function automatic void start_burst(bit [1:0] chips[$], bit [1:0] antennas, bit [15:0] start, int amplitude);
    burst_code = chips;
    burst_antennas = antennas;
    burst_start = start;
    burst_amplitude = amplitude;
    burst_on = 1;
  endfunction

  // ends the code and lets it leave the delay line and the dwell accumulators, so that no part of it
  // reaches the next search
  task automatic end_burst();
    bit [15:0] clear = model.acquisition.next_index + LINE + 4;
    burst_on = 0;
    while (16'(clear - model.acquisition.next_index) != 0 && 16'(clear - model.acquisition.next_index) < 16'h8000)
      @(posedge clk_smp);
    while (dwell_running()) @(posedge clk_smp);
  endtask

  task automatic core_reset_assert(string what);
    @(negedge clk_wl);
    #0.1;
    core_rst_n = 0;
    core_in_reset = 1;
    u_dec.quiet_allowed = 1;
    u_ahb.update_may_pend = 0;
    #0.001;
    check(op_ready === 1'b0, $sformatf("%s: op_ready still high 1 ps after core_rst_n fell", what));
    check(sym_valid === 1'b0, $sformatf("%s: sym_valid still high 1 ps after core_rst_n fell", what));
    model.core_reset();
    u_seq.core_reset_seen($realtime - 60.0);
    u_seq.queue.delete();
  endtask

  task automatic core_reset_release();
    core_rst_n = 1;
    core_in_reset = 0;
    blind_edges = 12;
    u_ahb.update_may_pend = 1;
    model.update(0, 0, 0);
  endtask

  task automatic stop_sequencer();
    u_seq.mode = u_seq.MODE_IDLE;
    repeat (3) @(posedge neighbour_clk);
  endtask

  // WORKLOAD, ONE MODE
  task automatic run_workload(bit cellular);
    bit [1:0] chips[$];
    int pass_count = cellular ? 50 : 25;
    int intervals = cellular ? 32 : 64;
    longint passes;
    longint cuts;
    longint cycles;
    longint operations;
    longint nops;
    real vector_rate;
    real correlation_rate;
    real tap_rate;
    string suffix = cellular ? "_cell" : "";

    smp_mode = SMP_OFF;
    power_on();
    u_dec.enabled = 1;
    if (cellular) begin
      realtime unused;
      switch_clock(1, unused, "switch to cellular");
      smp_mode = SMP_CL;
      smp_edges = 50;
      cellular_code(chips);
      reg_write(REG_THR1, of_full(0.4));
      reg_write(REG_THR2, of_full(0.5));
      reg_write(REG_STORECFG, storecfg(0, 0, 0, 64));
    end else begin
      smp_mode = SMP_WL;
      smp_edges = 25;
      wlan_preamble(chips);
      reg_write(REG_THR1, of_full(0.43));
      reg_write(REG_THR2, of_full(0.85));
      reg_write(REG_STORECFG, storecfg(2, 0, 0, 64));
    end
    reg_write(REG_MFCTRL, mfctrl(pass_count, 0, 1, 0));
    write_codes(chips, chips);
    reg_write(REG_WINDOW, 1);
    reg_write(REG_DELAY, 16);
    arm();

    start_burst(chips, 2'b01, 4, 100);
    smp_send = 1;
    u_seq.sample_first_row = 0;
    u_seq.sample_region_rows = 64;
    u_seq.scratch_row = 128;
    u_seq.use_sample_rows = 1;
    u_seq.restart_workload();
    u_seq.mode = u_seq.MODE_WORKLOAD;
    poll_rows = 1;

    wait_rows(3, cellular ? 20000.0 : 8000.0, "workload");
    while (u_seq.sample_loads < 2 && $realtime < watchdog_ns - 5000.0) #50;
    check(u_seq.sample_loads >= 2, "workload: no load of stored samples before the measurement");

    measure_intervals(intervals, passes, cuts, cycles, operations, nops);
    vector_rate = real'(operations - nops) / real'(cycles);
    correlation_rate = 2.0 * real'(passes) / real'(cycles);
    tap_rate = 2.0 * real'(passes) * TAPS / real'(cycles);
    $display("FIGURE vector_ops_per_cycle%s %0.4f", suffix, vector_rate);
    $display("FIGURE correlations_per_cycle%s %0.4f", suffix, correlation_rate);
    $display("FIGURE complex_taps_per_cycle%s %0.4f", suffix, tap_rate);
    note($sformatf("window of %0d cycles: %0d operations (%0d NOP), %0d passes, %0d sample loads so far", cycles,
                   operations, nops, passes, u_seq.sample_loads));
    check(nops == 0, $sformatf("workload: %0d NOPs in the measured window", nops));
    check(vector_rate >= 1.0, $sformatf("workload: %0.4f vector operations per cycle", vector_rate));
    check(correlation_rate >= 2.0, $sformatf("workload: %0.4f correlations per cycle", correlation_rate));
    check(passes == pass_count * intervals && cuts == 0,
          $sformatf("workload: PASSES rose by %0d and CUTS by %0d over %0d samples", passes, cuts, intervals));

    // a little more traffic after the window, then the stream must match to its end
    repeat (8) @(posedge clk_smp);
    poll_rows = 0;
    stop_sequencer();
    drain(3000.0, "workload");
    check_sync("workload");
    pause_samples();
    check_counters("workload");
    check(u_dec.halves_checked > 1000, $sformatf("workload: only %0d symbol halves compared", u_dec.halves_checked));
    note($sformatf("workload: %0d rows committed, %0d sample loads, %0d symbol words", model.acquisition.committed,
                   u_seq.sample_loads, u_dec.received));
  endtask

  task automatic test_workload();
    watchdog_ns = 12000.0;
    run_workload(0);
  endtask

  task automatic test_workload_cell();
    watchdog_ns = 30000.0;
    run_workload(1);
  endtask

  // SWITCH DURING THE WORKLOAD
  // The cellular workload runs 50 passes in the 50 clk_cl cycles of each sample interval, so a stop
  // on clk_cl holds back the interval that runs and the next sample waits in the FIFO until clk_wl
  // lets the core catch up. The select writes come at irregular times, each at its own point of a
  // sample interval.
  localparam int SWITCH_PASSES = 50;
  localparam int SWITCH_WRITES = 4;
  realtime switch_gap_ns[SWITCH_WRITES] = '{180.0, 470.0, 1230.0, 310.0};
  realtime switch_offset_ns[SWITCH_WRITES] = '{9.0, 41.0, 40.0, 44.0};    // after a sample enters
  bit sample_watch = 0;
  realtime sample_rise_list[$];

  always @(posedge clk_smp) if (sample_watch && smp_valid === 1'b1) sample_rise_list.push_back($realtime);

  // where in the workload the select write lands
  function automatic void note_switch_start(string what);
    note($sformatf("%s: CLKSEL write with sample %0d entering, %0d rows stored, %0d operations taken", what,
                   model.acquisition.next_index, model.acquisition.committed, u_seq.accepted));
  endfunction

  // The clock stop runs from the last edge of the old source, where op_ready falls, to the first of the
  // new one, 7 periods before op_ready rises.
  function automatic void note_switch_samples(string what, int gap, int source);
    realtime stop_start = gap_fall_list[gap];
    realtime stop_end = gap_rise_list[gap] - 7.0 * source_period(source);
    realtime last = -1.0;
    int entered = 0;
    foreach (sample_rise_list[k]) begin
      if (sample_rise_list[k] < stop_start) last = sample_rise_list[k];
      else if (sample_rise_list[k] <= stop_end) entered++;
    end
    note($sformatf("%s: clk_core stopped from %0.3f to %0.3f ns, %0d samples entered in the stop, the last before it %0.3f ns ahead",
                   what, stop_start, stop_end, entered, stop_start - last));
  endfunction

  task automatic test_switch();
    bit [1:0] chips[$];
    int source = 1;
    int switches[2] = '{0, 0};              // by the source switched to
    realtime switch_ns;
    realtime longest[2] = '{0.0, 0.0};
    realtime high_min[2] = '{1.0e6, 1.0e6};
    realtime low_min[2] = '{1.0e6, 1.0e6};
    realtime low_max[2] = '{0.0, 0.0};
    longint edges0;
    longint operations0;
    longint nops0;
    longint ready_low0;
    longint cycles;
    longint operations;
    longint intervals;
    bit [31:0] passes;
    bit [31:0] cuts;
    watchdog_ns = 16000.0;

    // cellular settings of the workload, from clk_cl
    // The sample clock runs at the WLAN rate until the stream starts, so that the blind edges after
    // the core reset pass within power-on.
    smp_mode = SMP_FREE;
    smp_period = 22.727;
    power_on();
    u_dec.enabled = 1;
    switch_clock(1, switch_ns, "start on cellular");
    note($sformatf("start on cellular: switch of %0.3f ns before any sample, left out of the figures", switch_ns));
    smp_mode = SMP_CL;
    smp_edges = 50;
    cellular_code(chips);
    reg_write(REG_THR1, of_full(0.4));
    reg_write(REG_THR2, of_full(0.5));
    reg_write(REG_STORECFG, storecfg(0, 0, 0, 64));
    reg_write(REG_MFCTRL, mfctrl(SWITCH_PASSES, 0, 1, 0));
    write_codes(chips, chips);
    reg_write(REG_WINDOW, 1);
    reg_write(REG_DELAY, 16);
    arm();

    start_burst(chips, 2'b01, 4, 100);
    smp_send = 1;
    sample_watch = 1;
    u_seq.sample_first_row = 0;
    u_seq.sample_region_rows = 64;
    u_seq.scratch_row = 128;
    u_seq.use_sample_rows = 1;
    u_seq.restart_workload();
    u_seq.mode = u_seq.MODE_WORKLOAD;
    poll_rows = 1;

    // passes in every clk_cl cycle once the line is full
    while (model.acquisition.filled < LINE && $realtime < watchdog_ns - 5000.0) @(posedge clk_smp);
    check(model.acquisition.filled >= LINE, "switch: the delay line never filled");
    edges0 = u_seq.edges;
    operations0 = u_seq.accepted;
    nops0 = u_seq.accepted_nops;
    ready_low0 = u_seq.ready_low_edges;

    // each way twice
    for (int k = 0; k < SWITCH_WRITES; k++) begin
      string what = source ? "cellular to WLAN" : "WLAN to cellular";
      int gap = gap_rise_list.size();
      #(switch_gap_ns[k]);
      @(posedge clk_smp);
      #(switch_offset_ns[k]);
      note_switch_start(what);
      switch_clock(1 - source, switch_ns, what);
      note_switch_samples(what, gap, 1 - source);
      source = 1 - source;
      if (switch_ns > 0.0) switches[source]++;
      if (switch_ns > longest[source]) longest[source] = switch_ns;
      if (core_high_min < high_min[source]) high_min[source] = core_high_min;
      if (core_low_min < low_min[source]) low_min[source] = core_low_min;
      if (core_low_max > low_max[source]) low_max[source] = core_low_max;
    end

    cycles = u_seq.edges - edges0;
    operations = u_seq.accepted - operations0 - (u_seq.accepted_nops - nops0);
    note($sformatf("switch window: %0d operations without NOP in %0d cycles (%0.4f a cycle), op_ready low at %0d of them",
                   operations, cycles, real'(operations) / real'(cycles), u_seq.ready_low_edges - ready_low0));

    // two stored rows, loaded back
    wait_rows(2, 6000.0, "switch");
    while (u_seq.sample_loads < 4 && $realtime < watchdog_ns - 4000.0) #50;

    sample_watch = 0;
    poll_rows = 0;
    stop_sequencer();
    drain(3000.0, "switch");
    check_sync("switch");
    pause_samples();
    check_counters("switch");
    check_rows("switch");

    // every interval since the line filled ran all its passes
    intervals = samples_taken - (LINE - 1);
    read_steady(REG_PASSES, passes);
    read_steady(REG_CUTS, cuts);
    check(passes == SWITCH_PASSES * intervals && cuts == 0,
          $sformatf("switch: PASSES %0d and CUTS %0d over %0d intervals", passes, cuts, intervals));
    check(switches[0] >= 2 && switches[1] >= 2,
          $sformatf("switch: %0d switches to clk_cl and %0d to clk_wl completed", switches[1], switches[0]));
    check(u_seq.sample_loads >= 4, $sformatf("switch: %0d loads of stored samples", u_seq.sample_loads));
    check(u_dec.halves_checked > 1000, $sformatf("switch: only %0d symbol halves compared", u_dec.halves_checked));
    note($sformatf("switch: PASSES %0d and CUTS %0d over %0d intervals", passes, cuts, intervals));

    $display("FIGURE switch_wl_to_cl_ns %0.3f", longest[1]);
    $display("FIGURE switch_cl_to_wl_ns %0.3f", longest[0]);
    core_high_min = high_min[1];
    core_low_min = low_min[1];
    core_low_max = low_max[1];
    print_phases("wl_to_cl");
    core_high_min = high_min[0];
    core_low_min = low_min[0];
    core_low_max = low_max[0];
    print_phases("cl_to_wl");
    $display("FIGURE switch_passes_per_interval %0.2f", real'(passes) / real'(intervals));
    $display("FIGURE switch_cuts %0d", cuts);
    $display("FIGURE switch_wl_to_cl_count %0d", switches[1]);
    $display("FIGURE switch_cl_to_wl_count %0d", switches[0]);
    $display("FIGURE switch_symbol_halves %0d", u_dec.halves_checked);
    $display("FIGURE switch_symbol_mismatches %0d", u_dec.mismatches);
    $display("FIGURE switch_rows_stored %0d", model.acquisition.committed);
    $display("FIGURE switch_sample_loads %0d", u_seq.sample_loads);
  endtask

  // SWITCH STRESS
  // queues 16 words with the decoder holding sym_ready low, so sym_valid stays high outside switches
  task automatic queue_symbols(int salt);
    u_dec.hold = 1;
    push_register_init(salt);
    push(make_op(OP_SYM, 16'h0000, 0, 0, 0, 0, 0, 0, 8'hFF));
    push(make_op(OP_SYM, 16'h0000, 0, 1, 0, 0, 0, 0, 8'hFF));
    while (u_seq.queue.size() > 0) @(posedge neighbour_clk);
    repeat (20) @(posedge neighbour_clk);
    check(sym_valid === 1'b1, "switch stress: no symbol waiting before the step");
  endtask

  task automatic release_symbols(string what);
    u_dec.hold = 0;
    drain(2000.0, what);
  endtask

  // gaps since index first: each rises on a clock edge of the source that follows
  function automatic void check_gaps(int first, int final_source, int minimum, int maximum, string what);
    int count = gap_rise_list.size() - first;
    note($sformatf("%s: %0d quiet gaps, the last ending on source %0d", what, count,
                   count > 0 ? gap_rise_source[gap_rise_list.size() - 1] : -1));
    check(!in_gap, $sformatf("%s: ports still quiet", what));
    check(count >= minimum && count <= maximum, $sformatf("%s: %0d quiet gaps, expected %0d to %0d", what, count, minimum, maximum));
    if (count > 0)
      check(gap_rise_source[gap_rise_list.size() - 1] == final_source,
            $sformatf("%s: ports came back on source %0d", what, gap_rise_source[gap_rise_list.size() - 1]));
    for (int k = first; k < gap_rise_list.size(); k++) begin
      int source = gap_rise_source[k];
      check(source >= 0, $sformatf("%s: op_ready rose off any synthesizer edge", what));
      if (source >= 0)
        check(gap_rise_list[k] - gap_fall_list[k] > 7.0 * source_period(source),
              $sformatf("%s: gap of %0.3f ns before a rise on source %0d", what, gap_rise_list[k] - gap_fall_list[k], source));
    end
  endfunction

  // CLKSTAT read in every hclk cycle after the writes: busy stays high until the last switch is done,
  // and the source is then the last value written
  function automatic void check_busy_trace(int first_read, int final_source, string what);
    bit [31:0] last = u_ahb.list_rdata[first_read];
    int falls = 0;
    check(last[1], $sformatf("%s: CLKSTAT %08h, switch not busy just after the writes", what, last));
    for (int k = first_read + 1; k < u_ahb.list_rdata.size(); k++) begin
      bit [31:0] value = u_ahb.list_rdata[k];
      if (last[1] && !value[1]) falls++;
      check(!(value[1] && !last[1]), $sformatf("%s: CLKSTAT %08h after %08h, busy rose again", what, value, last));
      if (!value[1])
        check(value[0] == final_source, $sformatf("%s: CLKSTAT %08h, idle on the wrong source", what, value));
      last = value;
    end
    check(falls == 1 && !last[1], $sformatf("%s: busy fell %0d times, last CLKSTAT %08h", what, falls, last));
  endfunction

  task automatic expect_clkstat(int source, string what);
    bit [31:0] value;
    wait_switch_done(what, value);
    check(value[0] == source && value[1] == 0 && value[2] == 0,
          $sformatf("%s: CLKSTAT %08h, expected source %0d, idle, out of reset", what, value, source));
  endtask

  // one line for each case: quiet gaps, final source, shortest clk_core phases and the verdict
  function automatic void stress_outcome(string what, int first, int source, int errors_before);
    string phases = "";
    check_phases(what);
    if (core_watched)
      phases = $sformatf(", clk_core phases of at least %0d ps high and %0d ps low", phase_ps(core_high_min),
                         phase_ps(core_low_min));
    $display("NOTE switch_stress %s: %0d quiet gaps, ended on %s%s, %s", what, gap_rise_list.size() - first,
             source ? "clk_cl" : "clk_wl", phases,
             (errors == errors_before) ? "pass" : $sformatf("FAIL with %0d errors", errors - errors_before));
  endfunction

  task automatic test_switch_stress();
    int first;
    int errors_before;
    bit [31:0] value;
    watchdog_ns = 8000.0;
    power_on();
    u_dec.enabled = 1;
    u_seq.mode = u_seq.MODE_QUEUE;
    gap_watch = 1;

    // two writes 4 ns apart: WLAN to cellular and back through two whole switches
    queue_symbols(1);
    first = gap_rise_list.size();
    errors_before = errors;
    core_phases_clear();
    u_dec.quiet_allowed = 1;
    u_ahb.claim();
    u_ahb.clear();
    u_ahb.add(1, REG_CLKSEL, 1);
    u_ahb.add(1, REG_CLKSEL, 0);
    repeat (100) u_ahb.add(0, REG_CLKSTAT, 0);
    u_ahb.run_list();
    check_busy_trace(2, 0, "two writes");
    #100;
    expect_clkstat(0, "two writes");
    read_expect(REG_CLKSEL, 0, 32'h1, "two writes, CLKSEL");
    check_gaps(first, 0, 2, 2, "two writes");
    if (gap_rise_list.size() - first == 2)
      check(gap_rise_source[first] == 1, "two writes: first switch did not come up on clk_cl");
    check(sym_valid === 1'b1, "two writes: symbols lost");
    u_dec.quiet_allowed = 0;
    release_symbols("two writes");
    stress_outcome("two writes", first, 0, errors_before);

    // three writes in a row end on cellular
    queue_symbols(2);
    first = gap_rise_list.size();
    errors_before = errors;
    core_phases_clear();
    u_dec.quiet_allowed = 1;
    u_ahb.claim();
    u_ahb.clear();
    u_ahb.add(1, REG_CLKSEL, 1);
    u_ahb.add(1, REG_CLKSEL, 0);
    u_ahb.add(1, REG_CLKSEL, 1);
    repeat (100) u_ahb.add(0, REG_CLKSTAT, 0);
    u_ahb.run_list();
    check_busy_trace(3, 1, "three writes");
    #100;
    expect_clkstat(1, "three writes");
    check_gaps(first, 1, 1, 3, "three writes");
    check(gap_rise_list.size() - first != 2, "three writes: two switches, so the last one did not take the last value");
    check(sym_valid === 1'b1, "three writes: symbols lost");
    neighbours_to(1);
    u_dec.quiet_allowed = 0;
    release_symbols("three writes");
    applied_source = 1;
    stress_outcome("three writes", first, 1, errors_before);

    // core reset in the middle of cellular to WLAN
    queue_symbols(3);
    first = gap_rise_list.size();
    errors_before = errors;
    core_phases_clear();
    u_dec.quiet_allowed = 1;
    reg_write(REG_CLKSEL, 0);
    #2.5;
    core_reset_assert("core reset in a switch");
    neighbours_to(0);
    #40;
    reg_read(REG_CLKSTAT, value);
    check(value[2] == 1, $sformatf("core reset in a switch: CLKSTAT %08h without core in reset", value));
    core_reset_release();
    wait_op_ready(3000.0, "core reset in a switch");
    expect_clkstat(0, "core reset in a switch");
    check(gap_rise_list.size() > first && gap_rise_source[gap_rise_list.size() - 1] == 0,
          "core reset in a switch: op_ready did not come back on clk_wl");
    u_dec.quiet_allowed = 0;
    u_dec.hold = 0;
    queue_symbols(4);
    release_symbols("core reset in a switch");
    applied_source = 0;
    stress_outcome("core reset in a switch", first, 0, errors_before);

    // hresetn in the middle of WLAN to cellular: the switch completes and no other starts
    queue_symbols(5);
    first = gap_rise_list.size();
    errors_before = errors;
    core_phases_clear();
    u_dec.quiet_allowed = 1;
    reg_write(REG_CLKSEL, 1);
    #1.0;
    hresetn = 0;
    repeat (3) @(posedge hclk);
    #1.0;
    hresetn = 1;
    u_ahb.update_may_pend = 1;
    model.registers.set_defaults();
    model.update(0, 0, 0);
    #500;
    expect_clkstat(1, "hresetn in a switch");
    read_expect(REG_CLKSEL, 0, 32'h1, "hresetn in a switch, CLKSEL");
    check_gaps(first, 1, 1, 1, "hresetn in a switch");
    neighbours_to(1);
    u_dec.quiet_allowed = 0;
    release_symbols("hresetn in a switch");
    applied_source = 1;
    stress_outcome("hresetn in a switch", first, 1, errors_before);

    // hresetn and core_rst_n together bring the source back to clk_wl
    queue_symbols(6);
    first = gap_rise_list.size();
    errors_before = errors;
    core_phases_clear();
    @(posedge hclk);
    #1.0;
    hresetn = 0;
    core_reset_assert("power-on reset");
    neighbours_to(0);
    repeat (4) @(posedge hclk);
    #1.0;
    hresetn = 1;
    core_reset_release();
    model.registers.set_defaults();
    model.update(0, 0, 0);
    wait_op_ready(3000.0, "power-on reset");
    expect_clkstat(0, "power-on reset");
    check(gap_rise_list.size() > first && gap_rise_source[gap_rise_list.size() - 1] == 0,
          "power-on reset: op_ready did not come back on clk_wl");
    u_dec.quiet_allowed = 0;
    u_dec.hold = 0;
    queue_symbols(7);
    release_symbols("power-on reset");
    applied_source = 0;
    stress_outcome("power-on reset", first, 0, errors_before);
    gap_watch = 0;
  endtask

  // ACQUISITION
  task automatic readback_rows(int first_row, int rows, string what);
    wait_rows(rows, 20000.0, what);
    push(make_op(OP_WAIT, 16'h0000, 0, 0, 0, 0, 0, 0, rows));
    for (int j = 0; j < rows; j++) push_row_readback(16 * (first_row + j));
    // odd halfword offsets across the row boundary
    push_row_readback(16 * first_row + 5);
    push_row_readback(16 * first_row + 11);
    drain(3000.0, what);
  endtask

  // dwell segments that P passes complete, at most three
  function automatic int segments_within(int passes);
    int segments = 1;
    while (segments < 3 && TAPS * segments < passes) segments++;
    return segments;
  endfunction

  // A dwell of S segments that P passes cannot complete is freed at its missing pass without a result,
  // so the trigger only ever sees single passes, none of which reaches THR2.
  task automatic expect_dwells_freed(int passes, int segments, bit [1:0] chips[$], string what);
    int freed = model.acquisition.dwell_freed;
    int results = model.acquisition.dwell_results;
    int syncs = model.acquisition.syncs;
    bit [15:0] start;
    bit [15:0] burst_end;
    reg_write(REG_MFCTRL, mfctrl(passes, 0, 1, segments));
    reg_write(REG_THR2, of_full(2.5));
    reg_write(REG_WINDOW, 4 * TAPS + 8);
    arm_paused();
    start = model.acquisition.next_index + 8;
    burst_end = start + 4 * CODE_CHIPS;
    start_burst(chips, 2'b01, start, 100);
    while (model.acquisition.next_index != burst_end) begin
      @(posedge clk_smp);
      #0.1;
    end
    end_burst();
    check(model.acquisition.dwell_freed > freed, $sformatf("%s: the model freed no dwell", what));
    check(model.acquisition.dwell_results == results, $sformatf("%s: the model gave a dwell result", what));
    check(model.acquisition.syncs == syncs, $sformatf("%s: the model synced", what));
    check_status(what);
    note($sformatf("%s: %0d dwells freed without a result", what, model.acquisition.dwell_freed - freed));
  endtask

  task automatic test_acquire_wlan();
    bit [1:0] chips[$];
    bit [1:0] other[$];
    bit [15:0] start;
    watchdog_ns = 90000.0;
    smp_mode = SMP_WL;
    smp_edges = 25;
    power_on();
    u_dec.enabled = 1;
    u_seq.mode = u_seq.MODE_QUEUE;
    push_register_init(0);

    // correlator 0 holds another code, so that each correlator must use its own
    wlan_preamble(chips);
    cellular_code(other);
    write_codes(other, chips);
    reg_write(REG_MFCTRL, mfctrl(25, 0, 1, 0));
    reg_write(REG_THR1, of_full(0.43));
    reg_write(REG_THR2, of_full(0.85));
    reg_write(REG_WINDOW, 12);
    reg_write(REG_DELAY, 12 + 4 * 25 + 8);

    // low rate, preamble on antenna b, so correlator 1 finds it
    reg_write(REG_STORECFG, storecfg(1, 1, 16, 8));
    arm();
    check_status("WLAN low rate, armed");
    start_burst(chips, 2'b10, 4, 100);
    smp_send = 1;
    poll_state(3, 8000.0, "WLAN low rate");
    check_sync("WLAN low rate");
    check_aligned("WLAN low rate", 4);
    check(model.acquisition.peak.corr == 1, "WLAN low rate: the model peak is not on correlator 1");
    readback_rows(16, 3, "WLAN low rate rows");
    check_status("WLAN low rate, storing");
    end_burst();

    // high rate, both correlators on antenna b: equal results, and the first one taken stays the peak
    write_codes(chips, chips);
    reg_write(REG_MFCTRL, mfctrl(25, 1, 1, 0));
    reg_write(REG_STORECFG, storecfg(2, 1, 40, 8));

    // A code word written right behind the arm waits for its update, so the search runs on the old
    // code. A correlator 0 that took the new word would lose the peak to correlator 1.
    u_ahb.update_may_pend = 1;
    u_ahb.write_pair(REG_CTRL, 32'h1, REG_CODE0, code_word(other, 0));
    model.update(1, 1, 0);
    model.registers.set_register(REG_CODE0, code_word(other, 0));
    check(u_ahb.list_waits[1] > 0, "CODE0 written behind an arm without wait states");
    wait_update_done("arm with a code word behind it");
    read_expect(REG_CODE0, code_word(other, 0), 32'hFFFF_FFFF, "CODE0 written behind an arm");
    start = model.acquisition.next_index + 8;
    start_burst(chips, 2'b10, start, 100);
    poll_state(3, 8000.0, "WLAN high rate");
    check_sync("WLAN high rate");
    check_aligned("WLAN high rate", start);
    check(model.acquisition.peak.corr == 0, "WLAN high rate: the model peak is not on correlator 0");
    readback_rows(40, 3, "WLAN high rate rows");
    end_burst();
    reg_write(REG_CODE0, code_word(chips, 0));

    // two dwell segments, while 25 passes reach pass TAPS
    reg_write(REG_THR1, of_full(0.4));
    if (segments_within(25) >= 2) begin
      reg_write(REG_MFCTRL, mfctrl(25, 0, 1, 2));
      reg_write(REG_THR2, of_full(2.5));
      reg_write(REG_WINDOW, 4 * TAPS + 8);
      reg_write(REG_DELAY, 4 * TAPS + 8 + 4 * 25 + 8);
      arm_paused();
      start = model.acquisition.next_index + 8;
      start_burst(chips, 2'b01, start, 100);
      poll_state(3, 12000.0, "WLAN two segments");
      check_sync("WLAN two segments");
      check_aligned("WLAN two segments", start);
      check(model.acquisition.peak.dwell && model.acquisition.peak.phase == TAPS,
            $sformatf("WLAN two segments: the model peak is not a dwell result of phase %0d", TAPS));
      end_burst();

      // Both correlators dwell, correlator 0 with its second segment inverted, so that in the cycle in
      // which both dwells end the one of correlator 1 is the largest result. Without noise every Q sum
      // is exactly 0, which makes each bit of the accumulated Q part of the peak.
      begin
        bit [1:0] split[$] = chips;
        int saved_noise = noise_amplitude;
        for (int n = TAPS; n < 2 * TAPS; n++) split[n] = ~chips[n];
        noise_amplitude = 0;
        write_codes(split, chips);
        reg_write(REG_MFCTRL, mfctrl(25, 0, 1, 2));

        // amplitude 500 gives 25 times the magnitudes of amplitude 100
        reg_write(REG_THR1, of_full(10.0));
        reg_write(REG_THR2, of_full(62.5));
        arm_paused();
        start = model.acquisition.next_index + 8;
        start_burst(chips, 2'b11, start, 500);
        poll_state(3, 12000.0, "WLAN dwell on correlator 1");
        check_sync("WLAN dwell on correlator 1");
        check_aligned("WLAN dwell on correlator 1", start);
        check(model.acquisition.peak.dwell && model.acquisition.peak.corr == 1 && model.acquisition.peak.phase == TAPS,
              "WLAN dwell on correlator 1: the model peak is not a dwell result of correlator 1");
        end_burst();
        noise_amplitude = saved_noise;
        write_codes(chips, chips);
        reg_write(REG_THR1, of_full(0.4));
      end
    end

    // one segment more than 25 passes complete
    expect_dwells_freed(25, segments_within(25) + 1, chips, "WLAN dwell beyond the pass count");
    arm_sweep();
  endtask

  // ARM AGAINST THE PASSES OF ONE SAMPLE
  // Every trial sends one sample, whose passes fall in strength from pass 0 on, and writes an arm at
  // the same hclk phase. The sample comes one clk_wl period later in each trial, so the arm lands one
  // pass earlier each time, and the first pass that the trigger takes after it shows where it landed.
  // The arm reaches the trigger at the same time in every trial, whatever TAPS is. A sample taken 43
  // clk_wl periods into the trial has its pass 0 there, so the first trial takes its sample passes + 3
  // periods earlier, which puts the two cycles that the arm drops 4 and 5 cycles after its last pass at
  // any pass count.
  task automatic arm_sweep();
    int passes = TAPS / 2;
    int trials = passes + 10;
    int meet_edge = 43;                     // sample edge whose pass 0 meets the arm
    int first_edge = meet_edge - (passes + 3);
    string listing = "";
    longint wl_ps = longint'(2000.0 * half_wl);
    longint common_ps = wl_ps;
    realtime common_ns;
    realtime trial_ns;
    realtime base;
    bit [1:0] ramp[$];
    bit [1:0] flat[$];
    int outcome[$];
    bit [31:0] value;
    bit [15:0] last_sync;
    int saved_noise = noise_amplitude;

    // hclk (4 ns) and clk_wl repeat their phase every common period
    while (common_ps % 4000 != 0) common_ps += wl_ps;
    common_ns = common_ps / 1000.0;
    trial_ns = 2.0 * common_ns;

    // pass p of a constant line gives I = 200 (TAPS - 2p) on correlator 0 and nothing on correlator 1
    for (int n = 0; n < CODE_CHIPS; n++) ramp.push_back((n < TAPS) ? 2'b00 : 2'b11);
    for (int n = 0; n < (LINE + 2 + trials) / 4 + 1; n++) flat.push_back(2'b00);
    write_codes(ramp, ramp);
    reg_write(REG_MFCTRL, mfctrl(passes, 0, 1, 0));
    reg_write(REG_THR1, 1);
    reg_write(REG_THR2, 0);
    reg_write(REG_WINDOW, 1);
    reg_write(REG_DELAY, 16'h4000);
    command_paused(32'h2, "arm sweep");
    noise_amplitude = 0;
    start_burst(flat, 2'b01, model.acquisition.next_index, 100);
    smp_send = 1;
    repeat (LINE + 2) @(posedge clk_smp);
    smp_send = 0;
    smp_mode = SMP_HELD;
    #50;
    clk_smp = 0;
    reg_read(REG_SYNCIDX, value);
    last_sync = value[15:0];

    @(posedge clk_wl);
    base = $realtime + 0.1;
    for (int k = 0; k < trials; k++) begin
      realtime start = base + k * trial_ns;
      bit [15:0] index;
      bit [31:0] status;
      bit [31:0] peak;
      bit [31:0] info;
      bit [31:0] sync;
      bit [31:0] magnitude[$];
      longint sum_i;
      longint sum_q;

      // searching, with no sample on its way
      #(start - $realtime);
      reg_write(REG_CTRL, 32'h1);
      wait_update_done("arm sweep, arm ahead of the trial");
      check($realtime < start + common_ns - 50.0, "arm sweep: the arm ahead of the trial took too long");

      // the sample is presented at a falling edge well ahead of the edge that takes it
      #(start + common_ns - 50.0 - $realtime);
      smp_send = 1;
      clk_smp = 1;
      #10.0;
      clk_smp = 0;
      #1.0;
      smp_send = 0;
      index = model.acquisition.next_index;

      // The dropped cycles lie 4 and 5 cycles after the last pass in the first trial and 6 and 5 cycles
      // before pass 0 in the last one.
      #(start + common_ns - $realtime);
      fork
        begin
          #40.0;
          reg_write(REG_CTRL, 32'h1);
        end
        begin
          #((first_edge + k) * wl_ps / 1000.0 + 0.1);
          clk_smp = 1;
          #10.0;
          clk_smp = 0;
        end
      join
      wait_update_done("arm sweep trial");
      #100;

      for (int p = 0; p < passes; p++) begin
        model.acquisition.correlate(0, p, sum_i, sum_q);
        magnitude.push_back(model.acquisition.magnitude(sum_i, sum_q, 0));
      end
      reg_read(REG_STATUS, status);
      reg_read(REG_PEAKMAG, peak);
      reg_read(REG_PEAKINFO, info);
      reg_read(REG_SYNCIDX, sync);
      check(index != last_sync, "arm sweep: the sample index equals the last sync index");
      if (status[3:2] == 2'd3) begin
        int phase = info[21:16];
        check(phase < passes && info[15:0] == index && info[25:24] == 2'b00 && peak == magnitude[phase]
              && sync[15:0] == 16'(index - 4 * phase),
              $sformatf("arm sweep trial %0d: synced with PEAKMAG %0d, PEAKINFO %08h, SYNCIDX %0d on sample %0d", k,
                        peak, info, sync[15:0], index));
        outcome.push_back(phase);
      end else begin
        check(status[3:2] == 2'd1 && (sync[15:0] == index || sync[15:0] == last_sync),
              $sformatf("arm sweep trial %0d: STATUS %08h, SYNCIDX %0d, sample %0d, last sync %0d", k, status,
                        sync[15:0], index, last_sync));
        outcome.push_back((sync[15:0] == last_sync) ? passes : passes + 1);
      end
      last_sync = sync[15:0];
      listing = {listing, $sformatf(" %0d", outcome[k])};
    end

    // From an arm after the window to one before pass 0, each trial moves the arm by one pass. The arm
    // drops the results of the two cycles ahead of the edge that takes it, so the window's close is
    // dropped in two trials, with the last pass in the earlier and then in the later of those cycles,
    // and both keep the last sync index. After them the first pass taken moves down by one per trial.
    note($sformatf("arm sweep: outcomes%s, where %0d is the dropped close and %0d an arm after it", listing,
                   passes, passes + 1));
    check(outcome[0] == passes + 1 && outcome[trials - 1] == 0, "arm sweep: the trials do not span the passes");
    begin
      int first = 0;
      while (first < trials && outcome[first] == passes + 1) first++;
      for (int k = first; k < trials; k++) begin
        int expected = (k - first < 2) ? passes : passes + 1 - (k - first);
        if (expected < 0) expected = 0;
        check(outcome[k] == expected,
              $sformatf("arm sweep trial %0d: outcome %0d, where a close dropped in trials %0d and %0d gives %0d", k,
                        outcome[k], first, first + 1, expected));
      end
    end

    smp_mode = SMP_WL;
    burst_on = 0;
    noise_amplitude = saved_noise;
    command_paused(32'h2, "arm sweep end");
    check_status("arm sweep end");
    check_counters("arm sweep end");
  endtask

  task automatic test_acquire_cell();
    bit [1:0] chips[$];
    bit [1:0] other[$];
    bit [15:0] start;
    bit [15:0] dwell_end;
    int window;
    realtime unused;
    watchdog_ns = 200000.0;
    power_on();
    u_dec.enabled = 1;
    switch_clock(1, unused, "switch to cellular");
    smp_mode = SMP_CL;
    smp_edges = 50;
    u_seq.mode = u_seq.MODE_QUEUE;
    push_register_init(0);

    // correlator 1 holds another code, so that each correlator must use its own
    cellular_code(chips);
    wlan_preamble(other);
    write_codes(chips, other);
    reg_write(REG_THR1, of_full(0.4));

    // every pass of one arrival peaks inside the window; the sync index does not depend on which won
    reg_write(REG_MFCTRL, mfctrl(50, 0, 1, 1));
    reg_write(REG_THR2, of_full(0.5));
    reg_write(REG_WINDOW, 200);
    reg_write(REG_DELAY, 200 + 4 * 50 + 8);
    reg_write(REG_STORECFG, storecfg(0, 0, 64, 16));
    arm();
    start_burst(chips, 2'b01, 4, 100);
    smp_send = 1;
    poll_state(3, 25000.0, "cellular passes");
    check_sync("cellular passes");
    check_aligned("cellular passes", 4);
    check(!model.acquisition.peak.dwell, "cellular passes: the model peak is a dwell result");
    end_burst();

    // two dwell segments: only the coherent sum reaches THR2
    window = 4 * TAPS + 8;
    reg_write(REG_MFCTRL, mfctrl(50, 0, 1, 2));
    reg_write(REG_THR2, of_full(2.5));
    reg_write(REG_WINDOW, window);
    reg_write(REG_DELAY, window + 4 * 50 + 8);
    arm_paused();
    start = model.acquisition.next_index + 8;
    start_burst(chips, 2'b01, start, 100);
    poll_state(3, 30000.0, "cellular two segments");
    check_sync("cellular two segments");
    check_aligned("cellular two segments", start);
    check(model.acquisition.peak.dwell && model.acquisition.peak.phase == TAPS,
          $sformatf("cellular two segments: the model peak is not a dwell result of phase %0d", TAPS));
    readback_rows(64, 2, "cellular rows");
    check_status("cellular, storing");
    end_burst();

    // S lowered from 3 to 2 once the dwells at the code have started: they end at their next segment
    reg_write(REG_MFCTRL, mfctrl(50, 0, 1, 3));
    arm_paused();
    start = model.acquisition.next_index + 8;
    dwell_end = start + 4 * (TAPS - 1) + 4;
    start_burst(chips, 2'b01, start, 100);
    while (model.acquisition.next_index != dwell_end) begin
      @(posedge clk_smp);
      #0.1;
    end
    smp_send = 0;
    check(dwell_running(), "segments lowered: the model started no dwell at the code");
    reg_write(REG_MFCTRL, mfctrl(50, 0, 1, 2));
    arm_paused();
    smp_send = 1;
    poll_state(3, 30000.0, "segments lowered");
    check_sync("segments lowered");
    check_aligned("segments lowered", start);
    check(model.acquisition.peak.dwell && model.acquisition.peak.phase == TAPS,
          $sformatf("segments lowered: the model peak is not a dwell result of phase %0d", TAPS));
    end_burst();

    // three dwell segments where 50 passes reach pass 2 TAPS, else the dwells are freed
    if (segments_within(50) < 3) begin
      expect_dwells_freed(50, 3, chips, "cellular three segments beyond the pass count");
    end else begin
      window = 8 * TAPS + 8;
      reg_write(REG_MFCTRL, mfctrl(50, 0, 1, 3));
      reg_write(REG_WINDOW, window);
      reg_write(REG_THR2, of_full(3.0));
      reg_write(REG_DELAY, window + 4 * 50 + 8);
      arm_paused();
      start = model.acquisition.next_index + 8;
      start_burst(chips, 2'b01, start, 100);
      poll_state(3, 40000.0, "cellular dwell");
      check_sync("cellular dwell");
      check_aligned("cellular dwell", start);
      check(model.acquisition.peak.dwell && model.acquisition.peak.phase == 2 * TAPS,
            $sformatf("cellular dwell: the model peak is not a dwell result of phase %0d", 2 * TAPS));
      end_burst();

      // The same dwell at full scale. Each matching term adds 2 x 511 less the noise to I, so three
      // segments of 24 taps pass 65,536 in I and the dwell result saturates, while 16 taps stay below
      // 2^32 even at 1,024 a term. The thresholds follow the square of the amplitude. A wrapped square
      // would fall below THR2, and no single pass reaches it.
      begin
        real scale = (511.0 / 100.0) ** 2;
        longint least = 6 * TAPS * (511 - noise_amplitude);
        longint most = 3 * TAPS * 1024;
        reg_write(REG_THR1, of_full(0.4 * scale));
        reg_write(REG_THR2, of_full(3.0 * scale));
        arm_paused();
        start = model.acquisition.next_index + 8;
        start_burst(chips, 2'b01, start, 511);
        poll_state(3, 40000.0, "cellular dwell at full scale");
        check_sync("cellular dwell at full scale");
        check_aligned("cellular dwell at full scale", start);
        check(model.acquisition.peak.dwell && model.acquisition.peak.phase == 2 * TAPS,
              $sformatf("cellular dwell at full scale: the model peak is not a dwell result of phase %0d", 2 * TAPS));
        if (least * least > 64'hFFFF_FFFF)
          check(model.acquisition.peak.mag == 32'hFFFF_FFFF, "cellular dwell at full scale: the model peak is not saturated");
        if (most * most <= 64'hFFFF_FFFF)
          check(model.acquisition.peak.mag != 32'hFFFF_FFFF, "cellular dwell at full scale: the model peak is saturated");
        end_burst();
        reg_write(REG_THR1, of_full(0.4));
      end
    end
    check(model.acquisition.dwell_results >= 4, $sformatf("cellular dwell: %0d dwell results", model.acquisition.dwell_results));
    pause_samples();
    check_counters("cellular");
  endtask

  // RESETS ALONE IN TRAFFIC
  function automatic void push_random(int count, int base, int rows, bit stores);
    for (int k = 0; k < count; k++) begin
      push(random_op(base, rows, stores));
      if (k % 24 == 23)
        for (int r = 0; r < 4; r++) push(make_op(OP_SYM, 16'h0000, 0, r, 0, 0, 0, 0, 8'hFF));
    end
  endfunction

  task automatic measure_passes(int passes, string what);
    longint measured;
    longint cuts;
    longint cycles;
    longint operations;
    longint nops;
    smp_send = 1;
    while (model.acquisition.filled < LINE) @(posedge clk_smp);
    measure_intervals(16, measured, cuts, cycles, operations, nops);
    check(measured == 16 * passes && cuts == 0,
          $sformatf("%s: PASSES rose by %0d and CUTS by %0d over 16 samples, expected %0d passes", what, measured,
                    cuts, 16 * passes));
  endtask

  // The sample reset ends once the core has recovered, and the line fills from new samples.
  task automatic end_sample_reset(bit core_reset, string what);
    if (core_reset) begin
      core_reset_release();
      wait_op_ready(3000.0, what);
      wait_update_done(what);
      u_dec.quiet_allowed = 0;
    end
    repeat (12) @(posedge clk_smp);
    @(negedge clk_smp);
    smp_rst_n = 1;
    fill_check(what);
  endtask

  // The shortest sample reset, one high cycle, and a second reset while the echo of the first request
  // is still high.
  task automatic double_sample_reset(bit stop_clock, bit core_reset, string what);
    @(negedge clk_smp);
    smp_rst_n = 0;
    repeat (4) @(posedge clk_smp);

    // clk_wl stops at the edge that ends the first handshake, so the core never sees the request fall
    if (stop_clock) wl_run = 0;
    @(negedge clk_smp);
    smp_rst_n = 1;
    if (core_reset) core_reset_assert(what);
    @(negedge clk_smp);
    smp_rst_n = 0;
    model.acquisition.restart();
    repeat (6) @(posedge clk_smp);
    if (stop_clock) wl_run = 1;
    end_sample_reset(core_reset, what);
  endtask

  task automatic test_resets();
    bit [31:0] value;
    bit [31:0] clkstat;
    bit error;
    bit cleared;
    bit [15:0] first_new;
    sample_t predicted[$];
    bit [31:0] first_peak;
    realtime released;
    longint passes;
    longint cuts;
    longint cycles;
    longint operations;
    longint nops;
    bit [11:0] core_registers[7] = '{REG_STATUS, REG_PEAKMAG, REG_PEAKINFO, REG_SYNCIDX, REG_ROWS, REG_PASSES, REG_CUTS};
    watchdog_ns = 40000.0;
    smp_mode = SMP_WL;
    smp_edges = 25;
    power_on();
    u_dec.enabled = 1;
    reg_write(REG_MFCTRL, mfctrl(10, 0, 1, 0));
    reg_write(REG_UPDATE, 0);
    wait_update_done("resets");
    smp_send = 1;
    u_seq.mode = u_seq.MODE_QUEUE;
    push_register_init(0);
    for (int r = 32; r < 41; r++) push(make_op(OP_STORE, 16'hFFFF, 0, r % 4, 0, 0, 0, 16 * r, 0));
    push_random(400, 32, 8, 0);
    #400;

    // core reset alone: core status reads get ERROR from the first hclk edge on
    core_reset_assert("core reset");
    smp_send = 0;
    u_ahb.read(REG_CLKSTAT, value, error);
    check(!error && value[2], $sformatf("core reset: CLKSTAT %08h in the first cycles of the reset", value));
    u_ahb.claim();
    u_ahb.clear();
    foreach (core_registers[k]) u_ahb.add(0, core_registers[k], 0);
    u_ahb.run_list();
    foreach (core_registers[k])
      check(u_ahb.list_error[k], $sformatf("core reset: read of %03h without an ERROR response", core_registers[k]));
    read_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "core reset, ID");

    // configuration and a CTRL arm written in the reset: no update starts, and the command is lost
    reg_write(REG_MFCTRL, mfctrl(7, 0, 1, 0));
    read_expect(REG_MFCTRL, mfctrl(7, 0, 1, 0), 32'h0000_333F, "core reset, MFCTRL");
    reg_write(REG_CTRL, 32'h1);
    read_expect(REG_CLKSTAT, 32'h4, 32'h0000_000C, "core reset, CLKSTAT after a CTRL write");

    // hclk stopped while the core runs, so the update after the reset cannot start and op_ready must stay
    // low. Samples in the first clk_smp cycles after the reset are not taken.
    @(posedge hclk);
    #1.0;
    core_reset_release();
    released = $realtime;
    probe_blind = 1;
    smp_send = 1;

    // Stop hclk only after its third edge, at which the switch branches leave the reset. An earlier stop
    // keeps the whole core in reset, and op_ready then stays low whatever the update does.
    repeat (3) @(posedge hclk);
    #1.0;
    hclk_run = 0;
    repeat (2) @(posedge clk_smp);
    #0.1;
    smp_send = 0;
    probe_blind = 0;
    push_register_init(1);
    push_random(400, 32, 8, 0);
    while ($realtime < released + 400.0) begin
      #1.0;
      check(op_ready !== 1'b1, "core reset: op_ready high before the configuration update landed");
      check(sym_valid !== 1'b1, "core reset: sym_valid high before the configuration update landed");
      if (op_ready === 1'b1 || sym_valid === 1'b1) break;
    end
    hclk_run = 1;

    // no status read returns a value from before the reset
    cleared = 0;
    for (int k = 0; k < 100 && !cleared; k++) begin
      u_ahb.read(REG_CLKSTAT, clkstat, error);
      u_ahb.read(REG_PASSES, value, error);
      if (error) check(clkstat[2], "core reset: PASSES read got ERROR after CLKSTAT bit 2 had fallen");
      else check(value == 0, $sformatf("core reset: PASSES reads %0d after the reset, CLKSTAT %08h", value, clkstat));
      cleared = !clkstat[2];
    end
    check(cleared, "core reset: CLKSTAT bit 2 still high 100 reads after the reset");
    wait_op_ready(3000.0, "core reset");
    wait_update_done("core reset");
    u_dec.quiet_allowed = 0;
    check_status("core reset, CTRL arm written in the reset");
    check_counters("core reset");
    check_rows("core reset");
    fill_check("core reset");
    measure_passes(7, "core reset, configuration written during the reset");

    // hresetn alone, with a write in the first cycle after it
    reg_write(REG_THR1, 32'hFFFF_FFFF);
    arm();
    read_expect(REG_STATUS, 32'h4, 32'h0000_000C, "before hresetn, STATUS");
    @(posedge hclk);
    #1.0;
    hresetn = 0;
    repeat (3) @(posedge hclk);
    #1.0;
    hresetn = 1;
    u_ahb.update_may_pend = 1;
    model.registers.set_defaults();
    model.update(0, 0, 0);
    u_ahb.write_now(REG_THR1, 32'h1234_5678);
    model.registers.set_register(REG_THR1, 32'h1234_5678);
    check(!u_ahb.list_error[0], "hresetn: write in the first cycle after it got an ERROR response");
    note($sformatf("hresetn: write in the first cycle after it took %0d wait states", u_ahb.list_waits[0]));
    read_expect(REG_THR1, 32'h1234_5678, 32'hFFFF_FFFF, "hresetn, THR1 written in the first cycle");
    read_expect(REG_MFCTRL, MFCTRL_RESET, 32'hFFFF_FFFF, "hresetn, MFCTRL");
    read_expect(REG_THR2, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "hresetn, THR2");
    read_expect(REG_WINDOW, 16, 32'hFFFF_FFFF, "hresetn, WINDOW");
    read_expect(REG_DELAY, 0, 32'hFFFF_FFFF, "hresetn, DELAY");
    read_expect(REG_STORECFG, STORECFG_RESET, 32'hFFFF_FFFF, "hresetn, STORECFG");
    read_expect(REG_CLKSEL, 0, 32'hFFFF_FFFF, "hresetn, CLKSEL");
    for (int w = 0; w < CODE_WORDS; w++) begin
      read_expect(REG_CODE0 + 4 * w, 0, 32'hFFFF_FFFF, "hresetn, CODE0");
      read_expect(REG_CODE1 + 4 * w, 0, 32'hFFFF_FFFF, "hresetn, CODE1");
    end
    wait_update_done("hresetn");
    read_expect(REG_STATUS, 0, 32'h0000_000C, "hresetn, STATUS after the automatic update");
    measure_passes(25, "hresetn, default configuration");

    // pass count 0 acts as 1 and 63 as 50, which needs a slower sample clock
    reg_write(REG_MFCTRL, mfctrl(0, 0, 1, 0));
    reg_write(REG_UPDATE, 0);
    wait_update_done("pass count 0");
    measure_passes(1, "pass count 0");
    reg_write(REG_MFCTRL, mfctrl(63, 0, 1, 0));
    reg_write(REG_UPDATE, 0);
    smp_edges = 60;
    wait_update_done("pass count 63");
    measure_passes(50, "pass count 63");
    smp_edges = 25;

    // sample-side reset alone, with a window open: the line restarts, the window closes without a
    // sync, and the first sample after the reset is taken
    reg_write(REG_MFCTRL, mfctrl(10, 0, 1, 0));
    reg_write(REG_THR1, 0);
    reg_write(REG_THR2, 32'hFFFF_FFFF);
    reg_write(REG_WINDOW, 1000);
    arm_paused();
    repeat (4) @(posedge clk_smp);
    check(model.acquisition.state == TRIG_WINDOW, "sample reset: the model opened no window");
    check_status("sample reset, window open");
    @(negedge clk_smp);
    smp_rst_n = 0;
    @(posedge clk_smp);
    model.acquisition.restart();
    repeat (4) @(posedge clk_smp);
    #0.1;
    smp_send = 0;
    check_status("sample reset, window closed by the restart");

    // both thresholds at the peak of the first interval, which reaches each of them exactly
    predict_samples(LINE, predicted);
    begin
      bbrx_settings settings = new();
      bbrx_acquisition trial;
      settings.copy(model.core);
      settings.thr1 = 0;
      settings.thr2 = 0;
      settings.window = 1;
      trial = new(settings);
      trial.next_index = model.acquisition.next_index;
      trial.arm();
      foreach (predicted[n]) trial.sample_enters(predicted[n]);
      first_peak = trial.peak.mag;
    end
    reg_write(REG_THR1, first_peak);
    reg_write(REG_THR2, first_peak);
    reg_write(REG_WINDOW, 1);
    reg_write(REG_DELAY, 1 + 4 * 10 + 8);
    reg_write(REG_STORECFG, storecfg(1, 0, 100, 4));
    arm();
    repeat (8) @(posedge clk_smp);
    read_expect(REG_STATUS, 32'h4, 32'h0000_001C, "sample reset, STATUS during the reset");
    #0.1;
    smp_send = 1;
    @(negedge clk_smp);
    smp_rst_n = 1;
    first_new = model.acquisition.next_index;
    repeat (50) @(posedge clk_smp);
    read_expect(REG_STATUS, 32'h4, 32'h0000_001C, "sample reset, STATUS 50 samples after it");
    poll_state(3, 4000.0, "sample reset");
    check_sync("sample reset");
    check(model.acquisition.peak.index == 16'(first_new + LINE - 1) && model.acquisition.peak.mag == first_peak,
          $sformatf("sample reset: model's first result %0d at %0d, first new sample %0d, predicted peak %0d",
                    model.acquisition.peak.mag, model.acquisition.peak.index, first_new, first_peak));
    readback_rows(100, 2, "sample reset rows");
    pause_samples();
    check_counters("sample reset");

    // sample resets that meet each other, a stopped core clock or a core reset
    // The sample clock runs free here, so that it keeps running while clk_wl stands.
    command_paused(32'h2, "sample resets");
    smp_mode = SMP_FREE;
    smp_period = 22.727;
    smp_send = 0;
    repeat (4) @(posedge clk_smp);
    double_sample_reset(0, 0, "back-to-back sample resets");
    double_sample_reset(1, 0, "back-to-back sample resets, core clock stopped");
    double_sample_reset(0, 1, "back-to-back sample resets, core reset between them");
    @(negedge clk_smp);
    smp_rst_n = 0;
    repeat (8) @(posedge clk_smp);
    core_reset_assert("sample reset held through a core reset");
    model.acquisition.restart();
    repeat (6) @(posedge clk_smp);
    end_sample_reset(1, "sample reset held through a core reset");
    smp_mode = SMP_WL;
    smp_edges = 25;

    // 50 passes at the WLAN sample rate: an interval is cut once two samples wait
    command_paused(32'h2, "cuts");
    reg_write(REG_MFCTRL, mfctrl(50, 0, 1, 0));
    reg_write(REG_UPDATE, 0);
    wait_update_done("cuts");
    cuts_expected = 1;
    measure_intervals(40, passes, cuts, cycles, operations, nops);
    note($sformatf("cuts: %0d passes run and %0d cut over 40 samples in %0d cycles", passes, cuts, cycles));
    check(passes + cuts == 50 * 40, $sformatf("cuts: %0d passes run and %0d cut over 40 samples of 50", passes, cuts));
    check(cuts >= 20 * 40 && passes <= cycles + 100,
          $sformatf("cuts: %0d passes run and %0d cut in %0d cycles", passes, cuts, cycles));
    pause_samples();
    check_counters("cuts");
    stop_sequencer();
    drain(3000.0, "resets");
  endtask

  // OVERFLOW, OVERRUN AND LATE
  task automatic test_overflow();
    bit [31:0] value;
    bit [15:0] gap_end;
    longint taken_stop;
    longint passes_taken;
    int match_count;
    bit [15:0] found;
    int first_kept;
    watchdog_ns = 40000.0;
    smp_mode = SMP_FREE;
    smp_period = 22.75;
    power_on();
    u_dec.enabled = 1;
    reg_write(REG_MFCTRL, mfctrl(5, 0, 1, 0));
    reg_write(REG_THR1, 0);
    reg_write(REG_THR2, 0);
    reg_write(REG_WINDOW, 1);
    reg_write(REG_DELAY, 1 + 4 * 5 + 8);
    reg_write(REG_STORECFG, storecfg(2, 0, 200, 2));
    reg_write(REG_UPDATE, 0);
    wait_update_done("overflow");
    smp_send = 1;
    u_seq.mode = u_seq.MODE_QUEUE;
    push_register_init(0);
    while (model.acquisition.filled < LINE - 8) @(posedge clk_smp);

    // overrun: two region rows, each released after it is read
    arm_paused();
    for (int j = 0; j < 5; j++) begin
      wait_rows(j + 1, 2000.0, "overrun");
      push(make_op(OP_WAIT, 16'h0000, 0, 0, 0, 0, 0, 0, j + 1));
      push_row_readback(16 * (200 + j % 2));
      push(make_op(OP_RELEASE, 16'h0000, 0, 0, 0, 0, 0, 0, j + 1));
      read_expect(REG_STATUS, 0, 32'h0000_0200, $sformatf("overrun, STATUS at row %0d", j + 1));
    end
    drain(2000.0, "overrun rows");
    wait_rows(7, 4000.0, "overrun");
    read_expect(REG_STATUS, 0, 32'h0000_0200, "overrun, STATUS with two rows unreleased");
    check(!model.acquisition.overrun, "overrun: the model set the flag early");
    wait_rows(8, 2000.0, "overrun");
    #50;
    read_expect(REG_STATUS, 32'h0000_0200, 32'h0000_0200, "overrun, STATUS after the third unreleased row");
    check(model.acquisition.overrun, "overrun: the model did not set the flag");
    check_sync("overrun");

    // A STORE in every cycle while a row completes: the row waits 8 cycles and then holds one STORE
    // for one cycle. The stream starts two samples after a row and ends well before the next but one.
    begin
      bit [15:0] committed = model.acquisition.committed;
      longint low_before;
      int stream = 500;
      while (model.acquisition.committed == committed) @(posedge clk_smp);
      repeat (2) @(posedge clk_smp);
      committed = model.acquisition.committed;
      low_before = u_seq.ready_low_edges;
      for (int k = 0; k < stream; k++) push(make_op(OP_STORE, 16'hFFFF, 0, k % 4, 0, 0, 0, 16 * (64 + k % 8), 0));
      while (u_seq.queue.size() > 0) @(posedge neighbour_clk);
      check(model.acquisition.committed == committed + 1,
            $sformatf("row contention: %0d rows completed during the stream", model.acquisition.committed - committed));
      repeat (20) @(posedge neighbour_clk);
      check(u_seq.ready_low_edges - low_before == 1,
            $sformatf("row contention: op_ready low for %0d cycles in a stream of %0d STOREs and one row",
                      u_seq.ready_low_edges - low_before, stream));
      push(make_op(OP_WAIT, 16'h0000, 0, 0, 0, 0, 0, 0, committed + 1));
      push_row_readback(16 * model.acquisition.row_address(committed));
      for (int r = 64; r < 72; r++) push_row_readback(16 * r);
      drain(2000.0, "row contention");
    end

    // Released counts that the mod 65536 difference wraps. A RELEASE of 65534 leaves two rows
    // outstanding before the first one is written, and one of 32 rows beyond the committed count leaves
    // 65504 outstanding.
    reg_write(REG_STORECFG, storecfg(2, 0, 200, 4));
    arm_paused();
    push(make_op(OP_RELEASE, 16'h0000, 0, 0, 0, 0, 0, 0, 16'hFFFE));
    for (int j = 1; j <= 3; j++) begin
      wait_rows(j, 2000.0, "release ahead");
      check(model.acquisition.overrun == (j == 3), $sformatf("release ahead: model overrun %0d at row %0d",
                                                            model.acquisition.overrun, j));
      read_expect(REG_STATUS, (j == 3) ? 32'h0000_0200 : 0, 32'h0000_0200, $sformatf("release ahead, STATUS at row %0d", j));
    end
    arm_paused();
    wait_rows(2, 2000.0, "release beyond");
    read_expect(REG_STATUS, 0, 32'h0000_0200, "release beyond, STATUS at row 2");
    push(make_op(OP_RELEASE, 16'h0000, 0, 0, 0, 0, 0, 0, 34));
    wait_rows(3, 2000.0, "release beyond");
    check(model.acquisition.overrun, "release beyond: the model did not set the flag");
    read_expect(REG_STATUS, 32'h0000_0200, 32'h0000_0200, "release beyond, STATUS at row 3");
    check_sync("release beyond");

    // arm with stop acts as stop: the trigger and the store stop, and the flags and rows stay
    command_paused(32'h3, "arm with stop");
    check(model.acquisition.state == TRIG_IDLE && model.acquisition.overrun, "arm with stop: the model did not stop");
    check_status("arm with stop");
    check_rows("arm with stop");

    // late: DELAY 0 starts the store with some later sample; WINDOW 0 acts as 1
    reg_write(REG_DELAY, 0);
    reg_write(REG_WINDOW, 0);
    reg_write(REG_STORECFG, storecfg(3, 0, 210, 4));
    arm_paused();
    poll_state(3, 2000.0, "late");
    check(model.acquisition.late, "late: the model did not find the store late");
    check_sync("late");
    read_expect(REG_STATUS, 32'h0000_040C, 32'h0000_070C, "late, STATUS");
    model.datapath.ignore_wait = 1;
    model.datapath.forget_rows(210, 4);
    wait_rows(1, 2000.0, "late");
    u_dec.captured.delete();
    u_dec.capture = 1;
    push(make_op(OP_WAIT, 16'h0000, 0, 0, 0, 0, 0, 0, 1));
    push_row_readback(16 * 210);
    drain(2000.0, "late rows");
    u_dec.capture = 0;
    match_count = 0;
    for (int start = 1; start <= 12; start++) begin
      bit [31:0] words[$];
      bit same = 1;
      model.acquisition.row_from(model.acquisition.sync_interval + 16'(start), 0, words);
      for (int k = 0; k < 8; k++) if (u_dec.captured.size() < 8 || words[k] != u_dec.captured[k]) same = 0;
      if (same) begin
        match_count++;
        found = model.acquisition.sync_interval + 16'(start);
      end
    end
    check(match_count == 1, $sformatf("late: the first stored row matches %0d starts after the sync", match_count));
    if (match_count != 1) begin
      bit [31:0] words[$];
      model.acquisition.row_from(model.acquisition.sync_interval + 16'd1, 0, words);
      note($sformatf("late: captured %p, row from the next sample %p", u_dec.captured, words));
    end
    if (match_count == 1) begin
      note($sformatf("late: store began with sample %0d, sync decided in interval %0d", found, model.acquisition.sync_interval));
      model.acquisition.resolve_start(found);
      model.datapath.ignore_wait = 0;
      wait_rows(2, 2000.0, "late");
      push(make_op(OP_WAIT, 16'h0000, 0, 0, 0, 0, 0, 0, 2));
      push_row_readback(16 * 211);
      drain(2000.0, "late second row");
    end

    // FIFO overflow: clk_wl stops while samples come, and they stop before it returns
    command_paused(32'h2, "overflow stop");
    reg_write(REG_DELAY, 1 + 4 * 5 + 8);
    repeat (20) @(posedge clk_smp);
    pause_samples();
    check_counters("before the overflow");
    smp_send = 1;
    repeat (4) @(posedge clk_smp);

    // the clock stops once the last interval and its results are through
    #18;
    gap_end = model.acquisition.next_index;
    model_feed = 0;
    wl_run = 0;
    taken_stop = samples_taken;
    repeat (80) @(posedge clk_smp);
    #0.1;
    smp_send = 0;
    taken_stop = samples_taken - taken_stop;
    repeat (2) @(posedge clk_smp);
    #1.0;
    wl_run = 1;
    repeat (12) @(posedge clk_smp);
    model.acquisition.restart();
    model.acquisition.overflow = 1;
    check_status("overflow");
    overflow_counters(passes_taken, "overflow");

    // every sample queued before the gap is discarded, and the line fills from the samples after it
    arm();
    check_status("overflow, flag after the arm");
    unfed.delete();
    capture_unfed = 1;
    send_samples(LINE - 1);
    pause_samples();
    check_counters("overflow, one sample short of a full line");
    read_expect(REG_STATUS, 32'h0000_0004, 32'h0000_071C, "overflow, STATUS one sample short of a full line");
    send_samples(1);
    pause_samples();
    poll_state(3, 2000.0, "overflow");
    resolve_gap(gap_end, passes_taken, first_kept, "overflow");
    check(first_kept <= 0, "overflow: samples sent after the FIFO had room were lost");
    if (first_kept >= 0) check_sync("overflow");
    check_counters("overflow, line just full");
    note($sformatf("overflow: %0d samples came while the clock stood", taken_stop));

    // overflow with samples running on through the return of the clock
    command_paused(32'h2, "second overflow stop");
    smp_send = 1;
    repeat (10) @(posedge clk_smp);
    #18;
    gap_end = model.acquisition.next_index;
    model_feed = 0;
    wl_run = 0;
    repeat (70) @(posedge clk_smp);
    #1.0;
    unfed.delete();
    capture_unfed = 1;
    wl_run = 1;
    repeat (4) @(posedge clk_smp);
    read_expect(REG_STATUS, 32'h0000_0100, 32'h0000_0110, "second overflow, STATUS with the clock back");
    model.acquisition.restart();
    model.acquisition.overflow = 1;
    overflow_counters(passes_taken, "second overflow");

    // the arm lands while the line fills, so no result meets it
    arm();
    poll_state(3, 4000.0, "second overflow");
    resolve_gap(gap_end, passes_taken, first_kept, "second overflow");
    if (first_kept >= 0) check_sync("second overflow");
    pause_samples();
    check_counters("second overflow");
    stop_sequencer();
    drain(2000.0, "overflow");
  endtask

  // The core can take a few queued samples in the clk_core cycles before it sees an overflow. Their
  // passes count, except those that the restart drops, so the model takes the counters from here.
  task automatic overflow_counters(output longint passes_taken, input string what);
    bit [31:0] passes;
    bit [31:0] cuts;
    read_steady(REG_PASSES, passes);
    read_steady(REG_CUTS, cuts);
    passes_taken = 32'(passes + cuts - 32'(model.acquisition.attempted));
    check(passes_taken <= 8 * model.core.passes(),
          $sformatf("%s: %0d passes run or cut after the clock came back, PASSES %0d, CUTS %0d", what, passes_taken,
                    passes, cuts));
    model.acquisition.attempted += passes_taken;
    if (cuts != 0) cuts_expected = 1;
  endtask

  // The first result after an overflow shows how many queued samples the core took before it saw the
  // overflow, and with samples running on, which sample after the gap it kept first. Each start gives
  // its own peak, and the model is then fed from the one that matches.
  task automatic resolve_gap(bit [15:0] gap_end, longint passes_taken, output int first_kept, input string what);
    bit [31:0] magnitude;
    bit [31:0] info;
    bit [15:0] taken;
    int count = model.core.passes();
    int fitting = 0;
    first_kept = -1;
    reg_read(REG_PEAKMAG, magnitude);
    reg_read(REG_PEAKINFO, info);
    taken = info[15:0] - gap_end - 16'(LINE - 1);
    check(taken <= 8 && passes_taken <= taken * count && passes_taken + count >= taken * count,
          $sformatf("%s: first result at index %0d, so the core took %0d samples queued before the gap, with %0d passes",
                    what, info[15:0], taken, passes_taken));
    if (taken > 8) return;

    for (int k = 0; k <= 8 && k + LINE <= unfed.size(); k++) begin
      bbrx_acquisition trial = new(model.core);
      result_t peak;
      trial.next_index = gap_end + taken;
      trial.arm();
      for (int j = 0; j < LINE; j++) trial.sample_enters(unfed[k + j]);
      peak = trial.peak;
      if (trial.syncs > 0 && peak.mag == magnitude && info == {6'd0, peak.dwell, peak.corr, 2'd0, peak.phase, peak.index}) begin
        fitting++;
        first_kept = k;
      end
    end
    check(fitting == 1, $sformatf("%s: the first result (%0d, PEAKINFO %08h) fits %0d of the first 9 samples after the gap",
                                  what, magnitude, info, fitting));
    if (fitting != 1) begin
      first_kept = -1;
      return;
    end
    note($sformatf("%s: the core took %0d queued samples, and kept samples from the %0d-th after the gap", what,
                   taken, first_kept + 1));

    // the model takes the kept samples at once, between two sample edges
    model.acquisition.next_index = gap_end + taken;
    for (int j = first_kept; j < unfed.size(); j++) model.acquisition.sample_enters(unfed[j]);
    capture_unfed = 0;
    model_feed = 1;
    model.datapath.advance();
  endtask

  // BACKPRESSURE
  task automatic test_backpressure();
    longint low_before;
    watchdog_ns = 12000.0;
    power_on();
    u_dec.enabled = 1;
    u_seq.mode = u_seq.MODE_QUEUE;
    u_seq.gap_percent = 30;
    u_dec.ready_percent = 40;
    push_register_init(5);
    for (int r = 0; r < 16; r++) begin
      push(make_op(OP_ALUI, 16'hFFFF, r % 4, r % 4, 0, 0, 0, 0, 16'h3C5 * r));
      push(make_op(OP_STORE, 16'hFFFF, 0, r % 4, 0, 0, 0, 16 * (100 + r), 0));
    end
    push_random(600, 100, 16, 1);
    drain(8000.0, "backpressure, random gaps");

    // SYM held while the decoder takes nothing
    u_dec.hold = 1;
    for (int k = 0; k < 6; k++) push(make_op(OP_SYM, 16'h0000, 0, k % 4, 0, 0, 0, 0, 8'hFF));
    push_random(100, 100, 16, 1);
    #300;
    low_before = u_seq.ready_low_edges;
    #300;
    check(u_seq.ready_low_edges - low_before > 200, "backpressure: operations still taken with the symbol queue full");
    check(u_seq.queue.size() > 0, "backpressure: the whole stream went in with the symbol queue full");
    u_dec.hold = 0;
    u_seq.gap_percent = 10;
    u_dec.ready_percent = 70;
    push_random(400, 100, 16, 1);
    drain(8000.0, "backpressure, held queue");
    check(u_dec.stalls > 500, $sformatf("backpressure: %0d stalled cycles only", u_dec.stalls));
  endtask

  // RANDOM OPERATIONS
  function automatic void push_dump();
    for (int r = 0; r < 4; r++) push(make_op(OP_SYM, 16'h0000, 0, r, 0, 0, 0, 0, 8'hFF));
  endfunction

  function automatic void push_accumulators();
    for (int a = 0; a < 2; a++) begin
      push(make_op(OP_ACCRD, 16'hFFFF, 3, 0, 0, a, 0, 0, 0));
      push(make_op(OP_SYM, 16'h0000, 0, 3, 0, 0, 0, 0, 8'hFF));
      push(make_op(OP_ACCRD, 16'hFFFF, 3, 0, 0, a, 0, 0, 8));
      push(make_op(OP_SYM, 16'h0000, 0, 3, 0, 0, 0, 0, 8'hFF));
    end
  endfunction

  task automatic check_registers();
    bit [31:0] patterns[3] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5C3_5A3C};
    bit [11:0] last_code = 12'(4 * (CODE_WORDS - 1));
    bit [31:0] last_mask = (CODE_CHIPS % 16 == 0) ? 32'hFFFF_FFFF : (32'h1 << (2 * (CODE_CHIPS % 16))) - 1;
    bit [11:0] addresses[10] = '{REG_MFCTRL, REG_THR1, REG_THR2, REG_WINDOW, REG_DELAY, REG_STORECFG,
                                  REG_CODE0, REG_CODE0 + last_code, REG_CODE1 + 4, REG_CODE1 + last_code};
    bit [31:0] masks[10] = '{32'h0000_333F, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_FFFF, 32'h0000_FFFF,
                             32'h00FF_FF13, 32'hFFFF_FFFF, last_mask, 32'hFFFF_FFFF, last_mask};
    bit [31:0] resets[10] = '{MFCTRL_RESET, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 16, 0, STORECFG_RESET, 0, 0, 0, 0};
    bit [11:0] unused[4] = '{12'h00C, 12'h04C, REG_CODE0 + 12'(4 * CODE_WORDS), 12'hFFC};
    bit [11:0] held[$];
    bit [31:0] held_masks[$];
    bit [11:0] free[$] = '{REG_CLKSEL, REG_ID, REG_CLKSTAT, REG_STATUS, REG_CUTS};
    read_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    for (int k = 0; k < 10; k++) read_expect(addresses[k], resets[k], 32'hFFFF_FFFF, "reset value");
    foreach (patterns[p])
      for (int k = 0; k < 10; k++) begin
        reg_write(addresses[k], patterns[p] ^ (32'h0101_0101 * k));
        read_expect(addresses[k], (patterns[p] ^ (32'h0101_0101 * k)) & masks[k], (k >= 6) ? 32'hFFFF_FFFF : masks[k],
                    "written value");
      end
    foreach (addresses[k]) reg_write(addresses[k], resets[k]);
    for (int k = 0; k < CODE_WORDS; k++) begin
      reg_write(REG_CODE0 + 4 * k, 0);
      reg_write(REG_CODE1 + 4 * k, 0);
    end
    foreach (patterns[p]) begin
      foreach (unused[k]) begin
        reg_write(unused[k], patterns[p]);
        read_expect(unused[k], 0, 32'hFFFF_FFFF, "unlisted address");
      end
    end
    read_expect(REG_CLKSEL, 0, 32'hFFFF_FFFF, "CLKSEL");
    read_expect(REG_CLKSTAT, 0, 32'h0000_000F, "CLKSTAT");

    // a write behind an update waits for it
    u_ahb.update_may_pend = 1;
    u_ahb.write_pair(REG_UPDATE, 0, REG_THR1, 32'hFFFF_FFFF);
    model.update(0, 0, 0);
    check(u_ahb.list_waits[1] > 0, "THR1 written during a pending update without wait states");
    wait_update_done("registers");

    // The core cannot acknowledge within two hclk cycles of the write, so the second read sees the update
    // pending; the first one may still show the value from before the write.
    u_ahb.update_may_pend = 1;
    u_ahb.claim();
    u_ahb.clear();
    u_ahb.add(1, REG_UPDATE, 0);
    u_ahb.add(0, REG_CLKSTAT, 0);
    u_ahb.add(0, REG_CLKSTAT, 0);
    u_ahb.run_list();
    model.update(0, 0, 0);
    check(u_ahb.list_rdata[2][3], $sformatf("CLKSTAT %08h two cycles after an UPDATE write", u_ahb.list_rdata[2]));
    wait_update_done("registers");

    // every word of the update set waits behind a pending update and then lands
    for (int k = 0; k < 6; k++) begin
      held.push_back(addresses[k]);
      held_masks.push_back(masks[k]);
    end
    for (int w = 0; w < CODE_WORDS; w++) begin
      held.push_back(REG_CODE0 + 12'(4 * w));
      held.push_back(REG_CODE1 + 12'(4 * w));
      held_masks.push_back((w == CODE_WORDS - 1) ? last_mask : 32'hFFFF_FFFF);
      held_masks.push_back((w == CODE_WORDS - 1) ? last_mask : 32'hFFFF_FFFF);
    end
    foreach (unused[k]) free.push_back(unused[k]);
    foreach (held[k]) begin
      bit [31:0] value = (32'h3C5A_C3A5 ^ (32'h0001_0001 * k)) & held_masks[k];
      u_ahb.update_may_pend = 1;
      u_ahb.write_pair(REG_UPDATE, 0, held[k], value);
      model.update(0, 0, 0);
      model.registers.set_register(held[k], value);
      check(u_ahb.list_waits[1] > 0, $sformatf("register %03h written during a pending update without wait states", held[k]));
      wait_update_done("held write");
      read_expect(held[k], value, 32'hFFFF_FFFF, "held write");
    end

    // CTRL and UPDATE behind an update start the next one once it ends
    u_ahb.update_may_pend = 1;
    u_ahb.write_pair(REG_UPDATE, 0, REG_CTRL, 32'h2);
    model.update(0, 0, 0);
    model.update(1, 0, 1);
    check(u_ahb.list_waits[1] > 0, "CTRL written during a pending update without wait states");
    wait_update_done("CTRL behind UPDATE");
    u_ahb.update_may_pend = 1;
    u_ahb.write_pair(REG_UPDATE, 0, REG_UPDATE, 0);
    model.update(0, 0, 0);
    model.update(0, 0, 0);
    check(u_ahb.list_waits[1] > 0, "UPDATE written during a pending update without wait states");
    wait_update_done("UPDATE behind UPDATE");

    // writes outside the update set complete at once
    // CLKSEL is written with the applied source, so no switch starts.
    foreach (free[k]) begin
      u_ahb.update_may_pend = 1;
      u_ahb.write_pair(REG_UPDATE, 0, free[k], 32'hA5A5_5A5A & ~32'h1);
      model.update(0, 0, 0);
      check(u_ahb.list_waits[1] == 0, $sformatf("write of %03h took %0d wait states behind an update", free[k],
                                                u_ahb.list_waits[1]));
      wait_update_done("free write");
    end
    read_expect(REG_CLKSEL, 0, 32'hFFFF_FFFF, "CLKSEL written behind an update");
    read_expect(REG_CLKSTAT, 0, 32'h0000_0003, "CLKSTAT after CLKSEL writes of the applied source");
    foreach (unused[k]) read_expect(unused[k], 0, 32'hFFFF_FFFF, "unlisted address written behind an update");
    read_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID written behind an update");

    // back to the reset values
    for (int k = 0; k < 6; k++) reg_write(addresses[k], resets[k]);
    for (int k = 6; k < held.size(); k++) reg_write(held[k], 0);
  endtask

  task automatic test_random_ops();
    watchdog_ns = 14000.0;
    power_on();
    u_dec.enabled = 1;
    check_registers();
    u_seq.mode = u_seq.MODE_QUEUE;

    // distinct halfwords in rows 0 to 47
    push_register_init(7);
    for (int r = 0; r < 48; r++) begin
      push(make_op(OP_ALUI, 16'hFFFF, r % 4, r % 4, 0, 0, 0, 0, 16'h1F3D + 16'h0F07 * r));
      push(make_op(OP_SHIFT, 16'hAAAA, r % 4, r % 4, 0, 0, 3, 0, 1 + r % 15));
      push(make_op(OP_STORE, 16'hFFFF, 0, r % 4, 0, 0, 0, 16 * r, 0));
    end

    // every halfword offset
    for (int offset = 0; offset < 16; offset++) begin
      push(make_op(OP_LOAD, 16'hFFFF, offset % 4, 0, 0, 0, 0, 16 * 5 + offset, 0));
      push(make_op(OP_SYM, 16'h0000, 0, offset % 4, 0, 0, 0, 0, 8'hFF));
    end

    // odd offsets in an ascending stream, one row per load, and wrapping past the last row
    foreach (offset_list[k]) begin
      int offset = offset_list[k];
      for (int j = 0; j < 4; j++) push(make_op(OP_LOAD, 16'hFFFF, j, 0, 0, 0, 0, 16 * (8 + 4 * k + j) + offset, 0));
      push_dump();
    end
    push(make_op(OP_STORE, 16'hFFFF, 0, 1, 0, 0, 0, 16 * 254, 0));
    push(make_op(OP_STORE, 16'hFFFF, 0, 2, 0, 0, 0, 16 * 255, 0));
    for (int j = 0; j < 4; j++) push(make_op(OP_LOAD, 16'hFFFF, j, 0, 0, 0, 0, (16 * (254 + j) + 9) % 4096, 0));
    push_dump();

    // odd offsets out of a stream
    push(make_op(OP_LOAD, 16'hFFFF, 0, 0, 0, 0, 0, 16 * 30 + 7, 0));
    push(make_op(OP_LOAD, 16'hFFFF, 1, 0, 0, 0, 0, 16 * 3 + 9, 0));
    push(make_op(OP_LOAD, 16'hFFFF, 2, 0, 0, 0, 0, 16 * 3 + 9, 0));
    push(make_op(OP_LOAD, 16'hFFFF, 3, 0, 0, 0, 0, 16 * 2 + 13, 0));
    push_dump();
    push(make_op(OP_LOAD, 16'hFFFF, 0, 0, 0, 0, 0, 16 * 31 + 3, 0));
    push(make_op(OP_ALUI, 16'hFFFF, 2, 2, 0, 0, 0, 0, 1));
    push(make_op(OP_LOAD, 16'hFFFF, 1, 0, 0, 0, 0, 16 * 32 + 3, 0));
    push_dump();

    // a STORE between two loads of an odd stream replaces the word the carry register held
    for (int k = 0; k < 4; k++) begin
      int offset = 1 + 4 * k;
      push(make_op(OP_ALUI, 16'hFFFF, 2, 0, 0, 0, 7, 0, 16'hC0DE + k));
      push(make_op(OP_LOAD, 16'hFFFF, 0, 0, 0, 0, 0, 16 * (36 + 2 * k) + offset, 0));
      push(make_op(OP_STORE, 16'hFFFF, 0, 2, 0, 0, 0, 16 * (37 + 2 * k), 0));
      push(make_op(OP_LOAD, 16'hFFFF, 1, 0, 0, 0, 0, 16 * (37 + 2 * k) + offset, 0));
      push_dump();
    end

    // every word offset and word mask of STORE, addr bit 0 set in half of them
    for (int w = 0; w < 8; w++) begin
      bit [15:0] masks[4] = '{16'h0003 << (2 * w), 16'h0001 << (2 * w), 16'h0002 << (2 * w), 16'h5A5A ^ (16'h0101 << w)};
      foreach (masks[m]) begin
        push(make_op(OP_ALUI, 16'hFFFF, 3, 3, 0, 0, 0, 0, 16'h0111 * (m + 1)));
        push(make_op(OP_STORE, masks[m], 0, 3, 0, 0, 0, 16 * (40 + m) + 2 * w + (w % 2), 0));
      end
    end
    for (int r = 40; r < 45; r++) push_row_readback(16 * r);

    // BCAST from every lane, BFLY with every pattern
    push(make_op(OP_LOAD, 16'hFFFF, 0, 0, 0, 0, 0, 16 * 6 + 3, 0));
    for (int lane = 0; lane < 16; lane++) begin
      push(make_op(OP_BCAST, 16'hFFFF, 1, 0, 0, 0, 0, 0, lane));
      push(make_op(OP_SYM, 16'h0000, 0, 1, 0, 0, 0, 0, 8'hFF));
    end
    for (int pattern = 1; pattern < 16; pattern++) begin
      push(make_op(OP_BFLY, (pattern == 5) ? 16'h0F0F : 16'hFFFF, 2, 0, 0, 0, 0, 0, pattern));
      push(make_op(OP_SYM, 16'h0000, 0, 2, 0, 0, 0, 0, 8'hFF));
    end

    // MAC, MSU and MUL with every byte selection
    push(make_op(OP_LOAD, 16'hFFFF, 0, 0, 0, 0, 0, 16 * 11, 0));
    push(make_op(OP_LOAD, 16'hFFFF, 1, 0, 0, 0, 0, 16 * 17 + 6, 0));
    for (int func = 0; func < 8; func++) begin
      push(make_op(OP_MUL, 16'hFFFF, 0, 0, 1, 0, func, 0, 0));
      push(make_op(OP_MAC, 16'hFFFF, 0, 1, 0, 0, func, 0, 0));
      push(make_op(OP_MAC, 16'hF0F0, 0, 0, 0, 0, func ^ 1, 0, 0));
      push(make_op(OP_ACCCLR, 16'h00FF, 0, 0, 0, 1, 0, 0, 0));
      push(make_op(OP_MAC, 16'hFFFF, 0, 0, 1, 1, func, 0, 0));
      push_accumulators();
    end

    // ACCRD with every shift, saturating both ways
    push(make_op(OP_ALUI, 16'hFFFF, 0, 0, 0, 0, 7, 0, 16'h7F7F));
    push(make_op(OP_ALUI, 16'h00FF, 1, 0, 0, 0, 7, 0, 16'h7F80));
    push(make_op(OP_ALUI, 16'hFF00, 1, 0, 0, 0, 7, 0, 16'h7F7F));
    push(make_op(OP_MUL, 16'hFFFF, 0, 0, 1, 0, 0, 0, 0));
    repeat (40) push(make_op(OP_MAC, 16'hFFFF, 0, 0, 1, 0, 0, 0, 0));
    push(make_op(OP_MUL, 16'hFFFF, 0, 0, 0, 1, 1, 0, 0));
    for (int shift = 0; shift < 32; shift++) begin
      push(make_op(OP_ACCRD, 16'hFFFF, 3, 0, 0, 0, 0, 0, shift));
      push(make_op(OP_ACCRD, 16'hFFFF, 2, 0, 0, 1, 0, 0, 32'h1_FFE0 | shift));
      push(make_op(OP_SYM, 16'h0000, 0, 3, 0, 0, 0, 0, 8'hFF));
      push(make_op(OP_SYM, 16'h0000, 0, 2, 0, 0, 0, 0, 8'hFF));
    end

    // ACCRD at the saturation limits: 32767 and 32768, -32768 and -32769
    push(make_op(OP_ALUI, 16'hFFFF, 0, 0, 0, 0, 7, 0, 16'h8080));
    push(make_op(OP_ALUI, 16'hFFFF, 1, 0, 0, 0, 7, 0, 16'h7F7F));
    push(make_op(OP_ALUI, 16'hFFFF, 2, 0, 0, 0, 7, 0, 16'h0201));
    push(make_op(OP_MUL, 16'hFFFF, 0, 0, 0, 0, 0, 0, 0));
    push(make_op(OP_MAC, 16'hFFFF, 0, 1, 1, 0, 0, 0, 0));
    push(make_op(OP_MAC, 16'hFFFF, 0, 1, 2, 0, 4, 0, 0));
    push(make_op(OP_MUL, 16'hFFFF, 0, 0, 0, 1, 1, 0, 0));
    push(make_op(OP_MAC, 16'hFFFF, 0, 0, 0, 1, 1, 0, 0));
    push_accumulators();
    push(make_op(OP_MAC, 16'hFFFF, 0, 2, 2, 0, 0, 0, 0));
    push(make_op(OP_MAC, 16'hFFFF, 0, 2, 2, 1, 1, 0, 0));
    push_accumulators();

    // SHIFT and ALU functions on edge values
    push(make_op(OP_ALUI, 16'h5555, 0, 0, 0, 0, 7, 0, 16'h8000));
    push(make_op(OP_ALUI, 16'hAAAA, 0, 0, 0, 0, 7, 0, 16'h7FFF));
    push(make_op(OP_LOAD, 16'hFFFF, 1, 0, 0, 0, 0, 16 * 21 + 4, 0));
    for (int func = 0; func < 8; func++) begin
      push(make_op(OP_SHIFT, 16'hFFFF, 2, 1, 0, 0, func, 0, 5 + func));
      push(make_op(OP_SHIFT, 16'hFFFF, 3, 0, 1, 0, func, 0, 0));
      push(make_op(OP_ALU, 16'hFFFF, 3 - (func % 2), 0, 1, 0, func, 0, 0));
      push(make_op(OP_ALUI, 16'h3FFC, 2, 1, 0, 0, func, 0, 20'hF8001 + func));
      push_dump();
    end

    // WAIT that holds already, RELEASE, NOP and codes without an operation
    push(make_op(OP_WAIT, 16'h0000, 0, 0, 0, 0, 0, 0, 0));
    push(make_op(OP_WAIT, 16'h0000, 0, 0, 0, 0, 0, 0, 16'hC000));
    push(make_op(OP_RELEASE, 16'h0000, 0, 0, 0, 0, 0, 0, 3));
    for (int code = 15; code < 64; code += 6) push(make_op(6'(code), 16'hFFFF, 0, 1, 1, 0, 0, 0, 0));
    push(make_op(OP_NOP, 16'hFFFF, 0, 1, 1, 0, 0, 0, 0));
    push_dump();
    drain(8000.0, "directed operations");

    // random stream over the rows written above
    push_random(1200, 0, 47, 1);
    push_dump();
    push_accumulators();
    drain(8000.0, "random operations");
    for (int k = 0; k < 15; k++)
      check(model.datapath.op_count[k] > 0, $sformatf("random operations: no %s executed", op_name(6'(k))));
  endtask

  // JITTER
  task automatic test_jitter();
    longint passes;
    longint cuts;
    longint cycles;
    longint operations;
    longint nops;
    real rate;
    watchdog_ns = 12000.0;
    smp_mode = SMP_FREE;
    smp_period = 22.727;
    smp_swing = 0.3;
    smp_swing_length = 16;
    power_on();
    u_dec.enabled = 1;
    reg_write(REG_MFCTRL, mfctrl(25, 0, 1, 0));
    reg_write(REG_UPDATE, 0);
    wait_update_done("jitter");
    u_seq.use_sample_rows = 0;
    u_seq.restart_workload();
    u_seq.mode = u_seq.MODE_WORKLOAD;
    smp_send = 1;
    while (model.acquisition.filled < LINE) @(posedge clk_smp);
    measure_intervals(120, passes, cuts, cycles, operations, nops);
    rate = 2.0 * real'(passes) / real'(cycles);
    $display("FIGURE correlations_per_cycle_jitter %0.4f", rate);
    note($sformatf("jitter: %0d passes over 120 samples in %0d cycles", passes, cycles));
    check(passes == 25 * 120 && cuts == 0, $sformatf("jitter: PASSES rose by %0d and CUTS by %0d over 120 samples", passes, cuts));
    note($sformatf("jitter: sample intervals of 24, 25 and 26 clk_wl cycles seen %0d, %0d and %0d times",
                   interval_seen[24], interval_seen[25], interval_seen[26]));
    check(interval_seen[24] > 0 && interval_seen[26] > 0, "jitter: the sample clock never gave 24 and 26 cycle intervals");
    stop_sequencer();
    drain(3000.0, "jitter");
    pause_samples();
    check_counters("jitter");
  endtask

  // ARM WHILE RESULTS FLOW
  // Each try stops with THR1 at 0 in the core, writes THR1 above every magnitude and arms at another
  // phase of the sample interval, so that the arm meets pass results in flight in most tries.
  task automatic test_arm_stop_threshold();
    int tries = 25;
    int opened = 0;
    watchdog_ns = 60000.0;
    smp_mode = SMP_WL;
    smp_edges = 25;
    power_on();

    // every result reaches both thresholds
    reg_write(REG_MFCTRL, mfctrl(20, 1, 1, 0));
    reg_write(REG_THR1, 0);
    reg_write(REG_THR2, 0);
    reg_write(REG_WINDOW, 4);
    reg_write(REG_DELAY, 200);
    arm();
    smp_send = 1;
    poll_state(3, 4000.0, "arm at THR1 0");
    check_sync("arm at THR1 0");

    for (int k = 0; k < tries; k++) begin
      bit [31:0] status;
      bit [31:0] peak;
      bit [31:0] info;
      string what = $sformatf("arm try %0d", k);

      // stop with THR1 0 in the core
      reg_write(REG_THR1, 0);
      reg_write(REG_UPDATE, 0);
      wait_update_done({what, ", stop"});
      reg_write(REG_THR1, 32'hFFFF_FFFF);

      @(posedge clk_smp);
      #(0.1 + 0.9 * k);
      reg_write(REG_CTRL, 32'h1);
      wait_update_done(what);
      repeat (20) @(posedge clk_smp);

      reg_read(REG_STATUS, status);
      reg_read(REG_PEAKMAG, peak);
      reg_read(REG_PEAKINFO, info);
      if (status[3:2] != 2'd1 || peak != 0 || info != 0) opened++;
      check(status[3:2] == 2'd1 && peak == 0 && info == 0,
            $sformatf("%s: STATUS %08h, PEAKMAG %08h, PEAKINFO %08h with THR1 at FFFFFFFF, expected searching and 0",
                      what, status, peak, info));
      check_status(what);
    end
    note($sformatf("arm while results flow: %0d of %0d tries left the searching state", opened, tries));

    pause_samples();
    check_counters("arm while results flow");
  endtask

  // LATE TEST OVER THE WHOLE DELAY RANGE
  // A clean preamble of amplitude 300 on correlator 0's antenna, 10 samples after the arm, one pass
  // per sample, and both thresholds at a quarter of its magnitude.
  task automatic late_setup(int window, int delay);
    bit [1:0] chips[$];
    wlan_preamble(chips);
    write_codes(chips, chips);
    reg_write(REG_MFCTRL, mfctrl(1, 0, 1, 0));
    reg_write(REG_THR1, of_full(2.25));
    reg_write(REG_THR2, of_full(2.25));
    reg_write(REG_WINDOW, window);
    reg_write(REG_DELAY, delay);
    reg_write(REG_STORECFG, storecfg(2, 0, 0, 8));
  endtask

  task automatic late_sync(int after, string what);
    bit [1:0] chips[$];
    bit [15:0] code_end;
    wlan_preamble(chips);
    arm_paused();
    start_burst(chips, 2'b01, model.acquisition.next_index + 10, 300);
    code_end = burst_start + 16'(4 * chips.size() + LINE);
    while (model.acquisition.state != TRIG_SYNCED) begin
      @(posedge clk_smp);
      if (model.acquisition.next_index == code_end) burst_on = 0;
    end
    repeat (after) @(posedge clk_smp);
    pause_samples();
    check_sync(what);
    note($sformatf("%s: sync decided in interval %0d, %0d samples after the sync index", what,
                   model.acquisition.sync_interval, 16'(model.acquisition.sync_interval - model.acquisition.sync_index)));
  endtask

  task automatic late_start();
    watchdog_ns = 1200000.0;
    smp_mode = SMP_WL;
    smp_edges = 25;
    power_on();
    smp_send = 1;
    while (model.acquisition.filled < LINE) @(posedge clk_smp);
  endtask

  // DELAY at and above 32,768 starts the store that many samples after the sync, never late. A
  // window longer than 32,768 samples closes long after the sample at sync index + DELAY has gone by,
  // so that store is late and begins with the next sample.
  task automatic test_store_late_range();
    int delays[3] = '{32768, 54446, 65535};
    bit [31:0] rows;
    late_start();
    foreach (delays[k]) begin
      string what = $sformatf("DELAY %0d", delays[k]);
      late_setup(4, delays[k]);
      late_sync(40, what);
      check(!model.acquisition.late, {what, ": the model found the store late"});
      read_expect(REG_STATUS, 32'h0000_001C, 32'h0000_073C, {what, ", STATUS"});
      check_rows(what);
      smp_send = 1;
      end_burst();
    end

    // about 34,000 samples, 0.77 ms at 44 MS/s
    late_setup(33823, 16);
    late_sync(48, "WINDOW 33823");
    check(model.acquisition.late, "WINDOW 33823: the model did not find the store late");
    read_expect(REG_STATUS, 32'h0000_043C, 32'h0000_073C, "WINDOW 33823, STATUS");
    read_steady(REG_ROWS, rows);
    check(rows >= 2 && rows <= 3, $sformatf("WINDOW 33823: ROWS %0d after 48 samples past the sync", rows));
  endtask

  // CORE RESET INSIDE HRESETN
  // A core reset of 2.25 to 2.85 hclk cycles inside a long hresetn, starting just after an hclk edge,
  // with clk_core on clk_cl before each try. Neither the clk_core phases nor the restart may suffer.
  int ready_rise_source = -1;

  always @(posedge op_ready) ready_rise_source = edge_source();

  task automatic test_core_reset_overlap();
    int tries = 24;
    int returned = 0;
    watchdog_ns = 80000.0;
    smp_mode = SMP_FREE;
    smp_period = 22.727;
    power_on();
    u_dec.enabled = 1;
    u_seq.mode = u_seq.MODE_QUEUE;

    for (int k = 0; k < tries; k++) begin
      realtime length = 9.0 + 0.1 * k + 0.05 * (k % 2);
      realtime start;
      bit [31:0] clkstat;
      string what = $sformatf("core reset of %0.2f ns inside hresetn", length);

      if (applied_source != 1) begin
        realtime unused;
        switch_clock(1, unused, {what, ", switch to clk_cl"});
      end
      push_register_init(k);
      drain(3000.0, {what, ", operations before"});
      repeat (k % 5) @(posedge clk_cl);
      core_phases_clear();

      // both resets just after an hclk edge, the core reset ending first
      @(posedge hclk);
      start = $realtime;
      #0.1;
      hresetn = 0;
      core_rst_n = 0;
      core_in_reset = 1;
      u_dec.quiet_allowed = 1;
      u_ahb.update_may_pend = 0;
      model.core_reset();
      model.registers.set_defaults();
      u_seq.core_reset_seen($realtime - 60.0);
      ready_rise_source = -1;
      #(start + length - $realtime);
      core_rst_n = 1;
      core_in_reset = 0;
      blind_edges = 12;
      repeat (12) @(posedge hclk);
      #1.0;
      hresetn = 1;
      u_ahb.update_may_pend = 1;
      model.update(0, 0, 0);

      // the core runs again from the source that CLKSTAT gives
      wait_op_ready(3000.0, what);
      wait_update_done(what);
      check_phases(what);
      reg_read(REG_CLKSTAT, clkstat);
      note($sformatf("%s: CLKSTAT %08h, op_ready rose on source %0d", what, clkstat, ready_rise_source));
      check(clkstat[2:1] == 2'b00, $sformatf("%s: CLKSTAT %08h after the reset", what, clkstat));
      check(ready_rise_source == clkstat[0],
            $sformatf("%s: op_ready rose on source %0d, CLKSTAT gives %0d", what, ready_rise_source, clkstat[0]));
      if (clkstat[0] == 0) returned++;
      applied_source = clkstat[0];
      neighbours_to(clkstat[0]);
      u_dec.quiet_allowed = 0;

      // a register access and a batch of operations on that source
      reg_write(REG_THR2, 32'h5A5A_0000 + k);
      read_expect(REG_THR2, 32'h5A5A_0000 + k, 32'hFFFF_FFFF, {what, ", THR2"});
      push_register_init(k + 100);
      for (int r = 0; r < 4; r++) push(make_op(OP_SYM, 16'h0000, 0, r, 0, 0, 0, 0, 8'hFF));
      drain(3000.0, {what, ", operations after"});
    end
    note($sformatf("core reset inside hresetn: clk_core came back on clk_wl in %0d of %0d tries", returned, tries));
    check(u_dec.halves_checked > 0, "core reset inside hresetn: no symbol compared");
  endtask

  // WATCHDOG AND VERDICT

  task automatic finish_run();
    check(u_ahb.bad_responses == 0, $sformatf("%0d ERROR responses without their first cycle", u_ahb.bad_responses));
    $display("checks %0d, symbol halves compared %0d (unknown %0d), operations %0d, samples %0d, errors %0d, end at %0.0f ns",
             checks, u_dec.halves_checked, u_dec.halves_unknown, u_seq.accepted, samples_taken, errors, $realtime);
    if (errors > 0) begin
      $display("first error at %s", first_error);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin
    model = new();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    fork
      // the run sets its own limit once it starts
      begin
        do #500; while ($realtime < watchdog_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    join_none
    #0.3;
    core_rst_n = 0;
    hresetn = 0;
    smp_rst_n = 0;
    case (test_name)
      "workload": test_workload();
      "workload_cell": test_workload_cell();
      "switch": test_switch();
      "switch_stress": test_switch_stress();
      "acquire_wlan": test_acquire_wlan();
      "acquire_cell": test_acquire_cell();
      "resets": test_resets();
      "overflow": test_overflow();
      "backpressure": test_backpressure();
      "random_ops": test_random_ops();
      "jitter": test_jitter();
      "arm_stop_threshold": test_arm_stop_threshold();
      "store_late_range": test_store_late_range();
      "core_reset_overlap": test_core_reset_overlap();
      "edge_cases": begin
        // one sign-off run for the three, in the order that keeps each within its watchdog
        test_core_reset_overlap();
        test_arm_stop_threshold();
        test_store_late_range();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
