// Four-state run of the brx netlist from reset: no control output may be unknown
`timescale 1ns / 1ps

module reset_x_netlist_tb;

    localparam int EVENT_DEPTH = 32768;
    localparam int EXPECT_DEPTH = 1024;
    localparam int RESET_CYCLES = 4;
    localparam int SYNC_CYCLES = 2;

    localparam logic [3:0] OP_WORD = 4'd0;
    localparam logic [3:0] OP_GAP = 4'd1;
    localparam logic [3:0] OP_END = 4'd15;
    localparam logic [3:0] EXPECT_WORD = 4'd0;

    logic        clk_core;
    logic        rst_core_n;
    logic [31:0] s_axis_tdata;
    logic        s_axis_tvalid;
    logic        s_axis_tlast;
    logic        s_axis_tuser;
    wire         s_axis_tready;
    wire  [31:0] m_axis_tdata;
    wire         m_axis_tvalid;
    wire         m_axis_tlast;
    wire         m_axis_tuser;
    wire  [7:0]  m_axis_tid;
    logic        m_axis_tready;
    logic [71:0] cmd_in_data;
    logic        cmd_in_valid;
    wire  [71:0] cmd_out_data;
    wire         cmd_out_valid;
    wire  [7:0]  scan_out;

    brx dut (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tid    (m_axis_tid),
        .m_axis_tready (m_axis_tready),
        .cmd_in_data   (cmd_in_data),
        .cmd_in_valid  (cmd_in_valid),
        .cmd_out_data  (cmd_out_data),
        .cmd_out_valid (cmd_out_valid),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    logic [43:0] events [0:EVENT_DEPTH-1];
    logic [47:0] expected [0:EXPECT_DEPTH-1];
    string test;
    real period_ns;
    int run_cycles;
    longint cycle;
    longint checked;
    int errors;
    int event_index;
    int gap_left;
    int expect_index;
    int words_in;
    int commands_out;
    int ready_cycles;
    int unknown_tdata;
    int unknown_tid;
    int unknown_command;
    bit started;
    logic [63:0] random;

    // port values of the coming rising edge
    logic        ready_seen;
    logic        valid_seen;
    logic [41:0] word_seen;

    task automatic report(input string message);
        errors++;
        if (errors <= 20)
            $display("ERROR at %0.0f ns, cycle %0d: %s", $realtime, cycle, message);
    endtask

    task automatic finish_run();
        if (words_in == 0 || expect_index == 0 || commands_out == 0 || ready_cycles == 0)
            report($sformatf("a valid or ready never rose: %0d words in, %0d out, %0d commands out, tready high %0d cycles",
                             words_in, expect_index, commands_out, ready_cycles));
        $display("FIGURE reset_x_netlist_cycles %0d", cycle);
        $display("FIGURE reset_x_netlist_checked %0d", checked);
        $display("FIGURE reset_x_netlist_words_in %0d", words_in);
        $display("FIGURE reset_x_netlist_words_out %0d", expect_index);
        $display("FIGURE reset_x_netlist_commands_out %0d", commands_out);
        $display("FIGURE reset_x_netlist_unknown_tdata_cycles %0d", unknown_tdata);
        $display("FIGURE reset_x_netlist_unknown_tid_cycles %0d", unknown_tid);
        $display("FIGURE reset_x_netlist_unknown_command_cycles %0d", unknown_command);
        if (errors == 0)
            $display("XCHECK PASS");
        else
            $display("XCHECK FAIL (%0d errors)", errors);
        $finish;
    endtask

    initial begin
        clk_core = 1'b0;
        period_ns = 10.0;
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0);
            clk_core = ~clk_core;
        end
    end

    // unknown outputs
    // The zero-delay netlist reaches its outputs through the clock tree some
    // delta steps after the edge, so the ports are read on the falling edge.
    // The synchronizer takes the pin on two edges, and until the internal
    // reset follows, every flop holds its power-up value. Every falling
    // edge counts from the one after that to the end.
    int reset_edges = 0;

    always @(posedge clk_core) begin
        if (!rst_core_n && reset_edges < 2)
            reset_edges <= reset_edges + 1;
    end

    always @(negedge clk_core) begin
        if (started && reset_edges == 2) begin
            checked++;
            if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, cmd_out_valid}))
                report($sformatf("control output unknown: tready %b tvalid %b tlast %b tuser %b cmd_out_valid %b",
                                 s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, cmd_out_valid));
            if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tdata, m_axis_tid}))
                report($sformatf("output word unknown: tdata %h tid %h", m_axis_tdata, m_axis_tid));
            if (cmd_out_valid === 1'b1 && $isunknown(cmd_out_data))
                report($sformatf("through-bus word unknown: %h", cmd_out_data));
            if ($isunknown(m_axis_tdata))
                unknown_tdata++;
            if ($isunknown(m_axis_tid))
                unknown_tid++;
            if ($isunknown(cmd_out_data))
                unknown_command++;
            if (s_axis_tready === 1'b1)
                ready_cycles++;
            if (cmd_out_valid === 1'b1)
                commands_out++;
            ready_seen = s_axis_tready === 1'b1;
            valid_seen = m_axis_tvalid === 1'b1;
            word_seen = {m_axis_tuser, m_axis_tlast, m_axis_tid, m_axis_tdata};
        end
    end

    // output words against the case's list
    always @(posedge clk_core) begin
        if (rst_core_n && valid_seen && m_axis_tready) begin
            if (expected[expect_index][47:44] != EXPECT_WORD) begin
                report($sformatf("extra output word %h", word_seen));
            end else begin
                if (word_seen !== expected[expect_index][41:0])
                    report($sformatf("output %0d: %h, expected %h", expect_index, word_seen,
                                     expected[expect_index][41:0]));
                expect_index++;
            end
        end
    end

    // input words, the through-bus, output backpressure and the end
    always @(posedge clk_core) begin
        cycle <= cycle + 1;
        random = random ^ (random << 13);
        random = random ^ (random >> 7);
        random = random ^ (random << 17);
        cmd_in_data <= {random[7:0], random};
        cmd_in_valid <= random[40];
        m_axis_tready <= random[41] | random[42];

        if (cycle == RESET_CYCLES)
            rst_core_n <= 1'b1;
        if (rst_core_n && s_axis_tvalid && ready_seen) begin
            event_index++;
            words_in++;
        end
        if (rst_core_n) begin
            s_axis_tvalid <= 1'b0;
            if (gap_left > 0) begin
                gap_left--;
            end else if (events[event_index][43:40] == OP_GAP) begin
                gap_left = events[event_index][31:0];
                event_index++;
            end else if (events[event_index][43:40] == OP_WORD) begin
                s_axis_tvalid <= 1'b1;
                s_axis_tdata <= events[event_index][31:0];
                s_axis_tuser <= events[event_index][33];
                s_axis_tlast <= events[event_index][32];
            end else if (events[event_index][43:40] != OP_END) begin
                report($sformatf("event %h is not supported here", events[event_index]));
                finish_run();
            end
        end

        if (cycle >= RESET_CYCLES + SYNC_CYCLES + run_cycles)
            finish_run();
    end

    initial begin
        string name;
        rst_core_n = 1'b1;
        s_axis_tvalid = 1'b0;
        s_axis_tdata = '0;
        s_axis_tuser = 1'b0;
        s_axis_tlast = 1'b0;
        m_axis_tready = 1'b1;
        cmd_in_valid = 1'b0;
        cmd_in_data = '0;
        cycle = 0;
        checked = 0;
        errors = 0;
        event_index = 0;
        gap_left = 0;
        expect_index = 0;
        words_in = 0;
        commands_out = 0;
        ready_cycles = 0;
        unknown_tdata = 0;
        unknown_tid = 0;
        unknown_command = 0;
        started = 0;
        ready_seen = 1'b0;
        valid_seen = 1'b0;
        word_seen = '0;
        random = 64'h9E37_79B9_7F4A_7C15;
        // A clean falling edge after time 0, so that every asynchronous
        // reset sees it whatever order the processes start in
        #1 rst_core_n = 1'b0;
        started = 1;

        run_cycles = 3000;
        void'($value$plusargs("cycles=%d", run_cycles));
        if (!$value$plusargs("test=%s", test)) begin
            $display("ERROR no +test=NAME given");
            $display("XCHECK FAIL");
            $finish;
        end
        for (int i = 0; i < EVENT_DEPTH; i++)
            events[i] = {OP_END, 40'h0};
        for (int i = 0; i < EXPECT_DEPTH; i++)
            expected[i] = {4'hF, 44'h0};
        name = {"tests/cases/", test, ".in.hex"};
        $readmemh(name, events);
        name = {"tests/cases/", test, ".out.hex"};
        $readmemh(name, expected);
        if (events[0][43:40] == OP_END || expected[0][47:44] != EXPECT_WORD) begin
            $display("ERROR no events or expected words in tests/cases/%s", test);
            $display("XCHECK FAIL");
            $finish;
        end
    end

endmodule
