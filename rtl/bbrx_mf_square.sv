// Two-stage magnitude squared of a complex sum, saturated to 32 bits.
module bbrx_mf_square #(
  parameter int WIDTH = 16
) (
  input  logic                    clk,
  input  logic signed [WIDTH-1:0] in_i,
  input  logic signed [WIDTH-1:0] in_q,
  output logic [31:0]             magnitude
);

  localparam int LOW_W = WIDTH / 2;
  localparam int HIGH_W = WIDTH - LOW_W;
  localparam int MAG_W = 2 * WIDTH;

  logic signed [HIGH_W-1:0]   high_i;
  logic signed [HIGH_W-1:0]   high_q;
  logic [LOW_W-1:0]           low_i;
  logic [LOW_W-1:0]           low_q;
  logic [2*HIGH_W-2:0]        high_high_i;          // high part squared
  logic [2*HIGH_W-2:0]        high_high_q;
  logic signed [WIDTH-1:0]    high_low_i;           // high part times low part
  logic signed [WIDTH-1:0]    high_low_q;
  logic [2*LOW_W-1:0]         low_low_i;            // low part squared
  logic [2*LOW_W-1:0]         low_low_q;
  logic [MAG_W-1:0]           total;

  // PARTIAL PRODUCTS
  // x = h * 2^L + l gives x^2 = h^2 * 2^2L + h * l * 2^(L+1) + l^2.
  assign high_i = in_i[WIDTH-1:LOW_W];
  assign high_q = in_q[WIDTH-1:LOW_W];
  assign low_i = in_i[LOW_W-1:0];
  assign low_q = in_q[LOW_W-1:0];

  always_ff @(posedge clk) begin
    high_high_i <= (2*HIGH_W-1)'(high_i * high_i);
    high_high_q <= (2*HIGH_W-1)'(high_q * high_q);
    high_low_i <= high_i * $signed({1'b0, low_i});
    high_low_q <= high_q * $signed({1'b0, low_q});
    low_low_i <= low_i * low_i;
    low_low_q <= low_q * low_q;
  end

  // SUM
  assign total = {(2*HIGH_W)'(high_high_i) + (2*HIGH_W)'(high_high_q), {2*LOW_W{1'b0}}}
               + MAG_W'(signed'({high_low_i, {LOW_W+1{1'b0}}}))
               + MAG_W'(signed'({high_low_q, {LOW_W+1{1'b0}}}))
               + MAG_W'(low_low_i)
               + MAG_W'(low_low_q);

  if (MAG_W > 32) begin : g_saturate
    always_ff @(posedge clk) begin
      magnitude <= |total[MAG_W-1:32] ? 32'hFFFF_FFFF : total[31:0];
    end
  end else begin : g_exact
    always_ff @(posedge clk) begin
      magnitude <= 32'(total);
    end
  end

endmodule
