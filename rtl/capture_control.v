`default_nettype none

// Capture bank ownership, capture writes and the loop's read port. Each bank
// is free, capturing, full or held by the loop; a slot's first word takes a
// free bank, its end makes the bank full, and the loop takes full banks
// oldest first. Reads for the loop return three cycles after the request,
// forced to zero at or past the slot length.
module capture_control (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        capture_start,
    input  wire        capture_sample,
    input  wire        capture_end,
    input  wire [31:0] capture_word,
    output reg  [10:0] capture_count,
    output wire [22:0] capture_energy,
    output reg         capture_bank,
    output wire        bank_available,
    output wire        banks_idle,
    output reg         loop_bank,
    input  wire [10:0] slot_length,

    output wire        slot_pending,
    input  wire        slot_take,
    input  wire        slot_release,

    input  wire        detector_read,
    input  wire [9:0]  detector_address,
    input  wire        estimator_read,
    input  wire [9:0]  estimator_address,
    output wire        sample_valid,
    output wire [23:0] sample_data,

    output wire        bank0_enable,
    output wire        bank0_write,
    output wire [9:0]  bank0_address,
    output wire [31:0] bank0_write_data,
    // verilator lint_off UNUSEDSIGNAL
    // The channel byte is stored with each sample but never read back.
    input  wire [31:0] bank0_read_data,
    // verilator lint_on UNUSEDSIGNAL

    output wire        bank1_enable,
    output wire        bank1_write,
    output wire [9:0]  bank1_address,
    output wire [31:0] bank1_write_data,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [31:0] bank1_read_data
    // verilator lint_on UNUSEDSIGNAL
);

    localparam [1:0] FREE = 2'd0;
    localparam [1:0] CAPTURING = 2'd1;
    localparam [1:0] FULL = 2'd2;
    localparam [1:0] LOOP = 2'd3;

    reg  [1:0]  bank0_state;
    reg  [1:0]  bank1_state;
    reg         oldest_bank;
    reg  [9:0]  write_address;
    reg         write0;
    reg         write1;
    reg         store;
    reg         store_first;
    reg  [22:0] energy;
    reg  [9:0]  read_address;
    reg         read_valid1;
    reg         read_valid2;
    reg         read_valid3;
    reg         read_zero2;
    reg         read_zero3;

    wire        gated_clk;

    // bank status
    wire free0 = bank0_state == FREE;
    wire free1 = bank1_state == FREE;
    wire full0 = bank0_state == FULL;
    wire full1 = bank1_state == FULL;

    assign bank_available = free0 | free1;
    assign banks_idle = free0 & free1;
    assign slot_pending = full0 | full1;

    wire start_bank = ~free0;
    wire pending_bank = (full0 & full1) ? oldest_bank : full1;
    wire take = slot_take & slot_pending;
    wire read_request = detector_read | estimator_read;

    // unit clock gate
    // The gate also opens in reset, so that every gated flop sees a clock
    // edge while rst_n is low even in a simulation that starts in reset.
    wire unit_enable = ~rst_n | capture_sample | store | capture_end | slot_take
                     | slot_release | read_request | read_valid1
                     | read_valid2 | read_valid3;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (unit_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // bank states
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            bank0_state <= FREE;
        end else begin
            case (bank0_state)
                FREE: begin
                    if (capture_start && !start_bank) begin
                        bank0_state <= CAPTURING;
                    end
                end
                CAPTURING: begin
                    if (capture_end && !capture_bank) begin
                        bank0_state <= FULL;
                    end
                end
                FULL: begin
                    if (take && !pending_bank) begin
                        bank0_state <= LOOP;
                    end
                end
                default: begin
                    if (slot_release) begin
                        bank0_state <= FREE;
                    end
                end
            endcase
        end
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            bank1_state <= FREE;
        end else begin
            case (bank1_state)
                FREE: begin
                    if (capture_start && start_bank) begin
                        bank1_state <= CAPTURING;
                    end
                end
                CAPTURING: begin
                    if (capture_end && capture_bank) begin
                        bank1_state <= FULL;
                    end
                end
                FULL: begin
                    if (take && pending_bank) begin
                        bank1_state <= LOOP;
                    end
                end
                default: begin
                    if (slot_release) begin
                        bank1_state <= FREE;
                    end
                end
            endcase
        end
    end

    // slot order
    wire other_full = capture_bank ? full0 : full1;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_bank <= 1'b0;
            oldest_bank <= 1'b0;
            loop_bank <= 1'b0;
        end else begin
            if (capture_start) begin
                capture_bank <= start_bank;
            end
            if (capture_end) begin
                oldest_bank <= other_full ? ~capture_bank : capture_bank;
            end
            if (take) begin
                loop_bank <= pending_bank;
            end
        end
    end

    // capture writes
    // Words past the 1,024th are counted no further and not written.
    wire room = ~capture_count[10];
    wire store_next = capture_sample & (capture_start | room);
    wire write_bank = capture_start ? start_bank : capture_bank;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_count <= 11'd0;
            write_address <= 10'd0;
            store <= 1'b0;
            store_first <= 1'b0;
            write0 <= 1'b0;
            write1 <= 1'b0;
        end else begin
            if (capture_start) begin
                capture_count <= 11'd1;
                write_address <= 10'd0;
            end else if (store_next) begin
                capture_count <= capture_count + 11'd1;
                write_address <= capture_count[9:0];
            end
            store <= store_next;
            store_first <= capture_start;
            write0 <= store_next & ~write_bank;
            write1 <= store_next & write_bank;
        end
    end

    // slot energy
    // The sum of 1,024 samples stays below 2^23, so it needs no saturation.
    wire        i_sign = store & capture_word[11];
    wire        q_sign = store & capture_word[23];
    wire [11:0] i_term = {12{store}} & (capture_word[11:0] ^ {12{i_sign}});
    wire [11:0] q_term = {12{store}} & (capture_word[23:12] ^ {12{q_sign}});
    wire [22:0] energy_base = store_first ? 23'd0 : energy;

    assign capture_energy = energy_base
                          + {11'd0, i_term}
                          + {11'd0, q_term}
                          + {22'd0, i_sign}
                          + {22'd0, q_sign};

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            energy <= 23'd0;
        end else if (store) begin
            energy <= capture_energy;
        end
    end

    // loop read pipeline
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_address <= 10'd0;
            read_valid1 <= 1'b0;
            read_valid2 <= 1'b0;
            read_valid3 <= 1'b0;
            read_zero2 <= 1'b0;
            read_zero3 <= 1'b0;
        end else begin
            if (read_request) begin
                read_address <= detector_read ? detector_address : estimator_address;
            end
            read_valid1 <= read_request;
            read_valid2 <= read_valid1;
            read_valid3 <= read_valid2;
            read_zero2 <= {1'b0, read_address} >= slot_length;
            read_zero3 <= read_zero2;
        end
    end

    wire [23:0] read_word = loop_bank ? bank1_read_data[23:0] : bank0_read_data[23:0];

    assign sample_valid = read_valid3;
    assign sample_data = read_zero3 ? 24'd0 : read_word;

    // bank requests
    wire read0 = read_valid1 & ~loop_bank;
    wire read1 = read_valid1 & loop_bank;

    assign bank0_enable = write0 | read0;
    assign bank0_write = write0;
    assign bank0_address = write0 ? write_address : read_address;
    assign bank0_write_data = capture_word;

    assign bank1_enable = write1 | read1;
    assign bank1_write = write1;
    assign bank1_address = write1 ? write_address : read_address;
    assign bank1_write_data = capture_word;

endmodule

`default_nettype wire
