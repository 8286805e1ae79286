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
  logic core_rst_n = 0;
  logic hresetn = 0;
  logic smp_rst_n = 0;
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
    smp_rises++;
    if (smp_rises > 1) interval_seen[int'(wl_cycles - wl_cycles_last)]++;
    wl_cycles_last = wl_cycles;
    if (smp_valid === 1'b1 && smp_rst_n === 1'b1 && !core_in_reset) begin
      samples_taken++;
      if (model_feed) begin
        model.acquisition.sample_enters(presented);
        model.datapath.advance();
      end
    end
  end

  always @(negedge clk_smp) begin
    if (smp_send) begin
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

  // CODES
  function automatic void wlan_preamble(ref bit [1:0] chips[$]);
    int barker[11] = '{1, -1, 1, 1, -1, 1, 1, 1, -1, -1, -1};
    bit data[6] = '{0, 1, 1, 0, 0, 0};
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

  // REGISTER ACCESS
  bit applied_source = 0;

  task automatic reg_write(bit [11:0] address, bit [31:0] value);
    u_ahb.write(address, value);
    check(!u_ahb.list_error[0], $sformatf("write of %03h got an ERROR response", address));
    model.registers.set_register(address, value);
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

  task automatic wait_update_done(string what);
    bit [31:0] value;
    for (int k = 0; k < 200; k++) begin
      reg_read(REG_CLKSTAT, value);
      if (!value[3]) return;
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
    for (int w = 0; w < 5; w++) begin
      reg_write(REG_CODE0 + 4 * w, code_word(chips0, w));
      reg_write(REG_CODE1 + 4 * w, code_word(chips1, w));
    end
  endtask

  task automatic arm();
    reg_write(REG_CTRL, 32'h1);
    wait_update_done("arm");
  endtask

  // With THR1 at 0 the first interval after the arm syncs, so the arm lands while no sample is on its way.
  task automatic arm_paused();
    smp_send = 0;
    repeat (3) @(posedge clk_smp);
    arm();
    smp_send = 1;
  endtask

  task automatic arm_paused_single();
    smp_send = 0;
    repeat (3) @(posedge clk_smp);
    arm();
    @(posedge clk_smp);
    smp_send = 1;
    @(posedge clk_smp);
    smp_send = 0;
    poll_state(3, 1000.0, "single sample");
    smp_send = 1;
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

  task automatic wait_rows(int rows, realtime limit_ns, string what);
    bit [31:0] value;
    realtime limit = $realtime + limit_ns;
    while ($realtime < limit) begin
      reg_read(REG_ROWS, value);
      model.rows_seen = value[15:0];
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

  always @(negedge op_ready) begin
    if (gap_watch && !in_gap) begin
      in_gap = 1;
      gap_fall_list.push_back($realtime);
      gap_fall_source.push_back(edge_source());
      #0.001;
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
  // The PASSES register is read while no sample comes, so each read is exact, and the measured samples
  // arrive back to back between two such pauses.
  task automatic measure_intervals(int intervals, output longint passes, output longint cycles,
                                   output longint operations, output longint nops);
    bit [31:0] first_read;
    bit [31:0] last_read;
    longint edges0;
    longint ops0;
    longint nops0;
    longint taken0;
    smp_send = 0;
    repeat (6) @(posedge clk_smp);
    read_steady(REG_PASSES, first_read);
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
    read_steady(REG_PASSES, last_read);
    passes = last_read - first_read;
    smp_send = 1;
  endtask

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
    check(!model.acquisition.start_uncertain, $sformatf("%s: the store starts too close to the sync to judge lateness", what));
    read_expect(REG_SYNCIDX, 32'(model.acquisition.sync_index), 32'h0000_FFFF, {what, ", SYNCIDX"});
    read_expect(REG_PEAKMAG, peak.mag, 32'hFFFF_FFFF, {what, ", PEAKMAG"});
    read_expect(REG_PEAKINFO, info, 32'h033F_FFFF, {what, ", PEAKINFO"});
    read_expect(REG_STATUS, 32'(model.acquisition.status()), 32'h0000_071C, {what, ", STATUS"});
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

  // ends the code and lets it leave the delay line, so that no part of it reaches the next search
  task automatic end_burst();
    bit [15:0] clear = model.acquisition.next_index + LINE + 4;
    burst_on = 0;
    while (model.acquisition.next_index != clear) @(posedge clk_smp);
  endtask

  task automatic core_reset_assert(string what);
    @(negedge clk_wl);
    #0.1;
    core_rst_n = 0;
    core_in_reset = 1;
    u_dec.quiet_allowed = 1;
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
    model.update(0, 0, 0);
  endtask

  task automatic stop_sequencer();
    u_seq.mode = u_seq.MODE_IDLE;
    repeat (3) @(posedge neighbour_clk);
  endtask

  // WORKLOAD, ONE MODE
  task automatic run_workload(bit cellular);
    bit [1:0] chips[$];
    longint passes;
    longint cycles;
    longint operations;
    longint nops;
    real vector_rate;
    real correlation_rate;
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
      reg_write(REG_MFCTRL, mfctrl(50, 0, 1, 0));
      reg_write(REG_THR1, 9_200_000);
      reg_write(REG_THR2, 11_500_000);
      reg_write(REG_STORECFG, storecfg(0, 0, 0, 64));
    end else begin
      smp_mode = SMP_WL;
      smp_edges = 25;
      wlan_preamble(chips);
      reg_write(REG_MFCTRL, mfctrl(25, 0, 1, 0));
      reg_write(REG_THR1, 10_000_000);
      reg_write(REG_THR2, 19_500_000);
      reg_write(REG_STORECFG, storecfg(2, 0, 0, 64));
    end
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

    measure_intervals(cellular ? 32 : 64, passes, cycles, operations, nops);
    vector_rate = real'(operations - nops) / real'(cycles);
    correlation_rate = 2.0 * real'(passes) / real'(cycles);
    $display("FIGURE vector_ops_per_cycle%s %0.4f", suffix, vector_rate);
    $display("FIGURE correlations_per_cycle%s %0.4f", suffix, correlation_rate);
    note($sformatf("window of %0d cycles: %0d operations (%0d NOP), %0d passes, %0d sample loads so far", cycles,
                   operations, nops, passes, u_seq.sample_loads));
    check(nops == 0, $sformatf("workload: %0d NOPs in the measured window", nops));
    check(vector_rate >= 1.0, $sformatf("workload: %0.4f vector operations per cycle", vector_rate));
    check(correlation_rate >= 2.0, $sformatf("workload: %0.4f correlations per cycle", correlation_rate));
    read_expect(REG_CUTS, 0, 32'hFFFF_FFFF, "workload, CUTS");

    // a little more traffic after the window, then the stream must match to its end
    repeat (8) @(posedge clk_smp);
    poll_rows = 0;
    stop_sequencer();
    drain(3000.0, "workload");
    check_sync("workload");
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
  task automatic test_switch();
    bit [1:0] chips[$];
    realtime to_cellular;
    realtime to_wlan;
    watchdog_ns = 14000.0;
    smp_mode = SMP_FREE;
    smp_period = 22.727;
    power_on();
    u_dec.enabled = 1;

    // 12 passes fit the 17.4 clk_cl cycles of a WLAN sample interval with room for the switch gap
    wlan_preamble(chips);
    write_codes(chips, chips);
    reg_write(REG_MFCTRL, mfctrl(12, 0, 1, 0));
    reg_write(REG_THR1, 10_000_000);
    reg_write(REG_THR2, 19_500_000);
    reg_write(REG_WINDOW, 1);
    reg_write(REG_DELAY, 16);
    reg_write(REG_STORECFG, storecfg(2, 0, 0, 64));
    arm();
    start_burst(chips, 2'b01, 4, 100);
    smp_send = 1;
    u_seq.sample_region_rows = 64;
    u_seq.use_sample_rows = 1;
    u_seq.restart_workload();
    u_seq.mode = u_seq.MODE_WORKLOAD;
    poll_rows = 1;
    wait_rows(2, 8000.0, "switch");
    #300;

    switch_clock(1, to_cellular, "WLAN to cellular");
    $display("FIGURE switch_wl_to_cl_ns %0.3f", to_cellular);
    #1500;
    switch_clock(0, to_wlan, "cellular to WLAN");
    $display("FIGURE switch_cl_to_wl_ns %0.3f", to_wlan);
    #800;

    poll_rows = 0;
    stop_sequencer();
    drain(3000.0, "switch");
    read_expect(REG_CUTS, 0, 32'hFFFF_FFFF, "switch, CUTS");
    check_sync("switch");
    check(u_seq.sample_loads >= 4, $sformatf("switch: %0d loads of stored samples", u_seq.sample_loads));
    check(u_dec.halves_checked > 1000, $sformatf("switch: only %0d symbol halves compared", u_dec.halves_checked));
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

  task automatic expect_clkstat(int source, string what);
    bit [31:0] value;
    wait_switch_done(what, value);
    check(value[0] == source && value[1] == 0 && value[2] == 0,
          $sformatf("%s: CLKSTAT %08h, expected source %0d, idle, out of reset", what, value, source));
  endtask

  task automatic test_switch_stress();
    int first;
    bit [31:0] value;
    watchdog_ns = 8000.0;
    power_on();
    u_dec.enabled = 1;
    u_seq.mode = u_seq.MODE_QUEUE;
    gap_watch = 1;

    // two writes 4 ns apart: WLAN to cellular and back
    queue_symbols(1);
    first = gap_rise_list.size();
    u_dec.quiet_allowed = 1;
    u_ahb.write_pair(REG_CLKSEL, 1, REG_CLKSEL, 0);
    #400;
    expect_clkstat(0, "two writes");
    read_expect(REG_CLKSEL, 0, 32'h1, "two writes, CLKSEL");
    check_gaps(first, 0, 1, 2, "two writes");
    if (gap_rise_list.size() - first == 2)
      check(gap_rise_source[first] == 1, "two writes: first switch did not come up on clk_cl");
    check(sym_valid === 1'b1, "two writes: symbols lost");
    u_dec.quiet_allowed = 0;
    release_symbols("two writes");

    // three writes in a row end on cellular
    queue_symbols(2);
    first = gap_rise_list.size();
    u_dec.quiet_allowed = 1;
    u_ahb.clear();
    u_ahb.add(1, REG_CLKSEL, 1);
    u_ahb.add(1, REG_CLKSEL, 0);
    u_ahb.add(1, REG_CLKSEL, 1);
    u_ahb.run_list();
    #400;
    expect_clkstat(1, "three writes");
    check_gaps(first, 1, 1, 3, "three writes");
    check(sym_valid === 1'b1, "three writes: symbols lost");
    neighbours_to(1);
    u_dec.quiet_allowed = 0;
    release_symbols("three writes");
    applied_source = 1;

    // core reset in the middle of cellular to WLAN
    queue_symbols(3);
    first = gap_rise_list.size();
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

    // hresetn in the middle of WLAN to cellular: the switch completes and no other starts
    queue_symbols(5);
    first = gap_rise_list.size();
    u_dec.quiet_allowed = 1;
    reg_write(REG_CLKSEL, 1);
    #1.0;
    hresetn = 0;
    repeat (3) @(posedge hclk);
    #1.0;
    hresetn = 1;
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

    // hresetn and core_rst_n together bring the source back to clk_wl
    queue_symbols(6);
    first = gap_rise_list.size();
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
    wait_op_ready(3000.0, "power-on reset");
    expect_clkstat(0, "power-on reset");
    check(gap_rise_list.size() > first && gap_rise_source[gap_rise_list.size() - 1] == 0,
          "power-on reset: op_ready did not come back on clk_wl");
    u_dec.quiet_allowed = 0;
    u_dec.hold = 0;
    queue_symbols(7);
    release_symbols("power-on reset");
    applied_source = 0;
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

  task automatic test_acquire_wlan();
    bit [1:0] chips[$];
    bit [15:0] start;
    watchdog_ns = 20000.0;
    smp_mode = SMP_WL;
    smp_edges = 25;
    power_on();
    u_dec.enabled = 1;
    u_seq.mode = u_seq.MODE_QUEUE;
    push_register_init(0);

    wlan_preamble(chips);
    write_codes(chips, chips);
    reg_write(REG_MFCTRL, mfctrl(25, 0, 1, 0));
    reg_write(REG_THR1, 10_000_000);
    reg_write(REG_THR2, 19_500_000);
    reg_write(REG_WINDOW, 12);
    reg_write(REG_DELAY, 12 + 4 * 25 + 8);

    // low rate, preamble on antenna b, so correlator 1 finds it
    reg_write(REG_STORECFG, storecfg(1, 1, 16, 8));
    arm();
    start_burst(chips, 2'b10, 4, 100);
    smp_send = 1;
    poll_state(3, 8000.0, "WLAN low rate");
    check_sync("WLAN low rate");
    check_aligned("WLAN low rate", 4);
    check(model.acquisition.peak.corr == 1, "WLAN low rate: the model peak is not on correlator 1");
    readback_rows(16, 3, "WLAN low rate rows");
    end_burst();

    // high rate, both correlators on antenna b: equal results, and the first one taken stays the peak
    reg_write(REG_MFCTRL, mfctrl(25, 1, 1, 0));
    reg_write(REG_STORECFG, storecfg(2, 1, 40, 8));
    arm();
    start = model.acquisition.next_index + 8;
    start_burst(chips, 2'b10, start, 100);
    poll_state(3, 8000.0, "WLAN high rate");
    check_sync("WLAN high rate");
    check_aligned("WLAN high rate", start);
    check(model.acquisition.peak.corr == 0, "WLAN high rate: the model peak is not on correlator 0");
    readback_rows(40, 3, "WLAN high rate rows");
  endtask

  task automatic test_acquire_cell();
    bit [1:0] chips[$];
    bit [15:0] start;
    realtime unused;
    watchdog_ns = 80000.0;
    power_on();
    u_dec.enabled = 1;
    switch_clock(1, unused, "switch to cellular");
    smp_mode = SMP_CL;
    smp_edges = 50;
    u_seq.mode = u_seq.MODE_QUEUE;
    push_register_init(0);

    cellular_code(chips);
    write_codes(chips, chips);
    reg_write(REG_THR1, 9_200_000);

    // every pass of one arrival peaks inside the window; the sync index does not depend on which won
    reg_write(REG_MFCTRL, mfctrl(50, 0, 1, 1));
    reg_write(REG_THR2, 11_500_000);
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
    reg_write(REG_MFCTRL, mfctrl(50, 0, 1, 2));
    reg_write(REG_THR2, 57_000_000);
    reg_write(REG_WINDOW, 100);
    reg_write(REG_DELAY, 116);
    arm();
    start = model.acquisition.next_index + 8;
    start_burst(chips, 2'b01, start, 100);
    poll_state(3, 30000.0, "cellular two segments");
    check_sync("cellular two segments");
    check_aligned("cellular two segments", start);
    check(model.acquisition.peak.dwell && model.acquisition.peak.phase == TAPS,
          "cellular two segments: the model peak is not a dwell result of phase 24");
    end_burst();

    // three dwell segments
    reg_write(REG_MFCTRL, mfctrl(50, 0, 1, 3));
    reg_write(REG_WINDOW, 200);
    reg_write(REG_THR2, 69_000_000);
    reg_write(REG_DELAY, 216);
    arm();
    start = model.acquisition.next_index + 8;
    start_burst(chips, 2'b01, start, 100);
    poll_state(3, 30000.0, "cellular dwell");
    check_sync("cellular dwell");
    check_aligned("cellular dwell", start);
    check(model.acquisition.peak.dwell && model.acquisition.peak.phase == 2 * TAPS,
          "cellular dwell: the model peak is not a dwell result of phase 48");
    check(model.acquisition.dwell_results >= 4, $sformatf("cellular dwell: %0d dwell results", model.acquisition.dwell_results));
    readback_rows(64, 2, "cellular rows");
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
    longint cycles;
    longint operations;
    longint nops;
    while (model.acquisition.filled < LINE) @(posedge clk_smp);
    measure_intervals(16, measured, cycles, operations, nops);
    check(measured == 16 * passes, $sformatf("%s: PASSES rose by %0d over 16 samples, expected %0d", what, measured, 16 * passes));
  endtask

  task automatic test_resets();
    bit [31:0] value;
    bit error;
    bit [15:0] first_new;
    realtime released;
    watchdog_ns = 20000.0;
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

    // core reset alone
    core_reset_assert("core reset");
    smp_send = 0;
    #20;
    u_ahb.read(REG_STATUS, value, error);
    check(error, "core reset: STATUS read without an ERROR response");
    u_ahb.read(REG_PASSES, value, error);
    check(error, "core reset: PASSES read without an ERROR response");
    reg_read(REG_CLKSTAT, value);
    check(value[2] == 1, $sformatf("core reset: CLKSTAT %08h without core in reset", value));
    reg_write(REG_MFCTRL, mfctrl(7, 0, 1, 0));
    check(u_ahb.list_waits[0] == 0, "core reset: configuration write held while the core is in reset");
    read_expect(REG_MFCTRL, mfctrl(7, 0, 1, 0), 32'h0000_333F, "core reset, MFCTRL");

    // hclk stopped, so the update after the reset cannot land and op_ready must stay low
    @(posedge hclk);
    #1.0;
    hclk_run = 0;
    #10;
    core_reset_release();
    released = $realtime;
    push_register_init(1);
    push_random(400, 32, 8, 0);
    while ($realtime < released + 400.0) begin
      #1.0;
      check(op_ready !== 1'b1, "core reset: op_ready high before the configuration update landed");
      if (op_ready === 1'b1) break;
    end
    hclk_run = 1;
    wait_op_ready(3000.0, "core reset");
    u_dec.quiet_allowed = 0;
    read_expect(REG_PASSES, 0, 32'hFFFF_FFFF, "core reset, PASSES");
    read_expect(REG_CUTS, 0, 32'hFFFF_FFFF, "core reset, CUTS");
    read_expect(REG_ROWS, 0, 32'h0000_FFFF, "core reset, ROWS");
    read_expect(REG_STATUS, 0, 32'h0000_071C, "core reset, STATUS");
    repeat (4) @(posedge clk_smp);
    smp_send = 1;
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
    for (int w = 0; w < 5; w++) read_expect(REG_CODE0 + 4 * w, 0, 32'hFFFF_FFFF, "hresetn, CODE0");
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

    // sample-side reset alone: the line restarts, and the first sample after it is taken
    reg_write(REG_MFCTRL, mfctrl(10, 0, 1, 0));
    reg_write(REG_UPDATE, 0);
    wait_update_done("sample reset");
    @(negedge clk_smp);
    smp_rst_n = 0;
    @(posedge clk_smp);
    model.acquisition.restart();
    reg_write(REG_THR1, 0);
    reg_write(REG_THR2, 0);
    reg_write(REG_WINDOW, 1);
    reg_write(REG_DELAY, 1 + 4 * 10 + 8);
    reg_write(REG_STORECFG, storecfg(1, 0, 100, 4));
    arm();
    repeat (8) @(posedge clk_smp);
    read_expect(REG_STATUS, 32'h4, 32'h0000_001C, "sample reset, STATUS during the reset");
    @(negedge clk_smp);
    smp_rst_n = 1;
    first_new = model.acquisition.next_index;
    repeat (50) @(posedge clk_smp);
    read_expect(REG_STATUS, 32'h4, 32'h0000_001C, "sample reset, STATUS 50 samples after it");
    poll_state(3, 4000.0, "sample reset");
    check_sync("sample reset");
    check(model.acquisition.peak.index == 16'(first_new + LINE - 1),
          $sformatf("sample reset: model's first result at %0d, first new sample %0d", model.acquisition.peak.index, first_new));
    readback_rows(100, 2, "sample reset rows");
    stop_sequencer();
    drain(3000.0, "resets");
  endtask

  // OVERFLOW, OVERRUN AND LATE
  task automatic test_overflow();
    bit [31:0] value;
    bit [15:0] last_index;
    realtime limit;
    bit seen_clear;
    bit seen_flag;
    longint taken_stop;
    longint dropped;
    int match_count;
    bit [15:0] found;
    watchdog_ns = 20000.0;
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

    // late: DELAY 0 starts the store with some later sample; WINDOW 0 acts as 1
    reg_write(REG_DELAY, 0);
    reg_write(REG_WINDOW, 0);
    reg_write(REG_STORECFG, storecfg(2, 0, 210, 4));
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

    // FIFO overflow: clk_wl stops while samples come, the arm waits in the update
    reg_write(REG_CTRL, 32'h2);
    wait_update_done("overflow stop");
    reg_write(REG_DELAY, 1 + 4 * 5 + 8);
    repeat (20) @(posedge clk_smp);

    // the clock stops once the last interval and its results are through
    #18;
    last_index = model.acquisition.next_index;
    model_feed = 0;
    wl_run = 0;
    taken_stop = samples_taken;
    reg_write(REG_CTRL, 32'h1);
    repeat (80) @(posedge clk_smp);
    wl_run = 1;
    taken_stop = samples_taken - taken_stop;
    wait_update_done("overflow arm");
    seen_clear = 0;
    seen_flag = 0;
    limit = $realtime + 500.0;
    while ($realtime < limit && !(seen_clear && seen_flag)) begin
      reg_read(REG_STATUS, value);
      if (!value[4]) seen_clear = 1;
      if (value[8]) seen_flag = 1;
    end
    check(seen_flag, $sformatf("overflow: STATUS %08h without the overflow flag", value));
    check(seen_clear, "overflow: the delay line was not seen restarting");
    poll_state(3, 6000.0, "overflow");
    reg_read(REG_PEAKINFO, value);
    check(16'(value[15:0] - last_index) >= LINE - 1 && 16'(value[15:0] - last_index) < 16'h8000,
          $sformatf("overflow: first result at index %0d, %0d after the last sample before the overflow",
                    value[15:0], 16'(value[15:0] - last_index)));
    note($sformatf("overflow: first result at index %0d, the last sample before the clock stopped was %0d",
                   value[15:0], last_index - 1));

    read_expect(REG_STATUS, 32'h0000_0100, 32'h0000_0100, "overflow, flag still set");

    // one more sample after a paused arm syncs at once, and its index counts the samples that entered
    arm_paused_single();
    read_expect(REG_STATUS, 0, 32'h0000_0700, "overflow, flags after arm");
    reg_read(REG_PEAKINFO, value);
    dropped = (samples_taken - 1) - value[15:0];
    note($sformatf("overflow: %0d samples sent, %0d of them while the clock stood, %0d entered, %0d dropped",
                   samples_taken, taken_stop, value[15:0], dropped));
    check(dropped >= taken_stop - 64 && dropped <= taken_stop - 64 + 3,
          $sformatf("overflow: %0d samples dropped, %0d came while the clock stood and the FIFO holds 64", dropped, taken_stop));
    stop_sequencer();
    drain(2000.0, "overflow");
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
    bit [11:0] addresses[10] = '{REG_MFCTRL, REG_THR1, REG_THR2, REG_WINDOW, REG_DELAY, REG_STORECFG,
                                  REG_CODE0, REG_CODE0 + 16, REG_CODE1 + 4, REG_CODE1 + 16};
    bit [31:0] masks[10] = '{32'h0000_333F, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_FFFF, 32'h0000_FFFF,
                             32'h00FF_FF13, 32'hFFFF_FFFF, 32'h0003_FFFF, 32'hFFFF_FFFF, 32'h0003_FFFF};
    bit [31:0] resets[10] = '{MFCTRL_RESET, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 16, 0, STORECFG_RESET, 0, 0, 0, 0};
    read_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    for (int k = 0; k < 10; k++) read_expect(addresses[k], resets[k], 32'hFFFF_FFFF, "reset value");
    foreach (patterns[p])
      for (int k = 0; k < 10; k++) begin
        reg_write(addresses[k], patterns[p] ^ (32'h0101_0101 * k));
        read_expect(addresses[k], patterns[p] ^ (32'h0101_0101 * k), masks[k], "written value");
      end
    foreach (addresses[k]) reg_write(addresses[k], resets[k]);
    for (int k = 0; k < 5; k++) begin
      reg_write(REG_CODE0 + 4 * k, 0);
      reg_write(REG_CODE1 + 4 * k, 0);
    end
    foreach (patterns[p]) begin
      bit [11:0] unused[4] = '{12'h00C, 12'h04C, 12'h114, 12'hFFC};
      foreach (unused[k]) begin
        reg_write(unused[k], patterns[p]);
        read_expect(unused[k], 0, 32'hFFFF_FFFF, "unlisted address");
      end
    end
    read_expect(REG_CLKSEL, 0, 32'hFFFF_FFFF, "CLKSEL");
    read_expect(REG_CLKSTAT, 0, 32'h0000_0007, "CLKSTAT");

    // a write behind an update waits for it
    u_ahb.write_pair(REG_UPDATE, 0, REG_THR1, 32'hFFFF_FFFF);
    model.update(0, 0, 0);
    check(u_ahb.list_waits[1] > 0, "THR1 written during a pending update without wait states");
    wait_update_done("registers");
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
    measure_intervals(120, passes, cycles, operations, nops);
    rate = 2.0 * real'(passes) / real'(cycles);
    $display("FIGURE correlations_per_cycle_jitter %0.4f", rate);
    note($sformatf("jitter: %0d passes over 120 samples in %0d cycles", passes, cycles));
    check(passes == 25 * 120, $sformatf("jitter: PASSES rose by %0d over 120 samples", passes));
    note($sformatf("jitter: sample intervals of 24, 25 and 26 clk_wl cycles seen %0d, %0d and %0d times",
                   interval_seen[24], interval_seen[25], interval_seen[26]));
    check(interval_seen[24] > 0 && interval_seen[26] > 0, "jitter: the sample clock never gave 24 and 26 cycle intervals");
    read_expect(REG_CUTS, 0, 32'hFFFF_FFFF, "jitter, CUTS");
    stop_sequencer();
    drain(3000.0, "jitter");
  endtask

  // WATCHDOG AND VERDICT

  task automatic finish_run();
    check(u_ahb.bad_responses == 0, $sformatf("%0d ERROR responses without their first cycle", u_ahb.bad_responses));
    $display("checks %0d, symbol halves compared %0d (unknown %0d), operations %0d, samples %0d, errors %0d",
             checks, u_dec.halves_checked, u_dec.halves_unknown, u_seq.accepted, samples_taken, errors);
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
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    join_none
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
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
