`timescale 1ns/1ps

module bbrx_tb_decoder
  import bbrx_model_pkg::*;
(
  input  logic        clk,
  input  logic        sym_valid,
  input  logic [31:0] sym_data,
  output logic        sym_ready
);

  localparam real DRIVE_NS = 0.1;

  // SETTINGS
  bit enabled = 0;                          // off until the reset has acted
  int ready_percent = 100;                  // chance that sym_ready is high in a cycle
  bit hold = 0;                             // sym_ready held low
  bit quiet_allowed = 0;                    // a switch or a core reset may drop sym_valid
  bit compare = 1;
  bit capture = 0;
  bit [31:0] seed = 32'h1357_9bdf;

  // RESULTS
  bit [31:0] captured[$];
  longint received = 0;
  longint halves_checked = 0;
  longint halves_unknown = 0;
  longint mismatches = 0;                   // words unlike the model's
  longint stalls = 0;
  longint edges = 0;
  bit stalled = 0;
  bit [31:0] stalled_data = 0;

  initial sym_ready = 0;

  function automatic bit [31:0] random_word();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  function automatic void take(bit [31:0] word);
    bit [31:0] expected;
    bit [1:0] known;
    longint source;
    received++;
    model.words_received++;
    if (capture) captured.push_back(word);
    if (!compare) return;
    if (!model.datapath.next_symbol(expected, known, source)) begin
      mismatches++;
      fail($sformatf("symbol word %0d = %08h that the model did not produce", received, word));
      return;
    end
    for (int half = 0; half < 2; half++) begin
      if (!known[half]) begin
        halves_unknown++;
        continue;
      end
      halves_checked++;
      if (word[16 * half +: 16] != expected[16 * half +: 16]) begin
        mismatches++;
        fail($sformatf("symbol word %0d = %08h, model %08h (known halves %b), from operation %0d",
                       received, word, expected, known, source));
        break;
      end
      checks++;
    end
  endfunction

  always @(posedge clk) begin
    bit valid;
    bit [31:0] data;
    bit ready;
    valid = sym_valid;
    data = sym_data;
    ready = sym_ready;
    edges++;

    // words held under backpressure
    if (enabled && stalled && !quiet_allowed) begin
      check(valid === 1'b1, "sym_valid fell without a transfer");
      if (valid) check(data == stalled_data, $sformatf("sym_data changed from %08h to %08h while not taken", stalled_data, data));
    end

    if (enabled && valid === 1'b1 && ready) take(data);
    stalled = enabled && (valid === 1'b1) && !ready;
    stalled_data = data;
    if (stalled) stalls++;

    #(DRIVE_NS);
    if (!enabled || hold) sym_ready = 0;
    else if (ready_percent >= 100) sym_ready = 1;
    else sym_ready = (random_word() % 100) < ready_percent;
  end

endmodule
