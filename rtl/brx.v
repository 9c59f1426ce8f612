`default_nettype none

// Uplink burst receiver. Slots from the channelizer are captured into two
// ping-pong banks; the detect-decode loop takes one captured slot at a time
// through detection, estimation and turbo decoding, and the output unit
// sends its decisions and a status word. The command bus only passes through.
module brx #(
    parameter LANES = 3
) (
    input  wire        clk_core,
    input  wire        rst_core_n,

    input  wire [31:0] s_axis_tdata,
    input  wire        s_axis_tvalid,
    input  wire        s_axis_tlast,
    input  wire        s_axis_tuser,
    output wire        s_axis_tready,

    output wire [31:0] m_axis_tdata,
    output wire        m_axis_tvalid,
    output wire        m_axis_tlast,
    output wire        m_axis_tuser,
    output wire [7:0]  m_axis_tid,
    input  wire        m_axis_tready,

    input  wire [71:0] cmd_in_data,
    input  wire        cmd_in_valid,
    output wire [71:0] cmd_out_data,
    output wire        cmd_out_valid,

    input  wire        scan_en,
    input  wire        test_mode,
    // verilator lint_off UNUSEDSIGNAL
    // Scan inputs are joined to the chains when they are stitched.
    input  wire [7:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [7:0]  scan_out
);

    localparam HMAX = (LANES == 2 || LANES == 4) ? 32 : 30;

    wire rst_n;

    // capture and loop hand-over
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
    wire        loop_idle;
    wire        slot_pending;
    wire        slot_take;
    wire        slot_release;

    wire        perm_write;
    wire [9:0]  perm_address;
    wire [9:0]  perm_data;

    // snapshot of the loop's slot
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

    // capture bank read port
    wire        detector_read;
    wire [9:0]  detector_address;
    wire        estimator_read;
    wire [9:0]  estimator_address;
    wire        sample_valid;
    wire [23:0] sample_data;

    // detection
    wire        detect_start;
    wire        detect_done;
    wire        detect_found;
    wire [2:0]  detect_outcome;
    wire [5:0]  detect_offset;
    wire [4:0]  detect_freq_index;
    wire [4:0]  detect_rate_index;
    wire [15:0] detect_freq;
    wire [15:0] detect_rate;

    // estimation and symbols
    wire        estimate_start;
    wire        estimate_done;
    wire [7:0]  snr_estimate;
    wire        symbol_request;
    wire [9:0]  symbol_index;
    wire        apriori_request;
    wire [9:0]  apriori_address;
    wire        apriori_enable;
    wire        symbol_valid;
    wire [8:0]  symbol_real;
    wire [8:0]  symbol_imag;
    wire        feedback_read;
    wire [9:0]  feedback_read_address;
    wire [31:0] demapper_read_data;
    wire        llr_valid;
    wire [23:0] llr_bits;

    // SISO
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

    // CRC
    wire        crc_clear;
    wire        crc_valid;
    wire [9:0]  crc_position;
    wire        crc_hard;
    wire        crc_end;
    wire        crc_done;
    wire        crc_pass;

    // output
    wire        output_start;
    wire        output_decoded;
    wire [31:0] output_status;
    wire        output_busy;
    wire        output_read;
    wire [9:0]  output_address;
    wire        output_decision;

    // memory ports
    wire        bank0_enable;
    wire        bank0_write;
    wire [9:0]  bank0_address;
    wire [31:0] bank0_write_data;
    wire [31:0] bank0_read_data;
    wire        bank1_enable;
    wire        bank1_write;
    wire [9:0]  bank1_address;
    wire [31:0] bank1_write_data;
    wire [31:0] bank1_read_data;
    wire        permutation_enable;
    wire        permutation_write;
    wire [9:0]  permutation_address;
    wire [15:0] permutation_write_data;
    wire [15:0] permutation_read_data;
    wire        extrinsic0_enable;
    wire        extrinsic0_write;
    wire [9:0]  extrinsic0_address;
    wire [15:0] extrinsic0_write_data;
    wire [15:0] extrinsic0_read_data;
    wire        extrinsic1_enable;
    wire        extrinsic1_write;
    wire [9:0]  extrinsic1_address;
    wire [15:0] extrinsic1_write_data;
    wire [15:0] extrinsic1_read_data;
    wire        feedback_enable;
    wire        feedback_write;
    wire [9:0]  feedback_address;
    wire [31:0] feedback_write_data;
    wire [31:0] feedback_write_mask;
    wire [31:0] feedback_read_data;

    // reset
    reset_sync u_reset_sync (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (rst_n)
    );

    // scan chains are stitched in the layout
    assign scan_out = 8'd0;

    // through-bus
    command_pipe u_command_pipe (
        .clk           (clk_core),
        .rst_n         (rst_n),
        .cmd_in_data   (cmd_in_data),
        .cmd_in_valid  (cmd_in_valid),
        .cmd_out_data  (cmd_out_data),
        .cmd_out_valid (cmd_out_valid)
    );

    // input side
    sample_input #(
        .HMAX (HMAX)
    ) u_sample_input (
        .clk                  (clk_core),
        .rst_n                (rst_n),
        .scan_en              (scan_en),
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

    capture_control u_capture_control (
        .clk               (clk_core),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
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

    // detection
    burst_detector #(
        .LANES (LANES)
    ) u_burst_detector (
        .clk                  (clk_core),
        .rst_n                (rst_n),
        .scan_en              (scan_en),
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
        .sample_valid         (sample_valid),
        .sample_data          (sample_data),
        .detector_read        (detector_read),
        .detector_address     (detector_address),
        .detect_busy          (),
        .detect_done          (detect_done),
        .detect_found         (detect_found),
        .detect_outcome       (detect_outcome),
        .detect_offset        (detect_offset),
        .detect_freq_index    (detect_freq_index),
        .detect_rate_index    (detect_rate_index),
        .detect_freq          (detect_freq),
        .detect_rate          (detect_rate)
    );

    // estimation and derotation
    channel_estimator u_channel_estimator (
        .clk               (clk_core),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .estimate_start    (estimate_start),
        .estimate_done     (estimate_done),
        .detect_offset     (detect_offset),
        .detect_freq       (detect_freq),
        .detect_rate       (detect_rate),
        .cfg_pilot         (cfg_pilot),
        .cfg_modulation    (cfg_modulation),
        .cfg_block_length  (cfg_block_length),
        .estimator_read    (estimator_read),
        .estimator_address (estimator_address),
        .sample_valid      (sample_valid),
        .sample_data       (sample_data),
        .snr_estimate      (snr_estimate),
        .symbol_request    (symbol_request),
        .symbol_index      (symbol_index),
        .apriori_request   (apriori_request),
        .apriori_address   (apriori_address),
        .symbol_valid      (symbol_valid),
        .symbol_real       (symbol_real),
        .symbol_imag       (symbol_imag)
    );

    // demapping
    soft_demapper u_soft_demapper (
        .clk                (clk_core),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .cfg_modulation     (cfg_modulation),
        .cfg_ring_ratio     (cfg_ring_ratio),
        .apriori_enable     (apriori_enable),
        .apriori_request    (apriori_request),
        .apriori_address    (apriori_address),
        .symbol_valid       (symbol_valid),
        .symbol_real        (symbol_real),
        .symbol_imag        (symbol_imag),
        .feedback_read      (feedback_read),
        .feedback_address   (feedback_read_address),
        .feedback_read_data (demapper_read_data),
        .llr_valid          (llr_valid),
        .llr_bits           (llr_bits)
    );

    // decoding
    siso_decoder u_siso_decoder (
        .clk                     (clk_core),
        .rst_n                   (rst_n),
        .scan_en                 (scan_en),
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

    turbo_control u_turbo_control (
        .clk                     (clk_core),
        .rst_n                   (rst_n),
        .scan_en                 (scan_en),
        .slot_pending            (slot_pending),
        .slot_take               (slot_take),
        .slot_release            (slot_release),
        .loop_idle               (loop_idle),
        .slot_flags              (slot_flags),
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
        .detect_outcome          (detect_outcome),
        .detect_offset           (detect_offset),
        .detect_freq_index       (detect_freq_index),
        .detect_rate_index       (detect_rate_index),
        .estimate_start          (estimate_start),
        .estimate_done           (estimate_done),
        .snr_estimate            (snr_estimate),
        .symbol_request          (symbol_request),
        .symbol_index            (symbol_index),
        .apriori_enable          (apriori_enable),
        .llr_valid               (llr_valid),
        .llr_bits                (llr_bits),
        .demapper_read           (feedback_read),
        .demapper_address        (feedback_read_address),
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

    crc_check u_crc_check (
        .clk          (clk_core),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .block_length (cfg_block_length),
        .crc_clear    (crc_clear),
        .crc_valid    (crc_valid),
        .crc_position (crc_position),
        .crc_hard     (crc_hard),
        .crc_end      (crc_end),
        .crc_done     (crc_done),
        .crc_pass     (crc_pass)
    );

    // output
    decoded_output u_decoded_output (
        .clk             (clk_core),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .output_start    (output_start),
        .output_decoded  (output_decoded),
        .output_status   (output_status),
        .block_length    (cfg_block_length),
        .slot_channel    (slot_channel),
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

    // memories
    sram_1024x32 u_capture_bank0 (
        .clk        (clk_core),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .enable     (bank0_enable),
        .write      (bank0_write),
        .address    (bank0_address),
        .write_data (bank0_write_data),
        .write_mask (32'hffff_ffff),
        .read_data  (bank0_read_data)
    );

    sram_1024x32 u_capture_bank1 (
        .clk        (clk_core),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .enable     (bank1_enable),
        .write      (bank1_write),
        .address    (bank1_address),
        .write_data (bank1_write_data),
        .write_mask (32'hffff_ffff),
        .read_data  (bank1_read_data)
    );

    sram_1024x32 u_feedback_bank (
        .clk        (clk_core),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .enable     (feedback_enable),
        .write      (feedback_write),
        .address    (feedback_address),
        .write_data (feedback_write_data),
        .write_mask (feedback_write_mask),
        .read_data  (feedback_read_data)
    );

    sram_1024x16 u_permutation_table (
        .clk        (clk_core),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .enable     (permutation_enable),
        .write      (permutation_write),
        .address    (permutation_address),
        .write_data (permutation_write_data),
        .write_mask (16'hffff),
        .read_data  (permutation_read_data)
    );

    sram_1024x16 u_extrinsic_bank0 (
        .clk        (clk_core),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .enable     (extrinsic0_enable),
        .write      (extrinsic0_write),
        .address    (extrinsic0_address),
        .write_data (extrinsic0_write_data),
        .write_mask (16'hffff),
        .read_data  (extrinsic0_read_data)
    );

    sram_1024x16 u_extrinsic_bank1 (
        .clk        (clk_core),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .enable     (extrinsic1_enable),
        .write      (extrinsic1_write),
        .address    (extrinsic1_address),
        .write_data (extrinsic1_write_data),
        .write_mask (16'hffff),
        .read_data  (extrinsic1_read_data)
    );

endmodule

`default_nettype wire
