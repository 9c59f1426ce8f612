`timescale 1ns / 1ps
`default_nettype none

// Unit testbench of turbo_control with crc_check and decoded_output. The
// detector, the symbol path and the SISO are replaced by simple stand-ins
// whose functions turbo_control_vectors.py repeats, and the four memories
// by behavioural models with the SRAM wrapper's timing.
module turbo_control_tb #(
    parameter REAL_SISO = 0
);

    reg clk;
    reg rst_n;
    reg trace;
    integer passed;
    integer failed;
    integer seed;

    initial begin
        clk = 1'b0;
        forever #5 clk = ~clk;
    end

    task check(input condition, input [8*48-1:0] name);
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL %0s at %0t", name, $time);
            end
        end
    endtask

    // slot and configuration
    reg         slot_pending;
    reg         cfg_modulation;
    reg  [9:0]  cfg_block_length;
    reg  [15:0] cfg_puncture;
    reg  [3:0]  cfg_iterations;
    reg         perm_write;
    reg  [9:0]  perm_address;
    reg  [9:0]  perm_data;
    wire        slot_take;
    wire        slot_release;
    wire        loop_idle;

    // detector stand-in
    wire        detect_start;
    reg         detect_done;
    reg         detect_found;

    // symbol path stand-in
    wire        estimate_start;
    reg         estimate_done;
    wire        symbol_request;
    wire [9:0]  symbol_index;
    wire        apriori_enable;
    reg         llr_valid;
    reg  [23:0] llr_bits;
    reg         demapper_read;
    reg  [9:0]  demapper_address;
    wire [31:0] demapper_read_data;

    // SISO stand-in
    wire        siso_start;
    wire [9:0]  siso_steps;
    wire        step_valid;
    wire [5:0]  step_systematic;
    wire [5:0]  step_parity;
    wire [7:0]  step_apriori;
    wire [9:0]  step_tag;
    wire        result_valid;
    wire [9:0]  result_step;
    wire [9:0]  result_tag;
    wire [8:0]  result_sum;
    wire [7:0]  result_extrinsic;
    wire        result_hard;
    wire [7:0]  result_parity_extrinsic;
    wire        siso_done;
    reg         stand_in_valid;
    reg  [9:0]  stand_in_step;
    reg  [9:0]  stand_in_tag;
    reg  [8:0]  stand_in_sum;
    reg  [7:0]  stand_in_extrinsic;
    reg         stand_in_hard;
    reg  [7:0]  stand_in_parity_extrinsic;
    reg         stand_in_done;

    wire        crc_clear;
    wire        crc_valid;
    wire [9:0]  crc_position;
    wire        crc_hard;
    wire        crc_end;
    wire        crc_done;
    wire        crc_pass;

    wire        output_start;
    wire        output_decoded;
    wire [31:0] output_status;
    wire        output_busy;
    wire        output_read;
    wire [9:0]  output_address;
    wire        output_decision;
    wire [31:0] m_axis_tdata;
    wire        m_axis_tvalid;
    wire        m_axis_tuser;
    wire        m_axis_tlast;
    wire [7:0]  m_axis_tid;
    reg         m_axis_tready;

    wire        permutation_enable;
    wire        permutation_write;
    wire [9:0]  permutation_address;
    wire [15:0] permutation_write_data;
    reg  [15:0] permutation_read_data;
    wire        extrinsic0_enable;
    wire        extrinsic0_write;
    wire [9:0]  extrinsic0_address;
    wire [15:0] extrinsic0_write_data;
    reg  [15:0] extrinsic0_read_data;
    wire        extrinsic1_enable;
    wire        extrinsic1_write;
    wire [9:0]  extrinsic1_address;
    wire [15:0] extrinsic1_write_data;
    reg  [15:0] extrinsic1_read_data;
    wire        feedback_enable;
    wire        feedback_write;
    wire [9:0]  feedback_address;
    wire [31:0] feedback_write_data;
    wire [31:0] feedback_write_mask;
    reg  [31:0] feedback_read_data;

    turbo_control u_control (
        .clk                     (clk),
        .rst_n                   (rst_n),
        .scan_en                 (1'b0),
        .slot_pending            (slot_pending),
        .slot_take               (slot_take),
        .slot_release            (slot_release),
        .loop_idle               (loop_idle),
        .slot_flags              (3'b000),
        .cfg_modulation          (cfg_modulation),
        .cfg_block_length        (cfg_block_length),
        .cfg_puncture            (cfg_puncture),
        .cfg_iterations          (cfg_iterations),
        .perm_write              (perm_write),
        .perm_address            (perm_address),
        .perm_data               (perm_data),
        .detect_start            (detect_start),
        .detect_done             (detect_done),
        .detect_found            (detect_found),
        .detect_outcome          (detect_found ? 3'd0 : 3'd3),
        .detect_offset           (6'd5),
        .detect_freq_index       (5'd3),
        .detect_rate_index       (5'd4),
        .estimate_start          (estimate_start),
        .estimate_done           (estimate_done),
        .snr_estimate            (8'd77),
        .symbol_request          (symbol_request),
        .symbol_index            (symbol_index),
        .apriori_enable          (apriori_enable),
        .llr_valid               (llr_valid),
        .llr_bits                (llr_bits),
        .demapper_read           (demapper_read),
        .demapper_address        (demapper_address),
        .demapper_read_data      (demapper_read_data),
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
        .crc_clear               (crc_clear),
        .crc_valid               (crc_valid),
        .crc_position            (crc_position),
        .crc_hard                (crc_hard),
        .crc_end                 (crc_end),
        .crc_done                (crc_done),
        .crc_pass                (crc_pass),
        .output_start            (output_start),
        .output_decoded          (output_decoded),
        .output_status           (output_status),
        .output_busy             (output_busy),
        .output_read             (output_read),
        .output_address          (output_address),
        .output_decision         (output_decision),
        .permutation_enable      (permutation_enable),
        .permutation_write       (permutation_write),
        .permutation_address     (permutation_address),
        .permutation_write_data  (permutation_write_data),
        .permutation_read_data   (permutation_read_data),
        .extrinsic0_enable       (extrinsic0_enable),
        .extrinsic0_write        (extrinsic0_write),
        .extrinsic0_address      (extrinsic0_address),
        .extrinsic0_write_data   (extrinsic0_write_data),
        .extrinsic0_read_data    (extrinsic0_read_data),
        .extrinsic1_enable       (extrinsic1_enable),
        .extrinsic1_write        (extrinsic1_write),
        .extrinsic1_address      (extrinsic1_address),
        .extrinsic1_write_data   (extrinsic1_write_data),
        .extrinsic1_read_data    (extrinsic1_read_data),
        .feedback_enable         (feedback_enable),
        .feedback_write          (feedback_write),
        .feedback_address        (feedback_address),
        .feedback_write_data     (feedback_write_data),
        .feedback_write_mask     (feedback_write_mask),
        .feedback_read_data      (feedback_read_data)
    );

    crc_check u_crc (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .block_length (cfg_block_length),
        .crc_clear    (crc_clear),
        .crc_valid    (crc_valid),
        .crc_position (crc_position),
        .crc_hard     (crc_hard),
        .crc_end      (crc_end),
        .crc_done     (crc_done),
        .crc_pass     (crc_pass)
    );

    decoded_output u_output (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .output_start    (output_start),
        .output_decoded  (output_decoded),
        .output_status   (output_status),
        .block_length    (cfg_block_length),
        .slot_channel    (8'h42),
        .output_busy     (output_busy),
        .output_read     (output_read),
        .output_address  (output_address),
        .output_decision (output_decision),
        .m_axis_tdata    (m_axis_tdata),
        .m_axis_tvalid   (m_axis_tvalid),
        .m_axis_tuser    (m_axis_tuser),
        .m_axis_tlast    (m_axis_tlast),
        .m_axis_tid      (m_axis_tid),
        .m_axis_tready   (m_axis_tready)
    );

    // memories with the wrapper's timing: data in read_data from the edge ending c+1
    reg [15:0] permutation_memory [0:1023];
    reg [15:0] extrinsic0_memory [0:1023];
    reg [15:0] extrinsic1_memory [0:1023];
    reg [31:0] feedback_memory [0:1023];
    reg [15:0] permutation_word;
    reg [15:0] extrinsic0_word;
    reg [15:0] extrinsic1_word;
    reg [31:0] feedback_word;
    reg        permutation_pending;
    reg        extrinsic0_pending;
    reg        extrinsic1_pending;
    reg        feedback_pending;
    integer    collisions;

    always @(posedge clk) begin
        permutation_pending <= permutation_enable & ~permutation_write;
        extrinsic0_pending <= extrinsic0_enable & ~extrinsic0_write;
        extrinsic1_pending <= extrinsic1_enable & ~extrinsic1_write;
        feedback_pending <= feedback_enable & ~feedback_write;
        if (permutation_pending) permutation_read_data <= permutation_word;
        if (extrinsic0_pending) extrinsic0_read_data <= extrinsic0_word;
        if (extrinsic1_pending) extrinsic1_read_data <= extrinsic1_word;
        if (feedback_pending) feedback_read_data <= feedback_word;
        if (permutation_enable) begin
            if (permutation_write) permutation_memory[permutation_address] <= permutation_write_data;
            else permutation_word <= permutation_memory[permutation_address];
        end
        if (extrinsic0_enable) begin
            if (extrinsic0_write) extrinsic0_memory[extrinsic0_address] <= extrinsic0_write_data;
            else extrinsic0_word <= extrinsic0_memory[extrinsic0_address];
        end
        if (extrinsic1_enable) begin
            if (extrinsic1_write) extrinsic1_memory[extrinsic1_address] <= extrinsic1_write_data;
            else extrinsic1_word <= extrinsic1_memory[extrinsic1_address];
        end
        if (feedback_enable & feedback_write & trace) begin
            $display("FBW %0d %08x %08x", feedback_address, feedback_write_data, feedback_write_mask);
        end
        if (feedback_enable) begin
            if (feedback_write) begin
                feedback_memory[feedback_address] <= (feedback_memory[feedback_address] & ~feedback_write_mask) | (feedback_write_data & feedback_write_mask);
            end else begin
                feedback_word <= feedback_memory[feedback_address];
            end
        end
        if (extrinsic0_enable & ((output_read & (u_control.bank0_read | u_control.bank0_write)) | (u_control.bank0_read & u_control.bank0_write))) begin
            collisions = collisions + 1;
        end
        if (u_control.bank1_read & u_control.bank1_write) begin
            collisions = collisions + 1;
        end
        if (demapper_read & feedback_write) begin
            collisions = collisions + 1;
        end
    end

    // detector stand-in: done a few cycles after the start
    integer detect_delay;

    always @(posedge clk) begin
        detect_done <= 1'b0;
        if (detect_start) begin
            detect_delay = 3 + {$random(seed)} % 40;
        end else if (detect_delay > 0) begin
            detect_delay = detect_delay - 1;
            if (detect_delay == 0) begin
                detect_done <= 1'b1;
            end
        end
    end

    // symbol path stand-in: feedback read one cycle after the request,
    // LLRs 16 cycles after it, llr = 5n + 11b + apriori/4 in 6 bits
    reg         request_pipe [0:16];
    reg  [9:0]  index_pipe [0:16];
    reg         enable_pipe [0:16];
    reg  [31:0] apriori_word;
    reg  [31:0] apriori_store [0:1023];
    integer     estimate_delay;
    integer     stage;
    integer     request_gap;
    integer     b;
    reg  [5:0]  llr;
    reg  [7:0]  apriori_byte;
    reg  [9:0]  data_index;

    always @(posedge clk) begin
        estimate_done <= 1'b0;
        if (estimate_start) begin
            estimate_delay = 20 + {$random(seed)} % 80;
        end else if (estimate_delay > 0) begin
            estimate_delay = estimate_delay - 1;
            if (estimate_delay == 0) begin
                estimate_done <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        for (stage = 16; stage > 0; stage = stage - 1) begin
            request_pipe[stage] <= request_pipe[stage - 1];
            index_pipe[stage] <= index_pipe[stage - 1];
            enable_pipe[stage] <= enable_pipe[stage - 1];
        end
        request_pipe[0] <= symbol_request;
        index_pipe[0] <= symbol_index;
        enable_pipe[0] <= apriori_enable;
        demapper_read <= symbol_request & cfg_modulation;
        demapper_address <= symbol_index - 10'd32;
        if (request_pipe[2] & cfg_modulation) begin
            if (trace) $display("FBR %0d %08x en %0d", index_pipe[2] - 10'd32, demapper_read_data, enable_pipe[2]);
            apriori_store[index_pipe[2] - 10'd32] <= demapper_read_data;
        end
        if (symbol_request) begin
            if (request_gap < 1 && cfg_modulation) begin
                collisions = collisions + 1;
            end
            request_gap = 0;
        end else begin
            request_gap = request_gap + 1;
        end
        llr_valid <= request_pipe[14];
        if (request_pipe[14]) begin
            for (b = 0; b < 4; b = b + 1) begin
                data_index = index_pipe[14] - 10'd32;
                apriori_word = apriori_store[data_index];
                apriori_byte = (cfg_modulation & enable_pipe[14]) ? apriori_word[8 * b +: 8] : 8'd0;
                llr = 6'd5 * data_index[5:0] + 6'd11 * b[5:0] + apriori_byte[7:2];
                llr_bits[6 * b +: 6] <= llr;
            end
        end
    end

    // SISO stand-in: results window by window, reversed within a window,
    // a window after the next one has been received
    reg  [5:0]  in_systematic [0:1023];
    reg  [5:0]  in_parity [0:1023];
    reg  [7:0]  in_apriori [0:1023];
    reg  [9:0]  in_tag [0:1023];
    integer     steps_in;
    integer     steps_total;
    integer     window_out;
    integer     result_index;
    integer     window_end;
    integer     window_start;
    integer     result_wait;
    reg         hard_zero;
    reg         window_done;
    reg         half_running;
    integer     gaps;

    always @(posedge clk) begin
        stand_in_valid <= 1'b0;
        stand_in_done <= 1'b0;
        if (siso_start) begin
            steps_in = 0;
            steps_total = siso_steps;
            window_out = 0;
            result_index = -1;
            result_wait = 0;
            half_running = 1'b1;
        end
        if (step_valid && trace) begin
            $display("STEP %0d %0d %0d %0d %0d", u_control.code2, steps_in, $signed(step_systematic), $signed(step_parity), $signed(step_apriori));
        end
        if (step_valid) begin
            in_systematic[steps_in] = step_systematic;
            in_parity[steps_in] = step_parity;
            in_apriori[steps_in] = step_apriori;
            in_tag[steps_in] = step_tag;
            steps_in = steps_in + 1;
        end else if (half_running && steps_in > 0 && steps_in < steps_total) begin
            gaps = gaps + 1;
        end
        if (half_running) begin
            if (result_index < 0) begin
                window_end = (steps_total + steps_total % 2 - 1) % 32 + 1 + 32 * window_out;
                window_start = window_out == 0 ? 0 : window_end - 32;
                if (window_end > steps_total) window_end = steps_total;
                if (steps_in >= steps_total || steps_in >= window_end + 32) begin
                    result_wait = result_wait + 1;
                    if (result_wait > 6) begin
                        result_index = window_end - 1;
                        result_wait = 0;
                    end
                end
            end
            if (result_index >= 0) begin
                stand_in_valid <= 1'b1;
                stand_in_step <= result_index[9:0];
                stand_in_tag <= in_tag[result_index];
                stand_in_sum <= {{3{in_systematic[result_index][5]}}, in_systematic[result_index]}
                              + ((in_apriori[result_index] == 8'h80) ? 9'h181 : {in_apriori[result_index][7], in_apriori[result_index]});
                stand_in_extrinsic <= 8'd3 * {{2{in_systematic[result_index][5]}}, in_systematic[result_index]} + 8'd5 * {{2{in_parity[result_index][5]}}, in_parity[result_index]} + in_apriori[result_index] + 8'd7 * result_index[7:0];
                stand_in_hard <= hard_zero ? 1'b0 : (in_systematic[result_index][0] ^ in_apriori[result_index][0] ^ result_index[0]);
                stand_in_parity_extrinsic <= {{2{in_systematic[result_index][5]}}, in_systematic[result_index]} - 8'd2 * {{2{in_parity[result_index][5]}}, in_parity[result_index]} + result_index[7:0];
                if (result_index == window_start) begin
                    window_out = window_out + 1;
                    result_index = -1;
                    if (window_end >= steps_total) begin
                        half_running = 1'b0;
                        window_done = 1'b1;
                    end
                end else begin
                    result_index = result_index - 1;
                end
            end
        end else if (window_done) begin
            stand_in_done <= 1'b1;
            window_done = 1'b0;
        end
    end

    // or the SISO itself
    generate
        if (REAL_SISO) begin : real_siso
            siso_decoder u_siso (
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
                .siso_busy               ()
            );
        end else begin : stand_in_siso
            assign result_valid = stand_in_valid;
            assign result_step = stand_in_step;
            assign result_tag = stand_in_tag;
            assign result_sum = stand_in_sum;
            assign result_extrinsic = stand_in_extrinsic;
            assign result_hard = stand_in_hard;
            assign result_parity_extrinsic = stand_in_parity_extrinsic;
            assign siso_done = stand_in_done;
        end
    endgenerate

    // output collector with random backpressure
    reg  [31:0] out_words [0:4095];
    reg         out_users [0:4095];
    integer     out_count;
    reg         slow_output;

    always @(negedge clk) begin
        m_axis_tready = slow_output ? (({$random(seed)} % 128) == 0) : (($random(seed) % 4) != 0);
    end

    always @(posedge clk) begin
        if (m_axis_tvalid & m_axis_tready) begin
            out_words[out_count] = m_axis_tdata;
            out_users[out_count] = m_axis_tuser & m_axis_tlast;
            if (m_axis_tid != 8'h42) begin
                failed = failed + 1;
            end
            out_count = out_count + 1;
        end
    end

    // vectors from turbo_control_vectors.py
    reg [31:0] vectors [0:200000];
    integer    pointer;
    integer    case_count;
    integer    n;
    integer    j;
    integer    size;
    integer    word_count;
    integer    expected_base;
    integer    found;
    integer    feedback_count;
    integer    errors;
    integer    recovery_errors;
    reg  [7:0] recovery_apriori;
    reg  [5:0] recovery_systematic;
    integer    cycles;
    integer    half_cycles;
    integer    half_start;
    integer    halves;
    integer    drain_waits;
    integer    lead_errors;
    integer    iteration_start;
    integer    iteration_cycles;
    integer    iteration_length;
    reg        found_flag [0:63];
    integer    expected_count;
    reg [31:0] expected_words [0:4095];

    // cycles per half, for the schedule
    always @(posedge clk) begin
        cycles = cycles + 1;
        if (u_control.state == 4'd11) begin
            drain_waits = drain_waits + 1;
        end
        if (siso_start) begin
            // from the second iteration on, so that no drain wait is counted
            if (!u_control.code2 && !u_control.first && iteration_start > 0 && cycles - iteration_start > iteration_cycles) begin
                iteration_cycles = cycles - iteration_start;
                iteration_length = cfg_block_length;
            end
            if (!u_control.code2) begin
                iteration_start = u_control.first ? 0 : cycles;
            end
            half_start = cycles;
        end
        if (step_valid && steps_in == 0 && cycles - half_start != 19) begin
            lead_errors = lead_errors + 1;
        end
        if (siso_done && half_start > 0) begin
            if (cycles - half_start > half_cycles) begin
                half_cycles = cycles - half_start;
            end
            halves = halves + 1;
        end
    end

    // datapath clock gate
    // The half datapath has work from the estimate's start to the end of a
    // half's writes, the states ESTIMATE_START to HALF_END. In every other
    // state of the loop its gate must be closed.
    localparam [3:0] ESTIMATE_START = 4'd4;
    localparam [3:0] HALF_END = 4'd8;

    integer gate_errors;
    integer gate_open_cycles;

    always @(posedge clk) begin
        if (rst_n) begin
            if (u_control.u_unit_gate.enable) begin
                gate_open_cycles = gate_open_cycles + 1;
            end
            if (u_control.u_unit_gate.enable && (u_control.state < ESTIMATE_START || u_control.state > HALF_END)) begin
                if (gate_errors < 5) begin
                    $display("FAIL datapath gate open in loop state %0d at %0t", u_control.state, $time);
                end
                gate_errors = gate_errors + 1;
            end
        end
    end

    // a priori path
    // For each trellis index read from the permutation table (code 2) or
    // from bank 0 (code 1), the edges from the index register, which drives
    // the read address, to the SISO's gamma register, which takes the step
    // at the end of its step_valid cycle. Through the table and bank 1 the
    // specification gives five edges and a limit of six, and bank 0 alone
    // takes three.
    localparam integer TABLE_EDGES = 5;
    localparam integer BANK_EDGES = 3;
    localparam integer APRIORI_LIMIT = 6;

    integer    path_cycle;
    integer    path_index;
    integer    path_step;
    integer    path_edges;
    integer    table_reads;
    integer    table_shortest;
    integer    table_longest;
    integer    bank_reads;
    integer    bank_shortest;
    integer    bank_longest;
    integer    path_errors;
    integer    read_cycle [0:1023];
    reg        read_open [0:1023];
    reg        read_table [0:1023];
    reg  [7:0] read_value [0:1023];

    always @(posedge clk) begin
        if (siso_start) begin
            path_step = 0;
            for (path_index = 0; path_index < 1024; path_index = path_index + 1) begin
                read_open[path_index] = 1'b0;
            end
        end
        if (rst_n && permutation_enable && !permutation_write) begin
            read_cycle[permutation_address] = path_cycle;
            read_open[permutation_address] = 1'b1;
            read_table[permutation_address] = 1'b1;
            read_value[permutation_address] = extrinsic1_memory[permutation_memory[permutation_address][9:0]][7:0];
        end
        if (rst_n && extrinsic0_enable && !extrinsic0_write && !output_read) begin
            read_cycle[extrinsic0_address] = path_cycle;
            read_open[extrinsic0_address] = 1'b1;
            read_table[extrinsic0_address] = 1'b0;
            read_value[extrinsic0_address] = extrinsic0_memory[extrinsic0_address][7:0];
        end
        if (rst_n && step_valid) begin
            if (read_open[path_step]) begin
                path_edges = path_cycle - read_cycle[path_step] + 1;
                if (read_table[path_step]) begin
                    table_reads = table_reads + 1;
                    if (path_edges < table_shortest) table_shortest = path_edges;
                    if (path_edges > table_longest) table_longest = path_edges;
                end else begin
                    bank_reads = bank_reads + 1;
                    if (path_edges < bank_shortest) bank_shortest = path_edges;
                    if (path_edges > bank_longest) bank_longest = path_edges;
                end
                if (path_edges > APRIORI_LIMIT || step_apriori !== read_value[path_step]) begin
                    if (path_errors < 5) begin
                        $display("FAIL a priori of step %0d: %0d edges after its read, value %0d, read %0d",
                                 path_step, path_edges, $signed(step_apriori), $signed(read_value[path_step]));
                    end
                    path_errors = path_errors + 1;
                end
                read_open[path_step] = 1'b0;
            end else if (apriori_enable && path_step < cfg_block_length) begin
                if (path_errors < 5) begin
                    $display("FAIL step %0d reached the SISO without an a priori read", path_step);
                end
                path_errors = path_errors + 1;
            end
            path_step = path_step + 1;
        end
        if (siso_done) begin
            for (path_index = 0; path_index < 1024; path_index = path_index + 1) begin
                if (read_open[path_index]) begin
                    if (path_errors < 5) begin
                        $display("FAIL a priori read of index %0d never reached the SISO", path_index);
                    end
                    path_errors = path_errors + 1;
                    read_open[path_index] = 1'b0;
                end
            end
        end
        path_cycle = path_cycle + 1;
    end

    // with the SISO's RTL, the gamma register itself: A = Ls + La', La' = La
    // with -128 read as -127
    generate
        if (REAL_SISO) begin : gamma_check
            reg        taken;
            reg  [8:0] sum;

            always @(posedge clk) begin
                if (taken && real_siso.u_siso.input_sum !== sum) begin
                    if (path_errors < 5) begin
                        $display("FAIL gamma register %0d, expected %0d", $signed(real_siso.u_siso.input_sum), $signed(sum));
                    end
                    path_errors = path_errors + 1;
                end
                taken <= rst_n & step_valid;
                sum <= {{3{step_systematic[5]}}, step_systematic}
                     + ((step_apriori == 8'h80) ? 9'h181 : {step_apriori[7], step_apriori});
            end
        end
    endgenerate

    task load_table;
        begin
            @(negedge clk);
            check(loop_idle, "table load while the loop is idle");
            for (j = 0; j < size; j = j + 1) begin
                perm_write = 1'b1;
                perm_address = j;
                perm_data = vectors[pointer + j][9:0];
                @(negedge clk);
            end
            perm_write = 1'b0;
        end
    endtask

    initial begin
        passed = 0;
        failed = 0;
        seed = 3;
        collisions = 0;
        gaps = 0;
        out_count = 0;
        expected_count = 0;
        request_gap = 10;
        detect_delay = 0;
        estimate_delay = 0;
        half_running = 1'b0;
        window_out = 0;
        window_done = 1'b0;
        cycles = 0;
        half_cycles = 0;
        half_start = 0;
        halves = 0;
        drain_waits = 0;
        lead_errors = 0;
        gate_errors = 0;
        gate_open_cycles = 0;
        path_cycle = 0;
        path_step = 0;
        table_reads = 0;
        table_shortest = 1 << 30;
        table_longest = 0;
        bank_reads = 0;
        bank_shortest = 1 << 30;
        bank_longest = 0;
        path_errors = 0;
        iteration_start = 0;
        iteration_cycles = 0;
        iteration_length = 0;
        rst_n = 1'b0;
        slot_pending = 1'b0;
        perm_write = 1'b0;
        perm_address = 10'd0;
        perm_data = 10'd0;
        cfg_modulation = 1'b0;
        cfg_block_length = 10'd32;
        cfg_puncture = 16'hAAAA;
        cfg_iterations = 4'd1;
        hard_zero = 1'b0;
        slow_output = 1'b0;
        for (stage = 0; stage <= 16; stage = stage + 1) begin
            request_pipe[stage] = 1'b0;
        end
        trace = $test$plusargs("trace");
        if (REAL_SISO) begin
            $readmemh("build/loop/turbo_vectors_siso.hex", vectors);
        end else begin
            $readmemh("build/loop/turbo_vectors.hex", vectors);
        end
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);
        check(loop_idle && !m_axis_tvalid, "idle after reset");
        check((^{slot_take, slot_release, detect_start, estimate_start, symbol_request, apriori_enable, siso_start, step_valid, crc_clear, crc_end, output_start, permutation_enable, extrinsic0_enable, extrinsic1_enable, feedback_enable, m_axis_tvalid, output_busy}) !== 1'bx, "control outputs known after reset");

        case_count = vectors[0];
        pointer = 1;
        for (n = 0; n < case_count; n = n + 1) begin
            size = vectors[pointer];
            cfg_modulation = vectors[pointer + 1][0];
            cfg_puncture = vectors[pointer + 2][15:0];
            cfg_iterations = vectors[pointer + 3][3:0];
            hard_zero = vectors[pointer + 4][0];
            found = vectors[pointer + 5];
            pointer = pointer + 6;
            while (!loop_idle) @(negedge clk);
            slow_output = n[0];
            cfg_block_length = size;
            detect_found = found;
            load_table;
            pointer = pointer + size;
            word_count = vectors[pointer];
            for (j = 0; j < word_count; j = j + 1) begin
                expected_words[expected_count + j] = vectors[pointer + 1 + j];
            end
            expected_count = expected_count + word_count;
            pointer = pointer + 1 + word_count;

            // run the slot
            slot_pending = 1'b1;
            while (!slot_take) @(negedge clk);
            @(negedge clk);
            slot_pending = 1'b0;
            while (!slot_release) @(negedge clk);

            // bank contents at the end of the burst
            if (found) begin
                errors = 0;
                for (j = 0; j < size; j = j + 1) begin
                    if (extrinsic0_memory[j] !== vectors[pointer + j][15:0]) errors = errors + 1;
                    if (extrinsic1_memory[j] !== vectors[pointer + size + j][15:0]) errors = errors + 1;
                end
                check(errors == 0, "extrinsic banks against the model");
                feedback_count = vectors[pointer + 2 * size];
                errors = 0;
                for (j = 0; j < feedback_count; j = j + 1) begin
                    if (feedback_memory[j] !== vectors[pointer + 2 * size + 1 + j]) errors = errors + 1;
                end
                check(errors == 0, "feedback bank against the model");
            end
            pointer = pointer + 2 * size + 1 + vectors[pointer + 2 * size];
            @(negedge clk);
        end

        // all words out
        j = 0;
        while ((out_count < expected_count || output_busy) && j < 100000) begin
            @(negedge clk);
            j = j + 1;
        end
        check(out_count == expected_count, "output word count");
        errors = 0;
        for (j = 0; j < expected_count && j < out_count; j = j + 1) begin
            if (out_words[j] !== expected_words[j]) begin
                errors = errors + 1;
                if (errors < 5) $display("word %0d: %08x, expected %08x", j, out_words[j], expected_words[j]);
            end
        end
        check(errors == 0, "output words against the model");
        check(collisions == 0, "no port collision, requests every other cycle");

        // Ls = A - La' for every La and Ls, with the loop idle
        // The SISO's results above never carry La = -128, so the result
        // port is forced here with A as the gamma register forms it.
        recovery_errors = 0;
        for (j = 0; j < 256 * 64; j = j + 1) begin
            recovery_apriori = j[13:6];
            recovery_systematic = j[5:0];
            force result_tag = {2'b00, recovery_apriori};
            force result_sum = {{3{recovery_systematic[5]}}, recovery_systematic}
                             + ((recovery_apriori == 8'h80) ? 9'h181 : {recovery_apriori[7], recovery_apriori});
            #1;
            if (u_control.result_systematic !== recovery_systematic) begin
                if (recovery_errors < 5) begin
                    $display("FAIL Ls recovery: La %0d, Ls %0d, got %0d", $signed(recovery_apriori),
                             $signed(recovery_systematic), $signed(u_control.result_systematic));
                end
                recovery_errors = recovery_errors + 1;
            end
        end
        release result_tag;
        release result_sum;
        check(recovery_errors == 0, "systematic LLR recovered from A for every La");
        check(gaps == 0, "steps on consecutive cycles");
        check(lead_errors == 0, "first step 19 cycles after siso_start");
        check(gate_errors == 0, "datapath gate closed outside the halves");
        check(path_errors == 0 && table_reads > 0 && bank_reads > 0, "a priori values read for their steps");
        check(table_longest <= APRIORI_LIMIT && bank_longest <= APRIORI_LIMIT, "a priori path within six edges");
        check(table_shortest == TABLE_EDGES && table_longest == TABLE_EDGES, "a priori path of five edges through the table");
        check(bank_shortest == BANK_EDGES && bank_longest == BANK_EDGES, "a priori path of three edges from bank 0");
        $display("a priori path, index register to gamma register: %0d table reads in %0d to %0d edges, %0d bank-0 reads in %0d to %0d edges",
                 table_reads, table_shortest, table_longest, bank_reads, bank_shortest, bank_longest);
        $display("datapath gate open in %0d of %0d cycles", gate_open_cycles, path_cycle);
        $display("halves %0d, longest half %0d cycles, longest iteration %0d cycles (K = %0d), %0d cycles waiting for the drain", halves, half_cycles, iteration_cycles, iteration_length, drain_waits);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $stop;
        end
        $finish;
    end

endmodule

`default_nettype wire
