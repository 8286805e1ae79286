// Broadcast and butterfly exchange between the sixteen slices, registered.
module bbrx_xchg
  import bbrx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         issue_valid,
  input  logic [5:0]   issue_opcode,
  input  logic [1:0]   issue_dest,
  input  logic [19:0]  issue_imm,
  input  logic [15:0]  issue_mask,
  input  logic [255:0] vec_rdata,
  output logic         xchg_valid,
  output logic [1:0]   xchg_dest,
  output logic [15:0]  xchg_mask,
  output logic [255:0] xchg_data
);

  logic       is_bcast;
  logic       is_bfly;
  logic       exchange;
  logic [3:0] source_lane;

  assign is_bcast = (issue_opcode == OP_BCAST);
  assign is_bfly = (issue_opcode == OP_BFLY);
  assign exchange = issue_valid & (is_bcast | is_bfly);
  assign source_lane = issue_imm[3:0];

  // NETWORK
  // Four butterfly stages, stage j pairing lanes i and i xor 2^j. A butterfly
  // swaps at stage j when bit j of the pattern is set. A broadcast takes the
  // partner wherever bit j of the lane differs from the source lane, so after
  // the last stage every lane holds the source lane's value.
  logic [15:0] stage [5][16];
  logic [15:0] swap [4];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      stage[0][i] = vec_rdata[16 * i +: 16];
    end
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 16; i++) begin
        swap[j][i] = is_bfly ? source_lane[j] : (source_lane[j] != i[j]);
        stage[j + 1][i] = swap[j][i] ? stage[j][i ^ (1 << j)] : stage[j][i];
      end
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xchg_valid <= 1'b0;
    end else begin
      xchg_valid <= exchange;
    end
  end

  always_ff @(posedge clk) begin
    if (exchange) begin
      xchg_dest <= issue_dest;
      xchg_mask <= issue_mask;
      for (int i = 0; i < 16; i++) begin
        xchg_data[16 * i +: 16] <= stage[4][i];
      end
    end
  end

endmodule
