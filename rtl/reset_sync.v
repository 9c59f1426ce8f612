`default_nettype none

// Reset is asserted at once and released two clock edges after rst_in_n rises.
// In test mode the synchronizer is bypassed so that scan controls the reset.
module reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_out_n
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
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
