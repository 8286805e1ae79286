// AHB-Lite slave and configuration register file on hclk.
module bbrx_ahb_regs
  import bbrx_pkg::*;
(
  input  logic                    hclk,
  input  logic                    hresetn,

  // AHB-LITE
  input  logic                    hsel,
  input  logic [11:2]             haddr,
  input  logic                    transfer,         // htrans is NONSEQ or SEQ
  input  logic                    hwrite,
  input  logic [31:0]             hwdata,
  input  logic                    hready,
  output logic [31:0]             hrdata,
  output logic                    hreadyout,
  output logic                    hresp,

  // CLOCK SWITCH
  output logic                    sel_write,
  output logic                    sel_request,
  input  logic                    sel_applied,
  input  logic                    sel_busy,

  // UPDATE
  input  logic                    update_pending,
  output logic                    update_write,     // CTRL or UPDATE written
  output logic                    ctrl_write,

  // CORE STATUS COPY
  input  logic                    core_in_reset,
  input  logic [6:0]              status_flags,     // {late, overrun, overflow, storing, mf ready, trigger state}
  input  logic [31:0]             status_peak_mag,
  input  logic [23:0]             status_peak_info, // {dwell, correlator, phase, index}
  input  logic [15:0]             status_sync_index,
  input  logic [15:0]             status_rows,
  input  logic [31:0]             status_passes,
  input  logic [31:0]             status_cuts,

  // CONFIGURATION
  output logic [5:0]              cfg_pass_count,
  output logic [1:0]              cfg_antenna,
  output logic [1:0]              cfg_dwell_segments,
  output logic [2*CODE_CHIPS-1:0] cfg_code0,
  output logic [2*CODE_CHIPS-1:0] cfg_code1,
  output logic [31:0]             cfg_thr1,
  output logic [31:0]             cfg_thr2,
  output logic [15:0]             cfg_window,
  output logic [15:0]             cfg_delay,
  output logic [1:0]              cfg_write_mode,
  output logic                    cfg_store_antenna,
  output logic [7:0]              cfg_base_row,
  output logic [7:0]              cfg_last_row
);

  localparam int CODE_BITS = 2 * CODE_CHIPS;
  localparam int CODE_WORDS = (CODE_BITS + 31) / 32;

  localparam logic [31:0] MFCTRL_RESET = 32'h0000_1219;
  localparam logic [31:0] THR_RESET = 32'hFFFF_FFFF;
  localparam logic [31:0] WINDOW_RESET = 32'd16;
  localparam logic [31:0] STORECFG_RESET = 32'h007F_0000;

  // ADDRESS PHASE
  logic        address_phase;
  logic        data_valid;
  logic        data_write;
  logic [11:2] data_addr;

  assign address_phase = hsel && hready && transfer;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_valid <= 1'b0;
    end else if (hready) begin
      data_valid <= hsel && transfer;
    end
  end

  always_ff @(posedge hclk) begin
    if (address_phase) begin
      data_write <= hwrite;
      data_addr <= haddr;
    end
  end

  // DECODE
  logic                  hit_clksel;
  logic                  hit_mfctrl;
  logic                  hit_thr1;
  logic                  hit_thr2;
  logic                  hit_window;
  logic                  hit_delay;
  logic                  hit_storecfg;
  logic                  hit_ctrl;
  logic                  hit_update;
  logic                  hit_status;
  logic [CODE_WORDS-1:0] hit_code0;
  logic [CODE_WORDS-1:0] hit_code1;
  logic                  hit_held;

  assign hit_clksel = (data_addr == REG_CLKSEL[11:2]);
  assign hit_mfctrl = (data_addr == REG_MFCTRL[11:2]);
  assign hit_thr1 = (data_addr == REG_THR1[11:2]);
  assign hit_thr2 = (data_addr == REG_THR2[11:2]);
  assign hit_window = (data_addr == REG_WINDOW[11:2]);
  assign hit_delay = (data_addr == REG_DELAY[11:2]);
  assign hit_storecfg = (data_addr == REG_STORECFG[11:2]);
  assign hit_ctrl = (data_addr == REG_CTRL[11:2]);
  assign hit_update = (data_addr == REG_UPDATE[11:2]);
  assign hit_status = (data_addr >= REG_STATUS[11:2]) && (data_addr <= REG_CUTS[11:2]);

  assign hit_held = hit_mfctrl || hit_thr1 || hit_thr2 || hit_window || hit_delay || hit_storecfg
                 || hit_ctrl || hit_update || (|hit_code0) || (|hit_code1);

  // RESPONSE
  logic write_hold;
  logic write_commit;
  logic error_first;
  logic error_second;

  // A write that would change the set the core is taking waits until the update ends.
  assign write_hold = data_valid && data_write && hit_held && update_pending;
  assign write_commit = data_valid && data_write && !write_hold;

  // Core status read during a core reset
  assign error_first = data_valid && !data_write && hit_status && core_in_reset && !error_second;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      error_second <= 1'b0;
    end else begin
      error_second <= error_first;
    end
  end

  assign hreadyout = !write_hold && !error_first;
  assign hresp = error_first || error_second;

  // CLOCK SELECT
  logic clksel;

  assign sel_write = write_commit && hit_clksel;
  assign sel_request = hwdata[0];

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      clksel <= 1'b0;
    end else if (sel_write) begin
      clksel <= hwdata[0];
    end
  end

  // UPDATE AND COMMAND
  assign ctrl_write = write_commit && hit_ctrl;
  assign update_write = write_commit && (hit_ctrl || hit_update);

  // MATCHED FILTER CONTROL
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      cfg_pass_count <= MFCTRL_RESET[5:0];
      cfg_antenna <= MFCTRL_RESET[9:8];
      cfg_dwell_segments <= MFCTRL_RESET[13:12];
    end else if (write_commit && hit_mfctrl) begin
      cfg_pass_count <= hwdata[5:0];
      cfg_antenna <= hwdata[9:8];
      cfg_dwell_segments <= hwdata[13:12];
    end
  end

  // THRESHOLDS, WINDOW AND DELAY
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      cfg_thr1 <= THR_RESET;
    end else if (write_commit && hit_thr1) begin
      cfg_thr1 <= hwdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      cfg_thr2 <= THR_RESET;
    end else if (write_commit && hit_thr2) begin
      cfg_thr2 <= hwdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      cfg_window <= WINDOW_RESET[15:0];
    end else if (write_commit && hit_window) begin
      cfg_window <= hwdata[15:0];
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      cfg_delay <= '0;
    end else if (write_commit && hit_delay) begin
      cfg_delay <= hwdata[15:0];
    end
  end

  // STORE CONFIGURATION
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      cfg_write_mode <= STORECFG_RESET[1:0];
      cfg_store_antenna <= STORECFG_RESET[4];
      cfg_base_row <= STORECFG_RESET[15:8];
      cfg_last_row <= STORECFG_RESET[23:16];
    end else if (write_commit && hit_storecfg) begin
      cfg_write_mode <= hwdata[1:0];
      cfg_store_antenna <= hwdata[4];
      cfg_base_row <= hwdata[15:8];
      cfg_last_row <= hwdata[23:16];
    end
  end

  // CODE REGISTERS
  logic [31:0] code0_read [CODE_WORDS];
  logic [31:0] code1_read [CODE_WORDS];

  // Only the chips that the correlators hold are stored, the rest of the last word reads zero.
  for (genvar w = 0; w < CODE_WORDS; w++) begin : g_code
    localparam int LOW = 32 * w;
    localparam int BITS = (CODE_BITS - LOW < 32) ? CODE_BITS - LOW : 32;
    localparam logic [11:0] ADDRESS0 = REG_CODE0 + 12'(4 * w);
    localparam logic [11:0] ADDRESS1 = REG_CODE1 + 12'(4 * w);

    logic [BITS-1:0] word0;
    logic [BITS-1:0] word1;

    assign hit_code0[w] = (data_addr == ADDRESS0[11:2]);
    assign hit_code1[w] = (data_addr == ADDRESS1[11:2]);

    always_ff @(posedge hclk) begin
      if (!hresetn) begin
        word0 <= '0;
      end else if (write_commit && hit_code0[w]) begin
        word0 <= hwdata[BITS-1:0];
      end
    end

    always_ff @(posedge hclk) begin
      if (!hresetn) begin
        word1 <= '0;
      end else if (write_commit && hit_code1[w]) begin
        word1 <= hwdata[BITS-1:0];
      end
    end

    assign cfg_code0[LOW +: BITS] = word0;
    assign cfg_code1[LOW +: BITS] = word1;
    assign code0_read[w] = 32'(word0);
    assign code1_read[w] = 32'(word1);
  end

  // READ DATA
  logic [31:0] code_word;
  logic [31:0] register_word;

  always_comb begin
    code_word = '0;
    for (int w = 0; w < CODE_WORDS; w++) begin
      if (hit_code0[w]) begin
        code_word = code0_read[w];
      end
      if (hit_code1[w]) begin
        code_word = code1_read[w];
      end
    end
  end

  always_comb begin
    case (data_addr)
      REG_ID[11:2]:       register_word = BBRX_ID;
      REG_CLKSEL[11:2]:   register_word = {31'b0, clksel};
      REG_CLKSTAT[11:2]:  register_word = {28'b0, update_pending, core_in_reset, sel_busy, sel_applied};
      REG_MFCTRL[11:2]:   register_word = {18'b0, cfg_dwell_segments, 2'b0, cfg_antenna, 2'b0, cfg_pass_count};
      REG_THR1[11:2]:     register_word = cfg_thr1;
      REG_THR2[11:2]:     register_word = cfg_thr2;
      REG_WINDOW[11:2]:   register_word = {16'b0, cfg_window};
      REG_DELAY[11:2]:    register_word = {16'b0, cfg_delay};
      REG_STORECFG[11:2]: register_word = {8'b0, cfg_last_row, cfg_base_row, 3'b0, cfg_store_antenna, 2'b0, cfg_write_mode};
      REG_STATUS[11:2]:   register_word = {21'b0, status_flags[6:4], 2'b0, status_flags[3:0], 2'b0};
      REG_PEAKMAG[11:2]:  register_word = status_peak_mag;
      REG_PEAKINFO[11:2]: register_word = {6'b0, status_peak_info[23:22], 2'b0, status_peak_info[21:0]};
      REG_SYNCIDX[11:2]:  register_word = {16'b0, status_sync_index};
      REG_ROWS[11:2]:     register_word = {16'b0, status_rows};
      REG_PASSES[11:2]:   register_word = status_passes;
      REG_CUTS[11:2]:     register_word = status_cuts;
      default:            register_word = code_word;
    endcase
  end

  assign hrdata = (data_valid && !data_write) ? register_word : '0;

endmodule
