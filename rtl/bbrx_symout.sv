// Soft-symbol collector: sixteen-word queue and the registered output port.
module bbrx_symout
  import bbrx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_quiet,
  input  logic         sym_push,
  input  logic [7:0]   sym_pairs,
  input  logic [255:0] vec_rdata,
  output logic [4:0]   sym_free,
  output logic         sym_valid,
  output logic [31:0]  sym_data,
  input  logic         sym_ready
);

  // QUEUE STATE
  logic [31:0] queue_word [SYM_DEPTH];
  logic [3:0]  tail;
  logic [3:0]  head;
  logic [4:0]  free_count;                  // free entries, the output register not counted

  // PLACEMENT OF THE PUSHED WORDS
  // Word k goes to entry tail + (number of selected words below k). The two
  // entries of a bank (e and e + 8) share one data select, because a push
  // never holds more than eight words.
  logic [3:0]  rank [9];
  logic [3:0]  slot [8];
  logic [3:0]  push_words;
  logic [31:0] bank_word [8];
  logic [15:0] entry_write;

  always_comb begin
    rank[0] = 4'd0;
    for (int k = 0; k < 8; k++) begin
      rank[k + 1] = rank[k] + {3'b0, sym_pairs[k]};
      slot[k] = tail + rank[k];
    end
    push_words = sym_push ? rank[8] : 4'd0;
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_word[b] = 32'b0;
      for (int k = 0; k < 8; k++) begin
        if (sym_pairs[k] && (slot[k][2:0] == b[2:0])) begin
          bank_word[b] = bank_word[b] | vec_rdata[32 * k +: 32];
        end
      end
    end
    for (int e = 0; e < SYM_DEPTH; e++) begin
      entry_write[e] = 1'b0;
      for (int k = 0; k < 8; k++) begin
        entry_write[e] = entry_write[e] | (sym_push & sym_pairs[k] & (slot[k] == e[3:0]));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < SYM_DEPTH; e++) begin
      if (entry_write[e]) begin
        queue_word[e] <= bank_word[e % 8];
      end
    end
  end

  // OUTPUT REGISTER
  // The port word is held outside the queue, so a word waits there through a
  // clock switch while sym_valid is low.
  logic out_full;
  logic out_full_next;
  logic sym_valid_q;
  logic transfer;
  logic refill;

  assign transfer = sym_valid_q & sym_ready;
  assign refill = (free_count != 5'(SYM_DEPTH)) & (~out_full | transfer);
  assign out_full_next = refill | (out_full & ~transfer);

  always_ff @(posedge clk) begin
    if (refill) begin
      sym_data <= queue_word[head];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= 4'd0;
      head <= 4'd0;
      free_count <= 5'(SYM_DEPTH);
      out_full <= 1'b0;
      sym_valid_q <= 1'b0;
    end else begin
      tail <= tail + push_words;
      head <= head + {3'b0, refill};
      free_count <= free_count - {1'b0, push_words} + {4'b0, refill};
      out_full <= out_full_next;
      sym_valid_q <= out_full_next & ~core_quiet;
    end
  end

  // The reset synchronizer output gates the port so that it drops at once.
  assign sym_valid = sym_valid_q & rst_n;

  // FREE ENTRIES
  // The count is reported straight from its register. It does not yet take
  // off the push of the current cycle, which the issue stage adds itself.
  assign sym_free = free_count;

  // QUEUE CHECK
  assert property (@(posedge clk) disable iff (!rst_n) {1'b0, push_words} <= free_count);

endmodule
