`default_nettype none

// Max-log soft demapper for pi/4-QPSK (derotated, so plain QPSK) and 16-APSK.
// For 16-APSK the symbol's four a priori bytes come from the feedback bank.
// The front forms, for each ring shape, the correlation terms of both axes
// with their priors; the metric unit then takes each extrinsic LLR as a
// difference of two maxima over the shapes. 16-APSK symbols come at most
// every other cycle, so the metric unit serves bits 0 and 2 in one cycle and,
// with the axes and the 15 and 75 degree shapes swapped, bits 1 and 3 in the
// next. Results leave five cycles after the symbol, saturated to +-31.
module soft_demapper (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        cfg_modulation,
    input  wire [7:0]  cfg_ring_ratio,
    input  wire        apriori_enable,
    input  wire        apriori_request,
    input  wire [9:0]  apriori_address,
    input  wire        symbol_valid,
    input  wire [8:0]  symbol_real,
    input  wire [8:0]  symbol_imag,
    output reg         feedback_read,
    output reg  [9:0]  feedback_address,
    input  wire [31:0] feedback_read_data,
    output reg         llr_valid,
    output reg  [23:0] llr_bits
);

  // 1024 cos 45, cos 15 and sin 15 degrees
  localparam signed [11:0] COS45 = 12'sd724;
  localparam signed [11:0] COS15 = 12'sd989;
  localparam signed [11:0] SIN15 = 12'sd265;

  reg       read_wait;
  reg       read_arrive;
  reg       apriori_valid;
  reg [3:0] valid;

  wire unit_enable = apriori_request | feedback_read | read_wait | read_arrive | symbol_valid | (|valid) | llr_valid;

  wire gated_clk;

  clock_gate u_clock_gate (
      .clk(clk),
      .enable(unit_enable),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
  );

  // a priori read, two cycles of memory latency
  reg [31:0] apriori_word;

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      feedback_read <= 1'b0;
      read_wait <= 1'b0;
      read_arrive <= 1'b0;
      apriori_valid <= 1'b0;
    end else begin
      feedback_read <= apriori_request & cfg_modulation & apriori_enable;
      read_wait <= feedback_read;
      read_arrive <= read_wait;
      apriori_valid <= read_arrive;
    end
  end

  always @(posedge gated_clk) begin
    feedback_address <= apriori_address;
  end

  wire apriori_clk;

  clock_gate u_apriori_gate (
      .clk(gated_clk),
      .enable(read_arrive),
      .test_enable(scan_en),
      .gated_clk(apriori_clk)
  );

  always @(posedge apriori_clk) begin
    apriori_word <= feedback_read_data;
  end

  // valid pipeline; the metric unit takes a symbol in two passes
  wire second_pass = valid[2];

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 4'd0;
      llr_valid <= 1'b0;
    end else begin
      valid <= {valid[2:0], symbol_valid};
      llr_valid <= valid[3];
    end
  end

  // outer ring energy against the inner ring, 8 - ratio^2 / 128
  /* verilator lint_off UNUSEDSIGNAL */
  wire        [15:0] ratio_squared = cfg_ring_ratio * cfg_ring_ratio;
  /* verilator lint_on UNUSEDSIGNAL */
  reg  signed [9:0]  outer_energy;

  always @(posedge gated_clk) begin
    outer_energy <= 10'sd8 - {1'b0, ratio_squared[15:7]};
  end

  // ring scaling, inner shape and QPSK
  wire signed [8:0]  real_in = symbol_real;
  wire signed [8:0]  imag_in = symbol_imag;
  wire signed [8:0]  ratio = {1'b0, cfg_ring_ratio};
  wire signed [16:0] scaled_real_next = ratio * real_in;
  wire signed [16:0] scaled_imag_next = ratio * imag_in;

  // the low bits of the rounded and the shifted products are dropped
  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [9:0]  qpsk_real_sum = {real_in[8], real_in} + 10'sd2;
  wire signed [9:0]  qpsk_imag_sum = {imag_in[8], imag_in} + 10'sd2;
  wire signed [19:0] inner_real_product = COS45 * real_in;
  wire signed [19:0] inner_imag_product = COS45 * imag_in;
  /* verilator lint_on UNUSEDSIGNAL */

  reg signed [16:0] scaled_real;
  reg signed [16:0] scaled_imag;
  reg signed [7:0]  inner_real;
  reg signed [7:0]  inner_imag;
  reg        [11:0] qpsk_1;
  reg        [11:0] qpsk_2;
  reg        [11:0] qpsk_3;
  reg        [11:0] qpsk_4;

  // The ring scaling loads only for 16-APSK symbols, so in QPSK slots its
  // clock stays off too.
  wire scale_clk;

  clock_gate u_scale_gate (
      .clk(gated_clk),
      .enable(symbol_valid & cfg_modulation),
      .test_enable(scan_en),
      .gated_clk(scale_clk)
  );

  always @(posedge scale_clk) begin
    scaled_real <= scaled_real_next;
    scaled_imag <= scaled_imag_next;
    inner_real <= inner_real_product[18:11];
    inner_imag <= inner_imag_product[18:11];
  end

  always @(posedge gated_clk) begin
    qpsk_1 <= {limit_qpsk(qpsk_imag_sum[9:2]), limit_qpsk(qpsk_real_sum[9:2])};
    qpsk_2 <= qpsk_1;
    qpsk_3 <= qpsk_2;
    qpsk_4 <= qpsk_3;
  end

  // axis terms of the outer 45, 15 and 75 degree shapes
  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [28:0] outer45_real = COS45 * scaled_real;
  wire signed [28:0] outer15_real = COS15 * scaled_real;
  wire signed [28:0] outer75_real = SIN15 * scaled_real;
  wire signed [28:0] outer45_imag = COS45 * scaled_imag;
  wire signed [28:0] outer15_imag = SIN15 * scaled_imag;
  wire signed [28:0] outer75_imag = COS15 * scaled_imag;
  /* verilator lint_on UNUSEDSIGNAL */

  wire        [43:0] alpha_next = {{3{inner_real[7]}}, inner_real, outer75_real[26:16], outer15_real[26:16], outer45_real[26:16]};
  wire        [43:0] beta_next = {{3{inner_imag[7]}}, inner_imag, outer75_imag[26:16], outer15_imag[26:16], outer45_imag[26:16]};

  // own priors, magnitudes, and the prior terms of the shape bits
  wire signed [7:0]  prior_0 = apriori_valid ? apriori_word[7:0] : 8'sd0;
  wire signed [7:0]  prior_1 = apriori_valid ? apriori_word[15:8] : 8'sd0;
  wire signed [7:0]  prior_2 = apriori_valid ? apriori_word[23:16] : 8'sd0;
  wire signed [7:0]  prior_3 = apriori_valid ? apriori_word[31:24] : 8'sd0;
  wire signed [10:0] prior_2_wide = {{3{prior_2[7]}}, prior_2};
  wire signed [10:0] prior_3_wide = {{3{prior_3[7]}}, prior_3};
  wire signed [10:0] outer_wide = {outer_energy[9], outer_energy};
  wire signed [10:0] shape_prior_0 = outer_wide + prior_2_wide + prior_3_wide;
  wire signed [10:0] shape_prior_1 = outer_wide - prior_2_wide + prior_3_wide;
  wire signed [10:0] shape_prior_2 = outer_wide + prior_2_wide - prior_3_wide;
  wire signed [10:0] shape_prior_3 = -prior_2_wide - prior_3_wide;

  reg        [43:0] real_magnitude_next;
  reg        [43:0] imag_magnitude_next;
  reg signed [11:0] alpha_term;
  reg signed [11:0] beta_term;
  reg signed [11:0] real_axis;
  reg signed [11:0] imag_axis;
  reg        [10:0] real_magnitude_term;
  reg        [10:0] imag_magnitude_term;
  integer           shape;

  always @(*) begin
    for (shape = 0; shape < 4; shape = shape + 1) begin
      alpha_term = {alpha_next[11 * shape + 10], alpha_next[11 * shape +: 11]};
      beta_term = {beta_next[11 * shape + 10], beta_next[11 * shape +: 11]};
      real_axis = alpha_term + {{4{prior_0[7]}}, prior_0};
      imag_axis = beta_term + {{4{prior_1[7]}}, prior_1};
      real_magnitude_term = real_axis[11] ? -real_axis[10:0] : real_axis[10:0];
      imag_magnitude_term = imag_axis[11] ? -imag_axis[10:0] : imag_axis[10:0];
      real_magnitude_next[11 * shape +: 11] = real_magnitude_term;
      imag_magnitude_next[11 * shape +: 11] = imag_magnitude_term;
    end
  end

  reg [43:0] alpha;
  reg [43:0] beta;
  reg [43:0] real_magnitude;
  reg [43:0] imag_magnitude;
  reg [43:0] shape_prior;
  reg [7:0]  prior_low;
  reg [7:0]  prior_high;

  // The ring terms load only for 16-APSK symbols, so in QPSK slots their
  // clock stays off.
  wire apsk_clk;

  clock_gate u_apsk_gate (
      .clk(gated_clk),
      .enable(valid[0] & cfg_modulation),
      .test_enable(scan_en),
      .gated_clk(apsk_clk)
  );

  always @(posedge apsk_clk) begin
    alpha <= alpha_next;
    beta <= beta_next;
    real_magnitude <= real_magnitude_next;
    imag_magnitude <= imag_magnitude_next;
    shape_prior <= {shape_prior_3, shape_prior_2, shape_prior_1, shape_prior_0};
    prior_low <= prior_2;
    prior_high <= prior_3;
  end

  // metric unit: first pass bits 0 and 2, second pass bits 1 and 3
  wire [43:0] axis_term = second_pass ? beta : alpha;
  wire [43:0] other_magnitude = second_pass ? real_magnitude : imag_magnitude;
  wire [7:0]  shape_bit_prior = second_pass ? prior_low : prior_high;

  reg        [51:0] value_zero;
  reg        [51:0] value_one;
  reg        [51:0] shape_value;
  reg        [51:0] shape_sum;
  reg signed [12:0] axis_value;
  reg signed [12:0] view_value;
  reg signed [12:0] shape_energy;
  reg signed [12:0] shape_total;
  reg signed [12:0] prior_value;

  always @(*) begin
    prior_value = {{5{shape_bit_prior[7]}}, shape_bit_prior};
    for (shape = 0; shape < 4; shape = shape + 1) begin
      axis_value = {{2{axis_term[11 * shape + 10]}}, axis_term[11 * shape +: 11]};
      view_value = {2'b00, other_magnitude[11 * shape +: 11]} + {{2{shape_prior[11 * shape + 10]}}, shape_prior[11 * shape +: 11]};
      value_zero[13 * shape +: 13] = view_value + axis_value;
      value_one[13 * shape +: 13] = view_value - axis_value;
      shape_energy = (shape == 3) ? 13'sd0 : {{3{outer_energy[9]}}, outer_energy};
      shape_total = {2'b00, real_magnitude[11 * shape +: 11]} + {2'b00, imag_magnitude[11 * shape +: 11]} + shape_energy;
      shape_sum[13 * shape +: 13] = shape_total;
    end
  end

  // swapping the 15 and 75 degree shapes turns the b2 pairing into the b3 one
  wire [51:0] shape_sum_view = second_pass ? {shape_sum[51:39], shape_sum[25:13], shape_sum[38:26], shape_sum[12:0]} : shape_sum;

  always @(*) begin
    for (shape = 0; shape < 4; shape = shape + 1) begin
      shape_total = shape_sum_view[13 * shape +: 13];
      shape_value[13 * shape +: 13] = (shape < 2) ? shape_total + prior_value : shape_total - prior_value;
    end
  end

  reg [12:0] axis_zero;
  reg [12:0] axis_one;
  reg [12:0] shape_zero;
  reg [12:0] shape_one;

  always @(posedge gated_clk) begin
    axis_zero <= maximum4(value_zero);
    axis_one <= maximum4(value_one);
    shape_zero <= maximum2(shape_value[12:0], shape_value[38:26]);
    shape_one <= maximum2(shape_value[25:13], shape_value[51:39]);
  end

  // LLRs in quarter nats
  wire [5:0] axis_llr = limit_apsk(axis_zero, axis_one);
  wire [5:0] shape_llr = limit_apsk(shape_zero, shape_one);
  reg  [11:0] first_pass;

  always @(posedge gated_clk) begin
    first_pass <= {shape_llr, axis_llr};
    if (cfg_modulation) begin
      llr_bits <= {shape_llr, first_pass[11:6], axis_llr, first_pass[5:0]};
    end else begin
      llr_bits <= {12'd0, qpsk_4};
    end
  end

  function [5:0] limit_qpsk;
    input signed [7:0] value;
    begin
      if (value > 8'sd31) begin
        limit_qpsk = 6'd31;
      end else if (value < -8'sd31) begin
        limit_qpsk = 6'd33;
      end else begin
        limit_qpsk = value[5:0];
      end
    end
  endfunction

  function [12:0] maximum2;
    input signed [12:0] first;
    input signed [12:0] second;
    begin
      maximum2 = (second > first) ? second : first;
    end
  endfunction

  function [12:0] maximum4;
    input [51:0] values;
    begin
      maximum4 = maximum2(maximum2(values[12:0], values[25:13]), maximum2(values[38:26], values[51:39]));
    end
  endfunction

  // round half up from eighth nats, then saturate
  function [5:0] limit_apsk;
    input signed [12:0] zero;
    input signed [12:0] one;
    reg signed [13:0] difference;
    reg signed [13:0] rounding;
    reg signed [13:0] rounded;
    begin
      difference = {zero[12], zero} - {one[12], one};
      rounding = {13'd0, difference[0]};
      rounded = (difference >>> 1) + rounding;
      if (rounded > 14'sd31) begin
        limit_apsk = 6'd31;
      end else if (rounded < -14'sd31) begin
        limit_apsk = 6'd33;
      end else begin
        limit_apsk = rounded[5:0];
      end
    end
  endfunction

endmodule

`default_nettype wire
