// Vector memory banks with their address, read and carry registers.
module bbrx_vmem (
  input  logic         clk,
  input  logic         rst_n,

  // ISSUE STAGE
  input  logic         mem_valid,
  input  logic         mem_write,
  input  logic [11:0]  mem_addr,               // halfword address
  input  logic [7:0]   mem_word_enable,
  input  logic [1:0]   mem_dest,
  input  logic [15:0]  mem_lane_mask,
  output logic         mem_hold,
  input  logic [255:0] store_words,

  // STORE UNIT ROWS
  input  logic         row_request,
  output logic         row_grant,
  input  logic [7:0]   row_address,
  input  logic [255:0] row_data,

  // LOAD RESULT
  output logic [255:0] bank_words,
  output logic [15:0]  low_word,
  output logic [3:0]   load_offset,
  output logic         load_valid,
  output logic [1:0]   load_dest,
  output logic [15:0]  load_mask
);

  // ISSUE DECODE
  logic       issue_load;
  logic       issue_store;
  logic       odd_load;
  logic [2:0] start_bank;
  logic [7:0] start_row;
  logic [7:0] next_row;
  logic       carry_valid;
  logic [7:0] carry_row;
  logic [2:0] carry_bank;
  logic       carry_hit;
  logic       split_load;                       // odd load whose low word is not carried
  logic       split_pending;                    // its second access goes next

  assign issue_load = mem_valid & ~mem_write;
  assign issue_store = mem_valid & mem_write;
  assign odd_load = issue_load & mem_addr[0];
  assign start_bank = mem_addr[3:1];
  assign start_row = mem_addr[11:4];
  assign next_row = start_row + 8'd1;
  assign carry_hit = carry_valid & ({carry_row, carry_bank} == mem_addr[11:1]);
  assign split_load = odd_load & ~carry_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      split_pending <= 1'b0;
    end else begin
      split_pending <= split_load;
    end
  end

  // STORE UNIT ROW ARBITRATION
  // A row takes the bank stage only when no operation or second access
  // claims it. After eight refused cycles mem_hold keeps the next cycle free.
  // The issue stage decides a cycle ahead of E1, so mem_hold in cycle t
  // keeps memory operations out of cycle t+1.
  logic       row_go;
  logic [2:0] row_wait;
  logic       row_force;

  assign row_go = row_request & ~row_grant & ~mem_valid & ~split_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_grant <= 1'b0;
    end else begin
      row_grant <= row_go;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !row_request || row_grant || row_go) begin
      row_wait <= 3'd0;
      row_force <= 1'b0;
    end else if (row_wait == 3'd7) begin
      row_force <= 1'b1;
    end else begin
      row_wait <= row_wait + 3'd1;
    end
  end

  assign mem_hold = split_load | (row_force & ~row_go);

  // CARRY TAG
  // The tag names word w0 + 8 of the last odd load from its issue on, ahead
  // of the data, which reaches carry_high by the time a load that hits it
  // gets to the rotate stage.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_valid <= 1'b0;
    end else if (issue_store || row_go) begin
      carry_valid <= 1'b0;
    end else if (odd_load) begin
      carry_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (odd_load) begin
      carry_row <= next_row;
      carry_bank <= start_bank;
    end
  end

  // BANK STAGE
  // The row increment is made here rather than at issue, to keep it off the
  // issue path. A split load first reads word w0 in the start bank alone and
  // then every bank, with the start bank on the next row.
  logic [7:0]   word_enable_turned;             // bank b takes word (b - start_bank) mod 8
  logic [7:0]   bank_enable;
  logic [7:0]   bank_write;
  logic [7:0]   bank_base;
  logic [7:0]   bank_next;
  logic [7:0]   base_plus;
  logic [63:0]  bank_row;
  logic [255:0] bank_wdata;
  logic [255:0] bank_rdata;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      word_enable_turned[b] = mem_word_enable[3'(b) - start_bank];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= 8'h00;
      bank_write <= 8'h00;
    end else begin
      for (int b = 0; b < 8; b++) begin
        bank_enable[b] <= row_go
                        | split_pending
                        | (issue_load & (~split_load | (start_bank == 3'(b))))
                        | (issue_store & word_enable_turned[b]);
        bank_write[b] <= row_go | (issue_store & word_enable_turned[b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (split_pending) begin
      bank_next[carry_bank] <= 1'b1;
    end else if (!mem_valid) begin
      bank_base <= row_address;
      bank_next <= 8'h00;
    end else begin
      bank_base <= start_row;
      for (int b = 0; b < 8; b++) begin
        bank_next[b] <= (3'(b) < start_bank) | ((3'(b) == start_bank) & odd_load & carry_hit);
      end
    end
  end

  assign base_plus = bank_base + 8'd1;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_row[8*b +: 8] = bank_next[b] ? base_plus : bank_base;
    end
  end

  always_ff @(posedge clk) begin
    bank_wdata <= issue_store ? store_words : row_data;
  end

  bbrx_vbank u_bank [7:0] (
    .clk          (clk),
    .chip_enable  (bank_enable),
    .write_enable (bank_write),
    .address      (bank_row),
    .write_data   (bank_wdata),
    .read_data    (bank_rdata)
  );

  // LOAD TAG THROUGH THE BANK STAGE
  // During a second access the tag of the first one stays in place.
  logic        access_load;                     // gives load_valid
  logic        access_odd;                      // refills the carry
  logic [3:0]  access_offset;
  logic [1:0]  access_dest;
  logic [15:0] access_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_load <= 1'b0;
      access_odd <= 1'b0;
    end else begin
      access_load <= split_pending | (issue_load & ~split_load);
      access_odd <= split_pending | odd_load;
    end
  end

  always_ff @(posedge clk) begin
    if (!split_pending) begin
      access_offset <= mem_addr[3:0];
      access_dest <= mem_dest;
      access_mask <= mem_lane_mask;
    end
  end

  // READ STAGE
  logic [7:0]  read_enable;
  logic        read_load;
  logic        read_odd;
  logic [3:0]  read_offset;
  logic [1:0]  read_dest;
  logic [15:0] read_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 8'h00;
      read_load <= 1'b0;
      read_odd <= 1'b0;
    end else begin
      read_enable <= bank_enable & ~bank_write;
      read_load <= access_load;
      read_odd <= access_odd;
    end
  end

  always_ff @(posedge clk) begin
    read_offset <= access_offset;
    read_dest <= access_dest;
    read_mask <= access_mask;
  end

  // Capture only banks that were read, since the macro output is unknown
  // after a cycle without a read.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (read_enable[b]) begin
        bank_words[32*b +: 32] <= bank_rdata[32*b +: 32];
      end
    end
  end

  // ROTATE STAGE
  logic load_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
      load_odd <= 1'b0;
    end else begin
      load_valid <= read_load;
      load_odd <= read_odd;
    end
  end

  always_ff @(posedge clk) begin
    load_offset <= read_offset;
    load_dest <= read_dest;
    load_mask <= read_mask;
  end

  // CARRY REGISTER
  // An odd access leaves its start bank's word here after the rotate has
  // used the previous one. Only the high half can reach a lane (lane 0 of an
  // odd load), so the low half is not kept.
  logic [15:0] carry_high;

  always_ff @(posedge clk) begin
    if (load_odd) begin
      carry_high <= bank_words[32*load_offset[3:1] + 16 +: 16];
    end
  end

  assign low_word = carry_high;

  // CHECKS
  hold_respected: assert property (@(posedge clk) disable iff (!rst_n) mem_hold |=> !mem_valid);

endmodule
