`default_nettype none

// Forward metrics of one window, stored against state 0 (seven signed
// 10-bit values a step) and read back in reverse order. The row that is
// read is written with the new step in the same cycle. Each row has a
// clock gate of its own that opens when the row is addressed.
module siso_alpha_buffer (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        access,
    input  wire [4:0]  row,
    input  wire [79:0] metrics,
    output wire [69:0] relative
);

    wire [69:0] row_words [0:31];

    // metrics against state 0
    wire [69:0] write_word;
    genvar state;
    generate
        for (state = 1; state < 8; state = state + 1) begin : normalize
            assign write_word[10*(state-1) +: 10] = metrics[10*state +: 10] - metrics[9:0];
        end
    endgenerate

    // Rows are separate registers rather than one array, because an array
    // written under 32 gated clocks counts as multiply driven.
    genvar index;
    generate
        for (index = 0; index < 32; index = index + 1) begin : rows
            wire       row_clk;
            reg [69:0] word;

            clock_gate u_row_gate (
                .clk         (clk),
                .enable      (access && row == index),
                .test_enable (scan_en),
                .gated_clk   (row_clk)
            );

            always @(posedge row_clk) begin
                word <= write_word;
            end

            assign row_words[index] = word;
        end
    endgenerate

    assign relative = row_words[row];

endmodule

`default_nettype wire
