`default_nettype none

// Behavioural model of the kit's 2:1 mux, for our own simulations only.
module sg13g2_mux2_1 (
    input  wire A0,
    input  wire A1,
    input  wire S,
    output wire X
);

    assign X = S ? A1 : A0;

endmodule

`default_nettype wire
