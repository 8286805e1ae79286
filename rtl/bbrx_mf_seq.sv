// Pass sequencer of the matched filter: sample intake, line fill and pass issue.
module bbrx_mf_seq
  import bbrx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [5:0]  pass_last,            // pass count minus one, already clamped

  // SAMPLE FIFO
  input  logic [6:0]  sample_waiting,
  output logic        sample_pop,
  input  logic [39:0] sample_data,
  input  logic        sample_data_valid,
  input  logic        sample_restart,

  // DELAY LINE
  output logic        shift,
  output logic [39:0] held_sample,
  output logic        mf_ready,
  output logic        line_valid,
  output logic [15:0] line_index,

  // PASS ISSUE
  output logic        issue_valid,
  output logic [5:0]  issue_phase,
  output logic        issue_last,
  output logic [15:0] issue_index,

  // STATUS
  output logic [31:0] stat_passes,
  output logic [31:0] stat_cuts
);

  localparam int FILL_W = $clog2(LINE);

  logic [6:0]        waiting;               // sample_waiting one cycle late
  logic [2:0]        pop_delay;             // pops of one, two and three cycles ago
  logic [2:0]        restart_delay;
  logic              held_valid;
  logic              held_load;
  logic              held_clk;
  logic              active;
  logic [5:0]        pass;
  logic [FILL_W-1:0] fill;
  logic              ready;
  logic              unreflected;
  logic              pending;
  logic              fifo_one;
  logic              fifo_two;
  logic              backlog;
  logic              count_done;
  logic              boundary;
  logic              cut;
  logic              pop_next;
  logic [5:0]        cut_passes;

  // FIFO VIEW
  // The FIFO count shows a pop up to three cycles late (two in the FIFO and
  // one in the register here), so a recent pop is taken off the count. Where
  // the count has already dropped this undercounts by one, which can only
  // delay a cut and never pops an empty FIFO.
  assign unreflected = sample_pop | (|pop_delay);
  assign pending = sample_pop | pop_delay[0] | pop_delay[1] | held_valid;
  assign fifo_one = unreflected ? (waiting >= 7'd2) : (waiting != 7'd0);
  assign fifo_two = unreflected ? (waiting >= 7'd3) : (waiting >= 7'd2);
  assign backlog = pending ? fifo_one : fifo_two;

  // Data of a pop made before a restart belongs to the old stream, and the
  // FIFO count may still be stale for a few cycles after it.
  assign held_load = sample_data_valid & ~sample_restart & ~restart_delay[0] & ~restart_delay[1];
  assign pop_next = ~pending & fifo_one & ~sample_restart & ~(|restart_delay);

  // PASS ISSUE
  assign issue_valid = active & ~sample_restart;
  assign count_done = pass >= pass_last;
  assign issue_last = active & (count_done | backlog);
  assign boundary = ~active | issue_last;
  assign shift = held_valid & boundary & ~sample_restart;
  assign cut = issue_valid & ~count_done & backlog;
  assign cut_passes = cut ? pass_last - pass : 6'd0;
  assign issue_phase = pass;
  assign issue_index = line_index;
  assign mf_ready = ready;

  // HELD SAMPLE
  bbrx_icg u_held_gate (
    .clk         (clk),
    .enable      (held_load),
    .test_enable (scan_en),
    .gclk        (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_sample <= sample_data;
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
      sample_pop <= 1'b0;
      pop_delay <= '0;
      restart_delay <= '0;
      held_valid <= 1'b0;
      active <= 1'b0;
      pass <= '0;
      fill <= '0;
      ready <= 1'b0;
      line_valid <= 1'b0;
      line_index <= 16'hFFFF;
    end else begin
      waiting <= sample_waiting;
      sample_pop <= pop_next;
      pop_delay <= {pop_delay[1:0], sample_pop};
      restart_delay <= {restart_delay[1:0], sample_restart};
      line_valid <= shift;

      if (shift) begin
        line_index <= line_index + 16'd1;
      end

      if (sample_restart) begin
        held_valid <= 1'b0;
        active <= 1'b0;
        pass <= '0;
        fill <= '0;
        ready <= 1'b0;
      end else begin
        if (shift) begin
          held_valid <= 1'b0;
        end
        if (held_load) begin
          held_valid <= 1'b1;
        end

        if (shift && !ready) begin
          if (fill == FILL_W'(LINE - 1)) begin
            ready <= 1'b1;
          end else begin
            fill <= fill + 1'b1;
          end
        end

        if (shift) begin
          active <= ready | (fill == FILL_W'(LINE - 1));
          pass <= '0;
        end else if (issue_last) begin
          active <= 1'b0;
          pass <= '0;
        end else if (active) begin
          pass <= pass + 6'd1;
        end
      end
    end
  end

  // PASS AND CUT COUNTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_passes <= '0;
      stat_cuts <= '0;
    end else begin
      stat_passes <= stat_passes + {31'd0, issue_valid};
      stat_cuts <= stat_cuts + {26'd0, cut_passes};
    end
  end

endmodule
