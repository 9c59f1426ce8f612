// Self-checking testbench of the brx block; cases come from model/gen_cases.py
`timescale 1ns / 1ps

module brx_tb;

    localparam int LANES = 3;
    localparam int EVENT_DEPTH = 65536;
    localparam int EXPECT_DEPTH = 16384;
    localparam int REQUIRED_DEPTH = 4096;
    localparam int SLOT_DEPTH = 64;
    localparam int BURST_BASE = 34000 / LANES;
    localparam int BURST_PER_ITERATION = 2300;
    localparam int PROGRESS_LIMIT = 60000;
    localparam longint CYCLE_LIMIT = 3000000;
    localparam int MAX_REPORTS = 20;

    // Input event codes
    localparam logic [3:0] OP_WORD = 4'd0;
    localparam logic [3:0] OP_GAP = 4'd1;
    localparam logic [3:0] OP_RESET = 4'd2;
    localparam logic [3:0] OP_HOLD = 4'd3;
    localparam logic [3:0] OP_WAIT_OUTPUT = 4'd4;
    localparam logic [3:0] OP_READY = 4'd5;
    localparam logic [3:0] OP_MARK = 4'd6;
    localparam logic [3:0] OP_PACE = 4'd7;
    localparam logic [3:0] OP_BUS = 4'd8;
    localparam logic [3:0] OP_GAP_INTERVAL = 4'd10;
    localparam logic [3:0] OP_DEADLINE = 4'd11;
    localparam logic [3:0] OP_FILL_FEEDBACK = 4'd12;
    localparam logic [3:0] OP_END = 4'd15;

    // Word flags
    localparam int F_TLAST = 0;
    localparam int F_TUSER = 1;
    localparam int F_SLOT_END = 2;
    localparam int F_SLOT_FIRST = 3;
    localparam int F_MAY_WAIT = 4;
    localparam int F_FIRST_AFTER_RESET = 5;
    localparam int F_FULL_LOAD = 6;
    localparam int F_INTERVAL = 7;

    // Expected list entry kinds
    localparam logic [3:0] EXPECT_WORD = 4'd0;
    localparam logic [3:0] EXPECT_RESET = 4'd1;
    localparam logic [3:0] EXPECT_UNKNOWN = 4'd2;
    localparam logic [3:0] EXPECT_END = 4'd15;

    // Ports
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
    logic        scan_en;
    logic        test_mode;
    logic [7:0]  scan_in;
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
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Case files and run options
    logic [43:0] events [0:EVENT_DEPTH-1];
    logic [47:0] expected [0:EXPECT_DEPTH-1];
    logic [79:0] required [0:REQUIRED_DEPTH-1];
    string test;
    real period_ns;
    bit known;
    bit has_required;
    int required_pointer;
    int required_data;
    int required_wrong;
    string required_first;

    // Bench state
    longint cycle;
    int errors;
    bit started;
    bit finished;
    longint progress_cycle;

    // Random numbers: one xorshift sequence per process, so that runs repeat
    // on every simulator
    logic [63:0] bus_random;
    logic [63:0] ready_random;

    function automatic logic [63:0] xorshift(input logic [63:0] state);
        logic [63:0] next;
        next = state ^ (state << 13);
        next = next ^ (next >> 7);
        next = next ^ (next << 17);
        return next;
    endfunction

    task automatic report(input string message);
        errors++;
        if (errors <= MAX_REPORTS)
            $display("ERROR at %0.0f ns, cycle %0d: %s", $realtime, cycle, message);
    endtask

    task automatic finish_run();
        if (finished)
            return;
        finished = 1;
        if (has_required && required[required_pointer][79:76] == EXPECT_WORD)
            report($sformatf("%0d required words never came out", required_left()));
        print_figures();
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    endtask

    // Clock
    initial begin
        clk_core = 1'b0;
        period_ns = 10.0;
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0);
            clk_core = ~clk_core;
        end
    end

    always @(posedge clk_core)
        cycle <= cycle + 1;

    // Internal reset as the interface defines it: both edges of rst_core_n
    // pass two flops on clk_core, so the internal reset is asserted right
    // after the second rising edge that sees rst_core_n low and ends right
    // after the second rising edge that sees it high
    logic sync_first;
    logic sync_second;
    wire  in_reset = !sync_second;

    always @(posedge clk_core) begin
        sync_first <= rst_core_n;
        sync_second <= sync_first;
    end

    // Through-bus reference: two stages, valid dropped in reset and held low
    // at the output while the internal reset is asserted
    logic        bus_valid1;
    logic        bus_valid2;
    logic [71:0] bus_data1;
    logic [71:0] bus_data2;
    int          bus_fill;
    bit          bus_static;

    wire         bus_valid_out = bus_valid2 & sync_second;

    always @(posedge clk_core) begin
        bus_valid1 <= sync_second & cmd_in_valid;
        bus_valid2 <= sync_second & bus_valid1;
    end

    always @(posedge clk_core) begin
        bus_data1 <= cmd_in_data;
        bus_data2 <= bus_data1;
        if (bus_fill < 3)
            bus_fill <= bus_fill + 1;
    end

    always @(posedge clk_core) begin
        if (started && cycle > 0) begin
            if (cmd_out_valid !== bus_valid_out)
                report($sformatf("cmd_out_valid %b, expected %b", cmd_out_valid, bus_valid_out));
            if (bus_fill >= 3 && cmd_out_data !== bus_data2)
                report($sformatf("cmd_out_data %h, expected %h", cmd_out_data, bus_data2));
        end
        if (bus_static) begin
            cmd_in_valid <= 1'b0;
        end else begin
            bus_random = xorshift(bus_random);
            cmd_in_data <= {bus_random[7:0], xorshift(bus_random)};
            // a word in the first cycle after every reset
            cmd_in_valid <= bus_random[63] || (sync_first && !sync_second);
            bus_random = xorshift(xorshift(bus_random));
        end
    end

    // Reset-time port rules
    always @(posedge clk_core) begin
        if (started && cycle > 0) begin
            if (in_reset && s_axis_tready !== 1'b0)
                report("s_axis_tready high in reset");
            if (in_reset && m_axis_tvalid !== 1'b0)
                report("m_axis_tvalid high in reset");
            if (!in_reset && ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid)
                              || $isunknown(cmd_out_valid)))
                report("control output unknown");
        end
    end

    // Slots captured and not yet reported: capture end, channel, full load
    longint slot_end_cycle [0:SLOT_DEPTH-1];
    logic [7:0] slot_channel [0:SLOT_DEPTH-1];
    bit slot_full [0:SLOT_DEPTH-1];
    int slot_head;
    int slot_tail;
    int slots_done;
    logic [7:0] open_channel;
    bit open_full;
    bit in_slot;
    bit in_packet;

    // Output side
    int status_count;
    int output_count;
    int expect_pointer;
    longint previous_status;
    bit previous_full;
    bit stall_seen;
    longint burst_cycles;
    bit held;
    logic [41:0] held_word;
    bit slot_started;
    longint first_output;
    longint previous_first;
    int ready_mode;
    int ready_probability;
    int ready_left;

    task automatic drop_segment();
        slot_head = 0;
        slot_tail = 0;
        slots_done = 0;
        status_count = 0;
        output_count = 0;
        previous_status = -1;
        previous_full = 0;
        stall_seen = 0;
        in_slot = 0;
        in_packet = 0;
        held = 0;
        slot_started = 0;
        previous_first = -1;
        if (has_required)
            report("a run with required words has a reset");
        if (known) begin
            while (expected[expect_pointer][47:44] == EXPECT_WORD)
                expect_pointer++;
            if (expected[expect_pointer][47:44] == EXPECT_RESET)
                expect_pointer++;
            else
                report("case has no expected segment for this reset");
        end
    endtask

    task automatic check_status(input logic [31:0] status);
        longint start;
        longint interval;
        int iterations;
        int bound;
        if (slot_head == slot_tail) begin
            report("status word with no captured slot");
            return;
        end
        // The loop time of a slot ends with its first output word, where the
        // drain of its decisions starts, and begins at its last input word or
        // at the previous slot's first output word, whichever is later. With
        // the loop busy this equals the distance between status words, while
        // the drain, which overlaps the next slot, stays out of it.
        start = slot_end_cycle[slot_head % SLOT_DEPTH];
        if (previous_first > start)
            start = previous_first;
        interval = first_output - start;
        previous_first = first_output;
        iterations = status[7:4];
        bound = BURST_BASE + BURST_PER_ITERATION * iterations;
        if (!stall_seen && interval > bound)
            report($sformatf("slot took %0d cycles with %0d iterations, bound %0d",
                             interval, iterations, bound));
        if (slot_full[slot_head % SLOT_DEPTH] && previous_full
            && cycle - previous_status > burst_cycles)
            burst_cycles = cycle - previous_status;
        previous_full = slot_full[slot_head % SLOT_DEPTH];
        previous_status = cycle;
        stall_seen = 0;
        slot_head++;
        status_count++;
    endtask

    // Words that the slots sent require, whatever the model gives: data
    // words in full, status words in the fields of the mask. Mismatches are
    // counted per slot and reported at its status word.
    function automatic int required_left();
        int count;
        count = 0;
        for (int i = required_pointer; i < REQUIRED_DEPTH; i++)
            if (required[i][79:76] == EXPECT_WORD)
                count++;
        return count;
    endfunction

    task automatic check_required();
        logic [79:0] entry;
        logic [31:0] status;
        entry = required[required_pointer];
        if (entry[79:76] != EXPECT_WORD) begin
            report($sformatf("output word %h tid %h after every required word", m_axis_tdata,
                             m_axis_tid));
            return;
        end
        required_pointer++;
        if ({m_axis_tuser, m_axis_tlast, m_axis_tid} !== entry[73:64]) begin
            report($sformatf("output %0d: tuser %b tlast %b tid %h, required tuser %b tlast %b tid %h",
                             output_count - 1, m_axis_tuser, m_axis_tlast, m_axis_tid, entry[73],
                             entry[72], entry[71:64]));
            return;
        end
        if (!m_axis_tuser) begin
            if (((m_axis_tdata ^ entry[31:0]) & entry[63:32]) != 0) begin
                if (required_wrong == 0)
                    required_first = $sformatf(", first word %0d: %h, sent %h", required_data,
                                               m_axis_tdata, entry[31:0]);
                required_wrong++;
            end
            required_data++;
            return;
        end

        status = m_axis_tdata;
        $display("status of channel %h: %h (outcome %0d, %0d iterations, frequency bin %0d, rate bin %0d, offset index %0d, SNR %0d)",
                 m_axis_tid, status, status[2:0], status[7:4], status[12:8], status[17:13],
                 status[23:18], status[31:24]);
        if (((status ^ entry[31:0]) & entry[63:32]) != 0 || required_wrong > 0)
            report($sformatf("channel %h: status %h where %h is required under mask %h; %0d of %0d data words differ from the information bits sent%s",
                             m_axis_tid, status, entry[31:0], entry[63:32], required_wrong,
                             required_data, required_first));
        required_data = 0;
        required_wrong = 0;
        required_first = "";
    endtask

    // Output port monitor and m_axis_tready
    task automatic monitor_output();
        logic [47:0] entry;
        if (!in_reset) begin
            if (held && (!m_axis_tvalid
                         || {m_axis_tuser, m_axis_tlast, m_axis_tid, m_axis_tdata} !== held_word))
                report("output word changed before it was taken");
            if (m_axis_tvalid && m_axis_tready) begin
                progress_cycle = cycle;
                if (!slot_started)
                    first_output = cycle;
                slot_started = !m_axis_tuser;
                output_count++;
                if (m_axis_tuser !== m_axis_tlast)
                    report($sformatf("tuser %b with tlast %b", m_axis_tuser, m_axis_tlast));
                if (slot_head != slot_tail && m_axis_tid !== slot_channel[slot_head % SLOT_DEPTH])
                    report($sformatf("tid %h, slot channel %h", m_axis_tid,
                                     slot_channel[slot_head % SLOT_DEPTH]));
                if (known) begin
                    entry = expected[expect_pointer];
                    if (entry[47:44] != EXPECT_WORD) begin
                        report($sformatf("extra output word %h tuser %b", m_axis_tdata,
                                         m_axis_tuser));
                    end else begin
                        if ({m_axis_tuser, m_axis_tlast, m_axis_tid, m_axis_tdata}
                            !== entry[41:0])
                            report($sformatf("output %0d: tdata %h tuser %b tlast %b tid %h, expected tdata %h tuser %b tlast %b tid %h",
                                             output_count - 1, m_axis_tdata, m_axis_tuser,
                                             m_axis_tlast, m_axis_tid, entry[31:0], entry[41],
                                             entry[40], entry[39:32]));
                        expect_pointer++;
                    end
                end
                if (has_required)
                    check_required();
                if (m_axis_tuser)
                    check_status(m_axis_tdata);
            end
            if (m_axis_tvalid && !m_axis_tready)
                stall_seen = 1;
            held = m_axis_tvalid && !m_axis_tready;
            held_word = {m_axis_tuser, m_axis_tlast, m_axis_tid, m_axis_tdata};
        end else begin
            held = 0;
        end
        if (ready_left > 0) begin
            ready_left--;
            if (ready_left == 0)
                ready_mode = 0;
        end
        case (ready_mode)
            1: begin
                ready_random = xorshift(ready_random);
                m_axis_tready <= ready_random[63:56] < ready_probability;
            end
            2: m_axis_tready <= 1'b0;
            default: m_axis_tready <= 1'b1;
        endcase
    endtask

    // Window marks
    real mark_time [1:8];
    bit mark_set [1:8];
    logic [8:1] mark_pending;
    longint interval_first;
    longint interval_last;
    int interval_slots;
    longint slot_interval;
    longint last_slot_start;

    task automatic print_figures();
        string names [1:8];
        names = '{"full_start_ns", "full_end_ns", "quarter_start_ns", "quarter_end_ns",
                  "idle_start_ns", "idle_end_ns", "quiet_start_ns", "quiet_end_ns"};
        if (slot_interval > 0)
            $display("slot interval %0d cycles", slot_interval);
        if (burst_cycles > 0)
            $display("FIGURE burst_cycles %0d", burst_cycles);
        for (int m = 1; m <= 8; m++)
            if (mark_set[m])
                $display("FIGURE %s %0d", names[m], $rtoi(mark_time[m]));
    endtask

    task automatic set_marks();
        for (int m = 1; m <= 8; m++)
            if (mark_pending[m]) begin
                mark_time[m] = $realtime;
                mark_set[m] = 1;
            end
        mark_pending = '0;
    endtask

    // Input driver
    int event_index;
    int count_left;
    bit counting;
    int reset_left;
    bit reset_pending;
    bit was_in_reset;
    longint deadline;
    int deadline_reset;
    int deadline_event;
    int idle_cycles;
    bit table_write_tail;
    int tail_left;
    int hold_outputs;
    longint hold_start;

    task automatic accept_word();
        logic [7:0] flags;
        flags = events[event_index][39:32];
        progress_cycle = cycle;
        set_marks();
        if (hold_outputs >= 0) begin
            if (output_count < hold_outputs)
                report($sformatf("event %0d taken after %0d output words, before the %0d that free a capture bank",
                                 event_index, output_count, hold_outputs));
            else
                $display("event %0d waited %0d cycles for a capture bank", event_index,
                         cycle - hold_start);
            hold_outputs = -1;
        end
        if (flags[F_SLOT_FIRST]) begin
            open_channel = s_axis_tdata[31:24];
            open_full = flags[F_FULL_LOAD];
            last_slot_start = cycle;
            in_slot = !s_axis_tlast;
            if (flags[F_INTERVAL]) begin
                if (interval_slots == 0)
                    interval_first = cycle;
                interval_last = cycle;
                interval_slots++;
                if (interval_slots > 1)
                    slot_interval = (interval_last - interval_first) / (interval_slots - 1);
            end
        end
        if (in_packet || s_axis_tuser)
            in_packet = !s_axis_tlast;
        if (flags[F_SLOT_END]) begin
            if (slot_tail - slot_head >= SLOT_DEPTH)
                report("too many slots waiting");
            slot_end_cycle[slot_tail % SLOT_DEPTH] = cycle;
            slot_channel[slot_tail % SLOT_DEPTH] = open_channel;
            slot_full[slot_tail % SLOT_DEPTH] = open_full;
            slot_tail++;
            slots_done++;
            in_slot = 0;
        end
        event_index++;
    endtask

    task automatic check_refusal();
        logic [7:0] flags;
        flags = events[event_index][39:32];
        // The second entry of a permutation word taken in the previous cycle
        // may still be in the table's write port.
        if (table_write_tail)
            return;
        if (was_in_reset && flags[F_FIRST_AFTER_RESET]) begin
            report("word not taken in the first cycle after reset");
        end else if (!in_slot && !in_packet && (flags[F_SLOT_FIRST] || flags[F_TUSER])) begin
            // tready is a register output, so at a slot boundary it holds any
            // word, a packet header too, while both banks are busy.
            if (slots_done - status_count < 2)
                report("word refused at a slot boundary with a capture bank free");
        end else if (flags[F_MAY_WAIT]) begin
            if (slots_done == status_count)
                idle_cycles++;
            if (idle_cycles > 64)
                report("permutation packet held with the loop idle");
        end else begin
            report($sformatf("tready low on event %0d, a %s word that may not wait",
                             event_index, flags[F_TUSER] ? "packet" : "slot"));
        end
    endtask

    // The segment is dropped when the internal reset is asserted, since the
    // ports work normally for the two edges before
    task automatic start_reset(input int cycles);
        rst_core_n <= 1'b0;
        reset_left = cycles;
        reset_pending = 1;
    endtask

    // Feedback bank contents as after power-up, +127 and -127 in every byte.
    // The fill reaches inside the design, which the sign-off bench may not,
    // so it is built only with FEEDBACK_FILL defined.
    task automatic fill_feedback();
`ifdef FEEDBACK_FILL
        for (int address = 0; address < 1024; address++)
            dut.u_feedback_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] =
                address[0] ? 32'h8181_8181 : 32'h7F7F_7F7F;
        $display("feedback bank filled at cycle %0d", cycle);
`else
        $display("note: feedback bank not filled; the bench was built without FEEDBACK_FILL");
`endif
    endtask

    // Decide the input for the next cycle; zero-time events are taken at once
    task automatic step();
        logic [3:0] op;
        logic [7:0] flags;
        logic [31:0] data;
        bit present;
        present = 0;
        if (reset_left > 0) begin
            reset_left--;
            if (reset_left > 0) begin
                s_axis_tvalid <= 1'b0;
                return;
            end
            rst_core_n <= 1'b1;
        end
        // no word is offered before the internal reset has been asserted
        if (reset_pending) begin
            s_axis_tvalid <= 1'b0;
            return;
        end
        if (deadline >= 0 && cycle >= deadline) begin
            deadline = -1;
            if (event_index == deadline_event)
                event_index++;
            else
                report("a word that had to wait for a capture bank was taken");
            start_reset(deadline_reset);
            s_axis_tvalid <= 1'b0;
            return;
        end
        for (int guard = 0; guard < 64; guard++) begin
            op = events[event_index][43:40];
            flags = events[event_index][39:32];
            data = events[event_index][31:0];
            if (op == OP_WORD) begin
                present = 1;
                s_axis_tdata <= data;
                s_axis_tuser <= flags[F_TUSER];
                s_axis_tlast <= flags[F_TLAST];
                break;
            end else if (op == OP_GAP || op == OP_GAP_INTERVAL) begin
                if (!counting) begin
                    counting = 1;
                    count_left = (op == OP_GAP) ? int'(data) : int'(slot_interval * data / 16);
                end
                if (count_left > 0) begin
                    count_left--;
                    break;
                end
                counting = 0;
                event_index++;
            end else if (op == OP_RESET) begin
                start_reset(data);
                event_index++;
                break;
            end else if (op == OP_DEADLINE) begin
                // the next word must still wait when the reset comes
                deadline = cycle + data[31:16];
                deadline_reset = data[15:0];
                event_index++;
                deadline_event = event_index;
            end else if (op == OP_HOLD) begin
                hold_outputs = int'(data);
                hold_start = cycle;
                event_index++;
            end else if (op == OP_FILL_FEEDBACK) begin
                fill_feedback();
                event_index++;
            end else if (op == OP_WAIT_OUTPUT) begin
                if (output_count < int'(data))
                    break;
                event_index++;
            end else if (op == OP_READY) begin
                ready_mode = data[1:0];
                ready_probability = data[15:8];
                ready_left = data[31:16];
                event_index++;
            end else if (op == OP_MARK) begin
                mark_pending[data[3:0]] = 1'b1;
                if (flags[0])
                    set_marks();
                event_index++;
            end else if (op == OP_PACE) begin
                if (slot_interval == 0) begin
                    report("slot interval not measured before pacing");
                    event_index++;
                end else if (cycle + (events[event_index + 1][43:40] == OP_WORD ? 1 : 0)
                             < last_slot_start + slot_interval) begin
                    break;
                end else begin
                    event_index++;
                end
            end else if (op == OP_BUS) begin
                bus_static = data[0];
                event_index++;
            end else if (op == OP_END) begin
                if (tail_left < 0 && (known ? expected[expect_pointer][47:44] == EXPECT_END
                                            : status_count == slots_done))
                    tail_left = 1000;
                break;
            end else begin
                report($sformatf("unknown event %h", events[event_index]));
                event_index++;
            end
        end
        s_axis_tvalid <= present;
    endtask

    // Output first, then input, so that a reset starts a new segment only
    // after this edge's output word has been checked
    always @(posedge clk_core) begin
        if (started && !finished) begin
            monitor_output();
            if (reset_pending && in_reset) begin
                reset_pending = 0;
                drop_segment();
            end
            if (s_axis_tvalid && s_axis_tready === 1'b1 && !in_reset) begin
                table_write_tail = events[event_index][32 + F_MAY_WAIT];
                accept_word();
                idle_cycles = 0;
            end else if (s_axis_tvalid && !in_reset) begin
                check_refusal();
                table_write_tail = 0;
            end else begin
                table_write_tail = 0;
            end
            was_in_reset = in_reset;
            step();
            if (tail_left > 0)
                tail_left--;
            if (tail_left == 0)
                finish_run();
            if (cycle - progress_cycle > PROGRESS_LIMIT) begin
                report($sformatf("no progress for %0d cycles at event %0d, %0d outputs",
                                 PROGRESS_LIMIT, event_index, output_count));
                finish_run();
            end
            if (cycle > CYCLE_LIMIT) begin
                report("run too long");
                finish_run();
            end
        end
    end

    // Start
    initial begin
        string name;
        int file;
        rst_core_n = 1'b0;
        s_axis_tvalid = 1'b0;
        s_axis_tdata = '0;
        s_axis_tuser = 1'b0;
        s_axis_tlast = 1'b0;
        m_axis_tready = 1'b1;
        cmd_in_valid = 1'b0;
        cmd_in_data = '0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = '0;
        cycle = 0;
        errors = 0;
        started = 0;
        finished = 0;
        progress_cycle = 0;
        bus_random = 64'h9E37_79B9_7F4A_7C15;
        ready_random = 64'hD1B5_4A32_D192_ED03;
        sync_first = 1'b0;
        sync_second = 1'b0;
        bus_valid1 = 1'b0;
        bus_valid2 = 1'b0;
        bus_data1 = '0;
        bus_data2 = '0;
        bus_fill = 0;
        bus_static = 0;
        slot_head = 0;
        slot_tail = 0;
        slots_done = 0;
        in_slot = 0;
        in_packet = 0;
        status_count = 0;
        output_count = 0;
        expect_pointer = 0;
        previous_status = -1;
        previous_full = 0;
        stall_seen = 0;
        burst_cycles = 0;
        held = 0;
        held_word = '0;
        slot_started = 0;
        first_output = 0;
        previous_first = -1;
        ready_mode = 0;
        ready_probability = 128;
        ready_left = 0;
        mark_pending = '0;
        for (int m = 1; m <= 8; m++) begin
            mark_set[m] = 0;
            mark_time[m] = 0.0;
        end
        interval_first = 0;
        interval_last = 0;
        interval_slots = 0;
        slot_interval = 0;
        last_slot_start = 0;
        event_index = 0;
        count_left = 0;
        counting = 0;
        reset_left = 0;
        reset_pending = 0;
        was_in_reset = 1;
        deadline = -1;
        deadline_reset = 0;
        deadline_event = 0;
        idle_cycles = 0;
        table_write_tail = 0;
        tail_left = -1;
        hold_outputs = -1;
        hold_start = 0;
        required_pointer = 0;
        required_data = 0;
        required_wrong = 0;
        required_first = "";
        open_channel = 0;
        open_full = 0;

        if (!$value$plusargs("test=%s", test)) begin
            $display("ERROR no +test=NAME given");
            $display("BENCH FAIL");
            $finish;
        end
        for (int i = 0; i < EVENT_DEPTH; i++)
            events[i] = {OP_END, 40'h0};
        for (int i = 0; i < EXPECT_DEPTH; i++)
            expected[i] = {EXPECT_END, 44'h0};
        for (int i = 0; i < REQUIRED_DEPTH; i++)
            required[i] = {EXPECT_END, 76'h0};
        name = {"tests/cases/", test, ".in.hex"};
        $readmemh(name, events);
        name = {"tests/cases/", test, ".out.hex"};
        $readmemh(name, expected);
        // only some runs list the words that the slots sent require
        name = {"tests/cases/", test, ".required.hex"};
        file = $fopen(name, "r");
        if (file != 0) begin
            $fclose(file);
            $readmemh(name, required);
        end
        has_required = required[0][79:76] == EXPECT_WORD;
        if (events[0][43:40] == OP_END) begin
            $display("ERROR no events in tests/cases/%s.in.hex", test);
            $display("BENCH FAIL");
            $finish;
        end
        known = expected[0][47:44] != EXPECT_UNKNOWN;
        if (!known)
            $display("note: no expected outputs for %s; checking the ports only", test);

        // Power-up reset, then the case
        repeat (5) @(posedge clk_core);
        rst_core_n <= 1'b1;
        started = 1;
        progress_cycle = cycle;
    end

endmodule
