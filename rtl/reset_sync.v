`default_nettype none

// Reset is taken and released on the second clock edge after rst_in_n falls
// or rises. The stages have no asynchronous clear: every register clear must
// follow a clock edge, so that the SRAM request pins and the output ports
// never change between edges. In test mode the synchronizer is bypassed so
// that scan controls the reset.
module reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_out_n
);

    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= rst_in_n;
        stage2 <= stage1;
    end

    // A kit mux, so that case analysis on test_mode cuts the bypass arc and
    // the select cannot glitch through a gate-level rebuild.
    sg13g2_mux2_1 u_bypass (
        .A0 (stage2),
        .A1 (rst_in_n),
        .S  (test_mode),
        .X  (rst_out_n)
    );

endmodule

`default_nettype wire
