// Sample FIFO store, one 64x64 two-clock register file of 40-bit entries.
module bbrx_fifo_ram (
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [39:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [39:0] read_data
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_word;                   // bits 63:40 are written as zero
  /* verilator lint_on UNUSEDSIGNAL */

  fakeregfile_64x64 u_ram (
    .rdata_out (read_word),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  ({24'd0, write_data}),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .wclk      (write_clk),
    .rclk      (read_clk)
  );

  assign read_data = read_word[39:0];

endmodule
