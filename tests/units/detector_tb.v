`timescale 1ns / 1ps
`default_nettype none

// Burst detector unit testbench: slots and expected results from the model
module detector_tb;

    parameter LANES = 4;

    localparam CASE_WORDS = 4096;
    localparam SAMPLE_BASE = 1024;
    localparam METRIC_BASE = 2048;
    localparam MAX_CASES = 40;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         detect_start = 1'b0;
    reg  [10:0] slot_length = 11'd0;
    reg  [23:0] slot_energy = 24'd0;
    reg  [2:0]  slot_flags = 3'd0;
    reg  [63:0] cfg_pilot = 64'd0;
    reg  [15:0] cfg_freq_start = 16'd0;
    reg  [15:0] cfg_freq_step = 16'd0;
    reg  [15:0] cfg_rate_start = 16'd0;
    reg  [15:0] cfg_rate_step = 16'd0;
    reg  [5:0]  cfg_freq_bins = 6'd1;
    reg  [5:0]  cfg_rate_bins = 6'd1;
    reg  [23:0] cfg_detect_threshold = 24'd0;
    reg  [23:0] cfg_empty_threshold = 24'd0;

    wire        detector_read;
    wire [9:0]  detector_address;
    wire        detect_busy;
    wire        detect_done;
    wire        detect_found;
    wire [2:0]  detect_outcome;
    wire [5:0]  detect_offset;
    wire [4:0]  detect_freq_index;
    wire [4:0]  detect_rate_index;
    wire [15:0] detect_freq;
    wire [15:0] detect_rate;

    reg  [63:0] stimulus [0:CASE_WORDS*(MAX_CASES+1)-1];
    reg  [23:0] bank [0:1023];

    // capture read port, three cycles, zero at or past the slot length
    reg         read1 = 1'b0;
    reg         read2 = 1'b0;
    reg         sample_valid = 1'b0;
    reg  [9:0]  address1 = 10'd0;
    reg  [9:0]  address2 = 10'd0;
    reg  [23:0] sample_data = 24'd0;

    always @(posedge clk) begin
        read1 <= detector_read;
        address1 <= detector_address;
        read2 <= read1;
        address2 <= address1;
        sample_valid <= read2;
        sample_data <= ({1'b0, address2} < slot_length) ? bank[address2] : 24'd0;
    end

    burst_detector #(.LANES(LANES)) dut (
        .clk                  (clk),
        .rst_n                (rst_n),
        .scan_en              (1'b0),
        .detect_start         (detect_start),
        .slot_length          (slot_length),
        .slot_energy          (slot_energy),
        .slot_flags           (slot_flags),
        .cfg_pilot            (cfg_pilot),
        .cfg_freq_start       (cfg_freq_start),
        .cfg_freq_step        (cfg_freq_step),
        .cfg_rate_start       (cfg_rate_start),
        .cfg_rate_step        (cfg_rate_step),
        .cfg_freq_bins        (cfg_freq_bins),
        .cfg_rate_bins        (cfg_rate_bins),
        .cfg_detect_threshold (cfg_detect_threshold),
        .cfg_empty_threshold  (cfg_empty_threshold),
        .detector_read        (detector_read),
        .detector_address     (detector_address),
        .sample_valid         (sample_valid),
        .sample_data          (sample_data),
        .detect_busy          (detect_busy),
        .detect_done          (detect_done),
        .detect_found         (detect_found),
        .detect_outcome       (detect_outcome),
        .detect_offset        (detect_offset),
        .detect_freq_index    (detect_freq_index),
        .detect_rate_index    (detect_rate_index),
        .detect_freq          (detect_freq),
        .detect_rate          (detect_rate)
    );

    always #5 clk = ~clk;

    integer passed = 0;
    integer failed = 0;
    integer errors = 0;
    integer base = 0;
    integer hypotheses = 0;
    integer reads = 0;
    integer events [0:7];
    integer lane;
    integer number;
    integer cases;
    integer cycles;
    integer limit;
    integer h;
    integer t;
    reg [1023:0] stimulus_file;

    task report;
        input [8*40-1:0] what;
        input [63:0] seen;
        input [63:0] wanted;
        begin
            if (errors < 20) begin
                $display("case %0d: %0s is %0d, expected %0d", number, what, seen, wanted);
            end
            errors = errors + 1;
        end
    endtask

    // every lane metric against the model's table
    always @(posedge clk) begin
        if (rst_n) begin
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                if (dut.metric_valid[lane]) begin
                    h = (events[lane] / 33) * LANES + lane;
                    t = events[lane] % 33;
                    if (h >= hypotheses) begin
                        report("metric of an idle lane", h, hypotheses);
                    end else if ({42'd0, dut.metric[lane]} != stimulus[base + METRIC_BASE + h * 33 + t]) begin
                        $display("case %0d: metric h %0d t %0d is %0d, expected %0d", number, h, t,
                                 dut.metric[lane], stimulus[base + METRIC_BASE + h * 33 + t]);
                        errors = errors + 1;
                    end
                    events[lane] = events[lane] + 1;
                end
            end
            if (detector_read) begin
                reads = reads + 1;
                if (detector_address >= 10'd64) begin
                    report("read address", {54'd0, detector_address}, 64'd63);
                end
            end
        end
    end

    // Lane clock gates. A lane reports a symbol's metric term seven cycles
    // after the symbol, so its gate must be closed from the eighth cycle
    // after its last symbol on, and throughout a search that gives it no
    // hypothesis.
    localparam integer LANE_DEPTH = 7;

    integer gate_errors = 0;
    integer gate_closed_cycles = 0;
    integer gate_closed_busy = 0;

    genvar g;

    generate
        for (g = 0; g < LANES; g = g + 1) begin : lane_gate
            integer quiet = LANE_DEPTH + 1;

            always @(posedge clk) begin
                if (dut.control3_lanes[g]) begin
                    quiet = 0;
                end else if (quiet <= LANE_DEPTH) begin
                    quiet = quiet + 1;
                end
                if (rst_n && quiet > LANE_DEPTH) begin
                    gate_closed_cycles = gate_closed_cycles + 1;
                    if (detect_busy) begin
                        gate_closed_busy = gate_closed_busy + 1;
                    end
                    if (dut.gen_lane[g].u_lane.u_clock_gate.enable) begin
                        if (gate_errors < 5) begin
                            $display("lane %0d: clock gate open %0d cycles after its last symbol", g, quiet);
                        end
                        gate_errors = gate_errors + 1;
                    end
                end
            end
        end
    endgenerate

    task load_case;
        begin
            base = CASE_WORDS * (number + 1);
            slot_length = stimulus[base + 0][10:0];
            slot_energy = stimulus[base + 1][23:0];
            slot_flags = stimulus[base + 2][2:0];
            cfg_pilot = stimulus[base + 3];
            cfg_freq_start = stimulus[base + 4][15:0];
            cfg_freq_step = stimulus[base + 5][15:0];
            cfg_rate_start = stimulus[base + 6][15:0];
            cfg_rate_step = stimulus[base + 7][15:0];
            cfg_freq_bins = stimulus[base + 8][5:0];
            cfg_rate_bins = stimulus[base + 9][5:0];
            cfg_detect_threshold = stimulus[base + 10][23:0];
            cfg_empty_threshold = stimulus[base + 11][23:0];
            hypotheses = stimulus[base + 21][31:0];
            for (h = 0; h < 1024; h = h + 1) begin
                bank[h] = stimulus[base + SAMPLE_BASE + h][23:0];
            end
            for (lane = 0; lane < 8; lane = lane + 1) begin
                events[lane] = 0;
            end
            reads = 0;
        end
    endtask

    // one detection from detect_start to detect_done
    task run_case;
        input check;
        begin
            @(negedge clk);
            detect_start = 1'b1;
            @(negedge clk);
            detect_start = 1'b0;
            cycles = 1;
            limit = stimulus[base + 20][31:0] + 1000;
            while (!detect_done && cycles < limit) begin
                if (!detect_busy && cycles > 1) begin
                    report("detect_busy", 0, 1);
                end
                @(negedge clk);
                cycles = cycles + 1;
            end
            if (check) begin
                if (!detect_done) begin
                    report("detect_done by the watchdog", 0, 1);
                end
                if (cycles != stimulus[base + 20][31:0]) report("cycles", cycles, stimulus[base + 20]);
                if (detect_busy) report("detect_busy at done", 1, 0);
                if (detect_found != stimulus[base + 12][0]) report("detect_found", detect_found, stimulus[base + 12]);
                if (detect_outcome != stimulus[base + 13][2:0]) report("detect_outcome", detect_outcome, stimulus[base + 13]);
                if (detect_offset != stimulus[base + 14][5:0]) report("detect_offset", detect_offset, stimulus[base + 14]);
                if (detect_freq_index != stimulus[base + 15][4:0]) report("detect_freq_index", detect_freq_index, stimulus[base + 15]);
                if (detect_rate_index != stimulus[base + 16][4:0]) report("detect_rate_index", detect_rate_index, stimulus[base + 16]);
                if (detect_freq != stimulus[base + 17][15:0]) report("detect_freq", detect_freq, stimulus[base + 17]);
                if (detect_rate != stimulus[base + 18][15:0]) report("detect_rate", detect_rate, stimulus[base + 18]);
                if (hypotheses != 0 && {42'd0, dut.best_metric} != stimulus[base + 19]) report("best metric", dut.best_metric, stimulus[base + 19]);
                if (reads != ((hypotheses + LANES - 1) / LANES) * 1056) report("reads", reads, ((hypotheses + LANES - 1) / LANES) * 1056);
                for (lane = 0; lane < LANES; lane = lane + 1) begin
                    h = 0;
                    for (t = lane; t < hypotheses; t = t + LANES) begin
                        h = h + 33;
                    end
                    if (events[lane] != h) report("lane metric count", events[lane], h);
                end
                @(negedge clk);
                if (detect_done) report("detect_done width", 2, 1);
                if (detect_outcome != stimulus[base + 13][2:0]) report("held detect_outcome", detect_outcome, stimulus[base + 13]);
                repeat (20) @(negedge clk);
                if (detector_read) report("detector_read while idle", 1, 0);
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_file)) begin
            stimulus_file = "build/detector/stimulus_lanes4.hex";
        end
        $readmemh(stimulus_file, stimulus);
        cases = stimulus[0][31:0];
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);
        if (^{detector_read, detector_address, detect_busy, detect_done, detect_found, detect_outcome,
              detect_offset, detect_freq_index, detect_rate_index, detect_freq, detect_rate} === 1'bx) begin
            $display("an output is unknown after reset");
            failed = failed + 1;
        end else begin
            passed = passed + 1;
        end

        for (number = 0; number < cases; number = number + 1) begin
            errors = 0;
            load_case;
            run_case(1'b1);
            if (errors == 0) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("case %0d failed with %0d errors", number, errors);
            end
        end

        // reset in the middle of a search, then the slot that the stimulus names
        number = 0;
        load_case;
        @(negedge clk);
        detect_start = 1'b1;
        @(negedge clk);
        detect_start = 1'b0;
        repeat (3000) @(negedge clk);
        rst_n = 1'b0;
        @(negedge clk);
        errors = 0;
        if (detector_read | detect_busy | detect_done) report("outputs in reset", 1, 0);
        rst_n = 1'b1;
        repeat (16) @(negedge clk);
        number = stimulus[0][63:32];
        load_case;
        run_case(1'b1);
        if (errors == 0) begin
            passed = passed + 1;
        end else begin
            failed = failed + 1;
            $display("reset case failed with %0d errors", errors);
        end

        $display("lane gates: %0d lane cycles without work, %0d of them in a search", gate_closed_cycles, gate_closed_busy);
        if (gate_errors == 0) begin
            passed = passed + 1;
        end else begin
            failed = failed + 1;
            $display("lane clock gate open without work in %0d lane cycles", gate_errors);
        end

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule

`default_nettype wire
