`default_nettype none

// Derotation phase of burst symbol n as a sine table index, two cycles after n.
// The phase in 2^-25 cycle is constant + n * (linear + rate * n), so every
// symbol is computed from its own number and requests may come in any order.
module derotation_phase (
    input  wire               clk,
    input  wire        [9:0]  symbol_number,
    input  wire signed [15:0] rate,
    input  wire        [24:0] linear,
    input  wire        [24:0] constant,
    input  wire               quarter_turn,
    output reg         [9:0]  delayed_number,
    output reg         [7:0]  phase_index
);

  reg [24:0] slope;

  // slope at n
  wire signed [10:0] number_signed = {1'b0, symbol_number};
  wire signed [24:0] rate_product = rate * number_signed;

  always @(posedge clk) begin
    slope <= linear + rate_product;
    delayed_number <= symbol_number;
  end

  // phase modulo one cycle; its low bits only carry into the index
  /* verilator lint_off UNUSEDSIGNAL */
  wire [24:0] phase = constant + {15'd0, delayed_number} * slope;
  /* verilator lint_on UNUSEDSIGNAL */

  // pi/4 on odd symbols
  wire odd = delayed_number[0] & quarter_turn;

  always @(posedge clk) begin
    phase_index <= phase[24:17] + {2'd0, odd, 5'd0};
  end

endmodule

`default_nettype wire
