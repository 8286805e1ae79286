`timescale 1ns/1ps

module bbrx_tb_sequencer
  import bbrx_model_pkg::*;
(
  input  logic        clk,
  input  logic        op_ready,
  output logic        op_valid,
  output logic [63:0] op_data
);

  localparam real DRIVE_NS = 0.1;
  localparam int MODE_IDLE = 0;
  localparam int MODE_QUEUE = 1;
  localparam int MODE_WORKLOAD = 2;

  // SETTINGS
  int mode = MODE_IDLE;
  bit trace = 0;                            // +trace_ops lists every operation taken
  int gap_percent = 0;                      // chance of a cycle without op_valid in queue mode
  bit [31:0] seed = 32'h2468_ace1;

  // QUEUE MODE
  bit [63:0] queue[$];

  // COUNTERS
  longint accepted = 0;
  longint accepted_nops = 0;
  longint edges = 0;
  longint ready_low_edges = 0;
  bit last_ready = 0;
  bit [63:0] recent_op[$];
  realtime recent_time[$];

  // WORKLOAD SCHEDULE
  int slot = 0;                             // operations accepted in workload mode
  int reg_ready[4];
  int acc_ready[2];                         // first slot of an ACCRD of the accumulator
  int last_memory_slot = -8;
  int rotation = 0;
  bit load_after_wait = 0;
  bit [15:0] waited = 0;
  bit [15:0] released = 0;
  int sample_first_row = 0;
  int sample_region_rows = 64;
  bit use_sample_rows = 0;
  int scratch_row = 128;
  int scratch_rows = 8;
  longint sym_words_sent = 0;
  int init_step = 0;
  longint sample_loads = 0;

  initial begin
    op_valid = 0;
    op_data = 0;
    trace = $test$plusargs("trace_ops");
    foreach (reg_ready[r]) reg_ready[r] = 0;
    foreach (acc_ready[a]) acc_ready[a] = 0;
  end

  function automatic bit [31:0] random_word();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  function automatic int pick(int count);
    return random_word() % count;
  endfunction

  function automatic void restart_workload();
    slot = 0;
    foreach (reg_ready[r]) reg_ready[r] = 0;
    foreach (acc_ready[a]) acc_ready[a] = 0;
    last_memory_slot = -8;
    load_after_wait = 0;
    waited = 0;
    released = 0;
    init_step = 0;
    sym_words_sent = model.words_received;
  endfunction

  function automatic bit ready_register(int r);
    return reg_ready[r] <= slot;
  endfunction

  function automatic int ready_count(int except);
    int count = 0;
    for (int r = 0; r < 4; r++) if (r != except && ready_register(r)) count++;
    return count;
  endfunction

  // a ready register at random, or -1
  function automatic int ready_any();
    int start = pick(4);
    for (int k = 0; k < 4; k++) if (ready_register((start + k) % 4)) return (start + k) % 4;
    return -1;
  endfunction

  // dest of a producer that takes more than one cycle, leaving two ready registers for the rest
  function automatic int ready_long_dest();
    int r = ready_any();
    if (r < 0 || ready_count(r) < 2) return -1;
    return r;
  endfunction

  function automatic bit [15:0] lane_mask();
    return (pick(8) == 0) ? 16'(random_word()) | 16'h0001 : 16'hFFFF;
  endfunction

  function automatic bit memory_free();
    return slot - last_memory_slot >= 2;
  endfunction

  function automatic int sample_halfword(int j, int offset);
    return 16 * ((sample_first_row + j % sample_region_rows) % 256) + offset;
  endfunction

  // one kind of operation for the current slot, or 0 when it cannot go without a hold
  function automatic bit try_kind(int kind, output bit [63:0] op);
    int a;
    int b;
    int d;
    int acc = pick(2);
    bit [2:0] func = pick(8);
    case (kind)
      0: begin                              // MAC
        a = ready_any();
        b = ready_any();
        if (a < 0 || b < 0) return 0;
        op = make_op(OP_MAC, lane_mask(), 0, a, b, acc, func, 0, 0);
        acc_ready[acc] = slot + 3;
      end
      1, 12: begin                          // ALU
        d = ready_any();
        a = ready_any();
        b = ready_any();
        if (d < 0 || a < 0 || b < 0) return 0;
        op = make_op(OP_ALU, lane_mask(), d, a, b, 0, func, 0, 0);
        reg_ready[d] = slot + 1;
      end
      2, 10: begin                          // BFLY, BCAST
        d = ready_long_dest();
        a = ready_any();
        if (d < 0 || a < 0) return 0;
        op = make_op(kind == 2 ? OP_BFLY : OP_BCAST, lane_mask(), d, a, 0, 0, 0, 0, kind == 2 ? 1 + pick(15) : pick(16));
        reg_ready[d] = slot + 2;
      end
      3: begin                              // LOAD from the scratch rows or from stored samples already waited on
        d = ready_long_dest();
        if (d < 0 || !memory_free()) return 0;
        if (use_sample_rows && waited > 1 && pick(2) == 0) begin
          int j = pick(int'(waited) - 1);
          op = make_op(OP_LOAD, lane_mask(), d, 0, 0, 0, 0, sample_halfword(j, 2 * pick(8)), 0);
          sample_loads++;
        end else begin
          op = make_op(OP_LOAD, lane_mask(), d, 0, 0, 0, 0, 16 * (scratch_row + pick(scratch_rows - 1)) + 2 * pick(8), 0);
        end
        reg_ready[d] = slot + 4;
        last_memory_slot = slot;
      end
      4: begin                              // ACCRD
        d = ready_long_dest();
        if (d < 0 || acc_ready[acc] > slot) return 0;
        op = make_op(OP_ACCRD, lane_mask(), d, 0, 0, acc, 0, 0, pick(32));
        reg_ready[d] = slot + 2;
      end
      5: begin                              // SYM, while the queue keeps room
        a = ready_any();
        if (a < 0 || sym_words_sent - model.words_received > 8) return 0;
        begin
          bit [7:0] select = 0;
          int words = 1 + pick(4);
          while ($countones(select) < words) select[pick(8)] = 1;
          op = make_op(OP_SYM, 16'h0000, 0, a, 0, 0, 0, 0, select);
          sym_words_sent += words;
        end
      end
      6: begin                              // ALUI
        d = ready_any();
        a = ready_any();
        if (d < 0 || a < 0) return 0;
        op = make_op(OP_ALUI, lane_mask(), d, a, 0, 0, func, 0, random_word());
        reg_ready[d] = slot + 1;
      end
      7: begin                              // STORE to the scratch rows
        a = ready_any();
        if (a < 0 || !memory_free()) return 0;
        op = make_op(OP_STORE, lane_mask(), 0, a, 0, 0, 0, 16 * (scratch_row + pick(scratch_rows - 1)) + 2 * pick(8), 0);
        last_memory_slot = slot;
      end
      8: begin                              // SHIFT
        d = ready_any();
        a = ready_any();
        b = ready_any();
        if (d < 0 || a < 0 || b < 0) return 0;
        op = make_op(OP_SHIFT, lane_mask(), d, a, b, 0, func, 0, pick(16));
        reg_ready[d] = slot + 1;
      end
      9, 11: begin                          // MAC, MUL
        a = ready_any();
        b = ready_any();
        if (a < 0 || b < 0) return 0;
        op = make_op(kind == 9 ? OP_MAC : OP_MUL, lane_mask(), 0, a, b, acc, func, 0, 0);
        acc_ready[acc] = slot + 3;
      end
      default: return 0;
    endcase
    return 1;
  endfunction

  // workload: one operation for every cycle, spaced so that none is held
  function automatic bit [63:0] workload_next();
    bit [63:0] op;

    // known registers, accumulators and scratch rows first
    if (init_step < 4) begin
      op = make_op(OP_ALUI, 16'hFFFF, init_step, 0, 0, 0, 7, 0, 16'h1357 * (init_step + 3));
      init_step++;
      reg_ready[init_step - 1] = slot + 1;
      return op;
    end
    if (init_step < 6) begin
      op = make_op(OP_ACCCLR, 16'hFFFF, 0, 0, 0, init_step - 4, 0, 0, 0);
      acc_ready[init_step - 4] = slot + 3;
      init_step++;
      return op;
    end
    if (init_step < 6 + 2 * scratch_rows) begin
      if ((init_step % 2) == 0) begin
        op = make_op(OP_STORE, 16'hFFFF, 0, (init_step / 2) % 4, 0, 0, 0, 16 * (scratch_row + (init_step - 6) / 2), 0);
        last_memory_slot = slot;
      end else begin
        op = make_op(OP_ALUI, 16'h5555 << (init_step % 2), init_step % 4, init_step % 4, 0, 0, 0, 0, 16'h0F1 * init_step);
        reg_ready[init_step % 4] = slot + 1;
      end
      init_step++;
      return op;
    end

    // stored samples: WAIT on rows already counted, then a LOAD of them
    if (use_sample_rows && load_after_wait && memory_free()) begin
      int d = ready_long_dest();
      if (d >= 0) begin
        int j = int'(waited) - 1 - pick(waited > 3 ? 3 : int'(waited));
        int offset = (j + 1 < waited) ? 2 * pick(8) : 0;
        op = make_op(OP_LOAD, lane_mask(), d, 0, 0, 0, 0, sample_halfword(j, offset), 0);
        reg_ready[d] = slot + 4;
        last_memory_slot = slot;
        load_after_wait = 0;
        sample_loads++;
        return op;
      end
    end
    if (use_sample_rows && !load_after_wait && model.rows_seen != waited && 16'(model.rows_seen - waited) < 16'h8000) begin
      waited = model.rows_seen;
      load_after_wait = 1;
      return make_op(OP_WAIT, 16'h0000, 0, 0, 0, 0, 0, 0, waited);
    end
    if (use_sample_rows && 16'(waited - released) >= 4 && 16'(waited - released) < 16'h8000) begin
      released = waited - 2;
      return make_op(OP_RELEASE, 16'h0000, 0, 0, 0, 0, 0, 0, released);
    end

    for (int k = 0; k < 13; k++) begin
      int kind = (rotation + k) % 13;
      if (try_kind(kind, op)) begin
        rotation++;
        return op;
      end
    end
    rotation++;
    return make_op(OP_NOP, 0, 0, 0, 0, 0, 0, 0, 0);
  endfunction

  function automatic void present();
    case (mode)
      MODE_QUEUE: begin
        if (queue.size() > 0 && (gap_percent == 0 || pick(100) >= gap_percent)) begin
          op_valid = 1;
          op_data = queue[0];
        end else begin
          op_valid = 0;
        end
      end
      MODE_WORKLOAD: begin
        if (!op_valid) op_data = workload_next();
        op_valid = 1;
      end
      default: op_valid = 0;
    endcase
  endfunction

  always @(posedge clk) begin
    bit ready;
    ready = op_ready;
    edges++;
    last_ready = ready;
    if (ready !== 1'b1) ready_low_edges++;

    if (op_valid && ready === 1'b1) begin
      accepted++;
      if (op_data[63:58] == OP_NOP) accepted_nops++;
      model.datapath.accept(op_data);
      if (trace) note($sformatf("operation %0d %s %016h", accepted, op_name(op_data[63:58]), op_data));
      recent_op.push_back(op_data);
      recent_time.push_back($realtime);
      if (recent_op.size() > 32) begin
        void'(recent_op.pop_front());
        void'(recent_time.pop_front());
      end
      if (mode == MODE_QUEUE && queue.size() > 0) void'(queue.pop_front());
      if (mode == MODE_WORKLOAD) begin
        slot++;
      end
      #(DRIVE_NS);
      op_valid = 0;
      present();
    end else begin
      #(DRIVE_NS);
      if (!(mode == MODE_WORKLOAD && op_valid)) present();
    end
  end

  // operations that a core reset may have caught before they ran
  function automatic void core_reset_seen(realtime since);
    for (int k = 0; k < recent_op.size(); k++)
      if (recent_time[k] >= since) model.datapath.forget_store(recent_op[k]);
    recent_op.delete();
    recent_time.delete();
  endfunction

endmodule
