`default_nettype none

// CRC-16 check of the hard decisions of a code-2 half, which arrive in
// interleaved order. Because the CRC is linear, each decision that is 1 at
// block position j adds x^(K-1-j) mod g(x) to a running XOR; the block
// passes when the sum is zero. The term is x^(32a) mod g(x) from a constant
// table times x^b, so the product is a shift followed by a reduction.
module crc_check (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       scan_en,
    input  wire [9:0] block_length,
    input  wire       crc_clear,
    input  wire       crc_valid,
    input  wire [9:0] crc_position,
    input  wire       crc_hard,
    input  wire       crc_end,
    output reg        crc_done,
    output reg        crc_pass
);

    localparam [16:0] POLYNOMIAL = 17'h11021;

    reg  [9:0]  exponent;
    reg         exponent_valid;
    reg  [15:0] high_term;
    reg  [4:0]  shift;
    reg         term_valid;
    reg  [15:0] remainder;
    reg  [2:0]  end_delay;
    reg  [46:0] shifted;
    reg  [15:0] reduced;
    wire        unit_clk;
    wire        active;
    integer     i;

    // unit clock gate
    assign active = crc_clear | crc_valid | crc_end | exponent_valid | term_valid | (|end_delay) | crc_done;

    clock_gate u_unit_gate (
        .clk         (clk),
        .enable      (active),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    // exponent K-1-j of decisions that are 1
    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            exponent_valid <= 1'b0;
        end else begin
            exponent_valid <= crc_valid & crc_hard;
        end
    end

    always @(posedge unit_clk) begin
        if (crc_valid) begin
            exponent <= block_length - 10'd1 - crc_position;
        end
    end

    // x^(32a) mod g(x)
    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            term_valid <= 1'b0;
        end else begin
            term_valid <= exponent_valid;
        end
    end

    always @(posedge unit_clk) begin
        if (exponent_valid) begin
            shift <= exponent[4:0];
            case (exponent[9:5])
                5'd0: high_term <= 16'h0001;
                5'd1: high_term <= 16'h3730;
                5'd2: high_term <= 16'hB861;
                5'd3: high_term <= 16'hD849;
                5'd4: high_term <= 16'hAEFC;
                5'd5: high_term <= 16'hDE1F;
                5'd6: high_term <= 16'h650B;
                5'd7: high_term <= 16'h1566;
                5'd8: high_term <= 16'h8E29;
                5'd9: high_term <= 16'h6735;
                5'd10: high_term <= 16'h26AA;
                5'd11: high_term <= 16'h6A8A;
                5'd12: high_term <= 16'hCDE2;
                5'd13: high_term <= 16'h4473;
                5'd14: high_term <= 16'h2535;
                5'd15: high_term <= 16'hA55E;
                5'd16: high_term <= 16'h13FC;
                5'd17: high_term <= 16'h1648;
                5'd18: high_term <= 16'h8832;
                5'd19: high_term <= 16'hF33E;
                5'd20: high_term <= 16'hDA35;
                5'd21: high_term <= 16'hEEFD;
                5'd22: high_term <= 16'h87B3;
                5'd23: high_term <= 16'h2BBA;
                5'd24: high_term <= 16'h106F;
                5'd25: high_term <= 16'hACFD;
                5'd26: high_term <= 16'h0447;
                5'd27: high_term <= 16'h52CC;
                5'd28: high_term <= 16'hCBC5;
                5'd29: high_term <= 16'h60BC;
                5'd30: high_term <= 16'hD24C;
                default: high_term <= 16'h2DA7;
            endcase
        end
    end

    // times x^b, reduced mod g(x)
    always @(*) begin
        shifted = {31'd0, high_term} << shift;
        for (i = 46; i >= 16; i = i - 1) begin
            if (shifted[i]) begin
                shifted = shifted ^ ({30'd0, POLYNOMIAL} << (i - 16));
            end
        end
        reduced = shifted[15:0];
    end

    // running sum
    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            remainder <= 16'd0;
        end else if (crc_clear) begin
            remainder <= 16'd0;
        end else if (term_valid) begin
            remainder <= remainder ^ reduced;
        end
    end

    // verdict once the last term is in
    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            end_delay <= 3'd0;
            crc_done <= 1'b0;
            crc_pass <= 1'b0;
        end else begin
            end_delay <= {end_delay[1:0], crc_end};
            crc_done <= end_delay[2];
            if (crc_clear) begin
                crc_pass <= 1'b0;
            end else if (end_delay[2]) begin
                crc_pass <= remainder == 16'd0;
            end
        end
    end

endmodule

`default_nettype wire
