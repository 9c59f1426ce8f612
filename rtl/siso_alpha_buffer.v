`default_nettype none

// Forward metrics of one window, stored against state 0 (seven signed
// 10-bit values a step) and read back in reverse order. The row that is
// read is written with the new step in the same cycle.
module siso_alpha_buffer (
    input  wire        clk,
    input  wire        access,
    input  wire [4:0]  row,
    input  wire [79:0] metrics,
    output wire [69:0] relative
);

    reg [69:0] words [0:31];

    // metrics against state 0
    wire [69:0] write_word;
    genvar state;
    generate
        for (state = 1; state < 8; state = state + 1) begin : normalize
            assign write_word[10*(state-1) +: 10] = metrics[10*state +: 10] - metrics[9:0];
        end
    endgenerate

    genvar index;
    generate
        for (index = 0; index < 32; index = index + 1) begin : rows
            always @(posedge clk) begin
                if (access && row == index) begin
                    words[index] <= write_word;
                end
            end
        end
    endgenerate

    assign relative = words[row];

endmodule

`default_nettype wire
