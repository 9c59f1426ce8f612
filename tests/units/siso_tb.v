`timescale 1ns / 1ps
`default_nettype none

// SISO unit testbench: halves from build/siso/ (tests/units/siso_vectors.py)
// against the model's results, order and tags, plus the done pulse, the busy
// level and the latency from the last step to the last result.
module siso_tb;

    // last step to last result: 3 windows and 6 cycles, one more for odd N
    localparam integer LATENCY = 102;

    reg         clk = 1'b0;
    reg         rst_n = 1'b1;
    reg         siso_start = 1'b0;
    reg  [9:0]  siso_steps = 10'd0;
    reg         step_valid = 1'b0;
    reg  [5:0]  step_systematic = 6'd0;
    reg  [5:0]  step_parity = 6'd0;
    reg  [7:0]  step_apriori = 8'd0;
    reg  [23:0] step_tag = 24'd0;
    wire        result_valid;
    wire [23:0] result_tag;
    wire [7:0]  result_extrinsic;
    wire        result_hard;
    wire [7:0]  result_parity_extrinsic;
    wire        siso_done;
    wire        siso_busy;

    siso_decoder dut (
        .clk                     (clk),
        .rst_n                   (rst_n),
        .scan_en                 (1'b0),
        .siso_start              (siso_start),
        .siso_steps              (siso_steps),
        .step_valid              (step_valid),
        .step_systematic         (step_systematic),
        .step_parity             (step_parity),
        .step_apriori            (step_apriori),
        .step_tag                (step_tag),
        .result_valid            (result_valid),
        .result_tag              (result_tag),
        .result_extrinsic        (result_extrinsic),
        .result_hard             (result_hard),
        .result_parity_extrinsic (result_parity_extrinsic),
        .siso_done               (siso_done),
        .siso_busy               (siso_busy)
    );

    always #5 clk = ~clk;

    reg [15:0] halves [0:63];
    reg [43:0] steps [0:32767];
    reg [40:0] expected [0:32767];

    integer passed = 0;
    integer failed = 0;
    integer half_count;
    integer cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // stimulus
    integer half;
    integer step;
    integer step_base;
    integer steps_in_half;
    integer wait_cycles;
    integer last_step_cycle;
    reg     driving_done = 1'b0;

    initial begin
        $readmemh("build/siso/siso_halves.hex", halves);
        $readmemh("build/siso/siso_steps.hex", steps);
        $readmemh("build/siso/siso_results.hex", expected);
        half_count = halves[0];
        // a falling edge, so that the reset acts whatever the start state
        #1;
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);
        step_base = 0;
        for (half = 0; half < half_count; half = half + 1) begin
            steps_in_half = halves[half + 1] >> 4;
            wait_cycles = halves[half + 1] & 15;
            while (siso_busy) begin
                @(negedge clk);
            end
            repeat (half % 3) @(negedge clk);
            siso_start = 1'b1;
            siso_steps = steps_in_half[9:0];
            if (wait_cycles != 0) begin
                @(negedge clk);
                siso_start = 1'b0;
                siso_steps = 10'd0;
                repeat (wait_cycles - 1) @(negedge clk);
            end
            for (step = 0; step < steps_in_half; step = step + 1) begin
                step_valid = 1'b1;
                step_systematic = steps[step_base + step][5:0];
                step_parity = steps[step_base + step][11:6];
                step_apriori = steps[step_base + step][19:12];
                step_tag = steps[step_base + step][43:20];
                last_step_cycle = cycle;
                @(negedge clk);
                siso_start = 1'b0;
                siso_steps = 10'd0;
            end
            step_valid = 1'b0;
            step_systematic = 6'd0;
            step_parity = 6'd0;
            step_apriori = 8'd0;
            step_tag = 24'd0;
            step_base = step_base + steps_in_half;
            @(negedge clk);
            while (siso_busy) begin
                @(negedge clk);
            end
        end
        driving_done = 1'b1;
    end

    // result checks
    integer result_index = 0;
    integer half_results = 0;
    integer checked_half = 0;
    integer last_result_cycle = 0;
    integer mismatches_shown = 0;

    task check;
        input condition;
        input [8*48-1:0] what;
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                if (mismatches_shown < 20) begin
                    $display("FAIL half %0d: %0s", checked_half, what);
                    mismatches_shown = mismatches_shown + 1;
                end
            end
        end
    endtask

    always @(posedge clk) begin
        if (rst_n && result_valid) begin
            if ({result_tag, result_extrinsic, result_hard, result_parity_extrinsic}
                    !== expected[result_index]) begin
                $display("  result %0d: got %h %h %h %h expected %h", result_index,
                         result_tag, result_extrinsic, result_hard, result_parity_extrinsic,
                         expected[result_index]);
            end
            check({result_tag, result_extrinsic, result_hard, result_parity_extrinsic}
                      === expected[result_index], "result differs from the model");
            result_index = result_index + 1;
            half_results = half_results + 1;
            last_result_cycle = cycle;
        end
        if (rst_n && siso_done) begin
            check(half_results == (halves[checked_half + 1] >> 4), "result count");
            check(last_result_cycle == cycle - 1, "done one cycle after the last result");
            check(last_result_cycle - last_step_cycle == LATENCY + (half_results % 2), "latency");
            check(siso_busy, "busy during done");
            $display("half %0d: N = %0d, last result %0d cycles after the last step",
                     checked_half, half_results, last_result_cycle - last_step_cycle);
            half_results = 0;
            checked_half = checked_half + 1;
        end
    end

    // end of run and watchdog
    initial begin
        wait (driving_done);
        repeat (4) @(posedge clk);
        check(checked_half == half_count, "every half finished");
        check(!siso_busy && !result_valid, "idle at the end");
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #5000000;
        $display("FAIL watchdog");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule

`default_nettype wire
