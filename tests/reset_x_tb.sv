// Four-state run of the brx RTL from reset: no control output may be unknown
`timescale 1ns / 1ps

module reset_x_tb;

    localparam int EVENT_DEPTH = 65536;
    localparam int EXPECT_DEPTH = 16384;
    localparam int RESET_CYCLES = 4;
    localparam int TAIL_CYCLES = 200;
    localparam longint CYCLE_LIMIT = 2000000;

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
    longint cycle;
    int errors;
    int event_index;
    int gap_left;
    int expect_index;
    int bursts;
    int tail_left;
    logic [63:0] random;

    task automatic report(input string message);
        errors++;
        if (errors <= 20)
            $display("ERROR at %0.0f ns, cycle %0d: %s", $realtime, cycle, message);
    endtask

    task automatic finish_run();
        $display("FIGURE reset_x_cycles %0d", cycle);
        $display("FIGURE reset_x_words %0d", expect_index);
        $display("FIGURE reset_x_decoded %0d", bursts);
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
    // The synchronizer takes the pin on two edges, and until the internal
    // reset follows, every register holds its power-up value. Checked on
    // every rising edge from the first one after that, in reset too. Data
    // outputs only count while their valid is high.
    int reset_edges = 0;

    always @(posedge clk_core) begin
        if (!rst_core_n && reset_edges < 3)
            reset_edges <= reset_edges + 1;
    end

    always @(posedge clk_core) begin
        if (reset_edges == 3) begin
            if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, cmd_out_valid}))
                report($sformatf("control output unknown: tready %b tvalid %b tlast %b tuser %b cmd_out_valid %b",
                                 s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, cmd_out_valid));
            if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tdata, m_axis_tid}))
                report($sformatf("output word unknown: tdata %h tid %h", m_axis_tdata, m_axis_tid));
            if (cmd_out_valid === 1'b1 && $isunknown(cmd_out_data))
                report("through-bus word unknown");
        end
    end

    // output words against the case's list
    always @(posedge clk_core) begin
        if (rst_core_n && m_axis_tvalid === 1'b1 && m_axis_tready) begin
            if (expected[expect_index][47:44] != EXPECT_WORD) begin
                report($sformatf("extra output word %h", m_axis_tdata));
            end else begin
                if ({m_axis_tuser, m_axis_tlast, m_axis_tid, m_axis_tdata} !== expected[expect_index][41:0])
                    report($sformatf("output %0d: %h, expected %h", expect_index,
                                     {m_axis_tuser, m_axis_tlast, m_axis_tid, m_axis_tdata},
                                     expected[expect_index][41:0]));
                if (m_axis_tuser === 1'b1 && m_axis_tdata[2:1] == 2'b00)
                    bursts++;
                expect_index++;
            end
        end
    end

    // input words, the through-bus and the end
    always @(posedge clk_core) begin
        cycle <= cycle + 1;
        random = random ^ (random << 13);
        random = random ^ (random >> 7);
        random = random ^ (random << 17);
        cmd_in_data <= {random[7:0], random};
        cmd_in_valid <= random[40];
        m_axis_tready <= 1'b1;

        if (cycle == RESET_CYCLES)
            rst_core_n <= 1'b1;
        if (rst_core_n && s_axis_tvalid && s_axis_tready === 1'b1)
            event_index++;
        if (rst_core_n) begin
            s_axis_tvalid <= 1'b0;
            if (gap_left > 0) begin
                gap_left--;
            end else if (events[event_index][43:40] == OP_GAP && gap_left == 0) begin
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

        if (tail_left < 0 && expected[expect_index][47:44] != EXPECT_WORD)
            tail_left = TAIL_CYCLES;
        if (tail_left > 0) begin
            tail_left--;
            if (tail_left == 0)
                finish_run();
        end
        if (cycle > CYCLE_LIMIT) begin
            report("run too long");
            finish_run();
        end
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
        errors = 0;
        event_index = 0;
        gap_left = 0;
        expect_index = 0;
        bursts = 0;
        tail_left = -1;
        random = 64'h2545_F491_4F6C_DD1D;
        // A clean falling edge after time 0, so that every asynchronous
        // reset sees it whatever order the processes start in
        #1 rst_core_n = 1'b0;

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
