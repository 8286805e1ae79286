// Configuration update request, hclk side of the four-phase handshake.
module bbrx_ahb_update (
  input  logic       hclk,
  input  logic       hresetn,
  input  logic       core_in_reset,
  input  logic       update_write,    // CTRL or UPDATE written
  input  logic       ctrl_write,
  input  logic [1:0] ctrl_command,    // {stop, arm} of the CTRL write
  input  logic       update_ack,      // clk_core
  output logic       update_request,
  output logic [1:0] update_command,  // {stop, arm}, held until the next update starts
  output logic       update_pending
);

  logic ack_seen;
  logic start_wanted;                 // automatic update after a reset
  logic update_start;

  bbrx_sync u_ack_sync (
    .clk      (hclk),
    .data_in  (update_ack),
    .data_out (ack_seen)
  );

  // An update is dropped while the core is in reset, because the core clock may be stopped
  // and the update at the end of the reset covers it.
  assign update_pending = !core_in_reset && (update_request || ack_seen);
  assign update_start = !core_in_reset && !update_pending && (update_write || start_wanted);

  // REQUEST
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      update_request <= 1'b0;
      start_wanted <= 1'b1;
    end else if (core_in_reset) begin
      update_request <= 1'b0;
      start_wanted <= 1'b1;
    end else if (update_start) begin
      update_request <= 1'b1;
      start_wanted <= 1'b0;
    end else if (ack_seen) begin
      update_request <= 1'b0;
    end
  end

  // COMMAND
  always_ff @(posedge hclk) begin
    if (update_start) begin
      update_command <= ctrl_write ? ctrl_command : 2'b10;
    end
  end

endmodule
