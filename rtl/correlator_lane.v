`default_nettype none

// One correlator lane tests one frequency and Doppler-rate hypothesis against
// the 32-symbol pilot, one sample a cycle, at every timing offset in turn. An
// NCO gives each symbol's phase, which together with the pilot's quadrant
// selects a derotation vector from a 64-step table. The derotated samples are
// summed coherently over 8 symbols, and the four segment magnitudes of an
// offset are added into its metric.

module correlator_lane (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        symbol_valid,
    input  wire [4:0]  symbol_index,
    input  wire [1:0]  pilot_symbol,
    input  wire [15:0] hypothesis_freq,
    input  wire [15:0] hypothesis_rate,
    input  wire [23:0] sample_data,
    output reg         metric_valid,
    output reg  [21:0] metric
);

    // derotation table, round(31 * cos((k + 0.5) * pi / 32))
    function [4:0] table_value;
        input [3:0] k;
        begin
            case (k)
                4'd0:    table_value = 5'd31;
                4'd1:    table_value = 5'd31;
                4'd2:    table_value = 5'd30;
                4'd3:    table_value = 5'd29;
                4'd4:    table_value = 5'd28;
                4'd5:    table_value = 5'd27;
                4'd6:    table_value = 5'd25;
                4'd7:    table_value = 5'd23;
                4'd8:    table_value = 5'd21;
                4'd9:    table_value = 5'd18;
                4'd10:   table_value = 5'd16;
                4'd11:   table_value = 5'd13;
                4'd12:   table_value = 5'd10;
                4'd13:   table_value = 5'd8;
                4'd14:   table_value = 5'd5;
                default: table_value = 5'd2;
            endcase
        end
    endfunction

    reg         nco_valid;
    reg  [23:0] phase;
    reg  [23:0] phase_step;
    reg  [15:0] rate;
    reg  [2:0]  rotation;
    reg  [4:0]  nco_index;

    reg         table_valid;
    reg  [3:0]  table_flags;
    reg  [1:0]  table_quadrant;
    reg  [4:0]  cosine;
    reg  [4:0]  sine;

    reg         term_valid;
    reg  [3:0]  term_flags;
    reg  [1:0]  term_quadrant;
    reg  signed [17:0] term_u;
    reg  signed [17:0] term_v;

    reg         segment_done;
    reg  [1:0]  sum_segment;
    reg  signed [20:0] sum_re;
    reg  signed [20:0] sum_im;

    reg         absolute_valid;
    reg  [1:0]  absolute_segment;
    reg  [19:0] absolute_re;
    reg  [19:0] absolute_im;

    reg         magnitude_valid;
    reg  [1:0]  magnitude_segment;
    reg  [19:0] segment_magnitude;

    wire        lane_clk;
    wire        lane_enable;

    // lane clock gate
    assign lane_enable = symbol_valid
                       | nco_valid
                       | table_valid
                       | term_valid
                       | segment_done
                       | absolute_valid
                       | magnitude_valid
                       | metric_valid;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (lane_enable),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    // pipeline tags
    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            nco_valid <= 1'b0;
            table_valid <= 1'b0;
            term_valid <= 1'b0;
            segment_done <= 1'b0;
            absolute_valid <= 1'b0;
            magnitude_valid <= 1'b0;
            metric_valid <= 1'b0;
        end else begin
            nco_valid <= symbol_valid;
            table_valid <= nco_valid;
            term_valid <= table_valid;
            segment_done <= term_valid & term_flags[1];
            absolute_valid <= segment_done;
            magnitude_valid <= absolute_valid;
            metric_valid <= magnitude_valid & (magnitude_segment == 2'd3);
        end
    end

    // NCO: phase(m) = f * 256 * m + r * m * (m - 1) / 2, in 2^-24 cycle
    wire symbol_first = (symbol_index == 5'd0);

    always @(posedge lane_clk) begin
        if (symbol_first) begin
            phase <= 24'd0;
            phase_step <= {hypothesis_freq, 8'd0};
            rate <= hypothesis_rate;
        end else begin
            phase <= phase + phase_step;
            phase_step <= phase_step + {{8{rate[15]}}, rate};
        end
        rotation <= {pilot_symbol, symbol_index[0]};
        nco_index <= symbol_index;
    end

    // Table lookup. The pilot quadrant and the pi/4 step of odd symbols are
    // added to the phase in eighths of a cycle.
    wire [5:0] angle = phase[23:18] + {rotation, 3'd0};

    always @(posedge lane_clk) begin
        cosine <= table_value(angle[3:0]);
        sine <= table_value(~angle[3:0]);
        table_quadrant <= angle[5:4];
        table_flags <= {nco_index[4:3], nco_index[2:0] == 3'd7, nco_index[2:0] == 3'd0};
    end

    // derotation by the table vector, (u, v) = (i + jq)(cos - j sin)
    wire signed [11:0] sample_i = sample_data[11:0];
    wire signed [11:0] sample_q = sample_data[23:12];
    wire signed [5:0]  cosine_signed = {1'b0, cosine};
    wire signed [5:0]  sine_signed = {1'b0, sine};

    always @(posedge lane_clk) begin
        term_u <= sample_i * cosine_signed + sample_q * sine_signed;
        term_v <= sample_q * cosine_signed - sample_i * sine_signed;
        term_quadrant <= table_quadrant;
        term_flags <= table_flags;
    end

    // Coherent segment sums. The quadrant turns (u, v) by quarter cycles,
    // which is a swap and a negation folded into the adders.
    wire               negate_re = term_quadrant[1];
    wire               negate_im = term_quadrant[1] ^ term_quadrant[0];
    wire signed [17:0] term_re = term_quadrant[0] ? term_v : term_u;
    wire signed [17:0] term_im = term_quadrant[0] ? term_u : term_v;
    wire signed [20:0] addend_re = {{3{term_re[17]}}, term_re} ^ {21{negate_re}};
    wire signed [20:0] addend_im = {{3{term_im[17]}}, term_im} ^ {21{negate_im}};
    wire signed [20:0] base_re = term_flags[0] ? 21'sd0 : sum_re;
    wire signed [20:0] base_im = term_flags[0] ? 21'sd0 : sum_im;

    always @(posedge lane_clk) begin
        sum_re <= base_re + addend_re + {20'd0, negate_re};
        sum_im <= base_im + addend_im + {20'd0, negate_im};
        sum_segment <= term_flags[3:2];
    end

    // segment magnitude, max + min / 2
    wire [19:0] negated_re = -sum_re[19:0];
    wire [19:0] negated_im = -sum_im[19:0];

    // The segment registers below load once a segment, so each stage has a
    // gate of its own below the lane's.
    wire absolute_clk;
    wire magnitude_clk;
    wire metric_clk;

    clock_gate u_absolute_gate (
        .clk         (lane_clk),
        .enable      (segment_done),
        .test_enable (scan_en),
        .gated_clk   (absolute_clk)
    );

    clock_gate u_magnitude_gate (
        .clk         (lane_clk),
        .enable      (absolute_valid),
        .test_enable (scan_en),
        .gated_clk   (magnitude_clk)
    );

    clock_gate u_metric_gate (
        .clk         (lane_clk),
        .enable      (magnitude_valid),
        .test_enable (scan_en),
        .gated_clk   (metric_clk)
    );

    always @(posedge absolute_clk) begin
        absolute_re <= sum_re[20] ? negated_re : sum_re[19:0];
        absolute_im <= sum_im[20] ? negated_im : sum_im[19:0];
        absolute_segment <= sum_segment;
    end

    // both orders are added beside the comparison, to keep it off the adder
    wire        re_larger = (absolute_re >= absolute_im);
    wire [19:0] re_major = absolute_re + (absolute_im >> 1);
    wire [19:0] im_major = absolute_im + (absolute_re >> 1);

    always @(posedge magnitude_clk) begin
        segment_magnitude <= re_larger ? re_major : im_major;
        magnitude_segment <= absolute_segment;
    end

    // non-coherent sum over the four segments
    wire [21:0] metric_base = (magnitude_segment == 2'd0) ? 22'd0 : metric;

    always @(posedge metric_clk) begin
        metric <= metric_base + {2'd0, segment_magnitude};
    end

endmodule

`default_nettype wire
