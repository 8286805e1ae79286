// Sample capture into the two-clock FIFO and its read side on clk_core.
module bbrx_ingest (
  input  logic        clk_smp,
  input  logic        smp_rst_n,
  input  logic        smp_valid,
  input  logic [9:0]  smp_a_i,
  input  logic [9:0]  smp_a_q,
  input  logic [9:0]  smp_b_i,
  input  logic [9:0]  smp_b_q,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        cmd_arm,
  output logic [6:0]  sample_waiting,
  input  logic        sample_pop,
  output logic [39:0] sample_data,
  output logic        sample_data_valid,
  output logic        sample_restart,
  output logic        stat_overflow
);

  // Bit 2 is the restart request to the read side. The acknowledge is the
  // read side's echo of the request, so it is high while the read side still
  // sees the request high.
  typedef enum logic [2:0] {
    WRITE_READY  = 3'b000,                  // taking samples
    WRITE_DOWN   = 3'b001,                  // request low until the echo is low
    WRITE_HELD   = 3'b010,                  // FIFO emptied, held until the reset ends
    WRITE_RAISED = 3'b100,                  // raised again while the echo was still high
    WRITE_CHECK  = 3'b101,                  // second cycle of that, the echo must be low now
    WRITE_ASK    = 3'b110                   // waiting for the echo of the request
  } write_state_t;

  function automatic logic [6:0] gray_to_binary(input logic [6:0] gray);
    logic [6:0] binary;
    binary[6] = gray[6];
    for (int i = 5; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // CLK_SMP SIDE
  write_state_t write_state;
  write_state_t write_next;
  logic         core_running;               // rst_core_n seen on clk_smp
  logic         opened_seen;
  logic         acknowledge_seen;
  logic         overflow_acknowledge_seen;
  logic [6:0]   read_gray_smp;
  logic         core_trusted;
  logic         restart_needed;
  logic         request;
  logic         write_open;
  logic         pointer_clear;
  logic         fifo_full;
  logic         write_enable;
  logic         write_drop;
  logic [6:0]   write_binary;
  logic [5:0]   write_gray_low;             // Gray bit 6 is binary bit 6
  logic [6:0]   write_gray;
  logic [6:0]   write_binary_next;
  logic [5:0]   write_gray_next;
  logic         overflow_flag;
  logic         overflow_pending;

  // CLK_CORE SIDE
  logic         request_seen;
  logic         request_last;
  logic         acknowledge;
  logic         opened;
  logic         overflow_seen;
  logic         overflow_acknowledge;
  logic [6:0]   write_gray_core;
  logic [6:0]   write_binary_core;
  logic [5:0]   write_gray_rebuilt;
  logic [6:0]   read_binary;
  logic [5:0]   read_gray_low;
  logic [6:0]   read_gray;
  logic [6:0]   read_binary_next;
  logic [5:0]   read_gray_next;
  logic [6:0]   occupancy_base;
  logic [6:0]   occupancy;
  logic         restart_now;
  logic         restarting;
  logic         overflow_event;
  logic         drain;
  logic         pop_taken;
  logic         read_step;
  logic         read_pending;
  logic [39:0]  read_data;

  // FIFO STORE
  bbrx_fifo_ram u_fifo (
    .write_clk     (clk_smp),
    .write_enable  (write_enable),
    .write_address (write_binary[5:0]),
    .write_data    ({smp_b_q, smp_b_i, smp_a_q, smp_a_i}),
    .read_clk      (clk_core),
    .read_enable   (sample_pop),
    .read_address  (read_binary[5:0]),
    .read_data     (read_data)
  );

  // CORE STATE SEEN ON CLK_SMP
  bbrx_sync u_core_running (
    .clk      (clk_smp),
    .data_in  (rst_core_n),
    .data_out (core_running)
  );

  bbrx_sync u_opened_smp (
    .clk      (clk_smp),
    .data_in  (opened),
    .data_out (opened_seen)
  );

  bbrx_sync u_acknowledge_smp (
    .clk      (clk_smp),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  bbrx_sync u_overflow_acknowledge_smp (
    .clk      (clk_smp),
    .data_in  (overflow_acknowledge),
    .data_out (overflow_acknowledge_seen)
  );

  bbrx_sync #(.WIDTH(7)) u_read_gray_smp (
    .clk      (clk_smp),
    .data_in  (read_gray),
    .data_out (read_gray_smp)
  );

  // WRITE SIDE HANDSHAKE
  // Core-side flops are believed only while the core runs, because they hold
  // their pre-reset values until clk_core comes back. The core clears every
  // one of them at the two clk_core edges before rst_core_n releases, so
  // their synchronized copies are current once core_running is seen high.
  assign core_trusted = core_running & opened_seen;
  assign restart_needed = ~smp_rst_n | ~core_trusted;
  assign request = write_state[2];
  assign write_open = (write_state == WRITE_READY) | (write_state == WRITE_HELD);
  assign pointer_clear = (write_next == WRITE_ASK) & ~request;

  // A reset that comes one cycle after the last one ended raises the request
  // at once. The read side must then have seen the one low cycle, so the echo
  // must be low at the third edge. If the core clock stood in that cycle, the
  // request falls and the handshake starts from low. Once the pointer has
  // been cleared, the request falls only on the echo.
  always_comb begin
    write_next = write_state;
    case (write_state)
      WRITE_READY: begin
        if (!core_trusted) begin
          write_next = WRITE_DOWN;
        end else if (!smp_rst_n && acknowledge_seen) begin
          write_next = WRITE_RAISED;
        end else if (!smp_rst_n) begin
          write_next = WRITE_ASK;
        end
      end
      WRITE_DOWN: begin
        if (core_running && !acknowledge_seen) begin
          write_next = WRITE_ASK;
        end
      end
      WRITE_RAISED: begin
        write_next = core_running ? WRITE_CHECK : WRITE_DOWN;
      end
      WRITE_CHECK: begin
        write_next = (core_running && !acknowledge_seen) ? WRITE_ASK : WRITE_DOWN;
      end
      WRITE_ASK: begin
        if (core_running && acknowledge_seen) begin
          write_next = WRITE_HELD;
        end
      end
      WRITE_HELD: begin
        if (!core_trusted) begin
          write_next = WRITE_DOWN;
        end else if (smp_rst_n) begin
          write_next = WRITE_READY;
        end
      end
      default: begin
        write_next = WRITE_DOWN;
      end
    endcase
  end

  always_ff @(posedge clk_smp) begin
    write_state <= write_next;
  end

  // WRITE POINTER
  // The read side holds its pointer equal to this one while it sees the
  // request, so the pointer is cleared only in the cycle that the request
  // rises. The count that the core reads is two registers behind the pointer
  // and only one behind the request, so the jump never shows in it.
  assign write_gray = {write_binary[6], write_gray_low};
  assign write_binary_next = write_binary + 7'd1;
  assign write_gray_next = write_binary_next[5:0] ^ write_binary_next[6:1];
  assign fifo_full = write_gray == {~read_gray_smp[6:5], read_gray_smp[4:0]};
  assign write_enable = smp_valid & write_open & ~restart_needed & ~fifo_full;
  assign write_drop = smp_valid & write_open & ~restart_needed & fifo_full;

  always_ff @(posedge clk_smp) begin
    if (pointer_clear) begin
      write_binary <= '0;
      write_gray_low <= '0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray_low <= write_gray_next;
    end
  end

  // OVERFLOW HANDSHAKE
  // The flag is a level held until the core echoes it, so any number of
  // drops shows. A drop while the echo of the last flag is still high is kept
  // pending and raises the flag once the echo has fallen.
  always_ff @(posedge clk_smp) begin
    if (!write_open) begin
      overflow_flag <= 1'b0;
      overflow_pending <= 1'b0;
    end else if (overflow_acknowledge_seen) begin
      overflow_flag <= 1'b0;
      overflow_pending <= overflow_pending | write_drop;
    end else begin
      overflow_flag <= overflow_flag | overflow_pending | write_drop;
      overflow_pending <= 1'b0;
    end
  end

  // WRITE SIDE SEEN ON CLK_CORE
  bbrx_sync u_request_core (
    .clk      (clk_core),
    .data_in  (request),
    .data_out (request_seen)
  );

  bbrx_sync u_overflow_core (
    .clk      (clk_core),
    .data_in  (overflow_flag),
    .data_out (overflow_seen)
  );

  bbrx_sync #(.WIDTH(7)) u_write_gray_core (
    .clk      (clk_core),
    .data_in  (write_gray),
    .data_out (write_gray_core)
  );

  always_ff @(posedge clk_core) begin
    write_binary_core <= gray_to_binary(write_gray_core);
  end

  // READ SIDE HANDSHAKE
  // After a core reset the request counts only once it has been seen low and
  // then high, so a sample side that has not run since power-on, or one that
  // still shows an old request, is never believed. The echo lags the request
  // by a cycle, so the write side sees it only after the read pointer has
  // taken the write pointer.
  assign restart_now = request_seen & ~request_last;
  assign restarting = request_seen | ~opened;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      request_last <= 1'b1;
      acknowledge <= 1'b1;
      opened <= 1'b0;
    end else begin
      request_last <= request_seen;
      acknowledge <= request_last;
      if (restart_now) begin
        opened <= 1'b1;
      end
    end
  end

  // OVERFLOW DRAIN
  // Every sample queued before the gap is dropped, one entry per cycle so
  // that the read pointer still moves in Gray steps. The drain runs as long
  // as the flag is seen and then until the FIFO is empty, so it also covers
  // a clk_core that stood while the samples were dropped and whose pointer
  // copies are stale for the first cycles after it returns.
  assign overflow_event = overflow_seen & ~overflow_acknowledge & ~restarting;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      overflow_acknowledge <= 1'b0;
      drain <= 1'b0;
    end else begin
      overflow_acknowledge <= overflow_seen;
      drain <= ~restarting & (overflow_seen | (drain & (occupancy != 7'd0)));
    end
  end

  // READ POINTER
  // While the request is seen the read pointer follows the write pointer,
  // which empties the FIFO. The echo rises two cycles after the request is
  // seen, when the registered copy already holds a pointer cleared with the
  // rise, so it also covers a clk_core that stops just after the echo.
  assign read_gray = {read_binary[6], read_gray_low};
  assign read_binary_next = read_binary + 7'd1;
  assign read_gray_next = read_binary_next[5:0] ^ read_binary_next[6:1];
  assign write_gray_rebuilt = write_binary_core[5:0] ^ write_binary_core[6:1];
  assign occupancy_base = write_binary_core - read_binary;

  // The count is forced to zero from the cycle of the restart pulse on, by
  // request_last and drain, which rise with it. The matched filter decides a
  // pop two cycles ahead, so a pop never meets a zero count without the pulse.
  // A pop in that cycle is void: no data follows, and the matched filter drops
  // it on the restart.
  assign sample_waiting = (request_last | ~opened | drain) ? 7'd0 : occupancy;
  assign pop_taken = sample_pop & (sample_waiting != 7'd0);
  assign read_step = pop_taken | (drain & (occupancy != 7'd0));

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      read_binary <= '0;
      read_gray_low <= '0;
    end else if (request_seen) begin
      read_binary <= write_binary_core;
      read_gray_low <= write_gray_rebuilt;
    end else if (read_step) begin
      read_binary <= read_binary_next;
      read_gray_low <= read_gray_next;
    end
  end

  // Occupancy is kept in a register, so the matched filter gets its count at
  // the start of the cycle in which it decides to pop.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      occupancy <= '0;
    end else if (read_step) begin
      occupancy <= occupancy_base - 7'd1;
    end else begin
      occupancy <= occupancy_base;
    end
  end

  // READ DATA
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      read_pending <= 1'b0;
      sample_data_valid <= 1'b0;
      sample_restart <= 1'b0;
    end else begin
      read_pending <= pop_taken & ~restart_now & ~overflow_event;
      sample_data_valid <= read_pending & ~restart_now & ~overflow_event;
      sample_restart <= restart_now | overflow_event;
    end
  end

  always_ff @(posedge clk_core) begin
    if (read_pending) begin
      sample_data <= read_data;
    end
  end

  // OVERFLOW FLAG
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      stat_overflow <= 1'b0;
    end else if (overflow_event) begin
      stat_overflow <= 1'b1;
    end else if (cmd_arm) begin
      stat_overflow <= 1'b0;
    end
  end

  // Nothing is judged at time zero, where the state is still the power-up one
  // and no reset can have reached clk_core yet.
  pop_not_empty: assert property (
    @(posedge clk_core) disable iff (!rst_core_n || $time == 0) sample_pop & ~sample_restart |-> (sample_waiting != 7'd0)
  ) else $error("sample_pop with an empty FIFO");

endmodule
