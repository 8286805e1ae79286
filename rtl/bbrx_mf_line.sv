// Sample delay line of the matched filter, held as sum and difference pairs.
module bbrx_mf_line
  import bbrx_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 shift,
  input  logic [39:0]          sample,        // {b_q, b_i, a_q, a_i}
  output logic [42*TAPS-1:0]   taps           // tap k holds entry 4(TAPS-1-k)
);

  // The oldest three instants of the line are never read, so they are not
  // stored. The fill count still runs to 4 * TAPS.
  localparam int DEPTH = 4 * (TAPS - 1) + 1;

  logic              line_clk;
  logic signed [9:0] a_i;
  logic signed [9:0] a_q;
  logic signed [9:0] b_i;
  logic signed [9:0] b_q;
  logic [10:0]       a_sum;
  logic [9:0]        a_diff_high;           // q - i without its lowest bit
  logic [10:0]       b_sum;
  logic [9:0]        b_diff_high;
  logic [41:0]       entry_in;
  logic [41:0]       entry [DEPTH];

  // SUM AND DIFFERENCE
  // Each entry keeps i + q and q - i per antenna, so that a tap needs only a
  // select and a sign change for any chip. The two differ by 2i and share
  // their lowest bit, which is stored once.
  assign a_i = sample[9:0];
  assign a_q = sample[19:10];
  assign b_i = sample[29:20];
  assign b_q = sample[39:30];
  assign a_sum = 11'(a_i) + 11'(a_q);
  assign a_diff_high = 10'((11'(a_q) - 11'(a_i)) >> 1);
  assign b_sum = 11'(b_i) + 11'(b_q);
  assign b_diff_high = 10'((11'(b_q) - 11'(b_i)) >> 1);
  assign entry_in = {b_diff_high, b_sum, a_diff_high, a_sum};

  // SHIFT REGISTER
  // The kit's small flop has an inverting output only, so every stage stores
  // the complement of the stage before it and needs no inverter. Entries at
  // even positions, which the taps read, are thus held inverted.
  bbrx_icg u_line_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gclk        (line_clk)
  );

  always_ff @(posedge line_clk) begin
    entry[0] <= ~entry_in;
    for (int n = 1; n < DEPTH; n++) begin
      entry[n] <= ~entry[n-1];
    end
  end

  // TAPS
  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      taps[42*k +: 42] = ~entry[4*(TAPS-1-k)];
    end
  end

endmodule
