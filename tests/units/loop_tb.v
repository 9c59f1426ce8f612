`timescale 1ns / 1ps
`default_nettype none

// Unit testbench of crc_check and decoded_output
module loop_tb;

    reg clk;
    reg rst_n;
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

    // crc_check
    reg        crc_clear;
    reg        crc_valid;
    reg  [9:0] crc_position;
    reg        crc_hard;
    reg        crc_end;
    reg  [9:0] block_length;
    wire       crc_done;
    wire       crc_pass;

    crc_check u_crc (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .block_length (block_length),
        .crc_clear    (crc_clear),
        .crc_valid    (crc_valid),
        .crc_position (crc_position),
        .crc_hard     (crc_hard),
        .crc_end      (crc_end),
        .crc_done     (crc_done),
        .crc_pass     (crc_pass)
    );

    reg        block [0:1023];
    reg [9:0]  order [0:1023];
    reg [15:0] register;

    // information bits with the CRC-16 (x^16 + x^12 + x^5 + 1, MSB first) at the end
    task make_block(input integer size);
        integer j;
        reg top;
        begin
            register = 16'd0;
            for (j = 0; j < size - 16; j = j + 1) begin
                block[j] = $random(seed);
                top = register[15] ^ block[j];
                register = {register[14:0], 1'b0} ^ (top ? 16'h1021 : 16'h0000);
            end
            for (j = 0; j < 16; j = j + 1) begin
                block[size - 16 + j] = register[15 - j];
            end
            for (j = 0; j < size; j = j + 1) begin
                order[j] = j;
            end
        end
    endtask

    task shuffle(input integer size);
        integer j;
        integer r;
        reg [9:0] t;
        begin
            for (j = size - 1; j > 0; j = j - 1) begin
                r = {$random(seed)} % (j + 1);
                t = order[j];
                order[j] = order[r];
                order[r] = t;
            end
        end
    endtask

    // one code-2 half: decisions in permuted order, random gaps
    task run_crc(input integer size, input expect_pass);
        integer j;
        integer wait_cycles;
        begin
            block_length = size;
            @(negedge clk);
            crc_clear = 1'b1;
            @(negedge clk);
            crc_clear = 1'b0;
            for (j = 0; j < size; j = j + 1) begin
                if ($random(seed) % 4 == 0) begin
                    @(negedge clk);
                end
                crc_valid = 1'b1;
                crc_position = order[j];
                crc_hard = block[order[j]];
                @(negedge clk);
                crc_valid = 1'b0;
                crc_position = 10'bx;
                crc_hard = 1'bx;
            end
            crc_end = 1'b1;
            @(negedge clk);
            crc_end = 1'b0;
            wait_cycles = 1;
            while (!crc_done && wait_cycles < 20) begin
                @(negedge clk);
                wait_cycles = wait_cycles + 1;
            end
            check(crc_done, "crc verdict given");
            check(wait_cycles <= 10, "crc verdict within 10 cycles");
            check(crc_pass == expect_pass, "crc verdict");
            @(negedge clk);
            check(!crc_done, "crc done is a pulse");
            check(crc_pass == expect_pass, "crc verdict held");
        end
    endtask

    // decoded_output with a bank stand-in of the SRAM wrapper's timing
    reg         output_start;
    reg         output_decoded;
    reg  [31:0] output_status;
    reg  [9:0]  output_length;
    reg  [7:0]  slot_channel;
    wire        output_busy;
    wire        output_read;
    wire [9:0]  output_address;
    reg         output_decision;
    wire [31:0] m_axis_tdata;
    wire        m_axis_tvalid;
    wire        m_axis_tuser;
    wire        m_axis_tlast;
    wire [7:0]  m_axis_tid;
    reg         m_axis_tready;

    decoded_output u_output (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .output_start    (output_start),
        .output_decoded  (output_decoded),
        .output_status   (output_status),
        .block_length    (output_length),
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

    reg       bank [0:1023];
    reg       read_pending;
    reg [9:0] read_address;

    always @(posedge clk) begin
        read_pending <= output_read;
        read_address <= output_address;
        if (read_pending) begin
            output_decision <= bank[read_address];
        end
    end

    // backpressure: 0 always ready, 1 random, 2 long stalls, 3 stopped
    integer ready_mode;

    always @(negedge clk) begin
        case (ready_mode)
            0: m_axis_tready = 1'b1;
            1: m_axis_tready = $random(seed);
            2: m_axis_tready = ($random(seed) % 16) == 0;
            default: m_axis_tready = 1'b0;
        endcase
    end

    // output monitor: hold rule and word count
    reg  [31:0] held_data;
    reg         held_user;
    reg         held_last;
    reg         held;
    integer     words_seen;
    reg  [31:0] words [0:40];
    reg         users [0:40];
    reg         lasts [0:40];
    reg  [7:0]  tids [0:40];
    integer     hold_errors;

    always @(posedge clk) begin
        if (rst_n) begin
            if (held && !(m_axis_tvalid && m_axis_tdata == held_data && m_axis_tuser == held_user && m_axis_tlast == held_last)) begin
                hold_errors = hold_errors + 1;
            end
            held = m_axis_tvalid & ~m_axis_tready;
            held_data = m_axis_tdata;
            held_user = m_axis_tuser;
            held_last = m_axis_tlast;
            if (m_axis_tvalid && m_axis_tready) begin
                words[words_seen] = m_axis_tdata;
                users[words_seen] = m_axis_tuser;
                lasts[words_seen] = m_axis_tlast;
                tids[words_seen] = m_axis_tid;
                words_seen = words_seen + 1;
            end
        end else begin
            held = 1'b0;
        end
    end

    task run_output(input integer size, input decoded, input integer mode);
        integer j;
        integer w;
        integer count;
        integer timeout;
        reg [31:0] expected;
        reg [31:0] status;
        reg [7:0]  channel;
        begin
            for (j = 0; j < 1024; j = j + 1) begin
                bank[j] = $random(seed);
            end
            status = $random(seed);
            channel = $random(seed);
            ready_mode = mode;
            words_seen = 0;
            hold_errors = 0;
            @(negedge clk);
            output_start = 1'b1;
            output_decoded = decoded;
            output_status = status;
            output_length = size;
            slot_channel = channel;
            @(negedge clk);
            output_start = 1'b0;
            output_status = 32'bx;
            output_length = 10'bx;
            slot_channel = 8'bx;
            timeout = 0;
            while (output_busy && timeout < 200000) begin
                @(negedge clk);
                timeout = timeout + 1;
            end
            count = decoded ? (size + 31) / 32 : 0;
            check(!output_busy, "output drain ends");
            if (mode == 0) begin
                check(timeout <= 35 * count + 2, "drain of 35 cycles a word");
            end
            check(words_seen == count + 1, "output word count");
            check(hold_errors == 0, "output held while not ready");
            for (w = 0; w < count; w = w + 1) begin
                expected = 32'd0;
                for (j = 0; j < 32; j = j + 1) begin
                    if (32 * w + j < size) begin
                        expected[j] = bank[32 * w + j];
                    end
                end
                check(words[w] == expected, "output data word");
                check(!users[w] && !lasts[w], "output data word flags");
                check(tids[w] == channel, "output data word tid");
            end
            check(words[count] == status, "output status word");
            check(users[count] && lasts[count], "output status word flags");
            check(tids[count] == channel, "output status word tid");
            check(!m_axis_tvalid, "output idle after the slot");
        end
    endtask

    integer n;
    integer flip;
    integer size;

    initial begin
        passed = 0;
        failed = 0;
        seed = 7;
        if ($value$plusargs("seed=%d", seed)) begin
            $display("seed %0d", seed);
        end
        rst_n = 1'b0;
        crc_clear = 1'b0;
        crc_valid = 1'b0;
        crc_end = 1'b0;
        crc_position = 10'd0;
        crc_hard = 1'b0;
        block_length = 10'd32;
        output_start = 1'b0;
        output_decoded = 1'b0;
        output_status = 32'd0;
        output_length = 10'd32;
        slot_channel = 8'd0;
        ready_mode = 0;
        held = 1'b0;
        hold_errors = 0;
        words_seen = 0;
        repeat (3) @(negedge clk);
        check(!m_axis_tvalid, "tvalid low in reset");
        rst_n = 1'b1;

        // CRC: good blocks pass, a flipped decision fails
        make_block(32);
        run_crc(32, 1'b1);
        make_block(960);
        shuffle(960);
        run_crc(960, 1'b1);
        for (n = 0; n < 12; n = n + 1) begin
            size = 32 + 2 * ({$random(seed)} % 465);
            make_block(size);
            shuffle(size);
            run_crc(size, 1'b1);
            flip = {$random(seed)} % size;
            block[flip] = ~block[flip];
            run_crc(size, 1'b0);
        end
        make_block(922);
        block[0] = ~block[0];
        run_crc(922, 1'b0);
        make_block(922);
        block[921] = ~block[921];
        run_crc(922, 1'b0);

        // output: block sizes, a slot without a burst, backpressure
        run_output(960, 1'b1, 0);
        run_output(922, 1'b1, 1);
        run_output(32, 1'b1, 2);
        run_output(34, 1'b1, 1);
        run_output(100, 1'b0, 0);
        run_output(100, 1'b0, 2);
        run_output(500, 1'b1, 2);

        // reset in mid-drain drops the word and lowers tvalid at once
        ready_mode = 3;
        @(negedge clk);
        output_start = 1'b1;
        output_decoded = 1'b1;
        output_status = 32'h12345678;
        output_length = 10'd64;
        slot_channel = 8'h5A;
        @(negedge clk);
        output_start = 1'b0;
        repeat (40) @(negedge clk);
        check(m_axis_tvalid, "first word offered");
        rst_n = 1'b0;
        #1;
        check(!m_axis_tvalid && !output_busy, "reset drops the drain");
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
        run_output(64, 1'b0, 0);

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $stop;
        end
        $finish;
    end

endmodule

`default_nettype wire
