// Core side of the configuration update: load pulse, command pulses and acknowledge.
module bbrx_ahb_load (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       update_request,  // hclk
  input  logic [1:0] update_command,  // hclk, steady while the request is up
  output logic       update_ack,
  output logic       cfg_load,
  output logic       cfg_valid,
  output logic       cmd_arm,
  output logic       cmd_stop
);

  logic request_seen;
  logic load_now;

  bbrx_sync u_request_sync (
    .clk      (clk),
    .data_in  (update_request),
    .data_out (request_seen)
  );

  assign load_now = request_seen && !update_ack;

  // The acknowledge rises with cfg_load, one core cycle before the units load. The hclk
  // side cannot change the registers until it has seen the acknowledge fall again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_ack <= 1'b0;
      cfg_load <= 1'b0;
      cmd_arm <= 1'b0;
      cmd_stop <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      update_ack <= request_seen;
      cfg_load <= load_now;
      cmd_arm <= load_now && update_command[0] && !update_command[1];
      cmd_stop <= load_now && update_command[1];
      cfg_valid <= cfg_valid || cfg_load;
    end
  end

endmodule
