`default_nettype none

// Sine and cosine, scaled by 127, at (index + 0.5) / 256 cycle from a first-octant table
module sine_table (
    input  wire [7:0] phase_index,
    output wire [6:0] cosine_magnitude,
    output wire [6:0] sine_magnitude,
    output wire       cosine_negative,
    output wire       sine_negative
);

  wire [2:0] octant = phase_index[7:5];
  wire [4:0] position = octant[0] ? ~phase_index[4:0] : phase_index[4:0];
  reg  [6:0] table_sine;
  reg  [6:0] table_cosine;

  // 127 sin and 127 cos of 2 pi (position + 0.5) / 256
  always @(*) begin
    case (position)
      5'd0: begin
        table_sine = 7'd2;
        table_cosine = 7'd127;
      end
      5'd1: begin
        table_sine = 7'd5;
        table_cosine = 7'd127;
      end
      5'd2: begin
        table_sine = 7'd8;
        table_cosine = 7'd127;
      end
      5'd3: begin
        table_sine = 7'd11;
        table_cosine = 7'd127;
      end
      5'd4: begin
        table_sine = 7'd14;
        table_cosine = 7'd126;
      end
      5'd5: begin
        table_sine = 7'd17;
        table_cosine = 7'd126;
      end
      5'd6: begin
        table_sine = 7'd20;
        table_cosine = 7'd125;
      end
      5'd7: begin
        table_sine = 7'd23;
        table_cosine = 7'd125;
      end
      5'd8: begin
        table_sine = 7'd26;
        table_cosine = 7'd124;
      end
      5'd9: begin
        table_sine = 7'd29;
        table_cosine = 7'd124;
      end
      5'd10: begin
        table_sine = 7'd32;
        table_cosine = 7'd123;
      end
      5'd11: begin
        table_sine = 7'd35;
        table_cosine = 7'd122;
      end
      5'd12: begin
        table_sine = 7'd38;
        table_cosine = 7'd121;
      end
      5'd13: begin
        table_sine = 7'd41;
        table_cosine = 7'd120;
      end
      5'd14: begin
        table_sine = 7'd44;
        table_cosine = 7'd119;
      end
      5'd15: begin
        table_sine = 7'd47;
        table_cosine = 7'd118;
      end
      5'd16: begin
        table_sine = 7'd50;
        table_cosine = 7'd117;
      end
      5'd17: begin
        table_sine = 7'd53;
        table_cosine = 7'd115;
      end
      5'd18: begin
        table_sine = 7'd56;
        table_cosine = 7'd114;
      end
      5'd19: begin
        table_sine = 7'd58;
        table_cosine = 7'd113;
      end
      5'd20: begin
        table_sine = 7'd61;
        table_cosine = 7'd111;
      end
      5'd21: begin
        table_sine = 7'd64;
        table_cosine = 7'd110;
      end
      5'd22: begin
        table_sine = 7'd67;
        table_cosine = 7'd108;
      end
      5'd23: begin
        table_sine = 7'd69;
        table_cosine = 7'd106;
      end
      5'd24: begin
        table_sine = 7'd72;
        table_cosine = 7'd105;
      end
      5'd25: begin
        table_sine = 7'd74;
        table_cosine = 7'd103;
      end
      5'd26: begin
        table_sine = 7'd77;
        table_cosine = 7'd101;
      end
      5'd27: begin
        table_sine = 7'd79;
        table_cosine = 7'd99;
      end
      5'd28: begin
        table_sine = 7'd82;
        table_cosine = 7'd97;
      end
      5'd29: begin
        table_sine = 7'd84;
        table_cosine = 7'd95;
      end
      5'd30: begin
        table_sine = 7'd86;
        table_cosine = 7'd93;
      end
      default: begin
        table_sine = 7'd89;
        table_cosine = 7'd91;
      end
    endcase
  end

  wire swap = octant[0] ^ octant[1];

  assign cosine_magnitude = swap ? table_sine : table_cosine;
  assign sine_magnitude = swap ? table_cosine : table_sine;
  assign cosine_negative = octant[1] ^ octant[2];
  assign sine_negative = octant[2];

endmodule

`default_nettype wire
