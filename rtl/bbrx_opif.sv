// Operation port, two-entry queue, scoreboard and issue to the slices and memory.
module bbrx_opif
  import bbrx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_quiet,
  input  logic        cfg_valid,
  input  logic        op_valid,
  input  logic [63:0] op_data,
  output logic        op_ready,
  output logic        issue_valid,
  output logic [5:0]  issue_opcode,
  output logic [2:0]  issue_func,
  output logic [1:0]  issue_dest,
  output logic [1:0]  issue_srca,
  output logic [1:0]  issue_srcb,
  output logic        issue_acc,
  output logic [19:0] issue_imm,
  output logic [15:0] issue_mask,
  output logic        mem_valid,
  output logic        mem_write,
  output logic [11:0] mem_addr,
  output logic [7:0]  mem_word_enable,
  output logic [1:0]  mem_dest,
  output logic [15:0] mem_lane_mask,
  input  logic        mem_hold,
  input  logic        load_valid,
  input  logic [1:0]  load_dest,
  output logic        sym_push,
  output logic [7:0]  sym_pairs,
  input  logic [4:0]  sym_free,
  input  logic [15:0] committed_rows,
  output logic        release_valid,
  output logic [15:0] release_rows
);

  // OPERATION QUEUE
  logic [63:0] head_op;
  logic [63:0] next_op;
  logic [1:0]  queued;                      // operations held, 0 to 2
  logic [1:0]  queued_next;
  logic        op_ready_q;
  logic        accept;
  logic        issue;

  assign accept = op_valid & op_ready_q;
  assign queued_next = queued + {1'b0, accept} - {1'b0, issue};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= 2'd0;
    end else begin
      queued <= queued_next;
    end
  end

  always_ff @(posedge clk) begin
    if (((queued == 2'd0) && accept) || issue) begin
      head_op <= (queued == 2'd2) ? next_op : op_data;
    end
    if (accept) begin
      next_op <= op_data;
    end
  end

  // PORT READY
  // The reset synchronizer output gates the port so that it drops at once,
  // even with the core clock stopped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_ready_q <= 1'b0;
    end else begin
      op_ready_q <= cfg_valid & ~core_quiet & (queued_next != 2'd2);
    end
  end

  assign op_ready = op_ready_q & rst_n;

  // HEAD FIELDS
  logic [5:0]  head_opcode;
  logic [15:0] head_mask;
  logic [1:0]  head_dest;
  logic [1:0]  head_srca;
  logic [1:0]  head_srcb;
  logic        head_acc;
  logic [2:0]  head_func;
  logic [19:0] head_imm;

  assign head_opcode = head_op[OP_CODE_MSB:OP_CODE_LSB];
  assign head_mask = head_op[OP_MASK_MSB:OP_MASK_LSB];
  assign head_dest = head_op[OP_DEST_MSB:OP_DEST_LSB];
  assign head_srca = head_op[OP_SRCA_MSB:OP_SRCA_LSB];
  assign head_srcb = head_op[OP_SRCB_MSB:OP_SRCB_LSB];
  assign head_acc = head_op[OP_ACC_BIT];
  assign head_func = head_op[OP_FUNC_MSB:OP_FUNC_LSB];
  assign head_imm = head_op[OP_IMM_MSB:OP_IMM_LSB];

  // DECODE
  logic is_load;
  logic is_store;
  logic is_alu;
  logic is_alui;
  logic is_shift;
  logic is_mac;
  logic is_mul;
  logic is_accrd;
  logic is_accclr;
  logic is_bcast;
  logic is_bfly;
  logic is_sym;
  logic is_wait;
  logic is_release;
  logic is_move;
  logic reads_a;
  logic reads_b;
  logic writes_dest;
  logic writes_late;                        // result lands at the end of E2
  logic writes_acc;

  assign is_load = (head_opcode == OP_LOAD);
  assign is_store = (head_opcode == OP_STORE);
  assign is_alu = (head_opcode == OP_ALU);
  assign is_alui = (head_opcode == OP_ALUI);
  assign is_shift = (head_opcode == OP_SHIFT);
  assign is_mac = (head_opcode == OP_MAC);
  assign is_mul = (head_opcode == OP_MUL);
  assign is_accrd = (head_opcode == OP_ACCRD);
  assign is_accclr = (head_opcode == OP_ACCCLR);
  assign is_bcast = (head_opcode == OP_BCAST);
  assign is_bfly = (head_opcode == OP_BFLY);
  assign is_sym = (head_opcode == OP_SYM);
  assign is_wait = (head_opcode == OP_WAIT);
  assign is_release = (head_opcode == OP_RELEASE);
  assign is_move = (head_func == ALU_MOVE);

  assign reads_a = is_alu | (is_alui & ~is_move) | is_shift | is_mac | is_mul | is_bcast | is_bfly | is_store | is_sym;
  assign reads_b = (is_alu & ~is_move) | (is_shift & head_func[2]) | is_mac | is_mul;
  assign writes_late = is_accrd | is_bcast | is_bfly;
  assign writes_dest = is_load | is_alu | is_alui | is_shift | writes_late;
  assign writes_acc = is_mac | is_mul | is_accclr;

  // SCOREBOARD
  // A register is busy while a load to it is out, or while an E2 writer of it
  // sits in E1. A load's own return cycle already frees its register, so that
  // the reader issues four cycles after the load.
  logic [3:0] load_pending;
  logic [3:0] late_pending;
  logic [3:0] load_landing;
  logic [3:0] register_busy;
  logic [1:0] acc_e1;                       // accumulator updates in E1
  logic [1:0] acc_e2;                       // and in E2

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      load_landing[r] = load_valid & (load_dest == r[1:0]);
      register_busy[r] = (load_pending[r] & ~load_landing[r]) | late_pending[r];
    end
  end

  // HOLD CONDITIONS
  logic        hold_register;
  logic        hold_acc;
  logic        hold_memory;
  logic [3:0]  sym_words;
  logic [3:0]  push_words;                  // words of the SYM in E1
  logic        hold_symbols;
  logic [15:0] rows_ahead;
  logic        hold_wait;
  logic        hold;

  assign hold_register = (reads_a & register_busy[head_srca])
                       | (reads_b & register_busy[head_srcb])
                       | (writes_dest & register_busy[head_dest]);
  assign hold_acc = is_accrd & (acc_e1[head_acc] | acc_e2[head_acc]);
  assign hold_memory = (is_load | is_store) & mem_hold;

  always_comb begin
    sym_words = 4'd0;
    for (int k = 0; k < 8; k++) begin
      sym_words = sym_words + {3'b0, head_imm[k]};
    end
  end

  // The collector's count does not include the words of a SYM in E1, which
  // land at the end of this cycle, so they are added to the need here.
  assign hold_symbols = is_sym & (({1'b0, sym_words} + {1'b0, push_words}) > sym_free);
  assign rows_ahead = committed_rows - head_imm[15:0];
  assign hold_wait = is_wait & (rows_ahead >= 16'h8000);
  assign hold = hold_register | hold_acc | hold_memory | hold_symbols | hold_wait;
  assign issue = (queued != 2'd0) & ~hold;

  // SCOREBOARD UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_pending <= 4'b0;
      late_pending <= 4'b0;
      acc_e1 <= 2'b0;
      acc_e2 <= 2'b0;
      push_words <= 4'd0;
    end else begin
      for (int r = 0; r < 4; r++) begin
        load_pending[r] <= (issue & is_load & (head_dest == r[1:0])) | (load_pending[r] & ~load_landing[r]);
        late_pending[r] <= issue & writes_late & (head_dest == r[1:0]);
      end
      for (int a = 0; a < 2; a++) begin
        acc_e1[a] <= issue & writes_acc & (head_acc == a[0]);
      end
      acc_e2 <= acc_e1;
      push_words <= (issue & is_sym) ? sym_words : 4'd0;
    end
  end

  // ISSUE REGISTERS
  // The fields follow the head in every cycle and only the valid bits carry
  // the issue decision, which keeps its fan-out small.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      mem_valid <= 1'b0;
      sym_push <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
      mem_valid <= issue & (is_load | is_store);
      sym_push <= issue & is_sym;
      release_valid <= issue & is_release;
    end
  end

  always_ff @(posedge clk) begin
    issue_opcode <= head_opcode;
    issue_func <= head_func;
    issue_dest <= head_dest;
    issue_srca <= head_srca;
    issue_srcb <= head_srcb;
    issue_acc <= head_acc;
    issue_imm <= head_imm;
    issue_mask <= head_mask;
    mem_write <= is_store;
    mem_addr <= head_op[OP_ADDR_MSB:OP_ADDR_LSB];
    for (int k = 0; k < 8; k++) begin
      mem_word_enable[k] <= head_mask[2 * k] | head_mask[2 * k + 1];
    end
  end

  assign mem_dest = issue_dest;
  assign mem_lane_mask = issue_mask;
  assign sym_pairs = issue_imm[7:0];
  assign release_rows = issue_imm[15:0];

  // QUEUE CHECK
  assert property (@(posedge clk) disable iff (!rst_n) !(accept && (queued == 2'd2)));

endmodule
