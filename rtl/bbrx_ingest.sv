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

  // Bit 2 is the request to the read side.
  typedef enum logic [2:0] {
    WRITE_READY = 3'b000,                   // taking samples
    WRITE_STALE = 3'b101,                   // request raised, last acknowledge still seen
    WRITE_WAIT  = 3'b110,                   // request raised, waiting for its acknowledge
    WRITE_CLEAR = 3'b111                    // acknowledged, taking samples from entry 0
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
  logic         reset_pending_smp;
  logic         acknowledge_seen;
  logic [6:0]   read_gray_smp;
  logic         write_reset;
  logic         write_open;
  logic         fifo_full;
  logic         write_enable;
  logic         write_drop;
  logic         pointer_clear;
  logic [6:0]   write_binary;
  logic [5:0]   write_gray_low;             // Gray bit 6 is binary bit 6
  logic [6:0]   write_gray;
  logic [6:0]   write_binary_next;
  logic [5:0]   write_gray_next;
  logic         overflow_toggle;
  logic         request;

  // CLK_CORE SIDE
  logic         request_seen;
  logic         overflow_seen;
  logic         overflow_last;
  logic [6:0]   write_gray_core;
  logic [6:0]   write_binary_core;
  logic [6:0]   read_binary;
  logic [5:0]   read_gray_low;
  logic [6:0]   read_gray;
  logic [6:0]   read_binary_next;
  logic [5:0]   read_gray_next;
  logic [6:0]   occupancy_base;
  logic [6:0]   occupancy;
  logic         read_step;
  logic         restart_done;
  logic         acknowledge;
  logic         reset_pending;              // core side reset, FIFO not yet restarted
  logic         drain;
  logic         pop_taken;
  logic         restart_now;
  logic         overflow_event;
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

  bbrx_sync u_reset_pending_smp (
    .clk      (clk_smp),
    .data_in  (reset_pending),
    .data_out (reset_pending_smp)
  );

  bbrx_sync u_acknowledge_smp (
    .clk      (clk_smp),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  bbrx_sync #(.WIDTH(7)) u_read_gray_smp (
    .clk      (clk_smp),
    .data_in  (read_gray),
    .data_out (read_gray_smp)
  );

  // WRITE SIDE HANDSHAKE
  // The request is raised at once, and an acknowledge counts only after it
  // has been seen low, so a reset that follows another one closely still
  // meets the first-cycle rule. The write pointer is cleared from the second
  // request cycle on, when the read side already ignores it, so the core
  // never acts on a pointer that jumps by more than one step.
  assign write_reset = ~smp_rst_n | ~core_running | reset_pending_smp;
  assign request = write_state[2];
  assign write_open = (write_state == WRITE_READY) | (write_state == WRITE_CLEAR);
  assign pointer_clear = (write_state == WRITE_STALE) | (write_state == WRITE_WAIT);

  always_comb begin
    write_next = write_state;
    if (write_reset && !acknowledge_seen) begin
      write_next = WRITE_WAIT;
    end else begin
      case (write_state)
        WRITE_READY: begin
          if (write_reset) begin
            write_next = WRITE_STALE;
          end
        end
        WRITE_STALE: begin
          if (!acknowledge_seen) begin
            write_next = WRITE_WAIT;
          end
        end
        WRITE_WAIT: begin
          if (acknowledge_seen) begin
            write_next = WRITE_CLEAR;
          end
        end
        WRITE_CLEAR: begin
          if (!write_reset) begin
            write_next = WRITE_READY;
          end
        end
        default: begin
          write_next = WRITE_WAIT;
        end
      endcase
    end
  end

  always_ff @(posedge clk_smp) begin
    write_state <= write_next;
  end

  // WRITE POINTER
  assign write_gray = {write_binary[6], write_gray_low};
  assign write_binary_next = write_binary + 7'd1;
  assign write_gray_next = write_binary_next[5:0] ^ write_binary_next[6:1];
  assign fifo_full = write_gray == {~read_gray_smp[6:5], read_gray_smp[4:0]};
  assign write_enable = smp_valid & ~write_reset & write_open & ~fifo_full;
  assign write_drop = smp_valid & ~write_reset & write_open & fifo_full;

  always_ff @(posedge clk_smp) begin
    if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray_low <= write_gray_next;
    end else if (pointer_clear) begin
      write_binary <= '0;
      write_gray_low <= '0;
    end
  end

  always_ff @(posedge clk_smp) begin
    if (pointer_clear) begin
      overflow_toggle <= 1'b0;
    end else if (write_drop) begin
      overflow_toggle <= ~overflow_toggle;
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
    .data_in  (overflow_toggle),
    .data_out (overflow_seen)
  );

  bbrx_sync #(.WIDTH(7)) u_write_gray_core (
    .clk      (clk_core),
    .data_in  (write_gray),
    .data_out (write_gray_core)
  );

  always_ff @(posedge clk_core) begin
    write_binary_core <= gray_to_binary(write_gray_core);
    overflow_last <= overflow_seen;
  end

  // READ SIDE CONTROL
  assign read_gray = {read_binary[6], read_gray_low};
  assign read_binary_next = read_binary + 7'd1;
  assign read_gray_next = read_binary_next[5:0] ^ read_binary_next[6:1];
  assign restart_now = request_seen & ~restart_done;
  assign overflow_event = (overflow_seen ^ overflow_last) & ~request_seen & ~reset_pending;
  // A pop decided on a count from before a restart or an overflow drain can
  // arrive with the count already forced to zero. It is void: the pointer
  // stays and no data follows, and the matched filter drops it on the restart.
  assign pop_taken = sample_pop & (sample_waiting != 7'd0);
  assign read_step = pop_taken | (drain & (occupancy != 7'd0));
  assign occupancy_base = write_binary_core - read_binary;
  assign sample_waiting = (request_seen | reset_pending | drain) ? 7'd0 : occupancy;

  // Occupancy is kept in a register, so the matched filter gets its count at
  // the start of the cycle in which it decides to pop.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n || restart_now) begin
      occupancy <= write_binary_core;
    end else if (read_step) begin
      occupancy <= occupancy_base - 7'd1;
    end else begin
      occupancy <= occupancy_base;
    end
  end

  // The acknowledge follows the pointer reset by one cycle, so the write side
  // never sees it ahead of the cleared read pointer.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      restart_done <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      restart_done <= request_seen;
      acknowledge <= request_seen & restart_done;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      reset_pending <= 1'b1;
    end else if (restart_now) begin
      reset_pending <= 1'b0;
    end
  end

  // An overflow also drops the samples queued ahead of the gap, one entry
  // per cycle so that the read pointer still moves in Gray steps.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      drain <= 1'b0;
    end else if (restart_now) begin
      drain <= 1'b0;
    end else if (overflow_event) begin
      drain <= 1'b1;
    end else if (occupancy == 7'd0) begin
      drain <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      read_binary <= '0;
      read_gray_low <= '0;
    end else if (restart_now) begin
      read_binary <= '0;
      read_gray_low <= '0;
    end else if (read_step) begin
      read_binary <= read_binary_next;
      read_gray_low <= read_gray_next;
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

  pop_not_empty: assert property (
    @(posedge clk_core) disable iff (!rst_core_n) sample_pop & ~sample_restart |-> (sample_waiting != 7'd0)
  ) else $error("sample_pop with an empty FIFO");

endmodule
