`default_nettype none

// State-metric recursion of the SISO, one trellis step per cycle.
// Each of the eight states takes the larger of its two candidates by the
// sign of their 10-bit wrapped difference. BACKWARD = 0 runs over incoming branches (alpha), 1 over
// outgoing branches (beta). A load replaces the result with load_metrics.
module siso_state_metric #(
    parameter BACKWARD = 0
) (
    input  wire        clk,
    input  wire [8:0]  branch_sum,
    input  wire [5:0]  branch_parity,
    input  wire [9:0]  branch_both,
    input  wire        load,
    input  wire [79:0] load_metrics,
    output reg  [79:0] metrics,
    output wire [79:0] next_metrics
);

    // branch metric for input bit u and parity bit p
    wire [9:0] metric_00 = branch_both;
    wire [9:0] metric_01 = {branch_sum[8], branch_sum};
    wire [9:0] metric_10 = {{4{branch_parity[5]}}, branch_parity};
    wire [9:0] metric_11 = 10'd0;

    genvar state;
    generate
        for (state = 0; state < 8; state = state + 1) begin : acs
            // the two candidate branches of this state
            localparam integer FEEDBACK = ((state >> 1) ^ state) & 1;
            localparam integer FORWARD_NEWEST = (state >> 2) & 1;
            localparam integer FIRST_SOURCE = BACKWARD ? ((FEEDBACK << 2) | (state >> 1))
                                                       : ((state & 3) << 1);
            localparam integer SECOND_SOURCE = BACKWARD ? (((1 - FEEDBACK) << 2) | (state >> 1))
                                                        : (((state & 3) << 1) | 1);
            localparam integer FIRST_FEEDBACK = (((FIRST_SOURCE >> 1) ^ FIRST_SOURCE) & 1);
            localparam integer SECOND_FEEDBACK = (((SECOND_SOURCE >> 1) ^ SECOND_SOURCE) & 1);
            localparam integer FIRST_BIT = BACKWARD ? 0 : (FORWARD_NEWEST ^ FIRST_FEEDBACK);
            localparam integer SECOND_BIT = BACKWARD ? 1 : (FORWARD_NEWEST ^ SECOND_FEEDBACK);
            localparam integer FIRST_PARITY = BACKWARD ? (FEEDBACK ^ (state >> 2) ^ state) & 1
                                                       : (FORWARD_NEWEST ^ (FIRST_SOURCE >> 2) ^ FIRST_SOURCE) & 1;
            localparam integer SECOND_PARITY = BACKWARD ? ((1 - FEEDBACK) ^ (state >> 2) ^ state) & 1
                                                        : (FORWARD_NEWEST ^ (SECOND_SOURCE >> 2) ^ SECOND_SOURCE) & 1;
            localparam integer FIRST_KIND = 2 * FIRST_BIT + FIRST_PARITY;
            localparam integer SECOND_KIND = 2 * SECOND_BIT + SECOND_PARITY;

            wire [9:0] first_branch = (FIRST_KIND == 0) ? metric_00
                                    : (FIRST_KIND == 1) ? metric_01
                                    : (FIRST_KIND == 2) ? metric_10
                                    : metric_11;
            wire [9:0] second_branch = (SECOND_KIND == 0) ? metric_00
                                     : (SECOND_KIND == 1) ? metric_01
                                     : (SECOND_KIND == 2) ? metric_10
                                     : metric_11;

            // add, compare by the wrapped difference, select
            wire [9:0] first = metrics[10*FIRST_SOURCE +: 10] + first_branch;
            wire [9:0] second = metrics[10*SECOND_SOURCE +: 10] + second_branch;
            wire second_larger = ((first - second) & 10'h200) != 10'd0;
            assign next_metrics[10*state +: 10] = second_larger ? second : first;
        end
    endgenerate

    always @(posedge clk) begin
        if (load) begin
            metrics <= load_metrics;
        end else begin
            metrics <= next_metrics;
        end
    end

endmodule

`default_nettype wire
