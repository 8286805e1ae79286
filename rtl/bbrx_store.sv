// Store unit that writes the samples following a sync into the sample-buffer rows.
module bbrx_store (
  input  logic         clk,
  input  logic         rst_n,

  // CONFIGURATION AND COMMANDS
  input  logic         cfg_load,
  input  logic         cmd_arm,
  input  logic         cmd_stop,
  input  logic [15:0]  cfg_delay,
  input  logic [1:0]   cfg_write_mode,
  input  logic         cfg_store_antenna,
  input  logic [7:0]   cfg_base_row,
  input  logic [7:0]   cfg_last_row,

  // SYNC AND SAMPLES
  input  logic         sync_valid,
  input  logic [15:0]  sync_index,
  input  logic [16:0]  sync_lag,               // samples from sync_index to the closing interval
  input  logic         line_valid,
  input  logic [39:0]  line_sample,            // {b_q, b_i, a_q, a_i}
  input  logic [15:0]  line_index,

  // SEQUENCER
  input  logic         release_valid,
  input  logic [15:0]  release_rows,

  // ROW PORT
  output logic         row_request,
  input  logic         row_grant,
  output logic [7:0]   row_address,
  output logic [255:0] row_data,

  // STATUS
  output logic [15:0]  committed_rows,
  output logic         stat_overrun,
  output logic         stat_late,
  output logic         stat_storing
);

  // CONFIGURATION COPY
  logic [15:0] delay;
  logic [1:0]  write_mode;
  logic        store_antenna;
  logic [7:0]  base_row;
  logic [7:0]  last_row;

  always_ff @(posedge clk) begin
    if (cfg_load) begin
      delay <= cfg_delay;
      write_mode <= cfg_write_mode;
      store_antenna <= cfg_store_antenna;
      base_row <= cfg_base_row;
      last_row <= cfg_last_row;
    end
  end

  logic cellular;
  logic command;

  assign cellular = (write_mode == 2'd0);
  assign command = cmd_arm | cmd_stop;

  // START POINT
  typedef enum logic [1:0] {
    STORE_IDLE,
    STORE_WAIT,
    STORE_RUN
  } store_state_t;

  store_state_t state;
  logic [15:0]  newest_index;                   // last sample that entered the line
  logic [16:0]  sync_entered;
  logic [16:0]  entered;                        // samples that entered after the sync index
  logic         target_passed;
  logic         target_next;
  logic         start;

  always_ff @(posedge clk) begin
    if (line_valid) begin
      newest_index <= line_index;
    end
  end

  // The window can end more than 65,535 samples after the sync index, so the count since the
  // sync index starts from the trigger's lag to the closing interval, which is exact, and adds
  // the few samples that entered after that interval.
  assign sync_entered = sync_lag + {1'b0, newest_index - sync_index - sync_lag[15:0]};

  always_ff @(posedge clk) begin
    if (state == STORE_IDLE && sync_valid) begin
      entered <= sync_entered + {16'd0, line_valid};
    end else if (state == STORE_WAIT && line_valid) begin
      entered <= entered + 17'd1;
    end
  end

  assign target_passed = entered >= {1'b0, delay};
  assign target_next = (entered + 17'd1) == {1'b0, delay};
  assign start = (state == STORE_WAIT) & line_valid & (target_passed | target_next);

  always_ff @(posedge clk) begin
    if (!rst_n || command) begin
      state <= STORE_IDLE;
    end else begin
      case (state)
        STORE_IDLE: begin
          if (sync_valid) begin
            state <= STORE_WAIT;
          end
        end
        STORE_WAIT: begin
          if (start) begin
            state <= STORE_RUN;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || cmd_arm) begin
      stat_late <= 1'b0;
    end else if (state == STORE_WAIT && target_passed) begin
      stat_late <= 1'b1;
    end
  end

  assign stat_storing = (state == STORE_RUN);

  // SAMPLE SELECTION
  logic [1:0] sample_phase;
  logic       take_sample;

  always_ff @(posedge clk) begin
    if (start) begin
      sample_phase <= 2'd1;
    end else if (state == STORE_RUN && line_valid) begin
      if (write_mode[1]) begin
        sample_phase <= {1'b0, ~sample_phase[0]};
      end else begin
        sample_phase <= sample_phase + 2'd1;
      end
    end
  end

  assign take_sample = start | (stat_storing & line_valid & (sample_phase == 2'd0));

  // ROW BUFFER
  // Words are kept as the two 10-bit parts and sign-extended on the way out.
  logic [19:0]  even_source;
  logic [19:0]  odd_source;
  logic [2:0]   word_count;
  logic [2:0]   word_next;
  logic         row_done;
  logic         row_full;
  logic [159:0] buffer_words;

  assign even_source = (~cellular & store_antenna) ? line_sample[39:20] : line_sample[19:0];
  assign odd_source = (cellular | store_antenna) ? line_sample[39:20] : line_sample[19:0];
  assign {row_done, word_next} = {1'b0, word_count} + (cellular ? 4'd2 : 4'd1);

  always_ff @(posedge clk) begin
    if (!rst_n || command) begin
      word_count <= 3'd0;
      row_full <= 1'b0;
    end else begin
      if (take_sample) begin
        word_count <= word_next;
      end
      row_full <= take_sample & row_done;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (take_sample && (cellular ? (word_count[2:1] == 2'(k / 2)) : (word_count == 3'(k)))) begin
        buffer_words[20*k +: 20] <= (k % 2 == 1) ? odd_source : even_source;
      end
    end
  end

  // REQUEST REGISTER
  // A row is moved here the cycle after it completes, before the next taken
  // sample can reach word 0 again. Rows complete at most once in 16 samples
  // and the bank stage grants within 11 cycles, so one pending row is enough.
  logic [7:0]   row_offset;
  logic [159:0] request_words;

  always_ff @(posedge clk) begin
    if (!rst_n || cmd_arm) begin
      row_offset <= 8'd0;
    end else if (row_full) begin
      row_offset <= (row_offset >= last_row) ? 8'd0 : row_offset + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (row_full) begin
      request_words <= buffer_words;
      row_address <= base_row + row_offset;
    end
  end

  // An arm drops a row that is still waiting, since the rows count from the arm.
  always_ff @(posedge clk) begin
    if (!rst_n || cmd_arm) begin
      row_request <= 1'b0;
    end else if (row_full) begin
      row_request <= 1'b1;
    end else if (row_grant) begin
      row_request <= 1'b0;
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      row_data[32*k +: 32] = {{6{request_words[20*k+19]}}, request_words[20*k+10 +: 10],
                              {6{request_words[20*k+9]}}, request_words[20*k +: 10]};
    end
  end

  one_pending_row: assert property (@(posedge clk) disable iff (!rst_n) row_full |-> (!row_request || row_grant));

  // ROW COUNTS AND OVERRUN
  logic        row_written;
  logic [15:0] released;
  logic [15:0] unreleased;

  assign row_written = row_grant & row_request;
  assign unreleased = committed_rows - released;

  always_ff @(posedge clk) begin
    if (!rst_n || cmd_arm) begin
      committed_rows <= 16'd0;
    end else if (row_written) begin
      committed_rows <= committed_rows + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || cmd_arm) begin
      released <= 16'd0;
    end else if (release_valid) begin
      released <= release_rows;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || cmd_arm) begin
      stat_overrun <= 1'b0;
    end else if (row_written && unreleased > {8'd0, last_row}) begin
      stat_overrun <= 1'b1;
    end
  end

endmodule
