// Rotate crossbar between the vector memory banks and the slices.
module bbrx_xbar (
  input  logic [255:0] vec_rdata,               // R[srca] of every slice, lane i in [16i+15:16i]
  input  logic [11:0]  mem_addr,
  output logic [255:0] store_words,             // bank b in [32b+31:32b]
  input  logic [255:0] bank_words,              // read registers, bank b in [32b+31:32b]
  input  logic [15:0]  low_word,
  input  logic [3:0]   load_offset,
  output logic [255:0] load_data
);

  // STORE ROTATE
  // Word k of the operation goes to bank (addr[3:1] + k) mod 8, so the word
  // array turns up by one, two and four banks.
  logic [255:0] store_turn1;
  logic [255:0] store_turn2;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      store_turn1[32*b +: 32] = mem_addr[1] ? vec_rdata[32*((b + 7) % 8) +: 32] : vec_rdata[32*b +: 32];
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      store_turn2[32*b +: 32] = mem_addr[2] ? store_turn1[32*((b + 6) % 8) +: 32] : store_turn1[32*b +: 32];
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      store_words[32*b +: 32] = mem_addr[3] ? store_turn2[32*((b + 4) % 8) +: 32] : store_turn2[32*b +: 32];
    end
  end

  // LOAD ROTATE
  // Lane i takes halfword (offset + i) mod 16 of the bank registers. The
  // single-halfword step goes last: for an odd offset lane 0 then takes the
  // high half of the carried word instead, because bank addr[3:1] holds the
  // next row's word.
  logic [255:0] load_turn8;
  logic [255:0] load_turn4;
  logic [255:0] load_turn2;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      load_turn8[16*i +: 16] = load_offset[3] ? bank_words[16*((i + 8) % 16) +: 16] : bank_words[16*i +: 16];
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      load_turn4[16*i +: 16] = load_offset[2] ? load_turn8[16*((i + 4) % 16) +: 16] : load_turn8[16*i +: 16];
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      load_turn2[16*i +: 16] = load_offset[1] ? load_turn4[16*((i + 2) % 16) +: 16] : load_turn4[16*i +: 16];
    end
  end

  always_comb begin
    load_data[15:0] = load_offset[0] ? low_word : load_turn2[15:0];
    for (int i = 1; i < 16; i++) begin
      load_data[16*i +: 16] = load_offset[0] ? load_turn2[16*((i + 1) % 16) +: 16] : load_turn2[16*i +: 16];
    end
  end

endmodule
