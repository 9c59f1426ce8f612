`default_nettype none

// Sequencer of the burst loop and datapath of the turbo halves. For each
// captured slot it runs detection and estimation, then alternates code-1
// and code-2 halves until the CRC of a code-2 half passes or the iteration
// limit is reached, and hands the slot to the output unit. In a half it
// requests symbols from the symbol path, reads the a priori values through
// the permutation table and the extrinsic banks, feeds the SISO one step a
// cycle and writes its results back to the extrinsic and feedback banks.
module turbo_control (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // capture side
    input  wire        slot_pending,
    output wire        slot_take,
    output wire        slot_release,
    output wire        loop_idle,
    // Only the config error flag is ours; the others reach the status word as outcomes.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [2:0]  slot_flags,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        cfg_modulation,
    input  wire [9:0]  cfg_block_length,
    input  wire [15:0] cfg_puncture,
    input  wire [3:0]  cfg_iterations,
    input  wire        perm_write,
    input  wire [9:0]  perm_address,
    input  wire [9:0]  perm_data,

    // detector
    output wire        detect_start,
    input  wire        detect_done,
    input  wire        detect_found,
    input  wire [2:0]  detect_outcome,
    input  wire [5:0]  detect_offset,
    input  wire [4:0]  detect_freq_index,
    input  wire [4:0]  detect_rate_index,

    // symbol path
    output wire        estimate_start,
    input  wire        estimate_done,
    input  wire [7:0]  snr_estimate,
    output reg         symbol_request,
    output reg  [9:0]  symbol_index,
    output wire        apriori_enable,
    input  wire        llr_valid,
    input  wire [23:0] llr_bits,
    input  wire        demapper_read,
    input  wire [9:0]  demapper_address,
    output wire [31:0] demapper_read_data,

    // SISO
    output wire        siso_start,
    output wire [9:0]  siso_steps,
    output wire        step_valid,
    output wire [5:0]  step_systematic,
    output wire [5:0]  step_parity,
    output wire [7:0]  step_apriori,
    output wire [9:0]  step_tag,
    input  wire        result_valid,
    input  wire [9:0]  result_step,
    input  wire [9:0]  result_tag,
    // Ls is recovered from the low six bits of A alone.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [8:0]  result_sum,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [7:0]  result_extrinsic,
    input  wire        result_hard,
    input  wire [7:0]  result_parity_extrinsic,
    input  wire        siso_done,

    // CRC
    output wire        crc_clear,
    output wire        crc_valid,
    output wire [9:0]  crc_position,
    output wire        crc_hard,
    output wire        crc_end,
    input  wire        crc_done,
    input  wire        crc_pass,

    // output unit
    output wire        output_start,
    output wire        output_decoded,
    output wire [31:0] output_status,
    input  wire        output_busy,
    input  wire        output_read,
    input  wire [9:0]  output_address,
    output wire        output_decision,

    // permutation table
    output wire        permutation_enable,
    output wire        permutation_write,
    output wire [9:0]  permutation_address,
    output wire [15:0] permutation_write_data,
    // Table entries are 10 bits wide; the upper bits are never written.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0] permutation_read_data,
    /* verilator lint_on UNUSEDSIGNAL */

    // extrinsic bank 0
    output wire        extrinsic0_enable,
    output wire        extrinsic0_write,
    output wire [9:0]  extrinsic0_address,
    output wire [15:0] extrinsic0_write_data,
    input  wire [15:0] extrinsic0_read_data,

    // extrinsic bank 1
    output wire        extrinsic1_enable,
    output wire        extrinsic1_write,
    output wire [9:0]  extrinsic1_address,
    output wire [15:0] extrinsic1_write_data,
    input  wire [15:0] extrinsic1_read_data,

    // feedback bank
    output wire        feedback_enable,
    output wire        feedback_write,
    output wire [9:0]  feedback_address,
    output wire [31:0] feedback_write_data,
    output wire [31:0] feedback_write_mask,
    input  wire [31:0] feedback_read_data
);

    localparam [3:0] IDLE           = 4'd0;
    localparam [3:0] TAKE           = 4'd1;
    localparam [3:0] DETECT_START   = 4'd2;
    localparam [3:0] DETECT         = 4'd3;
    localparam [3:0] ESTIMATE_START = 4'd4;
    localparam [3:0] ESTIMATE       = 4'd5;
    localparam [3:0] LAUNCH         = 4'd6;
    localparam [3:0] HALF           = 4'd7;
    localparam [3:0] HALF_END       = 4'd8;
    localparam [3:0] CRC_END        = 4'd9;
    localparam [3:0] CRC_WAIT       = 4'd10;
    localparam [3:0] DRAIN_WAIT     = 4'd11;
    localparam [3:0] FINISH         = 4'd12;
    localparam [3:0] RELEASE        = 4'd13;

    // Step k reaches the SISO 19 cycles after the launch: one cycle of
    // issue decode, then D_SYM = 16 plus one for the LLR hold register.
    // The a priori counter starts so that its reads land in the same cycle.
    localparam [9:0] APRIORI_START_CODE1 = 10'd15;
    localparam [9:0] APRIORI_START_CODE2 = 10'd13;
    localparam [9:0] STEP_START          = 10'd17;

    reg  [3:0]  state;
    reg         code2;
    reg         first;
    reg  [3:0]  iteration;
    reg         estimated;

    reg         issue_active;
    reg  [9:0]  issue_step;
    reg         apriori_active;
    reg  [9:0]  apriori_step;
    reg         apriori_read;
    reg         read_delay1;
    reg         read_delay2;
    reg         read_delay3;
    reg         apriori_valid;
    reg  [9:0]  pi_delay1;
    reg  [9:0]  pi_delay2;
    reg         out_active;
    reg  [9:0]  out_step;
    reg         out_tail;
    reg         out_punctured;
    reg         out_high;
    reg         out_direct;
    reg  [23:0] llr_hold;

    reg         write_valid;
    reg  [9:0]  write_address;
    reg  [15:0] write_data;
    reg         pair_hold;
    reg  [15:0] pair_data;
    reg  [1:0]  pair_mask;
    reg         feedback_pending;
    reg  [9:0]  feedback_write_address;
    reg  [31:0] feedback_data;
    reg  [3:0]  feedback_mask;
    reg  [1:0]  clear_count;

    wire        unit_clk;
    wire        datapath_enable;
    wire        launch;
    wire        writes_drained;
    wire [9:0]  last_step;

    // sequencer
    assign launch = state == LAUNCH;
    assign writes_drained = ~write_valid & ~feedback_pending & ~pair_hold;

    // The sequencer's clock stops while it waits for a slot, the detector or
    // the SISO, since nothing here changes until that event.
    wire sequencer_wait;
    wire sequencer_clk;

    assign sequencer_wait = (state == IDLE & ~slot_pending) | (state == DETECT & ~detect_done) | (state == HALF & ~siso_done);

    clock_gate u_sequencer_gate (
        .clk         (clk),
        .enable      (~sequencer_wait),
        .test_enable (scan_en),
        .gated_clk   (sequencer_clk)
    );

    always @(posedge sequencer_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            code2 <= 1'b0;
            first <= 1'b0;
            iteration <= 4'd0;
            estimated <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (slot_pending) begin
                        state <= TAKE;
                    end
                end
                TAKE: begin
                    state <= DETECT_START;
                end
                DETECT_START: begin
                    state <= DETECT;
                end
                DETECT: begin
                    if (detect_done) begin
                        state <= detect_found ? ESTIMATE_START : FINISH;
                    end
                end
                ESTIMATE_START: begin
                    estimated <= 1'b0;
                    state <= ESTIMATE;
                end
                ESTIMATE: begin
                    if (estimate_done) begin
                        estimated <= 1'b1;
                    end
                    if ((estimated | estimate_done) & (~cfg_modulation | clear_count == 2'd3) & ~feedback_pending) begin
                        code2 <= 1'b0;
                        first <= 1'b1;
                        iteration <= 4'd1;
                        state <= LAUNCH;
                    end
                end
                LAUNCH: begin
                    state <= HALF;
                end
                HALF: begin
                    if (siso_done) begin
                        state <= HALF_END;
                    end
                end
                HALF_END: begin
                    if (writes_drained) begin
                        if (code2) begin
                            state <= CRC_END;
                        end else if (output_busy) begin
                            state <= DRAIN_WAIT;
                        end else begin
                            code2 <= 1'b1;
                            state <= LAUNCH;
                        end
                    end
                end
                CRC_END: begin
                    state <= CRC_WAIT;
                end
                CRC_WAIT: begin
                    if (crc_done) begin
                        if (crc_pass | iteration == cfg_iterations) begin
                            state <= FINISH;
                        end else begin
                            code2 <= 1'b0;
                            first <= 1'b0;
                            iteration <= iteration + 4'd1;
                            state <= LAUNCH;
                        end
                    end
                end
                DRAIN_WAIT: begin
                    if (~output_busy) begin
                        code2 <= 1'b1;
                        state <= LAUNCH;
                    end
                end
                FINISH: begin
                    if (~output_busy) begin
                        state <= RELEASE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign loop_idle = state == IDLE;
    assign slot_take = state == TAKE;
    assign detect_start = state == DETECT_START;
    assign estimate_start = state == ESTIMATE_START;
    assign siso_start = launch;
    assign siso_steps = cfg_block_length + 10'd3;
    assign crc_clear = launch & code2;
    assign crc_end = state == CRC_END;
    assign slot_release = state == RELEASE;
    assign output_start = state == RELEASE;
    assign apriori_enable = ~first | code2;
    assign last_step = cfg_block_length + 10'd2;

    // status word
    assign output_decoded = detect_found;
    assign output_status = {detect_found ? snr_estimate : 8'd0,
                            detect_offset,
                            detect_rate_index,
                            detect_freq_index,
                            detect_found ? iteration : 4'd0,
                            slot_flags[2],
                            detect_found ? {2'b00, crc_pass} : detect_outcome};

    // unit clock gate for the half datapath
    assign datapath_enable = state == ESTIMATE_START | state == ESTIMATE | launch | state == HALF | state == HALF_END;

    clock_gate u_unit_gate (
        .clk         (clk),
        .enable      (datapath_enable),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    // symbol requests
    wire       issue_tail;
    wire       issue_next;
    wire [9:0] issue_symbol;

    assign issue_tail = issue_step >= cfg_block_length;
    assign issue_next = issue_active & (issue_step != last_step);
    assign issue_symbol = cfg_modulation ? {1'b0, issue_step[9:1]} + {9'd0, code2 & issue_tail} : issue_step + {8'd0, code2 & issue_tail, code2 & issue_tail};

    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_active <= 1'b0;
            issue_step <= 10'd0;
            symbol_request <= 1'b0;
        end else begin
            issue_active <= launch | issue_next;
            if (launch | issue_active) begin
                issue_step <= launch ? 10'd0 : issue_step + 10'd1;
            end
            symbol_request <= issue_active & (~cfg_modulation | ~issue_step[0]);
        end
    end

    always @(posedge unit_clk) begin
        if (issue_active) begin
            symbol_index <= issue_symbol + 10'd32;
        end
    end

    always @(posedge unit_clk) begin
        if (llr_valid) begin
            llr_hold <= llr_bits;
        end
    end

    // a priori reads
    wire       apriori_begin;
    wire       apriori_next;
    wire [9:0] apriori_following;

    assign apriori_begin = issue_active & issue_step == (code2 ? APRIORI_START_CODE2 : APRIORI_START_CODE1);
    assign apriori_next = apriori_active & (apriori_step != last_step);
    assign apriori_following = apriori_begin ? 10'd0 : apriori_step + 10'd1;

    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            apriori_active <= 1'b0;
            apriori_step <= 10'd0;
            apriori_read <= 1'b0;
            read_delay1 <= 1'b0;
            read_delay2 <= 1'b0;
            read_delay3 <= 1'b0;
            apriori_valid <= 1'b0;
        end else begin
            apriori_active <= apriori_begin | apriori_next;
            if (apriori_begin | apriori_active) begin
                apriori_step <= apriori_following;
            end
            apriori_read <= (apriori_begin | apriori_next) & (apriori_following < cfg_block_length) & (code2 | ~first);
            read_delay1 <= apriori_read & code2;
            read_delay2 <= read_delay1;
            read_delay3 <= code2 ? read_delay2 : apriori_read;
            apriori_valid <= read_delay3;
        end
    end

    always @(posedge unit_clk) begin
        if (read_delay2) begin
            pi_delay1 <= permutation_read_data[9:0];
        end
        pi_delay2 <= pi_delay1;
    end

    // step stage
    wire       out_begin;
    wire       out_next;
    wire [9:0] out_following;
    wire       following_tail;
    wire       following_pattern;

    assign out_begin = issue_active & issue_step == STEP_START;
    assign out_next = out_active & (out_step != last_step);
    assign out_following = out_begin ? 10'd0 : out_step + 10'd1;
    assign following_tail = out_following >= cfg_block_length;
    assign following_pattern = cfg_puncture[out_following[3:0]];

    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_active <= 1'b0;
            out_step <= 10'd0;
            out_tail <= 1'b0;
            out_punctured <= 1'b0;
            out_high <= 1'b0;
            out_direct <= 1'b0;
        end else begin
            out_active <= out_begin | out_next;
            if (out_begin | out_active) begin
                out_step <= out_following;
            end
            out_tail <= following_tail;
            out_punctured <= ~following_tail & (following_pattern ^ code2);
            out_high <= cfg_modulation & (out_following[0] ^ (code2 & following_tail));
            out_direct <= cfg_modulation & code2 & following_tail & out_following[0];
        end
    end

    // The hard decision bit of bank 0 is read only by the output unit.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] bank_word;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [5:0]  llr_systematic;
    wire [5:0]  llr_parity;

    assign bank_word = code2 ? extrinsic1_read_data : extrinsic0_read_data;
    assign llr_systematic = out_direct ? llr_bits[5:0] : (out_high ? llr_hold[17:12] : llr_hold[5:0]);
    assign llr_parity = out_direct ? llr_bits[11:6] : (out_high ? llr_hold[23:18] : llr_hold[11:6]);

    assign step_valid = out_active;
    assign step_systematic = (code2 & ~out_tail) ? bank_word[13:8] : llr_systematic;
    assign step_parity = out_punctured ? 6'd0 : llr_parity;
    assign step_apriori = apriori_valid ? bank_word[7:0] : 8'd0;
    assign step_tag = code2 ? pi_delay2 : {2'b00, step_apriori};

    // extrinsic writes
    // Code 1 gets Ls back as A - La', where La' is La with -128 read as -127
    // as in the SISO. Ls has six bits, so the low six bits of A and La' do.
    wire        result_data;
    wire [7:0]  result_apriori;
    wire [5:0]  result_apriori_read;
    wire [5:0]  result_systematic;
    wire [8:0]  apriori_sum;
    wire [7:0]  systematic_byte;
    wire        pattern_selected;
    wire [15:0] half_data;
    wire [1:0]  half_mask;
    wire [31:0] pair_word;
    wire [3:0]  pair_bytes;

    assign result_data = result_step < cfg_block_length;
    assign result_apriori = result_tag[7:0];
    assign result_apriori_read = (result_apriori == 8'h80) ? 6'h01 : result_apriori[5:0];
    assign result_systematic = result_sum[5:0] - result_apriori_read;

    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else begin
            write_valid <= result_valid & result_data;
        end
    end

    always @(posedge unit_clk) begin
        if (result_valid) begin
            write_address <= code2 ? result_tag : result_step;
            write_data <= code2 ? {1'b0, result_hard, 6'd0, result_extrinsic} : {2'b00, result_systematic, result_extrinsic};
        end
    end

    assign crc_valid = write_valid & code2;
    assign crc_position = write_address;
    assign crc_hard = write_data[14];

    // feedback bytes, two steps of one symbol in one write
    // Every SISO window starts on an even step, so the two steps of a symbol
    // always come back one after the other.
    wire feedback_result;
    wire clear_write;

    assign apriori_sum = {result_extrinsic[7], result_extrinsic} + {result_apriori[7], result_apriori};
    assign systematic_byte = (apriori_sum[8] == apriori_sum[7]) ? apriori_sum[7:0] : {apriori_sum[8], {7{~apriori_sum[8]}}};
    assign pattern_selected = cfg_puncture[result_step[3:0]] == code2;
    assign half_data = {pattern_selected ? result_parity_extrinsic : 8'd0, systematic_byte};
    assign half_mask = {pattern_selected | (first & ~code2), ~code2};
    assign pair_word = result_step[0] ? {half_data, pair_data} : {pair_data, half_data};
    assign pair_bytes = result_step[0] ? {half_mask, pair_mask} : {pair_mask, half_mask};

    assign feedback_result = result_valid & result_data & cfg_modulation;
    assign clear_write = state == ESTIMATE & cfg_modulation & clear_count != 2'd3 & ~feedback_pending;

    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_hold <= 1'b0;
            feedback_pending <= 1'b0;
            clear_count <= 2'd0;
        end else begin
            if (feedback_result) begin
                pair_hold <= ~pair_hold;
            end
            if (state == ESTIMATE_START) begin
                clear_count <= 2'd0;
            end else if (clear_write) begin
                clear_count <= clear_count + 2'd1;
            end
            if (clear_write) begin
                feedback_pending <= 1'b1;
            end else if (feedback_result & pair_hold) begin
                feedback_pending <= |pair_bytes;
            end else if (~demapper_read) begin
                feedback_pending <= 1'b0;
            end
        end
    end

    always @(posedge unit_clk) begin
        if (feedback_result & ~pair_hold) begin
            pair_data <= half_data;
            pair_mask <= half_mask;
        end
        if (state == ESTIMATE) begin
            feedback_write_address <= {1'b0, cfg_block_length[9:1]} + {8'd0, clear_count};
            feedback_data <= 32'd0;
            feedback_mask <= 4'hF;
        end else if (feedback_result & pair_hold) begin
            feedback_write_address <= {1'b0, result_step[9:1]};
            feedback_data <= pair_word;
            feedback_mask <= pair_bytes;
        end
    end

    // permutation table port, shared with the table load while the loop is idle
    assign permutation_enable = perm_write | (apriori_read & code2);
    assign permutation_write = perm_write;
    assign permutation_address = perm_write ? perm_address : apriori_step;
    assign permutation_write_data = {6'd0, perm_data};

    // extrinsic bank 0: code-1 reads, code-2 writes, output reads
    wire bank0_read;
    wire bank0_write;

    assign bank0_read = apriori_read & ~code2;
    assign bank0_write = write_valid & code2;
    assign extrinsic0_enable = bank0_read | bank0_write | output_read;
    assign extrinsic0_write = bank0_write;
    assign extrinsic0_address = ({10{bank0_read}} & apriori_step) | ({10{bank0_write}} & write_address) | ({10{output_read}} & output_address);
    assign extrinsic0_write_data = write_data;
    assign output_decision = extrinsic0_read_data[14];

    // extrinsic bank 1: code-2 reads at pi(k), code-1 writes
    wire bank1_read;
    wire bank1_write;

    assign bank1_read = read_delay2;
    assign bank1_write = write_valid & ~code2;
    assign extrinsic1_enable = bank1_read | bank1_write;
    assign extrinsic1_write = bank1_write;
    assign extrinsic1_address = ({10{bank1_read}} & permutation_read_data[9:0]) | ({10{bank1_write}} & write_address);
    assign extrinsic1_write_data = write_data;

    // feedback bank: the demapper's reads win, our writes wait a cycle
    assign feedback_enable = demapper_read | feedback_pending;
    assign feedback_write = feedback_pending & ~demapper_read;
    assign feedback_address = demapper_read ? demapper_address : feedback_write_address;
    assign feedback_write_data = feedback_data;
    assign feedback_write_mask = {{8{feedback_mask[3]}}, {8{feedback_mask[2]}}, {8{feedback_mask[1]}}, {8{feedback_mask[0]}}};
    assign demapper_read_data = feedback_read_data;

endmodule

`default_nettype wire
