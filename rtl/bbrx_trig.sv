// Acquisition trigger: first threshold, search window and peak test.
module bbrx_trig (
  input  logic        clk,
  input  logic        rst_n,

  // CONFIGURATION
  input  logic        cfg_load,
  input  logic        cmd_arm,
  input  logic        cmd_stop,
  input  logic [31:0] cfg_thr1,
  input  logic [31:0] cfg_thr2,
  input  logic [15:0] cfg_window,

  // MATCHED FILTER RESULTS
  input  logic [1:0]  res_valid,
  input  logic [63:0] res_mag,
  input  logic [11:0] res_phase,
  input  logic [1:0]  dwell_valid,
  input  logic [63:0] dwell_mag,
  input  logic [15:0] res_index,
  input  logic        res_last,
  input  logic        mf_ready,

  // SYNC AND STATUS
  output logic        sync_valid,
  output logic [15:0] sync_index,
  output logic [16:0] sync_lag,             // samples from the sync index to the closing interval
  output logic [1:0]  stat_state,
  output logic [31:0] stat_peak_mag,
  output logic [15:0] stat_peak_index,
  output logic [5:0]  stat_peak_phase,
  output logic        stat_peak_corr,
  output logic        stat_peak_dwell
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] SEARCHING = 2'd1;
  localparam logic [1:0] WINDOW_OPEN = 2'd2;
  localparam logic [1:0] SYNCED = 2'd3;

  // CONFIGURATION COPY
  logic [31:0] thr1;
  logic [31:0] thr2;
  logic [15:0] span;                        // window length minus one

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      thr1 <= 32'hFFFF_FFFF;
      thr2 <= 32'hFFFF_FFFF;
      span <= 16'd15;
    end else if (cfg_load) begin
      thr1 <= cfg_thr1;
      thr2 <= cfg_thr2;
      span <= (cfg_window == 16'd0) ? 16'd0 : cfg_window - 16'd1;
    end
  end

  // RESULTS OF ONE CYCLE
  // Order within a cycle: pass 0, pass 1, dwell 0, dwell 1. The result
  // number gives the correlator (bit 0) and the dwell flag (bit 1).
  logic [31:0] mag [4];
  logic [5:0]  phase [4];
  logic [3:0]  valid;
  logic [3:0]  hit;

  assign mag[0] = res_mag[31:0];
  assign mag[1] = res_mag[63:32];
  assign mag[2] = dwell_mag[31:0];
  assign mag[3] = dwell_mag[63:32];
  assign phase[0] = res_phase[5:0];
  assign phase[1] = res_phase[11:6];
  assign phase[2] = res_phase[5:0];
  assign phase[3] = res_phase[11:6];
  assign valid = {dwell_valid, res_valid};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      hit[k] = valid[k] & (mag[k] >= thr1);
    end
  end

  // FIRST MAXIMUM
  // A later result wins only when strictly greater, so the pairs are decided
  // first and then the two pair winners. A window opened in this cycle starts
  // at the first hit, and a later result below the first threshold can never
  // beat it, so its candidates are the hits alone.
  logic        later_1;
  logic        later_3;
  logic        all_low;
  logic        all_high;
  logic [31:0] all_low_mag;
  logic [31:0] all_high_mag;
  logic        all_upper;
  logic [1:0]  all_pick;
  logic        open_low;
  logic        open_high;
  logic [31:0] open_low_mag;
  logic [31:0] open_high_mag;
  logic        open_upper;
  logic [1:0]  open_pick;

  assign later_1 = mag[1] > mag[0];
  assign later_3 = mag[3] > mag[2];

  assign all_low = valid[1] & (~valid[0] | later_1);
  assign all_high = valid[3] & (~valid[2] | later_3);
  assign open_low = hit[1] & (~hit[0] | later_1);
  assign open_high = hit[3] & (~hit[2] | later_3);

  assign all_low_mag = all_low ? mag[1] : mag[0];
  assign all_high_mag = all_high ? mag[3] : mag[2];
  assign open_low_mag = open_low ? mag[1] : mag[0];
  assign open_high_mag = open_high ? mag[3] : mag[2];
  assign all_upper = (|valid[3:2]) & (~(|valid[1:0]) | (all_high_mag > all_low_mag));
  assign open_upper = (|hit[3:2]) & (~(|hit[1:0]) | (open_high_mag > open_low_mag));

  assign all_pick = all_upper ? {1'b1, all_high} : {1'b0, all_low};
  assign open_pick = open_upper ? {1'b1, open_high} : {1'b0, open_low};

  // CANDIDATE REGISTERS
  // The results of the cycle of an arm or a stop are dropped here, since THR1 has judged them with
  // the value from before the load.
  logic        command;
  logic        ready_1;
  logic        last_1;
  logic [15:0] index_1;
  logic        all_valid_1;
  logic [1:0]  all_pick_1;
  logic [31:0] all_mag_1;
  logic [5:0]  all_phase_1;
  logic        open_valid_1;
  logic [1:0]  open_pick_1;
  logic [31:0] open_mag_1;
  logic [5:0]  open_phase_1;

  assign command = cfg_load & (cmd_arm | cmd_stop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_1 <= 1'b0;
      last_1 <= 1'b0;
      all_valid_1 <= 1'b0;
      open_valid_1 <= 1'b0;
    end else begin
      ready_1 <= mf_ready;
      last_1 <= res_last;
      all_valid_1 <= |valid & ~command;
      open_valid_1 <= |hit & ~command;
    end
  end

  always_ff @(posedge clk) begin
    index_1 <= res_index;
    all_pick_1 <= all_pick;
    all_mag_1 <= mag[all_pick];
    all_phase_1 <= phase[all_pick];
    open_pick_1 <= open_pick;
    open_mag_1 <= mag[open_pick];
    open_phase_1 <= phase[open_pick];
  end

  // WINDOW AND PEAK
  logic [1:0]  state;
  logic [15:0] end_index;
  logic        opening;
  logic        replacing;
  logic        updating;
  logic [31:0] new_mag;
  logic [15:0] new_index;
  logic [5:0]  new_phase;
  logic [1:0]  new_pick;
  logic        new_pass;                    // new peak reaches the second threshold
  logic        closing;

  assign opening = (state == SEARCHING) & ready_1 & open_valid_1;
  assign replacing = (state == WINDOW_OPEN) & ready_1 & all_valid_1 & (all_mag_1 > stat_peak_mag);
  assign updating = opening | replacing;

  always_comb begin
    if (opening) begin
      new_mag = open_mag_1;
      new_phase = open_phase_1;
      new_pick = open_pick_1;
      new_index = index_1;
      new_pass = open_mag_1 >= thr2;
    end else if (replacing) begin
      new_mag = all_mag_1;
      new_phase = all_phase_1;
      new_pick = all_pick_1;
      new_index = index_1;
      new_pass = all_mag_1 >= thr2;
    end else begin
      new_mag = stat_peak_mag;
      new_phase = stat_peak_phase;
      new_pick = {stat_peak_dwell, stat_peak_corr};
      new_index = stat_peak_index;
      new_pass = stat_peak_mag >= thr2;
    end
  end

  // The window is judged after the last result of interval s0 + W - 1.
  assign closing = ready_1 & last_1 & (opening ? (span == 16'd0) : (state == WINDOW_OPEN) & (index_1 == end_index));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      sync_valid <= 1'b0;
      sync_index <= '0;
      sync_lag <= '0;
      end_index <= '0;
      stat_peak_mag <= '0;
      stat_peak_index <= '0;
      stat_peak_phase <= '0;
      stat_peak_corr <= 1'b0;
      stat_peak_dwell <= 1'b0;
    end else if (command) begin
      sync_valid <= 1'b0;
      if (cmd_arm) begin
        stat_peak_mag <= '0;
        stat_peak_index <= '0;
        stat_peak_phase <= '0;
        stat_peak_corr <= 1'b0;
        stat_peak_dwell <= 1'b0;
      end
      if (cmd_stop) begin
        state <= IDLE;
      end else if (cmd_arm) begin
        state <= SEARCHING;
      end
    end else begin
      sync_valid <= 1'b0;

      if (updating) begin
        stat_peak_mag <= new_mag;
        stat_peak_index <= new_index;
        stat_peak_phase <= new_phase;
        stat_peak_corr <= new_pick[0];
        stat_peak_dwell <= new_pick[1];
      end

      if (opening) begin
        end_index <= index_1 + span;
      end

      if (closing) begin
        if (new_pass) begin
          state <= SYNCED;
          sync_valid <= 1'b1;
          sync_index <= new_index - {8'd0, new_phase, 2'b00};
          sync_lag <= {1'b0, index_1 - new_index} + {9'd0, new_phase, 2'b00};
        end else begin
          state <= SEARCHING;
        end
      end else if (opening) begin
        state <= WINDOW_OPEN;
      end else if (state == WINDOW_OPEN && !ready_1) begin
        state <= SEARCHING;
      end
    end
  end

  assign stat_state = state;

endmodule
