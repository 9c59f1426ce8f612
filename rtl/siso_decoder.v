`default_nettype none

// Max-log-MAP decoder of one constituent code, one trellis step a cycle,
// with a sliding window of 32 steps. The windows sit on a grid that ends at
// the step count rounded up to even, so only the first one may be short. A
// training recursion runs each window backwards from uniform metrics (the
// last one from state 0), the forward recursion follows one window later and
// the backward recursion with the soft outputs one window after that, so the
// results come out window by window, each window in reverse order.
module siso_decoder (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        siso_start,
    input  wire [9:0]  siso_steps,
    input  wire        step_valid,
    input  wire [5:0]  step_systematic,
    input  wire [5:0]  step_parity,
    input  wire [7:0]  step_apriori,
    input  wire [9:0]  step_tag,
    output wire        result_valid,
    output wire [9:0]  result_step,
    output wire [9:0]  result_tag,
    output wire [8:0]  result_sum,
    output wire [7:0]  result_extrinsic,
    output wire        result_hard,
    output wire [7:0]  result_parity_extrinsic,
    output reg         siso_done,
    output wire        siso_busy
);

    localparam [79:0] KNOWN_STATE = {{7{10'h380}}, 10'h000};

    // unit clock gate
    reg  running;
    wire gated_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (running | siso_start),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    assign siso_busy = running;

    // half control
    reg        counting;
    reg        alpha_access;
    reg [9:0]  last_step;
    reg        padded;
    reg [10:0] position;
    reg [4:0]  row;
    reg        backward_valid;
    reg        backward_last;
    wire       result_last;

    // the grid ends on an even count, with one step past the end if needed
    wire [9:0] start_last_step = siso_start ? (siso_steps[0] ? siso_steps : siso_steps - 10'd1) : last_step;
    wire [4:0] last_window = last_step[9:5];
    wire [4:0] first_start = ~last_step[4:0];
    wire [10:0] next_position = position + 11'd1;
    wire [5:0] slot = position[10:5];
    wire [4:0] offset = position[4:0];

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            counting <= 1'b0;
            alpha_access <= 1'b0;
            last_step <= 10'd0;
            padded <= 1'b0;
            position <= 11'd0;
            row <= 5'd0;
            backward_valid <= 1'b0;
            backward_last <= 1'b0;
            siso_done <= 1'b0;
        end else begin
            if (siso_start) begin
                running <= 1'b1;
                last_step <= start_last_step;
                padded <= siso_steps[0];
            end else if (siso_done) begin
                running <= 1'b0;
            end

            // step 0 sits at its offset on the grid; buffer rows run up in
            // even slots and down in odd ones
            if ((running || siso_start) && !counting && step_valid) begin
                counting <= 1'b1;
                position <= {6'd1, ~start_last_step[4:0]};
                row <= start_last_step[4:0];
            end else if (siso_done) begin
                counting <= 1'b0;
            end else if (counting) begin
                position <= next_position;
                row <= next_position[5] ? ~next_position[4:0] : next_position[4:0];
            end
            alpha_access <= counting && !siso_done;

            backward_valid <= counting
                && slot >= 6'd4
                && slot <= {1'b0, last_window} + 6'd4
                && (slot != 6'd4 || offset <= last_step[4:0])
                && !(padded && slot == {1'b0, last_window} + 6'd4 && offset == 5'd0);
            backward_last <= counting
                && slot == {1'b0, last_window} + 6'd4
                && offset == 5'd31;
            siso_done <= result_last;
        end
    end

    // step index at the backward recursion's read
    // The backward pass reads window slot - 4 in reverse, and last_step[4:0]
    // is r0 - 1. Indices are kept modulo 1024, so slot - 4 takes five bits.
    wire [4:0] backward_window = slot[4:0] - 5'd4;
    reg  [9:0] backward_step;

    always @(posedge gated_clk) begin
        backward_step <= {backward_window, last_step[4:0]} - {5'd0, offset};
    end

    // branch terms of the arriving step
    reg  [8:0]  input_sum;
    reg  [5:0]  input_parity;
    reg  [9:0]  input_tag;
    wire [7:0]  apriori = (step_apriori == 8'h80) ? 8'h81 : step_apriori;

    always @(posedge gated_clk) begin
        if (step_valid) begin
            input_sum <= {{3{step_systematic[5]}}, step_systematic} + {apriori[7], apriori};
            input_parity <= step_parity;
            input_tag <= step_tag;
        end
    end

    // window buffer
    wire [8:0]  training_sum;
    wire [5:0]  training_parity;
    wire [9:0]  training_both;
    wire [8:0]  forward_sum;
    wire [5:0]  forward_parity;
    wire [9:0]  forward_both;
    wire [8:0]  backward_sum;
    wire [5:0]  backward_parity;
    wire [9:0]  backward_both;
    wire [9:0]  backward_tag;

    siso_branch_buffer u_branch_buffer (
        .clk             (gated_clk),
        .scan_en         (scan_en),
        .access          (counting),
        .row             (row),
        .step_sum        (input_sum),
        .step_parity     (input_parity),
        .step_tag        (input_tag),
        .training_sum    (training_sum),
        .training_parity (training_parity),
        .training_both   (training_both),
        .forward_sum     (forward_sum),
        .forward_parity  (forward_parity),
        .forward_both    (forward_both),
        .backward_sum    (backward_sum),
        .backward_parity (backward_parity),
        .backward_both   (backward_both),
        .backward_tag    (backward_tag)
    );

    // recursions; a window ends where the offset wraps to 0
    // The step past the end is run over and then replaced by the known
    // state, so the last window still starts from state 0 after step N-1.
    wire        window_end = offset == 5'd0;
    wire        past_end = padded && offset == 5'd1;
    wire        training_known = slot == {1'b0, last_window} + 6'd2;
    wire        backward_known = slot == {1'b0, last_window} + 6'd4;
    wire        forward_start = slot < 6'd3 || (slot == 6'd3 && offset <= first_start);
    wire [79:0] unused_training_metrics;
    wire [79:0] training_next;
    wire [79:0] forward_metrics;
    wire [79:0] unused_forward_next;
    wire [79:0] backward_metrics;
    wire [79:0] unused_backward_next;

    siso_state_metric #(.BACKWARD(1)) u_training (
        .clk           (gated_clk),
        .branch_sum    (training_sum),
        .branch_parity (training_parity),
        .branch_both   (training_both),
        .load          (window_end || (past_end && training_known)),
        .load_metrics  (training_known ? KNOWN_STATE : 80'd0),
        .metrics       (unused_training_metrics),
        .next_metrics  (training_next)
    );

    siso_state_metric #(.BACKWARD(0)) u_forward (
        .clk           (gated_clk),
        .branch_sum    (forward_sum),
        .branch_parity (forward_parity),
        .branch_both   (forward_both),
        .load          (forward_start),
        .load_metrics  (KNOWN_STATE),
        .metrics       (forward_metrics),
        .next_metrics  (unused_forward_next)
    );

    siso_state_metric #(.BACKWARD(1)) u_backward (
        .clk           (gated_clk),
        .branch_sum    (backward_sum),
        .branch_parity (backward_parity),
        .branch_both   (backward_both),
        .load          (window_end || (past_end && backward_known)),
        .load_metrics  (backward_known ? KNOWN_STATE : training_next),
        .metrics       (backward_metrics),
        .next_metrics  (unused_backward_next)
    );

    reg [4:0] alpha_row;

    always @(posedge gated_clk) begin
        alpha_row <= row;
    end

    // forward metrics of the window, read back in reverse
    wire [69:0] alpha_relative;

    siso_alpha_buffer u_alpha_buffer (
        .clk      (gated_clk),
        .scan_en  (scan_en),
        .access   (alpha_access),
        .row      (alpha_row),
        .metrics  (forward_metrics),
        .relative (alpha_relative)
    );

    // soft outputs
    siso_llr_unit u_llr_unit (
        .clk                     (gated_clk),
        .rst_n                   (rst_n),
        .step_valid              (backward_valid),
        .step_last               (backward_last),
        .alpha_relative          (alpha_relative),
        .beta                    (backward_metrics),
        .step_sum                (backward_sum),
        .step_parity             (backward_parity),
        .step_index              (backward_step),
        .step_tag                (backward_tag),
        .result_valid            (result_valid),
        .result_step             (result_step),
        .result_tag              (result_tag),
        .result_sum              (result_sum),
        .result_extrinsic        (result_extrinsic),
        .result_hard             (result_hard),
        .result_parity_extrinsic (result_parity_extrinsic),
        .result_last             (result_last)
    );

endmodule

`default_nettype wire
