`default_nettype none

// Single-port 1024x32 SRAM with its clock gated by the request and a read
// data register at the macro pins. A read requested in cycle c is in
// read_data from the edge ending cycle c+1 until the next read completes.
// The read data register has a gate of its own, open in the request cycle
// and the one after, so that nothing here is clocked while the memory rests.
module sram_1024x32 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        enable,
    input  wire        write,
    input  wire [9:0]  address,
    input  wire [31:0] write_data,
    input  wire [31:0] write_mask,
    output reg  [31:0] read_data
);

    wire        macro_clk;
    wire        data_clk;
    wire [31:0] macro_data;
    reg         read_pending;

    // The internal reset gates the request, so that on reset the macro's
    // enable and its clock gate fall on a timed path from the synchronizer,
    // ahead of the register clears that come through the reset tree.
    wire        request = enable & rst_n;

    clock_gate u_macro_gate (
        .clk         (clk),
        .enable      (request),
        .test_enable (scan_en),
        .gated_clk   (macro_clk)
    );

    clock_gate u_data_gate (
        .clk         (clk),
        .enable      (request | read_pending),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    // A_DLY tied high as the macro datasheet asks; BIST port unused
    RM_IHPSG13_1P_1024x32_c2_bm_bist u_macro (
        .A_CLK       (macro_clk),
        .A_MEN       (request),
        .A_WEN       (write),
        .A_REN       (~write),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_data),
        .A_BM        (write_mask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (10'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0)
    );

    always @(posedge data_clk) begin
        read_pending <= request & ~write;
    end

    always @(posedge data_clk) begin
        if (read_pending) begin
            read_data <= macro_data;
        end
    end

endmodule

`default_nettype wire
