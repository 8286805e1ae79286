// Sizes, operation codes and register addresses shared by the BBRX units.

// The correlator length is the one setting that tells the configurations apart: 16 for bbrx
// (release 1.0) and 24 for bbrx24. Every tool that reads the RTL is given BBRX_TAPS by the build;
// without it the length is that of bbrx.
`ifndef BBRX_TAPS
`define BBRX_TAPS 16
`endif

package bbrx_pkg;

  // SIZES
  localparam int TAPS = `BBRX_TAPS;         // correlator length: 16 or 24
  localparam int LINE = 4 * TAPS;           // delay line depth in sample instants
  localparam int CODE_CHIPS = TAPS + 49;    // chips held per correlator
  localparam int MAX_PASSES = 50;
  localparam int DWELLS = 8;                // dwell accumulators per correlator
  localparam int SLICES = 16;
  localparam int BANKS = 8;
  localparam int SYM_DEPTH = 16;            // soft-symbol queue entries

  // OPERATION FIELDS
  localparam int OP_CODE_MSB = 63;
  localparam int OP_CODE_LSB = 58;
  localparam int OP_MASK_MSB = 57;
  localparam int OP_MASK_LSB = 42;
  localparam int OP_DEST_MSB = 41;
  localparam int OP_DEST_LSB = 40;
  localparam int OP_SRCA_MSB = 39;
  localparam int OP_SRCA_LSB = 38;
  localparam int OP_SRCB_MSB = 37;
  localparam int OP_SRCB_LSB = 36;
  localparam int OP_ACC_BIT = 35;
  localparam int OP_FUNC_MSB = 34;
  localparam int OP_FUNC_LSB = 32;
  localparam int OP_ADDR_MSB = 31;
  localparam int OP_ADDR_LSB = 20;
  localparam int OP_IMM_MSB = 19;
  localparam int OP_IMM_LSB = 0;

  // OPERATION CODES
  localparam logic [5:0] OP_NOP = 6'h00;
  localparam logic [5:0] OP_LOAD = 6'h01;
  localparam logic [5:0] OP_STORE = 6'h02;
  localparam logic [5:0] OP_ALU = 6'h03;
  localparam logic [5:0] OP_ALUI = 6'h04;
  localparam logic [5:0] OP_SHIFT = 6'h05;
  localparam logic [5:0] OP_MAC = 6'h06;
  localparam logic [5:0] OP_MUL = 6'h07;
  localparam logic [5:0] OP_ACCRD = 6'h08;
  localparam logic [5:0] OP_ACCCLR = 6'h09;
  localparam logic [5:0] OP_BCAST = 6'h0A;
  localparam logic [5:0] OP_BFLY = 6'h0B;
  localparam logic [5:0] OP_SYM = 6'h0C;
  localparam logic [5:0] OP_WAIT = 6'h0D;
  localparam logic [5:0] OP_RELEASE = 6'h0E;

  // ALU FUNCTIONS
  localparam logic [2:0] ALU_ADD = 3'd0;
  localparam logic [2:0] ALU_SUB = 3'd1;
  localparam logic [2:0] ALU_AND = 3'd2;
  localparam logic [2:0] ALU_OR = 3'd3;
  localparam logic [2:0] ALU_XOR = 3'd4;
  localparam logic [2:0] ALU_MAX = 3'd5;
  localparam logic [2:0] ALU_MIN = 3'd6;
  localparam logic [2:0] ALU_MOVE = 3'd7;

  // REGISTER ADDRESSES
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CLKSEL = 12'h004;
  localparam logic [11:0] REG_CLKSTAT = 12'h008;
  localparam logic [11:0] REG_MFCTRL = 12'h010;
  localparam logic [11:0] REG_THR1 = 12'h014;
  localparam logic [11:0] REG_THR2 = 12'h018;
  localparam logic [11:0] REG_WINDOW = 12'h01C;
  localparam logic [11:0] REG_DELAY = 12'h020;
  localparam logic [11:0] REG_STORECFG = 12'h024;
  localparam logic [11:0] REG_CTRL = 12'h028;
  localparam logic [11:0] REG_UPDATE = 12'h02C;
  localparam logic [11:0] REG_STATUS = 12'h030;
  localparam logic [11:0] REG_PEAKMAG = 12'h034;
  localparam logic [11:0] REG_PEAKINFO = 12'h038;
  localparam logic [11:0] REG_SYNCIDX = 12'h03C;
  localparam logic [11:0] REG_ROWS = 12'h040;
  localparam logic [11:0] REG_PASSES = 12'h044;
  localparam logic [11:0] REG_CUTS = 12'h048;
  localparam logic [11:0] REG_CODE0 = 12'h100;
  localparam logic [11:0] REG_CODE1 = 12'h120;

  localparam logic [31:0] BBRX_ID = 32'h4242_5258;

endpackage
