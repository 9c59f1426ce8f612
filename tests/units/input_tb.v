`timescale 1ns/1ps
`default_nettype none

// Unit testbench of sample_input and capture_control against the framing model
module input_tb;

    localparam HEADER_LINES = 18;
    localparam RECORD_LINES = HEADER_LINES + 2048;
    localparam STIMULUS_DEPTH = 1 << 17;
    localparam EXPECTED_DEPTH = 1 << 19;
    localparam [1:0] KIND_WORD = 2'd0;
    localparam [1:0] KIND_RESET = 2'd1;
    localparam [10:0] UNWRITTEN = 11'h400;

    reg [63:0] stimulus [0:STIMULUS_DEPTH-1];
    reg [63:0] expected [0:EXPECTED_DEPTH-1];

    integer passed = 0;
    integer failed = 0;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #5 clk = ~clk;

    // stream and loop stimulus
    reg [31:0] s_axis_tdata = 32'd0;
    reg        s_axis_tvalid = 1'b0;
    reg        s_axis_tlast = 1'b0;
    reg        s_axis_tuser = 1'b0;
    reg        loop_idle = 1'b1;
    reg        slot_take = 1'b0;
    reg        slot_release = 1'b0;
    reg        detector_read = 1'b0;
    reg [9:0]  detector_address = 10'd0;
    reg        estimator_read = 1'b0;
    reg [9:0]  estimator_address = 10'd0;

    wire        s_axis_tready;
    wire        capture_start;
    wire        capture_sample;
    wire        capture_end;
    wire [31:0] capture_word;
    wire [10:0] capture_count;
    wire [22:0] capture_energy;
    wire        capture_bank;
    wire        bank_available;
    wire        banks_idle;
    wire        loop_bank;
    wire        perm_write;
    wire [9:0]  perm_address;
    wire [9:0]  perm_data;
    wire [10:0] slot_length;
    wire [7:0]  slot_channel;
    wire [23:0] slot_energy;
    wire [2:0]  slot_flags;
    wire [63:0] cfg_pilot;
    wire [15:0] cfg_freq_start;
    wire [15:0] cfg_freq_step;
    wire [15:0] cfg_rate_start;
    wire [15:0] cfg_rate_step;
    wire [5:0]  cfg_freq_bins;
    wire [5:0]  cfg_rate_bins;
    wire [23:0] cfg_detect_threshold;
    wire [23:0] cfg_empty_threshold;
    wire        cfg_modulation;
    wire [7:0]  cfg_ring_ratio;
    wire [9:0]  cfg_block_length;
    wire [15:0] cfg_puncture;
    wire [3:0]  cfg_iterations;
    wire        slot_pending;
    wire        sample_valid;
    wire [23:0] sample_data;
    wire        bank0_enable;
    wire        bank0_write;
    wire [9:0]  bank0_address;
    wire [31:0] bank0_write_data;
    reg  [31:0] bank0_read_data;
    wire        bank1_enable;
    wire        bank1_write;
    wire [9:0]  bank1_address;
    wire [31:0] bank1_write_data;
    reg  [31:0] bank1_read_data;

    sample_input u_input (
        .clk                  (clk),
        .rst_n                (rst_n),
        .scan_en              (1'b0),
        .s_axis_tdata         (s_axis_tdata),
        .s_axis_tvalid        (s_axis_tvalid),
        .s_axis_tlast         (s_axis_tlast),
        .s_axis_tuser         (s_axis_tuser),
        .s_axis_tready        (s_axis_tready),
        .capture_start        (capture_start),
        .capture_sample       (capture_sample),
        .capture_end          (capture_end),
        .capture_word         (capture_word),
        .capture_count        (capture_count),
        .capture_energy       (capture_energy),
        .capture_bank         (capture_bank),
        .bank_available       (bank_available),
        .banks_idle           (banks_idle),
        .loop_bank            (loop_bank),
        .loop_idle            (loop_idle),
        .perm_write           (perm_write),
        .perm_address         (perm_address),
        .perm_data            (perm_data),
        .slot_length          (slot_length),
        .slot_channel         (slot_channel),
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
        .cfg_modulation       (cfg_modulation),
        .cfg_ring_ratio       (cfg_ring_ratio),
        .cfg_block_length     (cfg_block_length),
        .cfg_puncture         (cfg_puncture),
        .cfg_iterations       (cfg_iterations)
    );

    capture_control u_capture (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (1'b0),
        .capture_start     (capture_start),
        .capture_sample    (capture_sample),
        .capture_end       (capture_end),
        .capture_word      (capture_word),
        .capture_count     (capture_count),
        .capture_energy    (capture_energy),
        .capture_bank      (capture_bank),
        .bank_available    (bank_available),
        .banks_idle        (banks_idle),
        .loop_bank         (loop_bank),
        .slot_length       (slot_length),
        .slot_pending      (slot_pending),
        .slot_take         (slot_take),
        .slot_release      (slot_release),
        .detector_read     (detector_read),
        .detector_address  (detector_address),
        .estimator_read    (estimator_read),
        .estimator_address (estimator_address),
        .sample_valid      (sample_valid),
        .sample_data       (sample_data),
        .bank0_enable      (bank0_enable),
        .bank0_write       (bank0_write),
        .bank0_address     (bank0_address),
        .bank0_write_data  (bank0_write_data),
        .bank0_read_data   (bank0_read_data),
        .bank1_enable      (bank1_enable),
        .bank1_write       (bank1_write),
        .bank1_address     (bank1_address),
        .bank1_write_data  (bank1_write_data),
        .bank1_read_data   (bank1_read_data)
    );

    // capture banks with the wrapper's two-cycle read
    reg [31:0] bank0_memory [0:1023];
    reg [31:0] bank1_memory [0:1023];
    reg [31:0] bank0_macro;
    reg [31:0] bank1_macro;
    reg        bank0_pending = 1'b0;
    reg        bank1_pending = 1'b0;

    always @(posedge clk) begin
        if (bank0_enable && bank0_write) begin
            bank0_memory[bank0_address] <= bank0_write_data;
        end
        if (bank0_enable && !bank0_write) begin
            bank0_macro <= bank0_memory[bank0_address];
        end
        bank0_pending <= bank0_enable & ~bank0_write;
        if (bank0_pending) begin
            bank0_read_data <= bank0_macro;
        end
    end

    always @(posedge clk) begin
        if (bank1_enable && bank1_write) begin
            bank1_memory[bank1_address] <= bank1_write_data;
        end
        if (bank1_enable && !bank1_write) begin
            bank1_macro <= bank1_memory[bank1_address];
        end
        bank1_pending <= bank1_enable & ~bank1_write;
        if (bank1_pending) begin
            bank1_read_data <= bank1_macro;
        end
    end

    // permutation table as written
    reg [10:0] table_memory [0:1023];

    always @(posedge clk) begin
        if (rst_n && perm_write) begin
            table_memory[perm_address] <= {1'b0, perm_data};
        end
    end

    task check(input ok, input [8*24-1:0] what, input [63:0] got, input [63:0] want);
        begin
            if (ok) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                if (failed <= 40) begin
                    $display("FAIL %0s at %0t: got %h, expected %h", what, $time, got, want);
                end
            end
        end
    endtask

    // stream driver
    integer stimulus_index = 0;
    integer record_total = 0;
    integer reset_epoch = 0;
    integer record_base = 0;
    integer gap;
    reg     stream_done = 1'b0;
    reg     tracked_slot = 1'b0;
    reg     tracked_packet = 1'b0;
    reg     tracked_permutation = 1'b0;
    reg     first_after_reset = 1'b0;
    reg     loop_busy = 1'b0;
    reg     accepted;
    reg [63:0] entry;

    initial begin
        $readmemh("build/input/stimulus.hex", stimulus);
        $readmemh("build/input/expected.hex", expected);
        for (gap = 0; gap < 1024; gap = gap + 1) begin
            bank0_memory[gap] = $urandom;
            bank1_memory[gap] = $urandom;
            table_memory[gap] = UNWRITTEN;
        end
        repeat (3) @(posedge clk);
        #1;
        rst_n = 1'b1;
        entry = stimulus[stimulus_index];
        while (entry[35:34] == KIND_WORD || entry[35:34] == KIND_RESET) begin
            if (entry[35:34] == KIND_RESET) begin
                s_axis_tvalid = 1'b0;
                repeat (4) @(posedge clk);
                #1;
                rst_n = 1'b0;
                reset_epoch = reset_epoch + 1;
                record_base = entry[31:0];
                tracked_slot = 1'b0;
                tracked_packet = 1'b0;
                repeat (1 + $urandom % 3) @(posedge clk);
                #1;
                rst_n = 1'b1;
                first_after_reset = 1'b1;
            end else begin
                if (!first_after_reset && $urandom % 16 == 0) begin
                    s_axis_tvalid = 1'b0;
                    repeat (1 + $urandom % 4) @(posedge clk);
                    #1;
                end
                s_axis_tdata = entry[31:0];
                s_axis_tuser = entry[33];
                s_axis_tlast = entry[32];
                s_axis_tvalid = 1'b1;
                accepted = 1'b0;
                while (!accepted) begin
                    @(negedge clk);
                    accepted = s_axis_tready;
                    if (first_after_reset) begin
                        check(accepted, "first cycle after reset", {63'd0, accepted}, 64'd1);
                        first_after_reset = 1'b0;
                    end
                    if (accepted && tracked_packet && tracked_permutation) begin
                        check(banks_idle && loop_idle && !loop_busy, "permutation wait",
                              {62'd0, banks_idle, loop_idle}, 64'd3);
                    end
                    @(posedge clk);
                    #1;
                end
                if (!tracked_packet && s_axis_tuser) begin
                    tracked_permutation = s_axis_tdata[31:24] == 8'hC5;
                end
                tracked_slot = !tracked_packet && !s_axis_tuser && !s_axis_tlast;
                tracked_packet = (tracked_packet || s_axis_tuser) && !s_axis_tlast;
                s_axis_tvalid = 1'b0;
            end
            stimulus_index = stimulus_index + 1;
            entry = stimulus[stimulus_index];
        end
        s_axis_tvalid = 1'b0;
        record_total = entry[31:0];
        stream_done = 1'b1;
    end

    // tready rules
    integer first_word_stalls = 0;
    integer permutation_stalls = 0;

    always @(negedge clk) begin
        if (rst_n && s_axis_tvalid && !s_axis_tready) begin
            if (!tracked_slot && !tracked_packet && !s_axis_tuser) begin
                first_word_stalls = first_word_stalls + 1;
            end
            if (tracked_packet && tracked_permutation) begin
                permutation_stalls = permutation_stalls + 1;
            end
        end
        if (!rst_n) begin
            check(!s_axis_tready, "tready in reset", {63'd0, s_axis_tready}, 64'd0);
        end else if (tracked_slot) begin
            check(s_axis_tready, "tready inside a slot", {63'd0, s_axis_tready}, 64'd1);
        end
    end

    // loop: take, check the snapshot, read the bank, release
    integer record_index = 0;
    integer record_line = 0;
    integer take_epoch = 0;
    integer loop_epoch = 0;
    integer wait_cycles;
    integer reads;
    integer position;
    reg [9:0] read_start;
    reg [31:0] random_word;

    task compare_snapshot(input integer line);
        begin
            check(slot_length == expected[line][10:0], "slot_length", {53'd0, slot_length}, expected[line]);
            check(slot_channel == expected[line+1][7:0], "slot_channel", {56'd0, slot_channel}, expected[line+1]);
            check(slot_energy == expected[line+2][23:0], "slot_energy", {40'd0, slot_energy}, expected[line+2]);
            check(slot_flags == expected[line+3][2:0], "slot_flags", {61'd0, slot_flags}, expected[line+3]);
            check(cfg_pilot == expected[line+4], "cfg_pilot", cfg_pilot, expected[line+4]);
            check(cfg_freq_start == expected[line+5][15:0], "cfg_freq_start", {48'd0, cfg_freq_start}, expected[line+5]);
            check(cfg_freq_step == expected[line+6][15:0], "cfg_freq_step", {48'd0, cfg_freq_step}, expected[line+6]);
            check(cfg_rate_start == expected[line+7][15:0], "cfg_rate_start", {48'd0, cfg_rate_start}, expected[line+7]);
            check(cfg_rate_step == expected[line+8][15:0], "cfg_rate_step", {48'd0, cfg_rate_step}, expected[line+8]);
            check(cfg_freq_bins == expected[line+9][5:0], "cfg_freq_bins", {58'd0, cfg_freq_bins}, expected[line+9]);
            check(cfg_rate_bins == expected[line+10][5:0], "cfg_rate_bins", {58'd0, cfg_rate_bins}, expected[line+10]);
            check(cfg_detect_threshold == expected[line+11][23:0], "cfg_detect_threshold", {40'd0, cfg_detect_threshold}, expected[line+11]);
            check(cfg_empty_threshold == expected[line+12][23:0], "cfg_empty_threshold", {40'd0, cfg_empty_threshold}, expected[line+12]);
            check(cfg_modulation == expected[line+13][0], "cfg_modulation", {63'd0, cfg_modulation}, expected[line+13]);
            check(cfg_ring_ratio == expected[line+14][7:0], "cfg_ring_ratio", {56'd0, cfg_ring_ratio}, expected[line+14]);
            check(cfg_block_length == expected[line+15][9:0], "cfg_block_length", {54'd0, cfg_block_length}, expected[line+15]);
            check(cfg_puncture == expected[line+16][15:0], "cfg_puncture", {48'd0, cfg_puncture}, expected[line+16]);
            check(cfg_iterations == expected[line+17][3:0], "cfg_iterations", {60'd0, cfg_iterations}, expected[line+17]);
        end
    endtask

    task compare_table(input integer line);
        integer entry_index;
        integer mismatches;
        begin
            mismatches = 0;
            for (entry_index = 0; entry_index < 1024; entry_index = entry_index + 1) begin
                if (table_memory[entry_index] != expected[line + HEADER_LINES + 1024 + entry_index][10:0]) begin
                    mismatches = mismatches + 1;
                end
            end
            check(mismatches == 0, "permutation table", {32'd0, mismatches}, 64'd0);
        end
    endtask

    initial begin
        wait (rst_n);
        forever begin
            @(posedge clk);
            #1;
            if (loop_epoch != reset_epoch) begin
                record_index = record_base;
                loop_epoch = reset_epoch;
            end
            take_epoch = reset_epoch;
            if (rst_n && slot_pending) begin
                wait_cycles = ($urandom % 8 == 0) ? 1500 + $urandom % 2500 : $urandom % 12;
                while (wait_cycles > 0 && take_epoch == reset_epoch) begin
                    @(posedge clk);
                    #1;
                    wait_cycles = wait_cycles - 1;
                end
                if (take_epoch == reset_epoch && rst_n) begin
                    record_line = record_index * RECORD_LINES;
                    loop_idle = 1'b0;
                    loop_busy = 1'b1;
                    slot_take = 1'b1;
                    @(posedge clk);
                    #1;
                    slot_take = 1'b0;
                    if (take_epoch == reset_epoch) begin
                        compare_snapshot(record_line);
                        compare_table(record_line);
                    end
                    random_word = $urandom;
                    read_start = random_word[9:0];
                    reads = 0;
                    while (reads < 1024 && take_epoch == reset_epoch) begin
                        if ($urandom % 8 == 0) begin
                            detector_read = 1'b0;
                            estimator_read = 1'b0;
                        end else begin
                            position = {22'd0, read_start} + reads;
                            random_word = $urandom;
                            detector_read = random_word[0];
                            estimator_read = !random_word[0];
                            detector_address = random_word[0] ? position[9:0] : random_word[19:10];
                            estimator_address = random_word[0] ? random_word[19:10] : position[9:0];
                            reads = reads + 1;
                        end
                        @(posedge clk);
                        #1;
                    end
                    detector_read = 1'b0;
                    estimator_read = 1'b0;
                    repeat (4) @(posedge clk);
                    #1;
                    if (take_epoch == reset_epoch) begin
                        compare_snapshot(record_line);
                        slot_release = 1'b1;
                        @(posedge clk);
                        #1;
                        slot_release = 1'b0;
                        record_index = record_index + 1;
                        repeat ($urandom % 4) @(posedge clk);
                        #1;
                    end
                    loop_idle = 1'b1;
                    loop_busy = 1'b0;
                end
            end
        end
    end

    // read latency and zero forcing
    reg [2:0] read_history = 3'd0;
    reg [9:0] address_history [0:2];
    reg [23:0] sample_expected;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_history <= 3'd0;
        end else begin
            sample_expected = expected[record_line + HEADER_LINES + {22'd0, address_history[2]}][23:0];
            if (read_history[2]) begin
                check(sample_valid && sample_data == sample_expected, "sample_data",
                      {39'd0, sample_valid, sample_data}, {39'd0, 1'b1, sample_expected});
            end else if (sample_valid) begin
                check(1'b0, "sample_valid", 64'd1, 64'd0);
            end
            read_history <= {read_history[1:0], detector_read | estimator_read};
            address_history[0] <= detector_read ? detector_address : estimator_address;
            address_history[1] <= address_history[0];
            address_history[2] <= address_history[1];
        end
    end

    // end of run
    integer cycles = 0;

    always @(posedge clk) begin
        cycles <= cycles + 1;
        if (stream_done && record_index == record_total && !loop_busy && !slot_pending) begin
            check(1'b1, "all slots", 64'd0, 64'd0);
            check(!u_input.unit_enable && !u_capture.unit_enable, "gates closed when idle",
                  {62'd0, u_input.unit_enable, u_capture.unit_enable}, 64'd0);
            $display("%0d slots, %0d cycles, %0d resets", record_total, cycles, reset_epoch);
            $display("%0d cycles of first-word stall, %0d of permutation stall",
                     first_word_stalls, permutation_stalls);
            $display("%0d passed, %0d failed", passed, failed + 0);
            $finish;
        end
        if (cycles == 2000000) begin
            check(1'b0, "watchdog", {32'd0, record_index}, {32'd0, record_total});
            $display("%0d passed, %0d failed", passed, failed);
            $finish;
        end
    end

endmodule

`default_nettype wire
