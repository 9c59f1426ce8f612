`default_nettype none

// Channel estimator and symbol derotator of the burst loop.
// On estimate_start it reads both 32-symbol pilot blocks through the symbol
// pipeline, correlates them with the pilot pattern, turns each block sum into
// phase and magnitude with a CORDIC and derives phase slope, gain and SNR
// estimate with two serial dividers. estimate_done follows 108 cycles after
// the start. Afterwards each requested symbol leaves derotated and
// gain-normalized on the symbol port 11 cycles later, in any request order.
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

  // estimation schedule, cycles after estimate_start
  localparam [6:0] PRE_FIRST = 7'd8;
  localparam [6:0] POST_FIRST = 7'd40;
  localparam [6:0] POST_LAST = 7'd71;
  localparam [6:0] PRE_SAVE = 7'd53;
  localparam [6:0] POST_DONE = 7'd72;
  localparam [6:0] SNR_LOAD = 7'd73;
  localparam [6:0] SNR_LAST = 7'd82;
  localparam [6:0] SNR_SAVE = 7'd83;
  localparam [6:0] GAIN_LOAD = 7'd85;
  localparam [6:0] SLOPE_LAST = 7'd103;
  localparam [6:0] GAIN_LAST = 7'd106;
  localparam [6:0] FINISH = 7'd107;
  localparam [6:0] DONE = 7'd108;

  reg  [6:0]  count;
  wire        estimating = (count != 7'd0);

  reg  [2:0]  pad_valid;
  reg  [9:0]  pad_number_0;
  reg  [9:0]  pad_number_1;
  reg  [9:0]  pad_number_2;
  reg         request_valid;
  reg  [9:0]  request_number;
  reg  [9:0]  number_1;
  reg  [9:0]  number_2;
  reg         valid_2;
  reg         valid_3;
  reg         valid_4;
  reg         valid_5;
  reg         valid_6;

  wire unit_enable = estimate_start | estimating | symbol_request | (|pad_valid) | request_valid
                   | estimator_read | valid_2 | valid_3 | valid_4 | valid_5 | valid_6
                   | apriori_request | symbol_valid;

  wire gated_clk;

  clock_gate u_clock_gate (
      .clk(clk),
      .enable(unit_enable),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
  );

  // parameters of the burst
  reg         [5:0]  offset;
  reg  signed [15:0] rate;
  reg         [9:0]  distance;
  reg         [24:0] linear;
  reg         [24:0] constant;
  reg         [3:0]  shift;
  reg         [8:0]  quotient;

  wire [9:0] postamble = cfg_modulation ? {1'b0, cfg_block_length[9:1]} + 10'd35 : cfg_block_length + 10'd38;
  wire [24:0] rate_wide = {{9{detect_rate[15]}}, detect_rate};

  // schedule counter
  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 7'd0;
      estimate_done <= 1'b0;
    end else begin
      estimate_done <= (count == FINISH);
      if (estimate_start) begin
        count <= 7'd1;
      end else if (count == DONE) begin
        count <= 7'd0;
      end else if (estimating) begin
        count <= count + 7'd1;
      end
    end
  end

  // request delay up to the fixed latency, pilot requests join at its last stage
  wire pilot_request = estimate_start | ((count != 7'd0) & (count < 7'd64));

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
    end else begin
      pad_valid <= {pad_valid[1:0], symbol_request};
      request_valid <= pilot_request | pad_valid[2];
      estimator_read <= request_valid;
      valid_2 <= estimator_read;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
      valid_6 <= valid_5;
    end
  end

  always @(posedge gated_clk) begin
    pad_number_0 <= symbol_index;
    pad_number_1 <= pad_number_0;
    pad_number_2 <= pad_number_1;
    if (estimate_start) begin
      request_number <= 10'd0;
    end else if (count == 7'd32) begin
      request_number <= distance;
    end else if (pilot_request) begin
      request_number <= request_number + 10'd1;
    end else begin
      request_number <= pad_number_2;
    end
    estimator_address <= {4'd0, offset} + request_number;
    number_1 <= request_number;
    number_2 <= number_1;
  end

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

  // a priori read tag for the demapper
  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      apriori_request <= 1'b0;
    end else begin
      apriori_request <= valid_3 & ~estimating;
    end
  end

  always @(posedge gated_clk) begin
    apriori_address <= delayed_number - 10'd32;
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
    if (sample_valid) begin
      sample_real <= sample_data[11:0];
      sample_imag <= sample_data[23:12];
    end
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

  // pilot correlation terms
  wire signed [12:0] reduced_real = product_real[19:7];
  wire signed [12:0] reduced_imag = product_imag[19:7];
  wire        [4:0]  pilot_position = count[4:0] + 5'd25;
  wire        [1:0]  pilot_symbol = cfg_pilot[{pilot_position, 1'b0} +: 2];

  reg signed [13:0] pilot_sum;
  reg signed [13:0] pilot_difference;
  reg        [1:0]  pilot_bits;

  always @(posedge gated_clk) begin
    pilot_sum <= {reduced_real[12], reduced_real} + {reduced_imag[12], reduced_imag};
    pilot_difference <= {reduced_real[12], reduced_real} - {reduced_imag[12], reduced_imag};
    pilot_bits <= pilot_symbol;
  end

  // block sums, the pilot signs pick and negate sum or difference
  wire               pattern_equal = (pilot_bits[0] == pilot_bits[1]);
  wire signed [18:0] sum_wide = {{5{pilot_sum[13]}}, pilot_sum};
  wire signed [18:0] difference_wide = {{5{pilot_difference[13]}}, pilot_difference};
  wire signed [18:0] term_real = pattern_equal ? sum_wide : difference_wide;
  wire signed [18:0] term_imag = pattern_equal ? difference_wide : sum_wide;
  wire        [13:0] sum_magnitude = pilot_sum[13] ? -pilot_sum : pilot_sum;
  wire        [13:0] difference_magnitude = pilot_difference[13] ? -pilot_difference : pilot_difference;

  reg signed [18:0] block_real;
  reg signed [18:0] block_imag;
  reg        [18:0] noncoherent;
  reg        [18:0] coherent;

  wire               accumulating = (count >= PRE_FIRST) & (count <= POST_LAST);
  wire               block_start = (count == PRE_FIRST) | (count == POST_FIRST);
  wire signed [18:0] block_real_base = block_start ? 19'sd0 : block_real;
  wire signed [18:0] block_imag_base = block_start ? 19'sd0 : block_imag;
  wire        [18:0] noncoherent_base = (count == PRE_FIRST) ? 19'd0 : noncoherent;
  wire        [18:0] block_real_magnitude = block_real[18] ? -block_real : block_real;
  wire        [18:0] block_imag_magnitude = block_imag[18] ? -block_imag : block_imag;
  wire        [18:0] coherent_base = (count == POST_FIRST) ? 19'd0 : coherent;

  always @(posedge gated_clk) begin
    if (accumulating) begin
      block_real <= pilot_bits[0] ? block_real_base - term_real : block_real_base + term_real;
      block_imag <= pilot_bits[1] ? block_imag_base + term_imag : block_imag_base - term_imag;
      noncoherent <= noncoherent_base + {5'd0, sum_magnitude} + {5'd0, difference_magnitude};
    end
    if ((count == POST_FIRST) | (count == POST_DONE)) begin
      coherent <= coherent_base + block_real_magnitude + block_imag_magnitude;
    end
  end

  // phase and magnitude of each block
  wire [19:0] magnitude;
  wire [15:0] angle;

  cordic_vectoring u_cordic_vectoring (
      .clk(gated_clk),
      .rst_n(rst_n),
      .load((count == POST_FIRST) | (count == POST_DONE)),
      .x_in(block_real),
      .y_in(block_imag),
      .magnitude(magnitude),
      .angle(angle)
  );

  // the pre block's magnitude becomes the gain divisor once both are known
  reg  [15:0] angle_pre;
  reg  [19:0] magnitude_pre;

  wire [19:0] magnitude_sum = magnitude_pre + magnitude;

  always @(posedge gated_clk) begin
    if (count == PRE_SAVE) begin
      angle_pre <= angle;
      magnitude_pre <= magnitude;
    end else if (count == GAIN_LOAD) begin
      magnitude_pre <= (magnitude_sum < 20'd128) ? 20'd128 : magnitude_sum;
    end
  end

  // divider for the SNR ratio, then for the gain mantissa and shift.
  // The mantissa stays in the quotient register until the next estimation.
  reg  [19:0] remainder;
  reg         frozen;

  wire [19:0] divisor = (count > GAIN_LOAD) ? magnitude_pre : {noncoherent, 1'b0};
  wire        gain_bit = (count == 7'd87) | (count == 7'd88) | (count == 7'd91);
  wire [20:0] trial = {remainder, gain_bit};
  wire [20:0] trial_difference = trial - {1'b0, divisor};
  wire        fits = ~trial_difference[20];
  wire [19:0] trial_remainder = fits ? trial_difference[19:0] : trial[19:0];
  wire        snr_step = (count > SNR_LOAD) & (count <= SNR_LAST);
  wire        gain_step = (count > GAIN_LOAD) & (count <= GAIN_LAST);
  wire [3:0]  freeze_shift = count[3:0] - 4'd13;

  always @(posedge gated_clk) begin
    if (count == SNR_LOAD) begin
      remainder <= {1'b0, coherent};
      quotient <= 9'd0;
    end else if (count == GAIN_LOAD) begin
      remainder <= 20'd105;
      quotient <= 9'd0;
      frozen <= 1'b0;
      shift <= 4'd13;
    end else if (snr_step) begin
      remainder <= trial_remainder;
      quotient <= {quotient[7:0], fits};
    end else if (gain_step) begin
      remainder <= trial_remainder;
      if (!frozen) begin
        quotient <= {quotient[7:0], fits};
        if (quotient[6]) begin
          frozen <= 1'b1;
          shift <= freeze_shift;
        end
      end
    end
  end

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      snr_estimate <= 8'd0;
    end else if (count == SNR_SAVE) begin
      if (noncoherent == 19'd0) begin
        snr_estimate <= 8'd0;
      end else if (quotient[8]) begin
        snr_estimate <= 8'd255;
      end else begin
        snr_estimate <= quotient[7:0];
      end
    end
  end

  // divider for the phase slope between the block centres
  reg  [9:0]  slope_remainder;
  reg  [17:0] slope_quotient;
  reg         slope_negative;

  wire [15:0] angle_difference = angle - angle_pre;
  wire [15:0] angle_magnitude = angle_difference[15] ? -angle_difference : angle_difference;
  wire [10:0] slope_trial = {slope_remainder, slope_quotient[17]};
  wire [10:0] slope_difference = slope_trial - {1'b0, distance};
  wire        slope_fits = ~slope_difference[10];
  wire        slope_step = (count > GAIN_LOAD) & (count <= SLOPE_LAST);

  always @(posedge gated_clk) begin
    if (count == GAIN_LOAD) begin
      slope_remainder <= {4'd0, angle_magnitude[15:10]};
      slope_quotient <= {angle_magnitude[9:0], 8'd0};
      slope_negative <= angle_difference[15];
    end else if (slope_step) begin
      slope_remainder <= slope_fits ? slope_difference[9:0] : slope_trial[9:0];
      slope_quotient <= {slope_quotient[16:0], slope_fits};
    end
  end

  // burst parameters, pilot values at the start and decoding values at the end
  wire [24:0] slope = slope_negative ? -{7'd0, slope_quotient} : {7'd0, slope_quotient};

  always @(posedge gated_clk) begin
    if (estimate_start) begin
      offset <= detect_offset;
      rate <= detect_rate;
      distance <= postamble;
      linear <= {detect_freq, 9'd0} - rate_wide;
      constant <= 25'd0;
    end else if (count == FINISH) begin
      linear <= linear + {slope[23:0], 1'b0};
      constant <= {angle_pre, 9'd0} - {slope[19:0], 5'd0} + slope;
    end
  end

endmodule

`default_nettype wire
