// Reset of the brx RTL in the middle of a permutation load
`timescale 1ns / 1ps

module reset_assert_tb;

    localparam int ENTRIES = 1024;
    localparam int LOAD_WORDS = 8;
    localparam int RESET_HOLD = 6;
    localparam int WAIT_LIMIT = 4000;
    localparam longint CYCLE_LIMIT = 20000;
    localparam logic [3:0] OPCODE_PERMUTATION = 4'd5;
    localparam logic [31:0] SHORT_SLOT_STATUS = 32'h0000_0004;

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

    // permutation macro pins
    wire        macro_enable = dut.u_permutation_table.u_macro.A_MEN;
    wire        macro_write = dut.u_permutation_table.u_macro.A_WEN;
    wire        macro_read = dut.u_permutation_table.u_macro.A_REN;
    wire [9:0]  macro_address = dut.u_permutation_table.u_macro.A_ADDR;
    wire [15:0] macro_data = dut.u_permutation_table.u_macro.A_DIN;

    real     period_ns;
    realtime last_rise;
    longint  edge_count;
    int      errors;

    task automatic report(input string message);
        errors++;
        if (errors <= 30)
            $display("ERROR at %0.3f ns, edge %0d: %s", $realtime, edge_count, message);
    endtask

    // clock
    // The edge count and time are set before the clock rises, so that every
    // process woken by the edge sees them.
    initial begin
        period_ns = 10.0;
        void'($value$plusargs("period_ns=%f", period_ns));
        clk_core = 1'b0;
        edge_count = 0;
        last_rise = -1.0;
        forever begin
            #(period_ns / 2.0);
            edge_count++;
            last_rise = $realtime;
            clk_core = 1'b1;
            #(period_ns / 2.0);
            clk_core = 1'b0;
        end
    end

    // changes between edges
    bit watching;
    int pin_changes [5];
    int port_changes [8];
    string pin_names [5] = '{"A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN"};
    string port_names [8] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tuser", "m_axis_tlast", "cmd_out_valid",
                              "m_axis_tdata", "m_axis_tid", "cmd_out_data"};

    task automatic note_change(input bit is_pin, input int index);
        if (!watching)
            return;
        if (is_pin)
            pin_changes[index]++;
        else
            port_changes[index]++;
        if ($realtime != last_rise)
            report($sformatf("%s changed between the rising edges at %0.3f and %0.3f ns",
                             is_pin ? pin_names[index] : port_names[index], last_rise, last_rise + period_ns));
    endtask

    always @(macro_enable) note_change(1, 0);
    always @(macro_write) note_change(1, 1);
    always @(macro_read) note_change(1, 2);
    always @(macro_address) note_change(1, 3);
    always @(macro_data) note_change(1, 4);
    always @(s_axis_tready) note_change(0, 0);
    always @(m_axis_tvalid) note_change(0, 1);
    always @(m_axis_tuser) note_change(0, 2);
    always @(m_axis_tlast) note_change(0, 3);
    always @(cmd_out_valid) note_change(0, 4);
    always @(m_axis_tdata) note_change(0, 5);
    always @(m_axis_tid) note_change(0, 6);
    always @(cmd_out_data) note_change(0, 7);

    // through-bus traffic
    logic [63:0] random;

    always @(posedge clk_core) begin
        random = random ^ (random << 13);
        random = random ^ (random >> 7);
        random = random ^ (random << 17);
        cmd_in_data <= {random[15:8], random};
        cmd_in_valid <= random[37];
    end

    // expected table
    logic [9:0] table_expected [ENTRIES];
    logic [9:0] table_alternative [ENTRIES];
    bit         table_known [ENTRIES];
    bit         table_either [ENTRIES];
    int         entries_checked;
    int         entries_either;
    int         entries_old;

    // An entry whose write a reset may lose can hold its old or its new value.
    task automatic expect_entry(input int entry, input logic [9:0] value, input bit either);
        if (either) begin
            table_either[entry] = 1'b1;
            table_alternative[entry] = value;
        end else begin
            table_expected[entry] = value;
            table_known[entry] = 1'b1;
        end
    endtask

    // reset model and port checks
    // Every check samples the values that stand just before the edge. A reset
    // window runs from the edge after E2 to the edge that ends it (the second
    // one with rst_core_n high), both included.
    int     low_edges;
    int     high_edges;
    bit     in_reset;
    bit     reset_taken;
    int     resets_seen;
    longint edge_e1;
    longint edge_e2;
    longint edge_end;
    bit     accepted_at_e1;
    bit     payload_at_e1;
    bit     output_held;
    logic [42:0] output_word;
    bit     second_pending;
    int     second_entry;
    logic [9:0] second_value;
    int     entries_before_e1;
    int     window_edges;
    int     first_cycle_accesses;
    bit     lost_history [4];
    logic   valid_history [4];
    logic [71:0] data_history [4];
    bit     in_packet;
    logic [3:0] packet_opcode;
    int     payload_index;
    int     payload_left;
    logic [7:0] slot_channel;
    bit     status_expected;
    int     status_words;
    bit     status_checked;

    always @(posedge clk_core) begin
        bit handshake;
        bit window;
        bit lost;
        int entry;

        window = in_reset;
        handshake = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;

        // E1, E2 and the end of reset
        if (rst_core_n === 1'b0) begin
            low_edges++;
            high_edges = 0;
        end else begin
            high_edges++;
            low_edges = 0;
        end

        // ports while the internal reset is asserted
        if (window) begin
            window_edges++;
            if (s_axis_tready !== 1'b0)
                report($sformatf("s_axis_tready is %b during reset", s_axis_tready));
            if (m_axis_tvalid !== 1'b0)
                report($sformatf("m_axis_tvalid is %b during reset", m_axis_tvalid));
            if (m_axis_tuser !== 1'b0)
                report($sformatf("m_axis_tuser is %b during reset", m_axis_tuser));
            if (m_axis_tlast !== 1'b0)
                report($sformatf("m_axis_tlast is %b during reset", m_axis_tlast));
            if (cmd_out_valid !== 1'b0)
                report($sformatf("cmd_out_valid is %b during reset", cmd_out_valid));
        end

        // first cycle after reset
        if (edge_end > 0 && edge_count == edge_end + 1) begin
            if (s_axis_tvalid !== 1'b1)
                report("no word offered in the first cycle after reset");
            else if (s_axis_tready !== 1'b1)
                report($sformatf("word %h not accepted in the first cycle after reset", s_axis_tdata));
            else
                first_cycle_accesses++;
        end

        // the edges before the internal reset
        if (!in_reset && low_edges == 1) begin
            edge_e1 = edge_count;
            accepted_at_e1 = handshake;
            payload_at_e1 = in_packet && packet_opcode == OPCODE_PERMUTATION && payload_index > 0 && payload_left >= 2
                            && s_axis_tvalid === 1'b1;
        end
        if (!in_reset && resets_seen > 0 && low_edges == 2 && payload_at_e1 && !accepted_at_e1 && !handshake)
            report("no payload word accepted at E1 or E2");
        lost = in_reset || low_edges == 1 || low_edges == 2;

        // The second entry of a payload word is written on the third edge
        // after the word, which is E3 when the word came just before E1.
        if (second_pending) begin
            if (!in_reset && low_edges == 1) begin
                expect_entry(second_entry, second_value, 1'b1);
                entries_before_e1++;
            end else begin
                expect_entry(second_entry, second_value, 1'b0);
            end
            second_pending = 1'b0;
        end

        // through-bus, two edges behind
        if (resets_seen > 0 && !window) begin
            if (lost_history[(edge_count - 2) % 4]) begin
                if (cmd_out_valid !== 1'b0)
                    report($sformatf("cmd_out_valid is %b for a word dropped by reset", cmd_out_valid));
            end else if (cmd_out_valid !== valid_history[(edge_count - 2) % 4]
                         || cmd_out_data !== data_history[(edge_count - 2) % 4]) begin
                report($sformatf("through-bus out %b %h, expected %b %h", cmd_out_valid, cmd_out_data,
                                 valid_history[(edge_count - 2) % 4], data_history[(edge_count - 2) % 4]));
            end
        end
        lost_history[edge_count % 4] = lost || resets_seen == 0;
        valid_history[edge_count % 4] = cmd_in_valid;
        data_history[edge_count % 4] = cmd_in_data;

        // output word held until it moves, at E1 and E2 too
        if (!window && output_held
                && {m_axis_tvalid, m_axis_tuser, m_axis_tlast, m_axis_tid, m_axis_tdata} !== output_word)
            report($sformatf("output word tvalid %b tuser %b tlast %b tid %h tdata %h not held%s", m_axis_tvalid,
                             m_axis_tuser, m_axis_tlast, m_axis_tid, m_axis_tdata,
                             low_edges == 1 || low_edges == 2 ? $sformatf(" at E%0d", low_edges) : ""));

        // output port: only status words of short slots are expected
        if (!window && resets_seen > 0 && m_axis_tvalid === 1'b1 && !status_checked) begin
            status_checked = 1'b1;
            if (!status_expected)
                report($sformatf("unexpected output word %h", m_axis_tdata));
            else if ({m_axis_tuser, m_axis_tlast, m_axis_tid, m_axis_tdata} !== {2'b11, slot_channel, SHORT_SLOT_STATUS})
                report($sformatf("status word tuser %b tlast %b tid %h tdata %h, expected 1 1 %h %h",
                                 m_axis_tuser, m_axis_tlast, m_axis_tid, m_axis_tdata, slot_channel,
                                 SHORT_SLOT_STATUS));
            else
                status_words++;
        end
        if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
            status_checked = 1'b0;
            status_expected = 1'b0;
        end
        output_held = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
        output_word = {m_axis_tvalid, m_axis_tuser, m_axis_tlast, m_axis_tid, m_axis_tdata};

        // accepted words and the table they write
        if (handshake) begin
            if (s_axis_tuser !== 1'b1) begin
                if (!in_packet && s_axis_tlast === 1'b1) begin
                    slot_channel = s_axis_tdata[31:24];
                    status_expected = 1'b1;
                end
                in_packet = 1'b0;
            end else if (!in_packet) begin
                in_packet = 1'b1;
                packet_opcode = s_axis_tdata[27:24];
                payload_index = 0;
                payload_left = s_axis_tdata[15:0];
            end else begin
                if (packet_opcode == OPCODE_PERMUTATION) begin
                    entry = 2 * payload_index;
                    expect_entry(entry, s_axis_tdata[9:0], lost);
                    if (lost) begin
                        expect_entry(entry + 1, s_axis_tdata[25:16], 1'b1);
                    end else begin
                        second_pending = 1'b1;
                        second_entry = entry + 1;
                        second_value = s_axis_tdata[25:16];
                    end
                end
                payload_index++;
                payload_left--;
                if (s_axis_tlast === 1'b1)
                    in_packet = 1'b0;
            end
        end

        // reset state after this edge
        if (!in_reset && low_edges == 2) begin
            in_reset = 1'b1;
            reset_taken = 1'b1;
            edge_e2 = edge_count;
            in_packet = 1'b0;
            status_expected = 1'b0;
            status_checked = 1'b0;
        end
        if (in_reset && high_edges == 2) begin
            in_reset = 1'b0;
            edge_end = edge_count;
            resets_seen++;
            if (resets_seen == 1)
                watching = 1'b1;
            else
                $display("reset %0d: E1 at edge %0d, E2 at %0d, internal reset ended at %0d",
                         resets_seen - 1, edge_e1, edge_e2, edge_end);
        end
    end

    // stimulus
    task automatic wait_edges(input int count);
        repeat (count) @(posedge clk_core);
    endtask

    // Offers one word and returns after the edge that takes it, or once the
    // internal reset is seen when abort is set.
    task automatic send_word(input logic [31:0] data, input bit user, input bit last, input bit abort,
                             output bit accepted);
        int waited;
        s_axis_tdata <= data;
        s_axis_tuser <= user;
        s_axis_tlast <= last;
        s_axis_tvalid <= 1'b1;
        waited = 0;
        accepted = 1'b0;
        forever begin
            @(posedge clk_core);
            if (s_axis_tready === 1'b1) begin
                accepted = 1'b1;
                break;
            end
            if (abort && reset_taken)
                break;
            waited++;
            if (waited > WAIT_LIMIT) begin
                report($sformatf("word %h waited %0d cycles", data, waited));
                finish_run();
            end
        end
    endtask

    task automatic idle_input();
        s_axis_tvalid <= 1'b0;
        s_axis_tuser <= 1'b0;
        s_axis_tlast <= 1'b0;
    endtask

    task automatic send_short_slot(input logic [7:0] channel);
        bit accepted;
        for (int i = 0; i < 4; i++)
            send_word({channel, 12'(i * 3), 12'(i * 5 + 1)}, 1'b0, i == 3, 1'b0, accepted);
        idle_input();
    endtask

    task automatic wait_status();
        int waited;
        waited = 0;
        while (m_axis_tvalid !== 1'b1) begin
            @(posedge clk_core);
            waited++;
            if (waited > WAIT_LIMIT) begin
                report("no status word for the short slot");
                finish_run();
            end
        end
    endtask

    task automatic wait_table_write(input int entry);
        int waited;
        waited = 0;
        do begin
            @(posedge clk_core);
            waited++;
            if (waited > WAIT_LIMIT) begin
                report($sformatf("entry %0d never written", entry));
                finish_run();
            end
        end while (!(macro_enable === 1'b1 && macro_write === 1'b1 && macro_address == entry));
    endtask

    // A permutation packet writing entries 0 to 2 count - 1 with first + index
    task automatic send_permutation(input int count, input int first, input bit abort);
        bit accepted;
        logic [9:0] even;
        logic [9:0] odd;
        send_word({4'hC, OPCODE_PERMUTATION, 8'd0, 16'(count)}, 1'b1, 1'b0, abort, accepted);
        for (int word = 0; word < count && !(abort && reset_taken); word++) begin
            even = 10'(first + 2 * word);
            odd = 10'(first + 2 * word + 1);
            send_word({6'd0, odd, 6'd0, even}, 1'b1, word == count - 1, abort, accepted);
        end
    endtask

    // Falls 0.3 ns after the edge at which the macro writes the entry, or 0.2 ns
    // before it, and rises at the same offset RESET_HOLD edges later.
    task automatic drop_reset(input int entry, input bit before_edge);
        forever begin
            @(posedge clk_core);
            if (before_edge)
                #(period_ns - 0.2);
            if (macro_enable === 1'b1 && macro_write === 1'b1 && macro_address == entry)
                break;
        end
        if (!before_edge)
            #0.3;
        rst_core_n = 1'b0;
        $display("rst_core_n falls at %0.3f ns, %s the write of entry %0d", $realtime,
                 before_edge ? "0.2 ns before" : "0.3 ns after", entry);
        repeat (RESET_HOLD) @(posedge clk_core);
        if (before_edge)
            #(period_ns - 0.2);
        else
            #0.3;
        rst_core_n = 1'b1;
    endtask

    task automatic check_table(input string label);
        logic [9:0] value;
        int checked;
        int either;
        checked = 0;
        either = 0;
        for (int entry = 0; entry < ENTRIES; entry++) begin
            value = dut.u_permutation_table.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[entry][9:0];
            checked++;
            if (!table_known[entry]) begin
                report($sformatf("%s: entry %0d was never written", label, entry));
            end else if (table_either[entry]) begin
                either++;
                if (value === table_expected[entry]) begin
                    entries_old++;
                    $display("%s: entry %0d holds its old value %0d", label, entry, value);
                end else if (value === table_alternative[entry]) begin
                    $display("%s: entry %0d holds its new value %0d", label, entry, value);
                end else begin
                    report($sformatf("%s: entry %0d holds %0d, expected %0d or %0d", label, entry, value,
                                     table_expected[entry], table_alternative[entry]));
                end
                table_expected[entry] = value;
                table_either[entry] = 1'b0;
            end else if (value !== table_expected[entry]) begin
                report($sformatf("%s: entry %0d holds %0d, expected %0d", label, entry, value, table_expected[entry]));
            end
        end
        entries_checked += checked;
        entries_either += either;
        $display("%s: %0d entries checked, %0d of them may hold old or new", label, checked, either);
    endtask

    // Each load writes new values over the first entries, and the check can
    // only tell a lost write when the new value differs from the old one.
    task automatic check_distinct(input int first);
        for (int entry = 0; entry < 2 * LOAD_WORDS; entry++)
            if (table_expected[entry] == 10'(first + entry))
                report($sformatf("entry %0d already holds %0d", entry, first + entry));
    endtask

    task automatic finish_run();
        int pins;
        int ports;
        pins = 0;
        ports = 0;
        for (int i = 0; i < 5; i++) begin
            pins += pin_changes[i];
            if (pin_changes[i] == 0)
                report($sformatf("no change of %s was seen", pin_names[i]));
        end
        for (int i = 0; i < 8; i++) begin
            ports += port_changes[i];
            if (port_changes[i] == 0)
                report($sformatf("no change of %s was seen", port_names[i]));
        end
        if (resets_seen < 3)
            report($sformatf("%0d of 2 resets in mid-load completed", resets_seen - 1));
        if (entries_before_e1 != 2)
            report($sformatf("%0d of 2 resets had a payload word on the edge before E1", entries_before_e1));
        if (entries_checked < 2 * ENTRIES)
            report($sformatf("%0d table entries checked, expected %0d", entries_checked, 2 * ENTRIES));
        $display("FIGURE reset_assert_pin_changes %0d", pins);
        $display("FIGURE reset_assert_port_changes %0d", ports);
        $display("FIGURE reset_assert_reset_edges %0d", window_edges);
        $display("FIGURE reset_assert_first_cycle_accesses %0d", first_cycle_accesses);
        $display("FIGURE reset_assert_entries_checked %0d", entries_checked);
        $display("FIGURE reset_assert_entries_either %0d", entries_either);
        $display("FIGURE reset_assert_entries_old %0d", entries_old);
        $display("FIGURE reset_assert_entries_before_e1 %0d", entries_before_e1);
        $display("FIGURE reset_assert_errors %0d", errors);
        if (errors == 0)
            $display("RESET_ASSERT PASS");
        else
            $display("RESET_ASSERT FAIL");
        $finish;
    endtask

    // watchdog
    always @(posedge clk_core) begin
        if (edge_count > CYCLE_LIMIT) begin
            report($sformatf("run still going after %0d cycles", CYCLE_LIMIT));
            finish_run();
        end
    end

    initial begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
            table_known[entry] = 1'b0;
            table_either[entry] = 1'b0;
        end
        errors = 0;
        random = 64'h9E37_79B9_7F4A_7C15;
        rst_core_n = 1'b0;
        m_axis_tready = 1'b1;
        cmd_in_valid = 1'b0;
        cmd_in_data = '0;
        idle_input();
        s_axis_tdata = '0;

        // power-up reset, released while the first header is offered
        fork
            begin
                wait_edges(5);
                #0.3 rst_core_n = 1'b1;
            end
        join_none

        // full table: entry i holds 389 i + 17 modulo 1024
        begin
            bit accepted;
            send_word({4'hC, OPCODE_PERMUTATION, 8'd0, 16'd512}, 1'b1, 1'b0, 1'b0, accepted);
            for (int word = 0; word < ENTRIES / 2; word++)
                send_word({6'd0, 10'(389 * (2 * word + 1) + 17), 6'd0, 10'(389 * (2 * word) + 17)},
                          1'b1, word == ENTRIES / 2 - 1, 1'b0, accepted);
            idle_input();
        end
        wait_table_write(ENTRIES - 1);
        wait_edges(4);

        // first load: reset 0.3 ns after the write of entry 6
        m_axis_tready <= 1'b0;
        send_short_slot(8'h31);
        wait_status();
        check_distinct(100);
        reset_taken = 1'b0;
        fork
            drop_reset(6, 1'b0);
        join_none
        send_permutation(LOAD_WORDS, 100, 1'b1);
        if (!reset_taken)
            report("first load ended before the reset");

        // second load: reset 0.2 ns before the write of entry 9
        send_short_slot(8'h32);
        wait_status();
        wait_edges(4);
        check_table("table after the first reset");
        check_distinct(200);
        reset_taken = 1'b0;
        fork
            drop_reset(9, 1'b1);
        join_none
        send_permutation(LOAD_WORDS, 200, 1'b1);
        if (!reset_taken)
            report("second load ended before the reset");

        // the slot after reset, read out
        send_short_slot(8'h33);
        wait_status();
        m_axis_tready <= 1'b1;
        wait_edges(4);
        if (status_words != 3)
            report($sformatf("%0d of 3 status words checked", status_words));
        check_table("table after the second reset");
        finish_run();
    end

endmodule
