`default_nettype none

// Window buffer of the SISO's step inputs: 32 rows of three generations.
// Every access reads a row and shifts it by one generation, so the newest
// generation is read one window later in reverse order, the middle one two
// windows later in forward order and the oldest three windows later in
// reverse order, for the training, forward and backward recursions. The
// read ports are registered with the sum of both branch terms added. Each
// row has a clock gate of its own that opens when the row is addressed.
module siso_branch_buffer (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        access,
    input  wire [4:0]  row,
    input  wire [8:0]  step_sum,
    input  wire [5:0]  step_parity,
    input  wire [9:0]  step_tag,
    output reg  [8:0]  training_sum,
    output reg  [5:0]  training_parity,
    output reg  [9:0]  training_both,
    output reg  [8:0]  forward_sum,
    output reg  [5:0]  forward_parity,
    output reg  [9:0]  forward_both,
    output reg  [8:0]  backward_sum,
    output reg  [5:0]  backward_parity,
    output reg  [9:0]  backward_both,
    output reg  [9:0]  backward_tag
);

    wire [24:0] newest_rows [0:31];
    wire [24:0] middle_rows [0:31];
    wire [24:0] oldest_rows [0:31];

    // Rows are separate registers rather than one array, because an array
    // written under 32 gated clocks counts as multiply driven.
    genvar index;
    generate
        for (index = 0; index < 32; index = index + 1) begin : rows
            wire       row_clk;
            reg [24:0] newest;
            reg [24:0] middle;
            reg [24:0] oldest;

            clock_gate u_row_gate (
                .clk         (clk),
                .enable      (access && row == index),
                .test_enable (scan_en),
                .gated_clk   (row_clk)
            );

            always @(posedge row_clk) begin
                oldest <= middle;
                middle <= newest;
                newest <= {step_tag, step_parity, step_sum};
            end

            assign newest_rows[index] = newest;
            assign middle_rows[index] = middle;
            assign oldest_rows[index] = oldest;
        end
    endgenerate

    wire [14:0] newest_word = newest_rows[row][14:0];
    wire [14:0] middle_word = middle_rows[row][14:0];
    wire [24:0] oldest_word = oldest_rows[row];

    always @(posedge clk) begin
        training_sum <= newest_word[8:0];
        training_parity <= newest_word[14:9];
        training_both <= {newest_word[8], newest_word[8:0]} + {{4{newest_word[14]}}, newest_word[14:9]};
        forward_sum <= middle_word[8:0];
        forward_parity <= middle_word[14:9];
        forward_both <= {middle_word[8], middle_word[8:0]} + {{4{middle_word[14]}}, middle_word[14:9]};
        backward_sum <= oldest_word[8:0];
        backward_parity <= oldest_word[14:9];
        backward_both <= {oldest_word[8], oldest_word[8:0]} + {{4{oldest_word[14]}}, oldest_word[14:9]};
        backward_tag <= oldest_word[24:15];
    end

endmodule

`default_nettype wire
