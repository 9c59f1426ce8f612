`default_nettype none

// Channel estimator and symbol derotator of the burst loop.
// On estimate_start the preamble quarters and then the four short pilot
// blocks go through the unit's own symbol pipeline, one block at a time. A
// CORDIC turns each group sum into angle and magnitude, and one serial
// divider unwraps the phase block by block, moving a single phase line from
// pilot block to pilot block and finally onto the data, so estimate_done
// follows 328 cycles after the start. Afterwards every data request is mapped
// to its burst symbol and leaves derotated and gain-normalized 11 cycles
// later, in any request order.
module channel_estimator (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        estimate_start,
    output reg         estimate_done,
    input  wire [5:0]  detect_offset,
    input  wire [15:0] detect_freq,
    input  wire [15:0] detect_rate,
    input  wire [63:0] cfg_pilot,
    input  wire        cfg_modulation,
    input  wire [9:0]  cfg_block_length,
    output reg         estimator_read,
    output reg  [9:0]  estimator_address,
    input  wire        sample_valid,
    input  wire [23:0] sample_data,
    output reg  [7:0]  snr_estimate,
    input  wire        symbol_request,
    input  wire [9:0]  symbol_index,
    output reg         apriori_request,
    output reg  [9:0]  apriori_address,
    output reg         symbol_valid,
    output reg  [8:0]  symbol_real,
    output reg  [8:0]  symbol_imag
);

  // estimation stages and their phases
  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] PREAMBLE = 2'd1;
  localparam [1:0] BLOCKS = 2'd2;
  localparam [1:0] FINISH = 2'd3;
  localparam [6:0] PREAMBLE_LAST = 7'd99;
  localparam [6:0] ANCHOR_READY = 7'd78;
  localparam [6:0] BLOCK_LAST = 7'd50;
  localparam [6:0] GROUP_LOAD = 7'd16;
  localparam [6:0] GROUP_ANGLE = 7'd29;
  localparam [6:0] SNR_LOAD = 7'd17;
  localparam [6:0] SNR_SAVE = 7'd27;
  localparam [6:0] FINISH_LAST = 7'd22;

  reg  [1:0]  stage;
  reg  [6:0]  phase;
  reg  [1:0]  block;

  wire estimating = (stage != IDLE);
  wire preamble = (stage == PREAMBLE);
  wire blocks = (stage == BLOCKS);
  wire finish = (stage == FINISH);

  reg  [2:0]  pad_valid;
  reg         request_valid;
  reg         valid_2;
  reg         valid_3;
  reg         valid_4;
  reg         valid_5;
  reg         valid_6;
  reg         term_valid;
  reg         term_first;

  wire unit_enable = estimate_start | estimating | estimate_done | symbol_request | (|pad_valid) | request_valid
                   | estimator_read | valid_2 | valid_3 | valid_4 | valid_5 | valid_6
                   | apriori_request | symbol_valid;

  wire gated_clk;

  clock_gate u_clock_gate (
      .clk(clk),
      .enable(unit_enable),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
  );

  // schedule
  wire last_phase = preamble ? (phase == PREAMBLE_LAST) : finish ? (phase == FINISH_LAST) : (phase == BLOCK_LAST);

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= IDLE;
      phase <= 7'd0;
      estimate_done <= 1'b0;
    end else begin
      estimate_done <= finish & (phase == FINISH_LAST);
      if (estimate_start) begin
        stage <= PREAMBLE;
        phase <= 7'd0;
      end else if (estimating) begin
        if (last_phase) begin
          phase <= 7'd0;
          if (preamble) begin
            stage <= BLOCKS;
          end else if (finish) begin
            stage <= IDLE;
          end else if (block == 2'd3) begin
            stage <= FINISH;
          end
        end else begin
          phase <= phase + 7'd1;
        end
      end
    end
  end

  // The block number advances in the last phase before a block, so it is 3
  // in the preamble and 0 in the finish stage.
  always @(posedge gated_clk) begin
    if (estimate_start) begin
      block <= 2'd3;
    end else if (last_phase & (preamble | blocks)) begin
      block <= block + 2'd1;
    end
  end

  // preamble quarters: requests in phases 0 to 7 of every 16, CORDIC loads at 16 to 64
  wire quarter_window = (phase[6:4] != 3'd0) & (~phase[6] | (phase[5:4] == 2'd0));
  wire quarter_load = preamble & quarter_window & (phase[3:0] == 4'd0);
  wire quarter_angle = preamble & quarter_window & (phase[3:0] == 4'd13);
  wire quarter_first = (phase[6:4] == 3'd1);
  wire quarter_second = (phase[6:4] == 3'd2);
  wire quarter_third = (phase[6:4] == 3'd3);
  wire quarter_last = (phase[6:4] == 3'd4);

  // blocks, then the data line
  wire block_begin = blocks & (phase == 7'd0);
  wire last_block = blocks & (block == 2'd3);
  wire data_ready = finish & (phase == FINISH_LAST);

  // The slope divider's loads are decoded a cycle ahead, because their
  // selects fan out to about 70 register inputs in front of its adders.
  reg anchor_ready;
  reg residual_load;
  reg data_load;

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      anchor_ready <= 1'b0;
      residual_load <= 1'b0;
      data_load <= 1'b0;
    end else begin
      anchor_ready <= ~estimate_start & preamble & (phase == ANCHOR_READY - 7'd1);
      residual_load <= ~estimate_start & blocks & (phase == GROUP_ANGLE - 7'd1);
      data_load <= ~estimate_start & last_block & (phase == BLOCK_LAST);
    end
  end

  wire pilot_issue = (preamble & ~phase[6] & ~phase[3]) | (blocks & (phase[6:3] == 4'd0));
  wire group_load = quarter_load | (blocks & (phase == GROUP_LOAD));
  wire group_angle = quarter_angle | (blocks & (phase == GROUP_ANGLE));

  // burst parameters and segment thresholds (t + 32)
  reg         [5:0]  offset;
  reg  signed [15:0] rate;
  reg         [9:0]  data_count;
  reg         [7:0]  second_threshold;
  reg         [8:0]  third_threshold;

  wire [9:0]  data_symbols = cfg_modulation ? {1'b0, cfg_block_length[9:1]} + 10'd3 : cfg_block_length + 10'd6;
  wire [9:0]  first_threshold = {4'd0, 1'b1, data_count[9:5]};
  /* verilator lint_off UNUSEDSIGNAL */
  wire [11:0] triple_count = {2'd0, data_symbols} + {1'd0, data_symbols, 1'd0};
  /* verilator lint_on UNUSEDSIGNAL */
  wire [24:0] rate_wide = {{9{detect_rate[15]}}, detect_rate};
  wire        burst_clk;

  clock_gate u_burst_gate (
      .clk(gated_clk),
      .enable(estimate_start),
      .test_enable(scan_en),
      .gated_clk(burst_clk)
  );

  always @(posedge burst_clk) begin
    offset <= detect_offset;
    rate <= detect_rate;
    data_count <= data_symbols;
    second_threshold <= {1'b0, data_symbols[9:3]} + 8'd32;
    third_threshold <= triple_count[11:3] + 9'd32;
  end

  // data requests: thresholds reached, then burst position, then delay
  reg  [9:0]  index_held;
  reg  [2:0]  index_reach;
  reg  [9:0]  position;
  reg  [1:0]  position_segment;
  reg  [9:0]  position_delayed;
  reg  [1:0]  segment_delayed;

  // An index below 32 wraps to a data index of 992 or more, past every
  // threshold. The thresholds are ordered, so the reach bits are a
  // thermometer code of the segment.
  wire       index_low = (symbol_index[9:5] == 5'd0);
  wire [2:0] reach = {index_low | (symbol_index >= {1'b0, third_threshold}),
                      index_low | (symbol_index >= {2'd0, second_threshold}),
                      index_low | (symbol_index >= first_threshold)};
  wire [1:0] reach_segment = {index_reach[1], index_reach[0] ^ index_reach[1] ^ index_reach[2]};

  always @(posedge gated_clk) begin
    index_held <= symbol_index;
    index_reach <= reach;
    position <= index_held + {5'd0, reach_segment, 3'd0};
    position_segment <= reach_segment;
    position_delayed <= position;
    segment_delayed <= position_segment;
  end

  // request register, shared by data and pilot requests
  reg  [9:0]  request_number;
  reg  [1:0]  request_segment;
  reg  [9:0]  number_1;
  reg  [9:0]  number_2;
  reg  [1:0]  segment_1;
  reg  [1:0]  segment_2;
  reg  [1:0]  segment_3;
  reg  [9:0]  block_base;

  always @(*) begin
    case (block)
      2'd0: block_base = first_threshold;
      2'd1: block_base = {2'd0, second_threshold};
      2'd2: block_base = {1'd0, third_threshold};
      default: block_base = data_count + 10'd32;
    endcase
  end

  wire [9:0] block_start = block_base + {5'd0, block, 3'd0};

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pad_valid <= 3'd0;
      request_valid <= 1'b0;
      estimator_read <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
      term_valid <= 1'b0;
      term_first <= 1'b0;
    end else begin
      pad_valid <= {pad_valid[1:0], symbol_request};
      request_valid <= pilot_issue | pad_valid[2];
      estimator_read <= request_valid;
      valid_2 <= estimator_read;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
      valid_6 <= valid_5;
      term_valid <= valid_6 & estimating;
      term_first <= valid_6 & ~term_valid;
    end
  end

  always @(posedge gated_clk) begin
    // pilot numbers count up from the block start, data numbers come mapped
    if (estimate_start) begin
      request_number <= 10'd0;
    end else if (block_begin) begin
      request_number <= block_start;
    end else if (estimating) begin
      request_number <= request_number + {9'd0, request_valid};
    end else begin
      request_number <= position_delayed;
    end
    request_segment <= segment_delayed;
    estimator_address <= {4'd0, offset} + request_number;
    number_1 <= request_number;
    number_2 <= number_1;
    segment_1 <= request_segment;
    segment_2 <= segment_1;
    segment_3 <= segment_2;
  end

  // the phase line, first for the pilots and at the end for the data
  reg  [24:0] linear;
  reg  [24:0] constant;

  // phase of the symbol
  wire [7:0] phase_index;
  wire [9:0] delayed_number;

  derotation_phase u_derotation_phase (
      .clk(gated_clk),
      .symbol_number(number_2),
      .rate(rate),
      .linear(linear),
      .constant(constant),
      .quarter_turn(estimating | ~cfg_modulation),
      .delayed_number(delayed_number),
      .phase_index(phase_index)
  );

  // a priori read tag for the demapper, data index n - 32 - 8 x segment
  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      apriori_request <= 1'b0;
    end else begin
      apriori_request <= valid_3 & ~estimating;
    end
  end

  always @(posedge gated_clk) begin
    apriori_address <= delayed_number - {4'd0, 1'b1, segment_3, 3'd0};
  end

  // derotation weights
  wire [6:0] cosine_magnitude;
  wire [6:0] sine_magnitude;
  wire       cosine_negative;
  wire       sine_negative;

  sine_table u_sine_table (
      .phase_index(phase_index),
      .cosine_magnitude(cosine_magnitude),
      .sine_magnitude(sine_magnitude),
      .cosine_negative(cosine_negative),
      .sine_negative(sine_negative)
  );

  // the mantissa comes from the gain division
  reg  [8:0]  quotient;
  reg  [3:0]  shift;

  // the product keeps its top seven bits only
  /* verilator lint_off UNUSEDSIGNAL */
  wire [14:0] cosine_scaled = quotient[7:0] * cosine_magnitude;
  wire [14:0] sine_scaled = quotient[7:0] * sine_magnitude;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [6:0]  cosine_weight = estimating ? cosine_magnitude : cosine_scaled[14:8];
  wire [6:0]  sine_weight = estimating ? sine_magnitude : sine_scaled[14:8];

  reg signed [7:0]  weight_cosine;
  reg signed [7:0]  weight_sine;
  reg signed [11:0] sample_real;
  reg signed [11:0] sample_imag;

  always @(posedge gated_clk) begin
    weight_cosine <= cosine_negative ? -{1'b0, cosine_weight} : {1'b0, cosine_weight};
    weight_sine <= sine_negative ? -{1'b0, sine_weight} : {1'b0, sine_weight};
  end

  wire sample_clk;

  clock_gate u_sample_gate (
      .clk(gated_clk),
      .enable(sample_valid),
      .test_enable(scan_en),
      .gated_clk(sample_clk)
  );

  always @(posedge sample_clk) begin
    sample_real <= sample_data[11:0];
    sample_imag <= sample_data[23:12];
  end

  // complex multiply by the conjugate weight
  wire signed [19:0] product_real_next = sample_real * weight_cosine + sample_imag * weight_sine;
  wire signed [19:0] product_imag_next = sample_imag * weight_cosine - sample_real * weight_sine;

  reg signed [19:0] product_real;
  reg signed [19:0] product_imag;

  always @(posedge gated_clk) begin
    product_real <= product_real_next;
    product_imag <= product_imag_next;
  end

  // gain normalization with rounding and saturation
  wire signed [19:0] shifted_real = product_real >>> shift;
  wire signed [19:0] shifted_imag = product_imag >>> shift;
  wire signed [19:0] round_real = {19'd0, shifted_real[0]};
  wire signed [19:0] round_imag = {19'd0, shifted_imag[0]};
  wire signed [19:0] halved_real = (shifted_real >>> 1) + round_real;
  wire signed [19:0] halved_imag = (shifted_imag >>> 1) + round_imag;
  wire               overflow_real = (halved_real[19:8] != {12{halved_real[19]}});
  wire               overflow_imag = (halved_imag[19:8] != {12{halved_imag[19]}});

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_valid <= 1'b0;
    end else begin
      symbol_valid <= valid_6 & ~estimating;
    end
  end

  always @(posedge gated_clk) begin
    if (overflow_real) begin
      symbol_real <= {halved_real[19], {8{~halved_real[19]}}};
    end else begin
      symbol_real <= halved_real[8:0];
    end
    if (overflow_imag) begin
      symbol_imag <= {halved_imag[19], {8{~halved_imag[19]}}};
    end else begin
      symbol_imag <= halved_imag[8:0];
    end
  end

  // pilot correlation terms; pilot terms arrive in pattern order, the
  // preamble's 32 and then the blocks' 8 each
  wire signed [12:0] reduced_real = product_real[19:7];
  wire signed [12:0] reduced_imag = product_imag[19:7];

  reg        [4:0]  pattern;
  reg signed [13:0] pilot_sum;
  reg signed [13:0] pilot_difference;
  reg        [1:0]  pilot_bits;

  always @(posedge gated_clk) begin
    pilot_sum <= {reduced_real[12], reduced_real} + {reduced_imag[12], reduced_imag};
    pilot_difference <= {reduced_real[12], reduced_real} - {reduced_imag[12], reduced_imag};
    pilot_bits <= cfg_pilot[{pattern, 1'b0} +: 2];
    if (estimate_start) begin
      pattern <= 5'd0;
    end else if (valid_6 & estimating) begin
      pattern <= pattern + 5'd1;
    end
  end

  // group sums; the pilot signs pick and negate sum or difference
  wire               pattern_equal = (pilot_bits[0] == pilot_bits[1]);
  wire        [16:0] sum_wide = {{3{pilot_sum[13]}}, pilot_sum};
  wire        [16:0] difference_wide = {{3{pilot_difference[13]}}, pilot_difference};
  wire        [16:0] term_real = pattern_equal ? sum_wide : difference_wide;
  wire        [16:0] term_imag = pattern_equal ? difference_wide : sum_wide;
  wire               negate_real = pilot_bits[0];
  wire               negate_imag = ~pilot_bits[1];
  wire               sum_sign = pilot_sum[13];
  wire               difference_sign = pilot_difference[13];

  reg signed [16:0] block_real;
  reg signed [16:0] block_imag;
  reg        [18:0] noncoherent;
  reg        [18:0] coherent;

  wire [16:0] block_real_base = term_first ? 17'd0 : block_real;
  wire [16:0] block_imag_base = term_first ? 17'd0 : block_imag;
  wire        block_real_sign = block_real[16];
  wire        block_imag_sign = block_imag[16];

  wire term_clk;
  wire coherent_clk;

  clock_gate u_term_gate (
      .clk(gated_clk),
      .enable(estimate_start | term_valid),
      .test_enable(scan_en),
      .gated_clk(term_clk)
  );

  clock_gate u_coherent_gate (
      .clk(gated_clk),
      .enable(estimate_start | group_load),
      .test_enable(scan_en),
      .gated_clk(coherent_clk)
  );

  // The block sums also take a term at the start, which the next group's
  // first term discards.
  always @(posedge term_clk) begin
    block_real <= block_real_base + (term_real ^ {17{negate_real}}) + {16'd0, negate_real};
    block_imag <= block_imag_base + (term_imag ^ {17{negate_imag}}) + {16'd0, negate_imag};
    if (estimate_start) begin
      noncoherent <= 19'd0;
    end else begin
      noncoherent <= noncoherent + {5'd0, pilot_sum ^ {14{sum_sign}}} + {18'd0, sum_sign}
                   + {5'd0, pilot_difference ^ {14{difference_sign}}} + {18'd0, difference_sign};
    end
  end

  always @(posedge coherent_clk) begin
    if (estimate_start) begin
      coherent <= 19'd0;
    end else begin
      coherent <= coherent + {2'd0, block_real ^ {17{block_real_sign}}} + {18'd0, block_real_sign}
                + {2'd0, block_imag ^ {17{block_imag_sign}}} + {18'd0, block_imag_sign};
    end
  end

  // angle and magnitude of each group; a preamble quarter starts from
  // minus the previous quarter's angle and so gives the step between them
  reg  [15:0] angle_offset;
  wire [17:0] magnitude;
  wire [15:0] angle;

  cordic_vectoring u_cordic_vectoring (
      .clk(gated_clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .load(group_load),
      .x_in(block_real),
      .y_in(block_imag),
      .angle_in(angle_offset),
      .magnitude(magnitude),
      .angle(angle)
  );

  // The eight group magnitudes stay below 2^17 each (see the CORDIC).
  reg  [19:0] magnitude_sum;

  // preamble anchor 4 A = 4 a0 + 3 d1 + 2 d2 + d3 and slope G_0 / 8 = d1 + 2 d2 + d3
  reg         [17:0] anchor;
  reg  signed [17:0] preamble_slope;

  wire [17:0] angle_wide = {{2{angle[15]}}, angle};
  wire [17:0] anchor_single = (quarter_second | quarter_last) ? angle_wide : 18'd0;
  wire [17:0] anchor_double = (quarter_second | quarter_third) ? {angle_wide[16:0], 1'b0} : 18'd0;
  wire [17:0] slope_increment = {{2{angle[15]}}, angle};

  // The third quarter's step counts twice in the slope, so it is added again
  // one cycle later, while the CORDIC still holds it. The operand then comes
  // straight from a register and the decode stays off the carry chain.
  wire slope_again = preamble & (phase == 7'd62);

  wire angle_clk;
  wire preamble_clk;

  clock_gate u_angle_gate (
      .clk(gated_clk),
      .enable(estimate_start | group_angle),
      .test_enable(scan_en),
      .gated_clk(angle_clk)
  );

  clock_gate u_preamble_gate (
      .clk(gated_clk),
      .enable(quarter_angle | slope_again),
      .test_enable(scan_en),
      .gated_clk(preamble_clk)
  );

  // The angle gate also opens for the short blocks. The offset is 0 there
  // already, and the anchor has been read by then.
  always @(posedge angle_clk) begin
    if (estimate_start) begin
      magnitude_sum <= 20'd0;
    end else begin
      magnitude_sum <= magnitude_sum + {2'd0, magnitude};
    end
    if (estimate_start | ~quarter_angle | quarter_last) begin
      angle_offset <= 16'd0;
    end else begin
      angle_offset <= angle_offset - angle;
    end
    if (quarter_first) begin
      anchor <= {angle, 2'd0};
    end else begin
      anchor <= anchor + anchor_single + anchor_double;
    end
  end

  always @(posedge preamble_clk) begin
    if (quarter_first) begin
      preamble_slope <= 18'sd0;
    end else begin
      preamble_slope <= preamble_slope + slope_increment;
    end
  end

  // One restoring divider serves the slope, SNR and gain divisions, which
  // never overlap. Slope: |e| x 2^8 over T in 21 steps, while the weighted
  // quotient collects M x quotient (mod 2^25) bit by bit. M is 31, or 13 in
  // the last block, whose weighted quotient over 16 gives the data line's
  // correction 13 c_4 >>> 4, rounded up in magnitude when c_4 < 0.
  // Two passes only multiply by 31, bits rotating through: the data line's
  // correction and G_0. G_0 rotates in 21-bit two's complement, and the
  // weighted quotient starts from its sign bit instead of 0. Shifted up 21
  // times, that bit adds the 31 x 2^21 (mod 2^25) that the missing sign
  // extension would have given. The gain division runs beside the last pass,
  // which uses neither the subtractor nor the remainder.
  reg  [19:0] remainder;
  reg  [20:0] slope_quotient;
  reg         slope_negative;
  reg  [9:0]  slope_divisor;
  reg  [24:0] weighted_quotient;
  reg         slope_pass;
  reg  [4:0]  slope_steps;
  reg         frozen;
  reg         ratio_gain;
  reg  [4:0]  ratio_steps;
  reg         ratio_active;

  // SNR ratio, then gain mantissa and shift. The mantissa stays in the
  // quotient register until the next estimation.
  wire        snr_load = last_block & (phase == SNR_LOAD);
  wire        snr_save = last_block & (phase == SNR_SAVE);
  wire        gain_load = data_load;
  wire        slope_active = (slope_steps != 5'd0);

  wire [15:0] residual_magnitude = angle[15] ? -angle : angle;
  wire        data_round = slope_negative & (weighted_quotient[3:0] != 4'd0);
  wire [20:0] data_correction = weighted_quotient[24:4] + {20'd0, data_round};

  // 13490 x 2^14 is 105 x 2^21 plus bits 19, 18 and 15, shifted in at
  // steps 1, 2 and 5. The shift register holds s - 1 for the rounding stage,
  // so a freeze at step t = 21 - steps gives 14 - steps.
  wire        gain_bit = ratio_gain & ((ratio_steps == 5'd20) | (ratio_steps == 5'd19) | (ratio_steps == 5'd16));
  wire [19:0] gain_divisor = (magnitude_sum[19:7] == 13'd0) ? 20'd128 : magnitude_sum;
  wire [19:0] ratio_divisor = ratio_gain ? gain_divisor : {noncoherent, 1'b0};
  wire [19:0] divisor = ratio_active ? ratio_divisor : {10'd0, slope_divisor};
  wire        next_bit = ratio_active ? gain_bit : slope_quotient[20];
  wire [20:0] trial = {remainder, next_bit};
  wire [19:0] trial_difference = trial[19:0] - divisor;

  // The remainder stays below the divisor, so the trial fits exactly when it
  // is not below the divisor. The compare is split at bit 11 to keep the
  // upper bits, which a slope division leaves at 0, off its carry chain.
  wire        low_below = (trial[10:0] < divisor[10:0]);
  wire        high_above = (trial[20:11] > {1'b0, divisor[19:11]});
  wire        high_equal = (trial[20:11] == {1'b0, divisor[19:11]});
  wire        fits = high_above | (high_equal & ~low_below);
  wire [19:0] trial_remainder = fits ? trial_difference : trial[19:0];
  wire [3:0]  freeze_shift = 4'd14 - ratio_steps[3:0];

  wire        quotient_bit = slope_pass ? slope_quotient[20] : fits;
  wire        last_division = ~slope_pass & (block == 2'd3);
  wire [4:0]  multiplier = last_division ? 5'd13 : 5'd31;
  wire [24:0] weighted_doubled = {weighted_quotient[23:0], 1'b0};
  wire [24:0] weighted_sum = weighted_doubled + {20'd0, multiplier};

  wire divider_clk;

  clock_gate u_divider_gate (
      .clk(gated_clk),
      .enable(anchor_ready | residual_load | data_load | snr_load | slope_active | ratio_active),
      .test_enable(scan_en),
      .gated_clk(divider_clk)
  );

  always @(posedge divider_clk or negedge rst_n) begin
    if (!rst_n) begin
      slope_steps <= 5'd0;
      ratio_steps <= 5'd0;
      ratio_active <= 1'b0;
    end else begin
      if (anchor_ready | residual_load | data_load) begin
        slope_steps <= 5'd21;
      end else begin
        slope_steps <= slope_steps - {4'd0, slope_active};
      end
      if (snr_load) begin
        ratio_steps <= 5'd9;
      end else if (gain_load) begin
        ratio_steps <= 5'd21;
      end else begin
        ratio_steps <= ratio_steps - {4'd0, ratio_active};
      end
      ratio_active <= snr_load | gain_load | (ratio_steps > 5'd1);
    end
  end

  // Every register here steps in each open cycle that loads none of it, even
  // while its own division is idle. Each division loads what it reads, and
  // the phase line takes the quotients before the next division starts.
  always @(posedge divider_clk) begin
    slope_divisor <= block_start - 10'd12;
    if (residual_load) begin
      remainder <= {17'd0, residual_magnitude[15:13]};
    end else if (snr_load) begin
      remainder <= {1'b0, coherent};
    end else if (gain_load) begin
      remainder <= 20'd105;
    end else begin
      remainder <= trial_remainder;
    end
    if (anchor_ready) begin
      slope_quotient <= {preamble_slope, 3'd0};
      slope_negative <= 1'b0;
      slope_pass <= 1'b1;
      weighted_quotient <= {24'd0, preamble_slope[17]};
    end else if (residual_load) begin
      slope_quotient <= {residual_magnitude[12:0], 8'd0};
      slope_negative <= angle[15];
      slope_pass <= 1'b0;
      weighted_quotient <= 25'd0;
    end else if (data_load) begin
      slope_quotient <= data_correction;
      slope_pass <= 1'b1;
      weighted_quotient <= 25'd0;
    end else begin
      slope_quotient <= {slope_quotient[19:0], quotient_bit};
      weighted_quotient <= quotient_bit ? weighted_sum : weighted_doubled;
    end
    if (snr_load) begin
      quotient <= 9'd0;
      ratio_gain <= 1'b0;
    end else if (gain_load) begin
      quotient <= 9'd0;
      frozen <= 1'b0;
      shift <= 4'd13;
      ratio_gain <= 1'b1;
    end else if (!ratio_gain) begin
      quotient <= {quotient[7:0], fits};
    end else if (!frozen) begin
      quotient <= {quotient[7:0], fits};
      if (quotient[6]) begin
        frozen <= 1'b1;
        shift <= freeze_shift;
      end
    end
  end

  // Phase line updates (F + 2 D, C - 31 D): with G_0 and the corrections c_1
  // to c_3 at the starts of blocks 1 to 4, and with the data line's
  // correction at the end. Every quotient stays below 2^19, so the sign
  // extension for G_0 leaves the others unchanged.
  wire [24:0] doubled_quotient = {{3{slope_quotient[20]}}, slope_quotient, 1'b0};
  wire [24:0] linear_sum = linear + (doubled_quotient ^ {25{slope_negative}}) + {24'd0, slope_negative};
  wire [24:0] constant_sum = constant + (weighted_quotient ^ {25{~slope_negative}}) + {24'd0, ~slope_negative};

  wire linear_clk;
  wire constant_clk;

  clock_gate u_linear_gate (
      .clk(gated_clk),
      .enable(estimate_start | block_begin | data_ready),
      .test_enable(scan_en),
      .gated_clk(linear_clk)
  );

  clock_gate u_constant_gate (
      .clk(gated_clk),
      .enable(estimate_start | anchor_ready | block_begin | data_ready),
      .test_enable(scan_en),
      .gated_clk(constant_clk)
  );

  always @(posedge linear_clk) begin
    if (estimate_start) begin
      linear <= {detect_freq, 9'd0} - rate_wide;
    end else begin
      linear <= linear_sum;
    end
  end

  always @(posedge constant_clk) begin
    if (estimate_start) begin
      constant <= 25'd0;
    end else if (anchor_ready) begin
      constant <= {anchor[17:2], 9'd0};
    end else begin
      constant <= constant_sum;
    end
  end

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      snr_estimate <= 8'd0;
    end else if (snr_save) begin
      if (noncoherent == 19'd0) begin
        snr_estimate <= 8'd0;
      end else if (quotient[8]) begin
        snr_estimate <= 8'd255;
      end else begin
        snr_estimate <= quotient[7:0];
      end
    end
  end

endmodule

`default_nettype wire
