`timescale 1ns/1ps

module bbrx_tb_ahb
  import bbrx_model_pkg::*;
(
  input  logic        hclk,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam real DRIVE_NS = 1.0;           // inputs change this long after the edge

  // TRANSFER LIST
  bit        list_write[$];
  bit [11:0] list_address[$];
  bit [31:0] list_wdata[$];
  bit [31:0] list_rdata[$];
  bit        list_error[$];
  int        list_waits[$];
  realtime   list_end[$];

  bit busy = 0;
  int bad_responses = 0;
  longint transfers = 0;
  bit update_may_pend = 1;                  // configuration writes may be held

  function automatic bit held_by_update(bit [11:0] address);
    if (address inside {REG_MFCTRL, REG_THR1, REG_THR2, REG_WINDOW, REG_DELAY, REG_STORECFG, REG_CTRL, REG_UPDATE})
      return 1;
    if (address >= REG_CODE0 && address < REG_CODE0 + 4 * CODE_WORDS) return 1;
    if (address >= REG_CODE1 && address < REG_CODE1 + 4 * CODE_WORDS) return 1;
    return 0;
  endfunction

  // Only a configuration write behind a pending update waits, and only a read gets ERROR, in two cycles.
  function automatic void check_response(bit write, bit [11:0] address, bit error, int waits);
    if (write) begin
      check(!error, $sformatf("write of %03h got an ERROR response", address));
      if (!(update_may_pend && held_by_update(address)))
        check(waits == 0, $sformatf("write of %03h took %0d wait states with no update pending", address, waits));
    end else begin
      check(waits == (error ? 1 : 0), $sformatf("read of %03h took %0d wait states, ERROR %0d", address, waits, error));
    end
  endfunction

  initial begin
    hsel = 0;
    haddr = 0;
    htrans = 0;
    hwrite = 0;
    hsize = 3'd2;
    hwdata = 0;
  end

  function void clear();
    list_write.delete();
    list_address.delete();
    list_wdata.delete();
    list_rdata.delete();
    list_error.delete();
    list_waits.delete();
    list_end.delete();
  endfunction

  function void add(bit write, bit [11:0] address, bit [31:0] data);
    list_write.push_back(write);
    list_address.push_back(address);
    list_wdata.push_back(data);
  endfunction

  // Take the bus before touching the lists, because the row poller runs beside the test and would
  // overwrite a list in flight. run_list releases it.
  task automatic claim();
    while (busy) @(posedge hclk);
    busy = 1;
  endtask

  // Runs the listed transfers back to back, address phase of one in the data phase of the one before.
  // now: the first address phase starts at once, for a transfer in the first cycle after hresetn
  task automatic run_list(bit now = 0);
    int count = list_write.size();
    int issued = 0;
    int done = 0;
    int waits = 0;
    bit error_seen = 0;
    bit error_first = 0;                    // ERROR takes a cycle with hreadyout low before its last
    bit data_phase = 0;

    list_rdata.delete();
    list_error.delete();
    list_waits.delete();
    list_end.delete();

    if (!now) begin
      @(posedge hclk);
      #(DRIVE_NS);
    end
    hsel = 1;
    haddr = list_address[0];
    hwrite = list_write[0];
    htrans = 2'b10;
    while (done < count) begin
      bit ready;
      bit response;
      bit [31:0] read_data;
      @(posedge hclk);
      ready = hreadyout;
      response = hresp;
      read_data = hrdata;

      // data phase
      if (data_phase) begin
        if (response) error_seen = 1;
        if (ready) begin
          if (response && !error_first) bad_responses++;
          check_response(list_write[done], list_address[done], error_seen, waits);
          list_rdata.push_back(read_data);
          list_error.push_back(error_seen);
          list_waits.push_back(waits);
          list_end.push_back($realtime);
          done++;
          transfers++;
          waits = 0;
          error_seen = 0;
          error_first = 0;
          data_phase = 0;
        end else begin
          waits++;
          error_first = response;
        end
      end

      // address phase
      if (ready && issued < count && htrans == 2'b10) begin
        issued++;
        data_phase = 1;
      end

      #(DRIVE_NS);
      if (data_phase) hwdata = list_wdata[done];
      if (issued < count) begin
        hsel = 1;
        haddr = list_address[issued];
        hwrite = list_write[issued];
        htrans = 2'b10;
      end else begin
        hsel = 0;
        htrans = 2'b00;
        hwrite = 0;
      end
    end
    busy = 0;
  endtask

  task automatic write(bit [11:0] address, bit [31:0] data);
    claim();
    clear();
    add(1, address, data);
    run_list();
  endtask

  task automatic read(bit [11:0] address, output bit [31:0] data, output bit error);
    claim();
    clear();
    add(0, address, 0);
    run_list();
    data = list_rdata[0];
    error = list_error[0];
  endtask

  task automatic write_now(bit [11:0] address, bit [31:0] data);
    claim();
    clear();
    add(1, address, data);
    run_list(1);
  endtask

  task automatic write_pair(bit [11:0] address1, bit [31:0] data1, bit [11:0] address2, bit [31:0] data2);
    claim();
    clear();
    add(1, address1, data1);
    add(1, address2, data2);
    run_list();
  endtask

endmodule
