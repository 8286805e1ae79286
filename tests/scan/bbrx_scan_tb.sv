// Scan shift through every chain of a stitched netlist.
`timescale 1ns/1ps
module bbrx_scan_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 64;               // cycles compared beyond the longest chain

  logic        scan_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic        op_ready;
  logic        sym_valid;
  logic [31:0] sym_data;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  int          length [CHAINS];
  bit          sent [CHAINS][];
  int          cycles;

  // RESULTS
  int          mismatches [CHAINS];
  int          unknowns [CHAINS];
  int          end_misses [CHAINS];
  int          first_miss [CHAINS];

  always #5.0 scan_clk = ~scan_clk;

  // Functional clocks, resets and inputs stay low, so only scan_clk moves.
  bbrx dut (
    .clk_wl     (1'b0),
    .clk_cl     (1'b0),
    .core_rst_n (1'b0),
    .clk_smp    (1'b0),
    .smp_rst_n  (1'b0),
    .smp_valid  (1'b0),
    .smp_a_i    (10'd0),
    .smp_a_q    (10'd0),
    .smp_b_i    (10'd0),
    .smp_b_q    (10'd0),
    .op_valid   (1'b0),
    .op_data    (64'd0),
    .op_ready   (op_ready),
    .hclk       (1'b0),
    .hresetn    (1'b0),
    .hsel       (1'b0),
    .haddr      (12'd0),
    .htrans     (2'd0),
    .hwrite     (1'b0),
    .hsize      (3'd0),
    .hwdata     (32'd0),
    .hready     (1'b0),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .sym_valid  (sym_valid),
    .sym_data   (sym_data),
    .sym_ready  (1'b0),
    .scan_clk   (scan_clk),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // END FLOPS
  // QN of the first and last flop that the stitcher named for each chain.
  wire [CHAINS-1:0] head;
  wire [CHAINS-1:0] tail;
  `include "chain_ends.svh"

  // CHAIN LENGTHS
  // One line a chain, "INDEX LENGTH", as the stitcher reported them.
  function automatic int read_lengths(string path);
    int file;
    int index;
    int flops;
    int found;
    foreach (length[chain]) begin
      length[chain] = 0;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL: can't read the chain lengths in '%s'", path);
      return 0;
    end
    found = 0;
    while ($fscanf(file, "%d %d", index, flops) == 2) begin
      if (index < 0 || index >= CHAINS || flops <= 0 || length[index] != 0) begin
        $display("SCAN FAIL: chain line '%0d %0d' is out of range or repeated", index, flops);
        $fclose(file);
        return 0;
      end
      length[index] = flops;
      found++;
    end
    if (!$feof(file)) begin
      $display("SCAN FAIL: unreadable line in '%s'", path);
      found = 0;
    end
    $fclose(file);
    return found;
  endfunction

  // PATTERNS
  // Each chain gets its own stretch of one 16-bit maximal-length sequence. No 16 bits of it
  // repeat within its period, and its complement is never a shift of it, so a chain of the
  // wrong length, with the wrong polarity or on the wrong port can't match.
  task automatic make_patterns();
    logic [15:0] state;
    state = 16'hACE1;
    foreach (sent[chain]) begin
      sent[chain] = new[cycles + 1];
      for (int cycle = 0; cycle <= cycles; cycle++) begin
        sent[chain][cycle] = state[0];
        state = (state >> 1) ^ (state[0] ? 16'hB400 : 16'h0000);
      end
    end
  endtask

  // SHIFT
  // A bit on scan_in at rising edge k leaves a chain of n flops after edge k + n - 1, inverted
  // once per flop, since the kit's scan flops have only QN. Each edge is judged at the falling
  // edge after it, where the next bit is also driven.
  task automatic shift();
    logic expected;
    logic seen;
    int   origin;
    foreach (scan_in[chain]) begin
      scan_in[chain] = sent[chain][0];
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      foreach (length[chain]) begin
        if (head[chain] !== !sent[chain][cycle]) begin
          end_misses[chain]++;
        end
        origin = cycle - length[chain] + 1;
        if (origin < 0) begin
          continue;
        end
        expected = sent[chain][origin] ^ length[chain][0];
        seen = scan_out[chain];
        if (tail[chain] !== seen) begin
          end_misses[chain]++;
        end
        if ($isunknown(seen)) begin
          unknowns[chain]++;
        end else if (seen != expected) begin
          mismatches[chain]++;
        end
        if (seen !== expected && first_miss[chain] < 0) begin
          first_miss[chain] = cycle;
        end
      end
      foreach (scan_in[chain]) begin
        scan_in[chain] = sent[chain][cycle + 1];
      end
    end
  endtask

  // RUN AND REPORT
  initial begin
    string path;
    int    failed;
    int    longest;
    int    total;

    if (!$value$plusargs("chains=%s", path)) begin
      path = "chains.txt";
    end
    if (read_lengths(path) != CHAINS) begin
      $error("SCAN FAIL: the stitcher's report does not give all %0d chains", CHAINS);
      $finish;
    end
    longest = 0;
    total = 0;
    foreach (length[chain]) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
      total += length[chain];
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      end_misses[chain] = 0;
      first_miss[chain] = -1;
    end
    cycles = longest + MARGIN;
    make_patterns();

    shift();

    failed = 0;
    $display("chain  flops  inverts  compared  wrong  unknown  end flops  first miss");
    foreach (length[chain]) begin
      $display("%5d  %5d  %7s  %8d  %5d  %7d  %9s  %10s", chain, length[chain],
               length[chain][0] ? "yes" : "no", cycles - length[chain] + 1,
               mismatches[chain], unknowns[chain], end_misses[chain] == 0 ? "as named" : "differ",
               first_miss[chain] < 0 ? "-" : $sformatf("%0d", first_miss[chain]));
      if (mismatches[chain] != 0 || unknowns[chain] != 0 || end_misses[chain] != 0) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS: %0d chains, %0d flops, %0d shift cycles at 10 ns", CHAINS, total, cycles);
    end else begin
      $error("SCAN FAIL: %0d of %0d chains do not shift as stitched", failed, CHAINS);
    end
    $finish;
  end

endmodule
