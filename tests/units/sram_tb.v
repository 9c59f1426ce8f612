`timescale 1ns / 1ps
`default_nettype none

// Unit testbench of the SRAM wrappers sram_1024x16 and sram_1024x32 with the kit's macro models
module sram_tb;

    localparam integer CYCLES = 6000;
    localparam integer ADDRESSES = 32;

    reg clk = 1'b0;

    always #5 clk = ~clk;

    integer passed = 0;
    integer failed = 0;
    integer seed = 11;
    integer cycle = 0;

    task check;
        input condition;
        input [8*56-1:0] what;
        begin
            if (condition) begin
                passed = passed + 1;
            end else begin
                failed = failed + 1;
                $display("FAIL %0s", what);
            end
        end
    endtask

    // one request a cycle, shared by both wrappers
    reg         enable = 1'b0;
    reg         write = 1'b0;
    reg  [9:0]  address = 10'd0;
    reg  [31:0] write_data = 32'd0;
    reg  [31:0] write_mask = 32'd0;
    wire [15:0] read_data16;
    wire [31:0] read_data32;

    sram_1024x16 narrow (
        .clk        (clk),
        .rst_n      (1'b1),
        .scan_en    (1'b0),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (write_data[15:0]),
        .write_mask (write_mask[15:0]),
        .read_data  (read_data16)
    );

    sram_1024x32 wide (
        .clk        (clk),
        .rst_n      (1'b1),
        .scan_en    (1'b0),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (write_data),
        .write_mask (write_mask),
        .read_data  (read_data32)
    );

    // reference contents and the word that read_data must hold
    reg  [31:0] contents [0:ADDRESSES-1];
    reg  [31:0] read_word = 32'd0;
    reg  [31:0] held = 32'd0;
    reg         held_known = 1'b0;
    reg         read_window = 1'b0;
    integer     data_errors = 0;
    integer     enable_errors = 0;
    integer     requests = 0;
    integer     reads = 0;
    integer     narrow_edges = 0;
    integer     wide_edges = 0;

    always @(posedge narrow.macro_clk) begin
        narrow_edges = narrow_edges + 1;
    end

    always @(posedge wide.macro_clk) begin
        wide_edges = wide_edges + 1;
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;

        // read data and its hold until the next read completes
        if (held_known && (read_data16 !== held[15:0] || read_data32 !== held)) begin
            if (data_errors < 5) begin
                $display("FAIL cycle %0d: read_data %h %h, expected %h", cycle, read_data16, read_data32, held);
            end
            data_errors = data_errors + 1;
        end

        // The read register loads in the cycle after a read and in no other.
        // Its enable flop has no reset and is known from the first edge on.
        if (cycle > 0 && (narrow.read_pending !== read_window || wide.read_pending !== read_window)) begin
            if (enable_errors < 5) begin
                $display("FAIL cycle %0d: read register enable %b %b, read completing %b", cycle,
                         narrow.read_pending, wide.read_pending, read_window);
            end
            enable_errors = enable_errors + 1;
        end

        if (read_window) begin
            held <= read_word;
            held_known <= 1'b1;
        end
        read_window <= enable & ~write;
        if (enable) begin
            requests = requests + 1;
            if (write) begin
                contents[address] <= (contents[address] & ~write_mask) | (write_data & write_mask);
            end else begin
                reads = reads + 1;
                read_word <= contents[address];
            end
        end
    end

    // Outside the read window the macro outputs are overwritten with a
    // changing word, as a macro that drives valid data only after a read
    // would give, so that a read register loading in any other cycle shows.
    reg [31:0] noise = 32'd0;

    always @(negedge clk) begin
        noise = $random(seed);
        if (read_window) begin
            release narrow.macro_data;
            release wide.macro_data;
        end else begin
            force narrow.macro_data = noise[15:0];
            force wide.macro_data = noise;
        end
    end

    // stimulus: every address written once, then random writes, reads and idle cycles
    integer j;
    integer choice;

    initial begin
        for (j = 0; j < ADDRESSES; j = j + 1) begin
            contents[j] = 32'd0;
        end
        repeat (2) @(negedge clk);
        for (j = 0; j < ADDRESSES; j = j + 1) begin
            enable = 1'b1;
            write = 1'b1;
            address = j;
            write_data = $random(seed);
            write_mask = 32'hFFFF_FFFF;
            @(negedge clk);
        end
        for (j = 0; j < CYCLES; j = j + 1) begin
            choice = {$random(seed)} % 10;
            enable = choice >= 4;
            write = choice >= 8;
            address = {$random(seed)} % ADDRESSES;
            write_data = $random(seed);
            write_mask = $random(seed);
            @(negedge clk);
        end
        enable = 1'b0;
        write = 1'b0;
        repeat (4) @(negedge clk);
        check(data_errors == 0, "read data held from the read until the next");
        check(enable_errors == 0, "read register enabled only after a read");
        check(narrow_edges == requests && wide_edges == requests, "macro clock only in request cycles");
        check(reads > CYCLES / 4, "enough reads");
        $display("%0d requests, %0d reads, macro clock edges %0d and %0d", requests, reads, narrow_edges, wide_edges);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule

`default_nettype wire
