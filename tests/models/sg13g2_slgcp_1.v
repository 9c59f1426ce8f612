`default_nettype none

// Behavioural model of the kit's latch-based clock gate, for our own
// simulations only (sign-off and netlist runs use the kit's view).
module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable_latched;

    always @(*) begin
        if (!CLK) begin
            enable_latched = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule

`default_nettype wire
