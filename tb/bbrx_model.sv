`timescale 1ns/1ps

package bbrx_model_pkg;

  // SIZES
  // The correlator length is the design's one parameter, so it comes from the design's package.
  import bbrx_pkg::*;
  export bbrx_pkg::TAPS;
  export bbrx_pkg::LINE;
  export bbrx_pkg::CODE_CHIPS;

  localparam int CODE_WORDS = (CODE_CHIPS + 15) / 16;
  localparam int MAX_PASSES = 50;
  localparam int DWELLS = 8;
  localparam int LANES = 16;
  localparam int SYM_DEPTH = 16;
  localparam int HALFWORDS = 4096;

  // REGISTER ADDRESSES
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CLKSEL = 12'h004;
  localparam bit [11:0] REG_CLKSTAT = 12'h008;
  localparam bit [11:0] REG_MFCTRL = 12'h010;
  localparam bit [11:0] REG_THR1 = 12'h014;
  localparam bit [11:0] REG_THR2 = 12'h018;
  localparam bit [11:0] REG_WINDOW = 12'h01C;
  localparam bit [11:0] REG_DELAY = 12'h020;
  localparam bit [11:0] REG_STORECFG = 12'h024;
  localparam bit [11:0] REG_CTRL = 12'h028;
  localparam bit [11:0] REG_UPDATE = 12'h02C;
  localparam bit [11:0] REG_STATUS = 12'h030;
  localparam bit [11:0] REG_PEAKMAG = 12'h034;
  localparam bit [11:0] REG_PEAKINFO = 12'h038;
  localparam bit [11:0] REG_SYNCIDX = 12'h03C;
  localparam bit [11:0] REG_ROWS = 12'h040;
  localparam bit [11:0] REG_PASSES = 12'h044;
  localparam bit [11:0] REG_CUTS = 12'h048;
  localparam bit [11:0] REG_CODE0 = 12'h100;
  localparam bit [11:0] REG_CODE1 = 12'h120;

  localparam bit [31:0] ID_VALUE = 32'h4242_5258;
  localparam bit [31:0] MFCTRL_RESET = 32'h0000_1219;
  localparam bit [31:0] STORECFG_RESET = 32'h007F_0000;

  // OPERATION CODES
  localparam bit [5:0] OP_NOP = 6'h00;
  localparam bit [5:0] OP_LOAD = 6'h01;
  localparam bit [5:0] OP_STORE = 6'h02;
  localparam bit [5:0] OP_ALU = 6'h03;
  localparam bit [5:0] OP_ALUI = 6'h04;
  localparam bit [5:0] OP_SHIFT = 6'h05;
  localparam bit [5:0] OP_MAC = 6'h06;
  localparam bit [5:0] OP_MUL = 6'h07;
  localparam bit [5:0] OP_ACCRD = 6'h08;
  localparam bit [5:0] OP_ACCCLR = 6'h09;
  localparam bit [5:0] OP_BCAST = 6'h0A;
  localparam bit [5:0] OP_BFLY = 6'h0B;
  localparam bit [5:0] OP_SYM = 6'h0C;
  localparam bit [5:0] OP_WAIT = 6'h0D;
  localparam bit [5:0] OP_RELEASE = 6'h0E;

  // TRIGGER STATES
  localparam int TRIG_IDLE = 0;
  localparam int TRIG_SEARCH = 1;
  localparam int TRIG_WINDOW = 2;
  localparam int TRIG_SYNCED = 3;

  // STORE UNIT STATES
  localparam int STORE_OFF = 0;
  localparam int STORE_DELAY = 1;
  localparam int STORE_ON = 2;
  localparam int STORE_LATE = 3;              // late, first sample not yet known

  typedef struct packed {
    bit [9:0] b_q;
    bit [9:0] b_i;
    bit [9:0] a_q;
    bit [9:0] a_i;
  } sample_t;

  typedef struct {
    bit [15:0] index;
    bit [5:0]  phase;
    bit        corr;
    bit        dwell;
    bit [31:0] mag;
  } result_t;

  function automatic bit [63:0] make_op(bit [5:0] opcode, bit [15:0] mask, int dest, int srca, int srcb,
                                        int acc, int func, int addr, int imm);
    bit [63:0] op;
    op[63:58] = opcode;
    op[57:42] = mask;
    op[41:40] = dest[1:0];
    op[39:38] = srca[1:0];
    op[37:36] = srcb[1:0];
    op[35] = acc[0];
    op[34:32] = func[2:0];
    op[31:20] = addr[11:0];
    op[19:0] = imm[19:0];
    return op;
  endfunction

  function automatic string op_name(bit [5:0] opcode);
    case (opcode)
      OP_NOP: return "NOP";
      OP_LOAD: return "LOAD";
      OP_STORE: return "STORE";
      OP_ALU: return "ALU";
      OP_ALUI: return "ALUI";
      OP_SHIFT: return "SHIFT";
      OP_MAC: return "MAC";
      OP_MUL: return "MUL";
      OP_ACCRD: return "ACCRD";
      OP_ACCCLR: return "ACCCLR";
      OP_BCAST: return "BCAST";
      OP_BFLY: return "BFLY";
      OP_SYM: return "SYM";
      OP_WAIT: return "WAIT";
      OP_RELEASE: return "RELEASE";
      default: return $sformatf("OP%02h", opcode);
    endcase
  endfunction

  function automatic int sext10(bit [9:0] value);
    return int'($signed(value));
  endfunction

  // CONFIGURATION, THE CORE COPY
  class bbrx_settings;
    bit [31:0] mfctrl;
    bit [31:0] thr1;
    bit [31:0] thr2;
    bit [31:0] window;
    bit [31:0] delay;
    bit [31:0] storecfg;
    bit [31:0] code[2][CODE_WORDS];

    function new();
      set_defaults();
    endfunction

    function void set_defaults();
      mfctrl = MFCTRL_RESET;
      thr1 = '1;
      thr2 = '1;
      window = 16;
      delay = 0;
      storecfg = STORECFG_RESET;
      foreach (code[c, w]) code[c][w] = 0;
    endfunction

    function void set_register(bit [11:0] address, bit [31:0] value);
      case (address)
        REG_MFCTRL: mfctrl = value;
        REG_THR1: thr1 = value;
        REG_THR2: thr2 = value;
        REG_WINDOW: window = value;
        REG_DELAY: delay = value;
        REG_STORECFG: storecfg = value;
        default: begin
          if (address >= REG_CODE0 && address < REG_CODE0 + 4 * CODE_WORDS && address[1:0] == 0)
            code[0][(address - REG_CODE0) / 4] = value;
          if (address >= REG_CODE1 && address < REG_CODE1 + 4 * CODE_WORDS && address[1:0] == 0)
            code[1][(address - REG_CODE1) / 4] = value;
        end
      endcase
    endfunction

    function void copy(bbrx_settings other);
      mfctrl = other.mfctrl;
      thr1 = other.thr1;
      thr2 = other.thr2;
      window = other.window;
      delay = other.delay;
      storecfg = other.storecfg;
      code = other.code;
    endfunction

    function int passes();
      int count = mfctrl[5:0];
      if (count == 0) return 1;
      if (count > MAX_PASSES) return MAX_PASSES;
      return count;
    endfunction

    function int antenna(int correlator);
      return mfctrl[8 + correlator];
    endfunction

    function int segments();
      return (mfctrl[13:12] >= 2) ? int'(mfctrl[13:12]) : 1;
    endfunction

    function int window_length();
      return (window[15:0] == 0) ? 1 : int'(window[15:0]);
    endfunction

    function bit [1:0] chip(int correlator, int n);
      return code[correlator][n / 16][2 * (n % 16) +: 2];
    endfunction

    function int write_mode();
      return storecfg[1:0];
    endfunction

    function int store_antenna();
      return storecfg[4];
    endfunction

    function int first_row();
      return storecfg[15:8];
    endfunction

    function int region_rows();
      return int'(storecfg[23:16]) + 1;
    endfunction
  endclass

  typedef class bbrx_datapath;

  // MATCHED FILTER, DWELL, TRIGGER AND STORE UNIT
  class bbrx_acquisition;
    bbrx_settings cfg;
    bbrx_datapath datapath;

    sample_t history[65536];
    sample_t line[LINE];                     // line[0] is the newest
    bit [15:0] next_index;
    int filled;
    longint attempted;                       // passes of every interval since the core reset, run or cut

    // dwell accumulators
    bit dwell_busy[2][DWELLS];
    bit [15:0] dwell_start[2][DWELLS];
    int dwell_segment[2][DWELLS];
    longint dwell_i[2][DWELLS];
    longint dwell_q[2][DWELLS];
    int dwell_starts;
    int dwell_results;
    int dwell_freed;
    bit dwell_uncertain;                     // a start met an accumulator freed in the same interval

    // trigger
    int state;
    bit [15:0] window_start;
    result_t peak;
    bit [15:0] sync_index;
    bit [15:0] sync_interval;               // interval at whose end the sync was taken
    int syncs;

    // store unit
    int store_state;
    bit [15:0] store_start;
    bit late;
    bit overrun;
    bit overflow;
    bit start_uncertain;
    int store_taken;
    bit [31:0] row_words[$];
    bit [15:0] committed;
    bit [15:0] released;

    function new(bbrx_settings settings);
      cfg = settings;
      dwell_starts = 0;
      dwell_results = 0;
      dwell_freed = 0;
      dwell_uncertain = 0;
      core_reset();
    endfunction

    function void core_reset();
      next_index = 0;
      filled = 0;
      attempted = 0;
      foreach (dwell_busy[c, d]) dwell_busy[c][d] = 0;
      state = TRIG_IDLE;
      peak = '{default: 0};
      sync_index = 0;
      syncs = 0;
      store_state = STORE_OFF;
      late = 0;
      overrun = 0;
      overflow = 0;
      start_uncertain = 0;
      row_words.delete();
      committed = 0;
      released = 0;
      foreach (line[k]) line[k] = '0;
    endfunction

    // delay line restart after a sample-side reset or an overflow
    function void restart();
      filled = 0;
      foreach (dwell_busy[c, d]) dwell_busy[c][d] = 0;
      if (state == TRIG_WINDOW) state = TRIG_SEARCH;
    endfunction

    // Dwell accumulators are not touched by a command.
    function void arm();
      late = 0;
      overrun = 0;
      overflow = 0;
      committed = 0;
      released = 0;
      store_state = STORE_OFF;
      row_words.delete();
      state = TRIG_SEARCH;
      start_uncertain = 0;
    endfunction

    function void stop();
      state = TRIG_IDLE;
      store_state = STORE_OFF;
      row_words.delete();
    endfunction

    function bit storing();
      return store_state == STORE_ON || store_state == STORE_LATE;
    endfunction

    function bit [15:0] status();
      bit [15:0] value = 0;
      value[3:2] = state[1:0];
      value[4] = filled >= LINE;
      value[5] = storing();
      value[8] = overflow;
      value[9] = overrun;
      value[10] = late;
      return value;
    endfunction

    // STATUS bits that the model knows at this moment
    // Whether the store unit counts as storing while it counts its delay is not fixed, so bit 5 is
    // compared only while it is stopped or well into a store.
    function bit [15:0] status_mask();
      bit [15:0] mask = 16'h071C;
      if (store_state == STORE_OFF || (store_state == STORE_ON && store_taken >= 4)) mask[5] = 1;
      return mask;
    endfunction

    // correlation of pass p of one correlator at the newest alignment
    function void correlate(int correlator, int p, output longint sum_i, output longint sum_q);
      int antenna = cfg.antenna(correlator);
      sum_i = 0;
      sum_q = 0;
      for (int k = 0; k < TAPS; k++) begin
        sample_t x = line[4 * (TAPS - 1 - k)];
        int xi = antenna ? sext10(x.b_i) : sext10(x.a_i);
        int xq = antenna ? sext10(x.b_q) : sext10(x.a_q);
        bit [1:0] c = cfg.chip(correlator, p + k);
        int ci = c[0] ? -1 : 1;
        int cq = c[1] ? -1 : 1;
        sum_i += xi * ci + xq * cq;
        sum_q += xq * ci - xi * cq;
      end
    endfunction

    function bit [31:0] magnitude(longint sum_i, longint sum_q, bit saturate);
      longint unsigned value = sum_i * sum_i + sum_q * sum_q;
      if (saturate && value > 64'hFFFF_FFFF) return 32'hFFFF_FFFF;
      return value[31:0];
    endfunction

    function void trigger_take(result_t r);
      if (state == TRIG_SEARCH) begin
        if (r.mag >= cfg.thr1) begin
          state = TRIG_WINDOW;
          window_start = r.index;
          peak = r;
        end
      end else if (state == TRIG_WINDOW) begin
        if (r.mag > peak.mag) peak = r;
      end
    endfunction

    function void trigger_close(bit [15:0] index);
      bit [15:0] last = window_start + cfg.window_length() - 1;
      if (state != TRIG_WINDOW || index != last) return;
      if (peak.mag >= cfg.thr2) begin
        bit [15:0] start;
        int ahead;
        state = TRIG_SYNCED;
        sync_index = peak.index - 16'(4 * peak.phase);
        sync_interval = index;
        syncs++;
        start = sync_index + cfg.delay[15:0];

        // DELAY counts forward from the sync index over its whole range, and the deciding interval
        // may lie more than 32,768 samples past the sync index in a long window, so the two distances
        // are compared as counts rather than as a signed difference of indices.
        ahead = int'(cfg.delay[15:0]) - int'(16'(index - sync_index));

        // Start 13 or more samples after the deciding interval is what a delay of W + 4P + 8 gives at
        // the largest phase, so it is never late; nearer starts depend on latency and are not judged.
        if (ahead <= 0) begin
          late = 1;
          store_state = STORE_LATE;
        end else begin
          store_state = STORE_DELAY;
          store_start = start;
          start_uncertain = ahead < 13;
        end
        store_taken = 0;
        row_words.delete();
      end else begin
        state = TRIG_SEARCH;
      end
    endfunction

    // one correlator's pass at the dwell accumulators
    // S is read at each segment, so a dwell ends at the first segment that reaches the current S.
    function void dwell_pass(int c, int p, bit [15:0] index, longint sum_i, longint sum_q,
                             output bit valid, output result_t out);
      int segments = cfg.segments();
      valid = 0;
      out = '{default: 0};
      for (int d = 0; d < DWELLS; d++) begin
        if (dwell_busy[c][d] && p == TAPS * dwell_segment[c][d]
            && index == 16'(dwell_start[c][d] + 4 * TAPS * dwell_segment[c][d])) begin
          dwell_i[c][d] += sum_i;
          dwell_q[c][d] += sum_q;
          dwell_segment[c][d]++;
          if (dwell_segment[c][d] >= segments) begin
            dwell_busy[c][d] = 0;
            valid = 1;
            out.index = index;
            out.phase = TAPS * (dwell_segment[c][d] - 1);
            out.corr = c;
            out.dwell = 1;
            out.mag = magnitude(dwell_i[c][d], dwell_q[c][d], 1);
            dwell_results++;
          end
        end
      end

      // new dwell
      if (segments > 1 && p == 0 && magnitude(sum_i, sum_q, 0) >= cfg.thr1) begin
        bit started = 0;
        for (int d = 0; d < DWELLS; d++) begin
          if (!dwell_busy[c][d]) begin
            dwell_busy[c][d] = 1;
            dwell_start[c][d] = index;
            dwell_segment[c][d] = 1;
            dwell_i[c][d] = sum_i;
            dwell_q[c][d] = sum_q;
            dwell_starts++;
            started = 1;
            break;
          end
        end
        if (!started)
          for (int d = 0; d < DWELLS; d++)
            if (index == 16'(dwell_start[c][d] + 4 * TAPS * dwell_segment[c][d])) dwell_uncertain = 1;
      end
    endfunction

    function void interval(bit [15:0] index);
      int count = cfg.passes();
      longint sum_i[2];
      longint sum_q[2];
      result_t r;
      attempted += count;
      for (int p = 0; p < count; p++) begin
        result_t dwell_out[2];
        bit dwell_valid[2];
        for (int c = 0; c < 2; c++) begin
          correlate(c, p, sum_i[c], sum_q[c]);
          dwell_pass(c, p, index, sum_i[c], sum_q[c], dwell_valid[c], dwell_out[c]);
        end

        for (int c = 0; c < 2; c++) begin
          r.index = index;
          r.phase = p;
          r.corr = c;
          r.dwell = 0;
          r.mag = magnitude(sum_i[c], sum_q[c], 0);
          trigger_take(r);
        end
        for (int c = 0; c < 2; c++)
          if (dwell_valid[c]) trigger_take(dwell_out[c]);
      end

      // accumulators whose pass did not run
      for (int c = 0; c < 2; c++)
        for (int d = 0; d < DWELLS; d++)
          if (dwell_busy[c][d] && index == 16'(dwell_start[c][d] + 4 * TAPS * dwell_segment[c][d])
              && TAPS * dwell_segment[c][d] >= count) begin
            dwell_busy[c][d] = 0;
            dwell_freed++;
          end
      trigger_close(index);
    endfunction

    function bit [31:0] sample_word(sample_t s, int antenna);
      bit [15:0] low = antenna ? 16'($signed(s.b_i)) : 16'($signed(s.a_i));
      bit [15:0] high = antenna ? 16'($signed(s.b_q)) : 16'($signed(s.a_q));
      return {high, low};
    endfunction

    // words that the store unit takes from sample n after its first one
    function void words_of(sample_t s, int n, ref bit [31:0] words[$]);
      int mode = cfg.write_mode();
      if (mode == 0) begin
        if (n % 4 == 0) begin
          words.push_back(sample_word(s, 0));
          words.push_back(sample_word(s, 1));
        end
      end else if (mode == 1) begin
        if (n % 4 == 0) words.push_back(sample_word(s, cfg.store_antenna()));
      end else begin
        if (n % 2 == 0) words.push_back(sample_word(s, cfg.store_antenna()));
      end
    endfunction

    // row j of a store that began with sample start, from the sample history
    function void row_from(bit [15:0] start, int j, ref bit [31:0] words[$]);
      int n = 0;
      words.delete();
      while (words.size() < 8 * (j + 1)) begin
        words_of(history[16'(start + n)], n, words);
        n++;
      end
      while (words.size() > 8) void'(words.pop_front());
    endfunction

    function int row_address(int j);
      return (cfg.first_row() + j % cfg.region_rows()) % 256;
    endfunction

    extern function void commit_row();

    function void store_take(bit [15:0] index, sample_t s);
      if (store_state == STORE_DELAY && index == store_start) store_state = STORE_ON;
      if (store_state != STORE_ON) return;
      words_of(s, store_taken, row_words);
      store_taken++;
      if (row_words.size() >= 8) commit_row();
    endfunction

    // the late store began with sample start; catch up from the history
    function void resolve_start(bit [15:0] start);
      if (store_state != STORE_LATE) return;
      store_start = start;
      store_state = STORE_ON;
      store_taken = 0;
      row_words.delete();
      for (bit [15:0] index = start; index != next_index; index++)
        store_take(index, history[index]);
    endfunction

    // one sample instant enters the delay line
    function void sample_enters(sample_t s);
      bit [15:0] index = next_index;
      next_index++;
      history[index] = s;
      for (int k = LINE - 1; k > 0; k--) line[k] = line[k - 1];
      line[0] = s;
      if (filled < LINE) filled++;
      if (filled >= LINE) interval(index);
      store_take(index, s);
    endfunction
  endclass

  // VECTOR MEMORY, SLICES AND SYMBOL OUTPUT
  class bbrx_datapath;
    bbrx_acquisition acquisition;

    bit [15:0] r_value[4][LANES];
    bit r_known[4][LANES];
    bit [23:0] a_value[2][LANES];
    bit a_known[2][LANES];
    bit [15:0] m_value[HALFWORDS];
    bit m_known[HALFWORDS];

    bit [63:0] pending[$];
    bit [31:0] sym_value[$];
    bit [1:0] sym_known[$];
    longint sym_source[$];                   // operation that made the word, counted from 1
    longint executed;
    longint op_count[16];
    bit ignore_wait;                         // late store whose first sample is not yet resolved

    function new();
      foreach (m_known[h]) m_known[h] = 0;
      foreach (op_count[k]) op_count[k] = 0;
      executed = 0;
      core_reset();
    endfunction

    function void core_reset();
      foreach (r_known[r, i]) r_known[r][i] = 0;
      foreach (a_known[a, i]) a_known[a][i] = 0;
      pending.delete();
      sym_value.delete();
      sym_known.delete();
      sym_source.delete();
      ignore_wait = 0;
    endfunction

    // memory words touched by a STORE that may or may not have run before a core reset
    function void forget_store(bit [63:0] op);
      if (op[63:58] != OP_STORE) return;
      for (int k = 0; k < 8; k++) begin
        int word = (op[31:21] + k) % 2048;
        m_known[2 * word] = 0;
        m_known[2 * word + 1] = 0;
      end
    endfunction

    function void write_row(int row, bit [31:0] words[8]);
      for (int k = 0; k < 8; k++) begin
        int word = 8 * row + k;
        m_value[2 * word] = words[k][15:0];
        m_value[2 * word + 1] = words[k][31:16];
        m_known[2 * word] = 1;
        m_known[2 * word + 1] = 1;
      end
    endfunction

    function void forget_rows(int first, int count);
      for (int r = 0; r < count; r++)
        for (int h = 0; h < 16; h++) m_known[16 * ((first + r) % 256) + h] = 0;
    endfunction

    function void accept(bit [63:0] op);
      pending.push_back(op);
      advance();
    endfunction

    function bit wait_done(bit [15:0] target);
      bit [15:0] distance = acquisition.committed - target;
      return ignore_wait || distance < 16'h8000;
    endfunction

    function void advance();
      while (pending.size() > 0) begin
        bit [63:0] op = pending[0];
        if (op[63:58] == OP_WAIT && !wait_done(op[15:0])) return;
        void'(pending.pop_front());
        execute(op);
      end
    endfunction

    function bit [23:0] product(bit [15:0] a, bit [15:0] b, bit [2:0] func);
      byte signed x = func[1] ? a[15:8] : a[7:0];
      byte signed y = func[2] ? b[15:8] : b[7:0];
      int value = x * y;
      return value[23:0];
    endfunction

    function bit [15:0] alu(bit [2:0] func, bit [15:0] a, bit [15:0] b);
      case (func)
        0: return a + b;
        1: return a - b;
        2: return a & b;
        3: return a | b;
        4: return a ^ b;
        5: return ($signed(a) > $signed(b)) ? a : b;
        6: return ($signed(a) < $signed(b)) ? a : b;
        default: return a;
      endcase
    endfunction

    function bit [15:0] shift(bit [2:0] func, bit [15:0] a, bit [3:0] amount);
      case (func[1:0])
        0: return a << amount;
        1: return 16'($signed(a) >>> amount);
        2: return a >> amount;
        default: return (amount == 0) ? a : ((a << amount) | (a >> (16 - amount)));
      endcase
    endfunction

    function bit [15:0] accumulator_read(bit [23:0] value, bit [4:0] amount);
      int shifted = int'($signed(value)) >>> ((amount > 23) ? 23 : amount);
      if (shifted > 32767) return 16'h7FFF;
      if (shifted < -32768) return 16'h8000;
      return shifted[15:0];
    endfunction

    function void execute(bit [63:0] op);
      bit [5:0] opcode = op[63:58];
      bit [15:0] mask = op[57:42];
      int dest = op[41:40];
      int srca = op[39:38];
      int srcb = op[37:36];
      int acc = op[35];
      bit [2:0] func = op[34:32];
      bit [11:0] addr = op[31:20];
      bit [19:0] imm = op[19:0];
      bit [15:0] a[LANES];
      bit [15:0] b[LANES];
      bit ka[LANES];
      bit kb[LANES];

      executed++;
      op_count[(opcode < 16) ? opcode : 15]++;
      for (int i = 0; i < LANES; i++) begin
        a[i] = r_value[srca][i];
        b[i] = r_value[srcb][i];
        ka[i] = r_known[srca][i];
        kb[i] = r_known[srcb][i];
      end

      case (opcode)
        OP_LOAD:
          for (int i = 0; i < LANES; i++) if (mask[i]) begin
            int h = (addr + i) % HALFWORDS;
            r_value[dest][i] = m_value[h];
            r_known[dest][i] = m_known[h];
          end
        OP_STORE:
          for (int k = 0; k < 8; k++) if (mask[2 * k] || mask[2 * k + 1]) begin
            int word = (addr[11:1] + k) % 2048;
            m_value[2 * word] = a[2 * k];
            m_known[2 * word] = ka[2 * k];
            m_value[2 * word + 1] = a[2 * k + 1];
            m_known[2 * word + 1] = ka[2 * k + 1];
          end
        OP_ALU:
          for (int i = 0; i < LANES; i++) if (mask[i]) begin
            r_value[dest][i] = alu(func, a[i], b[i]);
            r_known[dest][i] = ka[i] && (kb[i] || func == 7);
          end
        OP_ALUI:
          for (int i = 0; i < LANES; i++) if (mask[i]) begin
            r_value[dest][i] = (func == 7) ? imm[15:0] : alu(func, a[i], imm[15:0]);
            r_known[dest][i] = (func == 7) || ka[i];
          end
        OP_SHIFT:
          for (int i = 0; i < LANES; i++) if (mask[i]) begin
            bit [3:0] amount = (func < 4) ? imm[3:0] : b[i][3:0];
            r_value[dest][i] = shift(func, a[i], amount);
            r_known[dest][i] = ka[i] && (func < 4 || kb[i]);
          end
        OP_MAC:
          for (int i = 0; i < LANES; i++) if (mask[i]) begin
            bit [23:0] p = product(a[i], b[i], func);
            a_value[acc][i] = func[0] ? a_value[acc][i] - p : a_value[acc][i] + p;
            a_known[acc][i] = a_known[acc][i] && ka[i] && kb[i];
          end
        OP_MUL:
          for (int i = 0; i < LANES; i++) if (mask[i]) begin
            bit [23:0] p = product(a[i], b[i], func);
            a_value[acc][i] = func[0] ? -p : p;
            a_known[acc][i] = ka[i] && kb[i];
          end
        OP_ACCRD:
          for (int i = 0; i < LANES; i++) if (mask[i]) begin
            r_value[dest][i] = accumulator_read(a_value[acc][i], imm[4:0]);
            r_known[dest][i] = a_known[acc][i];
          end
        OP_ACCCLR:
          for (int i = 0; i < LANES; i++) if (mask[i]) begin
            a_value[acc][i] = 0;
            a_known[acc][i] = 1;
          end
        OP_BCAST:
          for (int i = 0; i < LANES; i++) if (mask[i]) begin
            r_value[dest][i] = a[imm[3:0]];
            r_known[dest][i] = ka[imm[3:0]];
          end
        OP_BFLY:
          for (int i = 0; i < LANES; i++) if (mask[i]) begin
            r_value[dest][i] = a[i ^ imm[3:0]];
            r_known[dest][i] = ka[i ^ imm[3:0]];
          end
        OP_SYM:
          for (int k = 0; k < 8; k++) if (imm[k]) begin
            sym_value.push_back({a[2 * k + 1], a[2 * k]});
            sym_known.push_back({ka[2 * k + 1], ka[2 * k]});
            sym_source.push_back(executed);
          end
        OP_RELEASE:
          acquisition.released = imm[15:0];
        default: ;
      endcase
    endfunction

    // next word of the symbol stream; 0 when the model has none
    function bit next_symbol(output bit [31:0] value, output bit [1:0] known, output longint source);
      advance();
      if (sym_value.size() == 0) return 0;
      value = sym_value.pop_front();
      known = sym_known.pop_front();
      source = sym_source.pop_front();
      return 1;
    endfunction
  endclass

  function void bbrx_acquisition::commit_row();
    bit [31:0] words[8];
    int row = row_address(committed);
    bit [15:0] outstanding = committed - released;
    for (int k = 0; k < 8; k++) words[k] = row_words.pop_front();
    if (outstanding >= 16'(cfg.region_rows())) overrun = 1;
    datapath.write_row(row, words);
    committed++;
    datapath.advance();
  endfunction

  // WHOLE BLOCK
  class bbrx_model;
    bbrx_settings registers;                 // hclk side
    bbrx_settings core;                      // core copy
    bbrx_acquisition acquisition;
    bbrx_datapath datapath;

    // bench bookkeeping shared by the neighbours
    longint words_received;
    bit [15:0] rows_seen;

    function new();
      words_received = 0;
      rows_seen = 0;
      registers = new();
      core = new();
      acquisition = new(core);
      datapath = new();
      acquisition.datapath = datapath;
      datapath.acquisition = acquisition;
    endfunction

    // The core takes the register set. A CTRL write carries its command, arm with stop acts as stop, and
    // any other update stops. Commands are given while no result is on its way, so the results that the
    // core drops in the cycle of a command do not arise.
    function void update(bit from_ctrl, bit arm, bit stop_command);
      core.copy(registers);
      if (!from_ctrl || stop_command) acquisition.stop();
      else if (arm) acquisition.arm();
    endfunction

    function void core_reset();
      acquisition.core_reset();
      datapath.core_reset();
    endfunction
  endclass

  bbrx_model model;

  // CHECK REPORTS
  int errors = 0;
  longint checks = 0;
  string first_error = "";

  function automatic void fail(string text);
    errors++;
    if (errors == 1) first_error = $sformatf("%0.3f ns: %s", $realtime, text);
    if (errors <= 30) $display("%0.3f ns: ERROR %s", $realtime, text);
  endfunction

  function automatic void check(bit condition, string text);
    checks++;
    if (!condition) fail(text);
  endfunction

  function automatic void note(string text);
    $display("%0.3f ns: %s", $realtime, text);
  endfunction

  // CLK_CORE PHASES
  // The quiet port checker keeps these from inside the RTL's switch. Runs without it, the sign-off
  // bench and the netlists, leave core_watched low and the phases unmeasured.
  bit core_watched = 0;
  realtime core_high_min = 0.0;
  realtime core_low_min = 0.0;
  realtime core_low_max = 0.0;                 // the stop in a switch
  longint core_rises = 0;

  function automatic void core_phases_clear();
    core_high_min = 1.0e6;
    core_low_min = 1.0e6;
    core_low_max = 0.0;
    core_rises = 0;
  endfunction

endpackage
