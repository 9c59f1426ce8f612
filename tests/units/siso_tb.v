`timescale 1ns / 1ps
`default_nettype none

// SISO unit testbench: halves from build/siso/ (tests/units/siso_vectors.py)
// against the model's results, step indices, A sums and tags, plus the done pulse, the busy
// level and the latency from the last step to the last result.
module siso_tb;

    // last step to last result: 3 windows and 6 cycles, one more for odd N
    localparam integer LATENCY = 102;

    // half run again after a reset in its fifth window, at step 150 of 256
    localparam integer REPLAY_HALF = 18;
    localparam integer RESET_STEP = 150;

    reg         clk = 1'b0;
    reg         rst_n = 1'b1;
    reg         siso_start = 1'b0;
    reg  [9:0]  siso_steps = 10'd0;
    reg         step_valid = 1'b0;
    reg  [5:0]  step_systematic = 6'd0;
    reg  [5:0]  step_parity = 6'd0;
    reg  [7:0]  step_apriori = 8'd0;
    reg  [9:0]  step_tag = 10'd0;
    wire        result_valid;
    wire [9:0]  result_step;
    wire [9:0]  result_tag;
    wire [8:0]  result_sum;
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
        .result_step             (result_step),
        .result_tag              (result_tag),
        .result_sum              (result_sum),
        .result_extrinsic        (result_extrinsic),
        .result_hard             (result_hard),
        .result_parity_extrinsic (result_parity_extrinsic),
        .siso_done               (siso_done),
        .siso_busy               (siso_busy)
    );

    always #5 clk = ~clk;

    reg [15:0] halves [0:63];
    reg [29:0] steps [0:32767];
    reg [45:0] expected [0:32767];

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
    integer replay_base = 0;
    reg     rewind = 1'b0;
    reg     driving_done = 1'b0;

    task drive_step;
        input integer index;
        begin
            step_valid = 1'b1;
            step_systematic = steps[index][5:0];
            step_parity = steps[index][11:6];
            step_apriori = steps[index][19:12];
            step_tag = steps[index][29:20];
            last_step_cycle = cycle;
            @(negedge clk);
            siso_start = 1'b0;
            siso_steps = 10'd0;
        end
    endtask

    task idle_inputs;
        begin
            step_valid = 1'b0;
            step_systematic = 6'd0;
            step_parity = 6'd0;
            step_apriori = 8'd0;
            step_tag = 10'd0;
        end
    endtask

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
            if (half == REPLAY_HALF) begin
                replay_base = step_base;
            end
            for (step = 0; step < steps_in_half; step = step + 1) begin
                drive_step(step_base + step);
            end
            idle_inputs;
            step_base = step_base + steps_in_half;
            @(negedge clk);
            while (siso_busy) begin
                @(negedge clk);
            end
        end

        // Reset in mid-window, then the same half from the first cycle after
        // the reset ends, with its first step in that cycle.
        steps_in_half = halves[REPLAY_HALF + 1] >> 4;
        rewind = 1'b1;
        siso_start = 1'b1;
        siso_steps = steps_in_half[9:0];
        for (step = 0; step < RESET_STEP; step = step + 1) begin
            drive_step(replay_base + step);
        end
        idle_inputs;
        rst_n = 1'b0;
        rewind = 1'b1;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        siso_start = 1'b1;
        siso_steps = steps_in_half[9:0];
        for (step = 0; step < steps_in_half; step = step + 1) begin
            drive_step(replay_base + step);
        end
        idle_inputs;
        @(negedge clk);
        while (siso_busy) begin
            @(negedge clk);
        end
        driving_done = 1'b1;
    end

    // result checks
    integer result_index = 0;
    integer half_results = 0;
    integer checked_half = 0;
    integer finished_halves = 0;
    integer last_result_cycle = 0;
    integer mismatches_shown = 0;
    reg     reset_seen = 1'b0;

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
        if (rewind) begin
            if (!rst_n) begin
                $display("half %0d: reset at step %0d, after %0d results", REPLAY_HALF, RESET_STEP, half_results);
            end
            result_index = replay_base;
            half_results = 0;
            checked_half = REPLAY_HALF;
            rewind = 1'b0;
        end
        if (rst_n && result_valid) begin
            if ({result_step, result_sum, result_tag, result_extrinsic, result_hard, result_parity_extrinsic}
                    !== expected[result_index]) begin
                $display("  result %0d: got k %0d, A %h, tag %h, %h %h %h, expected %h", result_index,
                         result_step, result_sum, result_tag, result_extrinsic, result_hard,
                         result_parity_extrinsic, expected[result_index]);
            end
            check({result_step, result_sum, result_tag, result_extrinsic, result_hard, result_parity_extrinsic}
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
            finished_halves = finished_halves + 1;
        end
    end

    // The buffers are accessed only while a half runs. A control flop that
    // kept its value through a reset would show here, although the results
    // after the reset may still match.
    always @(negedge rst_n) begin
        reset_seen <= 1'b1;
    end

    integer access_errors = 0;
    integer reset_errors = 0;

    always @(posedge clk) begin
        if (reset_seen && !siso_busy && (dut.u_branch_buffer.access || dut.u_alpha_buffer.access)) begin
            if (access_errors < 5) begin
                $display("FAIL cycle %0d: buffer access outside a half (branch %b, alpha %b, reset %b)",
                         cycle, dut.u_branch_buffer.access, dut.u_alpha_buffer.access, !rst_n);
            end
            access_errors = access_errors + 1;
        end
        if (!rst_n && (result_valid || siso_done || siso_busy)) begin
            reset_errors = reset_errors + 1;
        end
    end

    // end of run and watchdog
    initial begin
        wait (driving_done);
        repeat (4) @(posedge clk);
        check(finished_halves == half_count + 1, "every half finished, and the half after the reset");
        check(!siso_busy && !result_valid, "idle at the end");
        check(access_errors == 0, "buffers accessed only in a half");
        check(reset_errors == 0, "result, done and busy low in reset");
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
