`default_nettype none

// Window buffer of the SISO's step inputs: 32 rows of three generations.
// Every access reads a row and shifts it by one generation, so the newest
// generation is read one window later in reverse order, the middle one two
// windows later in forward order and the oldest three windows later in
// reverse order, for the training, forward and backward recursions. The
// read ports are registered with the sum of both branch terms added.
module siso_branch_buffer (
    input  wire        clk,
    input  wire        access,
    input  wire [4:0]  row,
    input  wire [8:0]  step_sum,
    input  wire [5:0]  step_parity,
    input  wire [23:0] step_tag,
    output reg  [8:0]  training_sum,
    output reg  [5:0]  training_parity,
    output reg  [9:0]  training_both,
    output reg  [8:0]  forward_sum,
    output reg  [5:0]  forward_parity,
    output reg  [9:0]  forward_both,
    output reg  [8:0]  backward_sum,
    output reg  [5:0]  backward_parity,
    output reg  [9:0]  backward_both,
    output reg  [23:0] backward_tag
);

    reg [38:0] newest [0:31];
    reg [38:0] middle [0:31];
    reg [38:0] oldest [0:31];

    genvar index;
    generate
        for (index = 0; index < 32; index = index + 1) begin : rows
            always @(posedge clk) begin
                if (access && row == index) begin
                    oldest[index] <= middle[index];
                    middle[index] <= newest[index];
                    newest[index] <= {step_tag, step_parity, step_sum};
                end
            end
        end
    endgenerate

    wire [14:0] newest_word = newest[row][14:0];
    wire [14:0] middle_word = middle[row][14:0];
    wire [38:0] oldest_word = oldest[row];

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
        backward_tag <= oldest_word[38:15];
    end

endmodule

`default_nettype wire
