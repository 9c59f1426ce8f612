`default_nettype none

// The burst detector tests a captured slot for errors and energy, then
// searches the frequency and Doppler-rate grid in rounds of LANES hypotheses.
// Each round reads the 64 pilot-window samples once per timing offset and
// broadcasts them to the lanes, while the next round's hypotheses are loaded
// during its last offset. The lanes' metrics are compared one lane a cycle
// by their score, the metric less 16 times the magnitude sum of the offset's
// window, and the best hypothesis's frequency and rate are rebuilt from its
// bins, while the threshold applies to the chosen window's metric.

module burst_detector #(
    parameter LANES = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        detect_start,
    input  wire [10:0] slot_length,
    input  wire [23:0] slot_energy,
    // slot_flags[2] (configuration error) only goes into the status word
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [2:0]  slot_flags,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [63:0] cfg_pilot,
    input  wire [15:0] cfg_freq_start,
    input  wire [15:0] cfg_freq_step,
    input  wire [15:0] cfg_rate_start,
    input  wire [15:0] cfg_rate_step,
    input  wire [5:0]  cfg_freq_bins,
    input  wire [5:0]  cfg_rate_bins,
    input  wire [23:0] cfg_detect_threshold,
    input  wire [23:0] cfg_empty_threshold,

    output reg         detector_read,
    output wire [9:0]  detector_address,
    input  wire        sample_valid,
    input  wire [23:0] sample_data,

    output reg         detect_busy,
    output reg         detect_done,
    output reg         detect_found,
    output reg  [2:0]  detect_outcome,
    output reg  [5:0]  detect_offset,
    output reg  [4:0]  detect_freq_index,
    output reg  [4:0]  detect_rate_index,
    output reg  [15:0] detect_freq,
    output reg  [15:0] detect_rate
);

    localparam [2:0] IDLE    = 3'd0;
    localparam [2:0] LOAD    = 3'd1;
    localparam [2:0] SEARCH  = 3'd2;
    localparam [2:0] DRAIN   = 3'd3;
    localparam [2:0] RESOLVE = 3'd4;

    localparam integer LAST_INDEX = LANES - 1;
    localparam [2:0] LAST_LANE = LAST_INDEX[2:0];

    reg  [2:0]  state;
    reg  [2:0]  step_count;

    reg  [4:0]  generator_freq_bin;
    reg  [4:0]  generator_rate_bin;
    reg         generator_exhausted;

    reg  [15:0] lane_freq [0:LANES-1];
    reg  [15:0] lane_rate [0:LANES-1];
    reg  [LANES-1:0] lane_loaded;
    reg  [LANES-1:0] lane_active;

    reg  [5:0]  read_address;
    reg  [4:0]  read_symbol;
    reg  [5:0]  read_offset;

    reg  [LANES-1:0] control1_lanes;
    reg  [LANES-1:0] control2_lanes;
    reg  [LANES-1:0] control3_lanes;
    reg  [4:0]  control1_symbol;
    reg  [4:0]  control2_symbol;
    reg  [4:0]  control3_symbol;
    reg  [1:0]  control2_pilot;
    reg  [1:0]  control3_pilot;
    reg  [23:0] sample;
    reg  [23:0] lane_sample;
    reg         control4_read;
    reg         control5_read;
    reg         control4_last;
    reg         control5_last;
    reg  [11:0] window_magnitude;
    reg         window_select;
    reg  [16:0] window_energy [0:1];

    reg         scanning;
    reg  [2:0]  scan_lane;
    reg  [LANES-1:0] scan_mask;
    reg  [5:0]  scan_offset;
    reg  [4:0]  scan_freq_bin;
    reg  [4:0]  scan_rate_bin;
    reg  [4:0]  round_freq_bin;
    reg  [4:0]  round_rate_bin;

    reg  [21:0] best_metric;
    reg  signed [22:0] best_score;
    reg  signed [23:0] best_reach;
    reg  [2:0]  best_lane;
    reg         best_in_round;

    wire [LANES-1:0] metric_valid;
    wire [21:0] metric [0:LANES-1];

    wire        detector_clk;
    wire        detector_enable = detect_start | detect_busy | detect_done;
    wire        start = detect_start & (state == IDLE);

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (detector_enable),
        .test_enable (scan_en),
        .gated_clk   (detector_clk)
    );

    // slot tests, in order of precedence
    wire        energy_low = (slot_energy < cfg_empty_threshold);
    wire        slot_short = (slot_length < 11'd64);
    wire        slot_skipped = slot_flags[0] | slot_flags[1] | slot_short | energy_low;
    reg  [2:0]  skip_outcome;

    always @(*) begin
        if (slot_flags[0]) begin
            skip_outcome = 3'd5;
        end else if (slot_flags[1]) begin
            skip_outcome = 3'd6;
        end else if (slot_short) begin
            skip_outcome = 3'd4;
        end else begin
            skip_outcome = 3'd2;
        end
    end

    // read sequence: address = offset index + symbol
    wire        last_symbol = (read_symbol == 5'd31);
    wire        last_offset = (read_offset == 6'd32);
    wire        round_end = detector_read & last_symbol & last_offset;
    wire        round_first = detector_read & (read_symbol == 5'd0) & (read_offset == 6'd0);

    assign detector_address = {4'd0, read_address};

    // The next round's hypotheses are loaded at symbols 8.. of the last
    // offset, after every lane has taken the current ones at symbol 0.
    wire        load_window = (read_symbol[4:3] == 2'd1) & (read_symbol[2:0] <= LAST_LANE);
    wire        load_strobe = (state == LOAD) | ((state == SEARCH) & last_offset & load_window);
    wire [2:0]  load_lane = (state == LOAD) ? step_count : read_symbol[2:0];
    wire        more_rounds = lane_loaded[0];

    // hypothesis generator and result adders
    wire        freq_bin_wrap = ({1'b0, generator_freq_bin} + 6'd1 == cfg_freq_bins);
    wire        rate_bin_last = ({1'b0, generator_rate_bin} + 6'd1 == cfg_rate_bins);
    wire        resolve_final = (step_count == 3'd5);
    wire [4:0]  resolve_mask = 5'b10000 >> step_count;
    wire        freq_digit = |(detect_freq_index & resolve_mask);
    wire        rate_digit = |(detect_rate_index & resolve_mask);
    reg  [15:0] freq_operand_a;
    reg  [15:0] freq_operand_b;
    reg  [15:0] rate_operand_a;
    reg  [15:0] rate_operand_b;

    always @(*) begin
        freq_operand_a = detect_freq;
        freq_operand_b = cfg_freq_step;
        rate_operand_a = detect_rate;
        rate_operand_b = cfg_rate_step;
        if (state == RESOLVE) begin
            if (resolve_final) begin
                freq_operand_b = cfg_freq_start;
                rate_operand_b = cfg_rate_start;
            end else begin
                freq_operand_a = (step_count == 3'd0) ? 16'd0 : {detect_freq[14:0], 1'b0};
                rate_operand_a = (step_count == 3'd0) ? 16'd0 : {detect_rate[14:0], 1'b0};
                freq_operand_b = freq_digit ? cfg_freq_step : 16'd0;
                rate_operand_b = rate_digit ? cfg_rate_step : 16'd0;
            end
        end else if (state == IDLE) begin
            freq_operand_a = 16'd0;
            rate_operand_a = 16'd0;
            freq_operand_b = slot_skipped ? 16'd0 : cfg_freq_start;
            rate_operand_b = slot_skipped ? 16'd0 : cfg_rate_start;
        end else if (freq_bin_wrap) begin
            freq_operand_a = 16'd0;
            freq_operand_b = cfg_freq_start;
        end
    end

    wire [15:0] freq_sum = freq_operand_a + freq_operand_b;
    wire [15:0] rate_sum = rate_operand_a + rate_operand_b;

    // candidate of the lane being compared
    reg  [21:0] candidate;
    reg         candidate_valid;
    integer lane;

    always @(*) begin
        candidate = 22'd0;
        candidate_valid = 1'b0;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            if (scan_lane == lane[2:0]) begin
                candidate = metric[lane];
                candidate_valid = scanning & scan_mask[lane];
            end
        end
    end

    // The window energy times 16 is a shift. The score's range, below 2^22
    // and above -2^21, fits 23 bits.
    wire [16:0] scan_energy = window_select ? window_energy[0] : window_energy[1];
    wire signed [22:0] candidate_score = $signed({1'b0, candidate}) - $signed({2'b00, scan_energy, 4'd0});

    // Score comparison. We compare the metric with best_reach, which holds
    // best_score + 16 S, so the candidate crosses one carry chain before the
    // best registers and the best_score subtract runs beside it.
    wire signed [23:0] scan_penalty = $signed({3'b000, scan_energy, 4'd0});
    wire signed [23:0] candidate_reach = $signed({2'b00, candidate});
    wire signed [23:0] reach_refresh = best_score + scan_penalty;

    wire        candidate_better = (candidate_reach > best_reach)
                                 | ((candidate_reach == best_reach) & best_in_round & (scan_lane < best_lane));
    wire        candidate_taken = candidate_valid & candidate_better;
    wire        scan_last = scanning & (scan_lane == LAST_LANE);
    wire        round_scanned = scan_last & (scan_offset == 6'd32);
    wire        scan_freq_wrap = ({1'b0, scan_freq_bin} + 6'd1 == cfg_freq_bins);
    wire        detected = ({2'd0, best_metric} >= cfg_detect_threshold);

    // control state, read sequence and lane loading

    always @(posedge detector_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            step_count <= 3'd0;
            detect_busy <= 1'b0;
            detect_done <= 1'b0;
            detector_read <= 1'b0;
            lane_loaded <= {LANES{1'b0}};
            lane_active <= {LANES{1'b0}};
        end else begin
            detect_done <= 1'b0;
            case (state)
                IDLE: begin
                    if (detect_start) begin
                        if (slot_skipped) begin
                            detect_done <= 1'b1;
                        end else begin
                            state <= LOAD;
                            detect_busy <= 1'b1;
                            step_count <= 3'd0;
                        end
                    end
                end
                LOAD: begin
                    step_count <= step_count + 3'd1;
                    if (step_count == LAST_LANE) begin
                        state <= SEARCH;
                        detector_read <= 1'b1;
                    end
                end
                SEARCH: begin
                    if (round_end & ~more_rounds) begin
                        state <= DRAIN;
                        detector_read <= 1'b0;
                    end
                end
                DRAIN: begin
                    if (round_scanned) begin
                        state <= RESOLVE;
                        step_count <= 3'd0;
                    end
                end
                RESOLVE: begin
                    step_count <= step_count + 3'd1;
                    if (resolve_final) begin
                        state <= IDLE;
                        detect_busy <= 1'b0;
                        detect_done <= 1'b1;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase

            if (round_first) begin
                lane_active <= lane_loaded;
            end
            if (load_strobe) begin
                for (lane = 0; lane < LANES; lane = lane + 1) begin
                    if (load_lane == lane[2:0]) begin
                        lane_loaded[lane] <= ~generator_exhausted;
                    end
                end
            end
        end
    end

    // Hypotheses change once a load, so their registers have a gate of
    // their own.
    wire hypothesis_clk;

    clock_gate u_hypothesis_gate (
        .clk         (detector_clk),
        .enable      (load_strobe),
        .test_enable (scan_en),
        .gated_clk   (hypothesis_clk)
    );

    always @(posedge hypothesis_clk) begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            if (load_lane == lane[2:0]) begin
                lane_freq[lane] <= detect_freq;
                lane_rate[lane] <= detect_rate;
            end
        end
    end

    always @(posedge detector_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_address <= 6'd0;
            read_symbol <= 5'd0;
            read_offset <= 6'd0;
        end else if (start) begin
            read_address <= 6'd0;
            read_symbol <= 5'd0;
            read_offset <= 6'd0;
        end else if (detector_read) begin
            read_symbol <= read_symbol + 5'd1;
            if (last_symbol) begin
                read_offset <= last_offset ? 6'd0 : read_offset + 6'd1;
                read_address <= last_offset ? 6'd0 : read_offset + 6'd1;
            end else begin
                read_address <= read_address + 6'd1;
            end
        end
    end

    // Hypothesis generator. Its frequency and rate registers are the
    // detect_freq and detect_rate outputs, which the resolve steps finally
    // load with the best hypothesis's values.
    always @(posedge detector_clk or negedge rst_n) begin
        if (!rst_n) begin
            generator_freq_bin <= 5'd0;
            generator_rate_bin <= 5'd0;
            generator_exhausted <= 1'b0;
            detect_freq <= 16'd0;
            detect_rate <= 16'd0;
        end else if (start) begin
            generator_freq_bin <= 5'd0;
            generator_rate_bin <= 5'd0;
            generator_exhausted <= 1'b0;
            detect_freq <= freq_sum;
            detect_rate <= rate_sum;
        end else if (state == RESOLVE) begin
            detect_freq <= freq_sum;
            detect_rate <= rate_sum;
        end else if (load_strobe & ~generator_exhausted) begin
            detect_freq <= freq_sum;
            if (freq_bin_wrap) begin
                generator_freq_bin <= 5'd0;
                generator_rate_bin <= generator_rate_bin + 5'd1;
                if (rate_bin_last) begin
                    generator_exhausted <= 1'b1;
                end else begin
                    detect_rate <= rate_sum;
                end
            end else begin
                generator_freq_bin <= generator_freq_bin + 5'd1;
            end
        end
    end

    // Control pipeline: the lanes see a symbol's control three cycles after
    // its read and its sample two cycles later, when their table output is
    // ready.
    always @(posedge detector_clk or negedge rst_n) begin
        if (!rst_n) begin
            control1_lanes <= {LANES{1'b0}};
            control2_lanes <= {LANES{1'b0}};
            control3_lanes <= {LANES{1'b0}};
        end else begin
            control1_lanes <= detector_read ? (round_first ? lane_loaded : lane_active) : {LANES{1'b0}};
            control2_lanes <= control1_lanes;
            control3_lanes <= control2_lanes;
        end
    end

    wire [1:0] pilot_bits = cfg_pilot[{control1_symbol, 1'b0} +: 2];

    always @(posedge detector_clk) begin
        control1_symbol <= read_symbol;
        control2_symbol <= control1_symbol;
        control3_symbol <= control2_symbol;
        control2_pilot <= {pilot_bits[1], pilot_bits[1] ^ pilot_bits[0]};
        control3_pilot <= control2_pilot;
        if (sample_valid) begin
            sample <= sample_data;
        end
        lane_sample <= sample;
    end

    // Window energy. The magnitude of each sample, max + min / 2, is taken
    // beside lane_sample and summed over the offset's 32 symbols. Two sums
    // take the offsets in turn, so the finished one holds still while its
    // metrics are compared. Every register here loads on each gated edge, to
    // add no clock gate.
    wire [11:0] absolute_i = sample[11] ? -sample[11:0] : sample[11:0];
    wire [11:0] absolute_q = sample[23] ? -sample[23:12] : sample[23:12];
    wire        i_larger = (absolute_i >= absolute_q);
    wire [11:0] i_major = absolute_i + {1'b0, absolute_q[11:1]};
    wire [11:0] q_major = absolute_q + {1'b0, absolute_i[11:1]};
    wire        window_end = control5_read & control5_last;
    wire [16:0] window_addend = control5_read ? {5'd0, window_magnitude} : 17'd0;

    // The sum that is not being filled is cleared as the other one ends,
    // after its own metrics were compared.
    wire        window_clear_0 = start | (window_end & window_select);
    wire        window_clear_1 = start | (window_end & ~window_select);
    wire [16:0] window_base_0 = window_clear_0 ? 17'd0 : window_energy[0];
    wire [16:0] window_base_1 = window_clear_1 ? 17'd0 : window_energy[1];

    always @(posedge detector_clk or negedge rst_n) begin
        if (!rst_n) begin
            control4_read <= 1'b0;
            control5_read <= 1'b0;
            window_select <= 1'b0;
        end else begin
            control4_read <= |control3_lanes;
            control5_read <= control4_read;
            window_select <= window_select ^ window_end;
        end
    end

    always @(posedge detector_clk) begin
        control4_last <= (control3_symbol == 5'd31);
        control5_last <= control4_last;
        window_magnitude <= i_larger ? i_major : q_major;
        window_energy[0] <= window_base_0 + (window_select ? 17'd0 : window_addend);
        window_energy[1] <= window_base_1 + (window_select ? window_addend : 17'd0);
    end

    // lanes
    genvar index;

    generate
        for (index = 0; index < LANES; index = index + 1) begin : gen_lane
            correlator_lane u_lane (
                .clk             (clk),
                .rst_n           (rst_n),
                .scan_en         (scan_en),
                .symbol_valid    (control3_lanes[index]),
                .symbol_index    (control3_symbol),
                .pilot_symbol    (control3_pilot),
                .hypothesis_freq (lane_freq[index]),
                .hypothesis_rate (lane_rate[index]),
                .sample_data     (lane_sample),
                .metric_valid    (metric_valid[index]),
                .metric          (metric[index])
            );
        end
    endgenerate

    // Comparison, one lane a cycle after lane 0 reports. A tie goes to the
    // lower hypothesis index, then to the lower offset: within a round an
    // equal score from a lower lane replaces the best, across rounds never.
    // The best score starts below every score, so the first candidate is taken.
    always @(posedge detector_clk or negedge rst_n) begin
        if (!rst_n) begin
            scanning <= 1'b0;
        end else if (metric_valid[0]) begin
            scanning <= 1'b1;
        end else if (scan_last) begin
            scanning <= 1'b0;
        end
    end

    always @(posedge detector_clk) begin
        if (start) begin
            scan_offset <= 6'd0;
            round_freq_bin <= 5'd0;
            round_rate_bin <= 5'd0;
        end else if (scan_last) begin
            scan_offset <= round_scanned ? 6'd0 : scan_offset + 6'd1;
        end

        if (metric_valid[0]) begin
            scan_lane <= 3'd0;
            scan_mask <= metric_valid;
            scan_freq_bin <= round_freq_bin;
            scan_rate_bin <= round_rate_bin;
        end else if (scanning) begin
            scan_lane <= scan_lane + 3'd1;
            scan_freq_bin <= scan_freq_wrap ? 5'd0 : scan_freq_bin + 5'd1;
            scan_rate_bin <= scan_freq_wrap ? scan_rate_bin + 5'd1 : scan_rate_bin;
            if (round_scanned) begin
                round_freq_bin <= scan_freq_wrap ? 5'd0 : scan_freq_bin + 5'd1;
                round_rate_bin <= scan_freq_wrap ? scan_rate_bin + 5'd1 : scan_rate_bin;
            end
        end
    end

    // Best reach, below 2^22 + 2^21, loads on every edge to add no clock
    // gate. An offset's energy is selected five cycles before its lane 0 is
    // compared, so best_reach is current for every lane, after start too.
    always @(posedge detector_clk or negedge rst_n) begin
        if (!rst_n) begin
            best_reach <= 24'sd0;
        end else begin
            best_reach <= candidate_taken ? candidate_reach : reach_refresh;
        end
    end

    always @(posedge detector_clk or negedge rst_n) begin
        if (!rst_n) begin
            best_metric <= 22'd0;
            best_score <= 23'sd0;
            best_lane <= 3'd0;
            best_in_round <= 1'b1;
            detect_offset <= 6'd0;
            detect_freq_index <= 5'd0;
            detect_rate_index <= 5'd0;
        end else if (start) begin
            best_metric <= 22'd0;
            best_score <= 23'sh400000;
            best_lane <= 3'd0;
            best_in_round <= 1'b1;
            detect_offset <= 6'd0;
            detect_freq_index <= 5'd0;
            detect_rate_index <= 5'd0;
        end else begin
            if (candidate_taken) begin
                best_metric <= candidate;
                best_score <= candidate_score;
                best_lane <= scan_lane;
                detect_offset <= scan_offset;
                detect_freq_index <= scan_freq_bin;
                detect_rate_index <= scan_rate_bin;
            end
            if (round_scanned) begin
                best_in_round <= 1'b0;
            end else if (candidate_taken) begin
                best_in_round <= 1'b1;
            end
        end
    end

    // results
    always @(posedge detector_clk or negedge rst_n) begin
        if (!rst_n) begin
            detect_found <= 1'b0;
            detect_outcome <= 3'd0;
        end else if (start) begin
            detect_found <= 1'b0;
            detect_outcome <= slot_skipped ? skip_outcome : 3'd0;
        end else if ((state == RESOLVE) & resolve_final) begin
            detect_found <= detected;
            detect_outcome <= detected ? 3'd0 : 3'd3;
        end
    end

endmodule

`default_nettype wire
