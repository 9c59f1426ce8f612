`default_nettype none

// Vectoring CORDIC, one micro-rotation a cycle: twelve cycles after load it
// holds the angle of (x_in, y_in) plus angle_in in 2^-16 cycle, and the
// magnitude times the CORDIC gain (about 1.6468). A negative x is first
// turned by half a cycle.
module cordic_vectoring (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_en,
    input  wire               load,
    input  wire signed [16:0] x_in,
    input  wire signed [16:0] y_in,
    input  wire        [15:0] angle_in,
    output wire        [17:0] magnitude,
    output wire        [15:0] angle
);

  // Group sums stay within +-46,080 per component, so the magnitude with
  // the CORDIC gain stays below 107,400 and fits 18 signed bits.
  reg signed [17:0] x;
  reg signed [17:0] y;
  reg        [15:0] z;
  reg        [3:0]  step;
  reg               running;

  wire rotation_clk;

  clock_gate u_rotation_gate (
      .clk(clk),
      .enable(load | running),
      .test_enable(scan_en),
      .gated_clk(rotation_clk)
  );

  // half-cycle turn for the left half plane
  wire               flip = x_in[16];
  wire signed [17:0] x_wide = {x_in[16], x_in};
  wire signed [17:0] y_wide = {y_in[16], y_in};
  wire signed [17:0] x_start = flip ? -x_wide : x_wide;
  wire signed [17:0] y_start = flip ? -y_wide : y_wide;

  wire signed [17:0] x_shifted = x >>> step;
  wire signed [17:0] y_shifted = y >>> step;
  wire               clockwise = ~y[17];

  // atan(2^-step) in 2^-16 cycle
  reg [13:0] arctangent;

  always @(*) begin
    case (step)
      4'd0: arctangent = 14'd8192;
      4'd1: arctangent = 14'd4836;
      4'd2: arctangent = 14'd2555;
      4'd3: arctangent = 14'd1297;
      4'd4: arctangent = 14'd651;
      4'd5: arctangent = 14'd326;
      4'd6: arctangent = 14'd163;
      4'd7: arctangent = 14'd81;
      4'd8: arctangent = 14'd41;
      4'd9: arctangent = 14'd20;
      4'd10: arctangent = 14'd10;
      default: arctangent = 14'd5;
    endcase
  end

  always @(posedge rotation_clk) begin
    if (load) begin
      x <= x_start;
      y <= y_start;
      z <= {angle_in[15] ^ flip, angle_in[14:0]};
    end else begin
      if (clockwise) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + {2'd0, arctangent};
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - {2'd0, arctangent};
      end
    end
  end

  // step sequencing
  always @(posedge rotation_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= 4'd0;
    end else if (load) begin
      running <= 1'b1;
      step <= 4'd0;
    end else begin
      step <= step + 4'd1;
      running <= (step != 4'd11);
    end
  end

  // x never falls below its start, which is not negative
  assign magnitude = x;
  assign angle = z;

endmodule

`default_nettype wire
