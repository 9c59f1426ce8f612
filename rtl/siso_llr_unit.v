`default_nettype none

// Soft outputs of the SISO, four pipeline stages behind the backward
// recursion. Forward and backward metrics are taken against state 0, the
// sixteen branch sums are reduced to one maximum per (input, parity) pair,
// and the two extrinsic values follow from those four maxima with the
// parity and systematic terms added back. The step's index, tag and A go
// along to the output registers, which hold between results.
module siso_llr_unit (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        step_valid,
    input  wire        step_last,
    input  wire [69:0] alpha_relative,
    input  wire [79:0] beta,
    input  wire [8:0]  step_sum,
    input  wire [5:0]  step_parity,
    input  wire [9:0]  step_index,
    input  wire [9:0]  step_tag,
    output reg         result_valid,
    output reg  [9:0]  result_step,
    output reg  [9:0]  result_tag,
    output reg  [8:0]  result_sum,
    output reg  [7:0]  result_extrinsic,
    output reg         result_hard,
    output reg  [7:0]  result_parity_extrinsic,
    output reg         result_last
);

    function [10:0] larger;
        input [10:0] a;
        input [10:0] b;
        begin
            larger = ($signed(a) < $signed(b)) ? b : a;
        end
    endfunction

    function [11:0] wider_larger;
        input [11:0] a;
        input [11:0] b;
        begin
            wider_larger = ($signed(a) < $signed(b)) ? b : a;
        end
    endfunction

    // floor(3 * value / 4) leaves the 8-bit range exactly when value is
    // above 170 or below -170, so only bits 9 to 2 of 3 * value are built.
    function [7:0] scaled;
        input [12:0] value;
        begin
            if ($signed(value) > 13'sd170) begin
                scaled = 8'd127;
            end else if ($signed(value) < -13'sd170) begin
                scaled = 8'h80;
            end else begin
                scaled = value[9:2] + value[8:1] + {7'd0, value[1] & value[0]};
            end
        end
    endfunction

    // stage 1: branch sums, forward and backward metrics against state 0
    wire [10:0] alpha_s0 = 11'd0;
    wire [10:0] alpha_s1 = {alpha_relative[9], alpha_relative[9:0]};
    wire [10:0] alpha_s2 = {alpha_relative[19], alpha_relative[19:10]};
    wire [10:0] alpha_s3 = {alpha_relative[29], alpha_relative[29:20]};
    wire [10:0] alpha_s4 = {alpha_relative[39], alpha_relative[39:30]};
    wire [10:0] alpha_s5 = {alpha_relative[49], alpha_relative[49:40]};
    wire [10:0] alpha_s6 = {alpha_relative[59], alpha_relative[59:50]};
    wire [10:0] alpha_s7 = {alpha_relative[69], alpha_relative[69:60]};

    wire [10:0] beta_s0 = 11'd0;
    wire [10:0] beta_s1;
    wire [10:0] beta_s2;
    wire [10:0] beta_s3;
    wire [10:0] beta_s4;
    wire [10:0] beta_s5;
    wire [10:0] beta_s6;
    wire [10:0] beta_s7;
    wire [9:0]  beta_r1 = beta[19:10] - beta[9:0];
    wire [9:0]  beta_r2 = beta[29:20] - beta[9:0];
    wire [9:0]  beta_r3 = beta[39:30] - beta[9:0];
    wire [9:0]  beta_r4 = beta[49:40] - beta[9:0];
    wire [9:0]  beta_r5 = beta[59:50] - beta[9:0];
    wire [9:0]  beta_r6 = beta[69:60] - beta[9:0];
    wire [9:0]  beta_r7 = beta[79:70] - beta[9:0];
    assign beta_s1 = {beta_r1[9], beta_r1};
    assign beta_s2 = {beta_r2[9], beta_r2};
    assign beta_s3 = {beta_r3[9], beta_r3};
    assign beta_s4 = {beta_r4[9], beta_r4};
    assign beta_s5 = {beta_r5[9], beta_r5};
    assign beta_s6 = {beta_r6[9], beta_r6};
    assign beta_s7 = {beta_r7[9], beta_r7};

    // Sums are grouped by the (input, parity) pair of their branch: 00, 01,
    // 10 and 11, four branches each, named after their two states.
    reg        valid_1;
    reg        last_1;
    reg [10:0] sum_00_a;
    reg [10:0] sum_00_b;
    reg [10:0] sum_00_c;
    reg [10:0] sum_00_d;
    reg [10:0] sum_01_a;
    reg [10:0] sum_01_b;
    reg [10:0] sum_01_c;
    reg [10:0] sum_01_d;
    reg [10:0] sum_10_a;
    reg [10:0] sum_10_b;
    reg [10:0] sum_10_c;
    reg [10:0] sum_10_d;
    reg [10:0] sum_11_a;
    reg [10:0] sum_11_b;
    reg [10:0] sum_11_c;
    reg [10:0] sum_11_d;
    reg [8:0]  sum_1;
    reg [5:0]  parity_1;
    reg [9:0]  index_1;
    reg [9:0]  tag_1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            last_1 <= 1'b0;
        end else begin
            valid_1 <= step_valid;
            last_1 <= step_last;
        end
    end

    always @(posedge clk) begin
        sum_00_a <= alpha_s0 + beta_s0;
        sum_00_b <= alpha_s1 + beta_s4;
        sum_00_c <= alpha_s6 + beta_s7;
        sum_00_d <= alpha_s7 + beta_s3;
        sum_01_a <= alpha_s2 + beta_s5;
        sum_01_b <= alpha_s3 + beta_s1;
        sum_01_c <= alpha_s4 + beta_s2;
        sum_01_d <= alpha_s5 + beta_s6;
        sum_10_a <= alpha_s2 + beta_s1;
        sum_10_b <= alpha_s3 + beta_s5;
        sum_10_c <= alpha_s4 + beta_s6;
        sum_10_d <= alpha_s5 + beta_s2;
        sum_11_a <= alpha_s0 + beta_s4;
        sum_11_b <= alpha_s1 + beta_s0;
        sum_11_c <= alpha_s6 + beta_s3;
        sum_11_d <= alpha_s7 + beta_s7;
        sum_1 <= step_sum;
        parity_1 <= step_parity;
        index_1 <= step_index;
        tag_1 <= step_tag;
    end

    // stage 2: largest sum of each group
    reg        valid_2;
    reg        last_2;
    reg [10:0] best_00;
    reg [10:0] best_01;
    reg [10:0] best_10;
    reg [10:0] best_11;
    reg [8:0]  sum_2;
    reg [5:0]  parity_2;
    reg [9:0]  index_2;
    reg [9:0]  tag_2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_2 <= 1'b0;
            last_2 <= 1'b0;
        end else begin
            valid_2 <= valid_1;
            last_2 <= last_1;
        end
    end

    always @(posedge clk) begin
        best_00 <= larger(larger(sum_00_a, sum_00_b), larger(sum_00_c, sum_00_d));
        best_01 <= larger(larger(sum_01_a, sum_01_b), larger(sum_01_c, sum_01_d));
        best_10 <= larger(larger(sum_10_a, sum_10_b), larger(sum_10_c, sum_10_d));
        best_11 <= larger(larger(sum_11_a, sum_11_b), larger(sum_11_c, sum_11_d));
        sum_2 <= sum_1;
        parity_2 <= parity_1;
        index_2 <= index_1;
        tag_2 <= tag_1;
    end

    // stage 3: parity term added back for the systematic bit, systematic
    // term for the parity bit
    wire [11:0] parity_term = {{6{parity_2[5]}}, parity_2};
    wire [11:0] sum_term = {{3{sum_2[8]}}, sum_2};
    wire [11:0] best_00_wide = {best_00[10], best_00};
    wire [11:0] best_01_wide = {best_01[10], best_01};
    wire [11:0] best_10_wide = {best_10[10], best_10};
    wire [11:0] best_11_wide = {best_11[10], best_11};

    reg        valid_3;
    reg        last_3;
    reg [11:0] bit_zero;
    reg [11:0] bit_one;
    reg [11:0] parity_zero;
    reg [11:0] parity_one;
    reg [8:0]  sum_3;
    reg [9:0]  index_3;
    reg [9:0]  tag_3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_3 <= 1'b0;
            last_3 <= 1'b0;
        end else begin
            valid_3 <= valid_2;
            last_3 <= last_2;
        end
    end

    always @(posedge clk) begin
        bit_zero <= wider_larger(best_00_wide + parity_term, best_01_wide);
        bit_one <= wider_larger(best_10_wide + parity_term, best_11_wide);
        parity_zero <= wider_larger(best_00_wide + sum_term, best_10_wide);
        parity_one <= wider_larger(best_01_wide + sum_term, best_11_wide);
        sum_3 <= sum_2;
        index_3 <= index_2;
        tag_3 <= tag_2;
    end

    // stage 4: extrinsic values, scaling, saturation and the hard decision
    wire [12:0] extrinsic = {bit_zero[11], bit_zero} - {bit_one[11], bit_one};
    wire [12:0] parity_extrinsic = {parity_zero[11], parity_zero} - {parity_one[11], parity_one};
    wire [12:0] posterior = extrinsic + {{4{sum_3[8]}}, sum_3};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
            result_last <= 1'b0;
        end else begin
            result_valid <= valid_3;
            result_last <= last_3;
        end
    end

    always @(posedge clk) begin
        if (valid_3) begin
            result_step <= index_3;
            result_tag <= tag_3;
            result_sum <= sum_3;
            result_extrinsic <= scaled(extrinsic);
            result_hard <= $signed(posterior) < 13'sd0;
            result_parity_extrinsic <= scaled(parity_extrinsic);
        end
    end

endmodule

`default_nettype wire
