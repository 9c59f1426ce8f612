`default_nettype none

// Two register stages for the command bus from the west edge to the east
// edge. These flops are never clock gated; only the valid bits are reset,
// and the internal reset also gates the outgoing valid, so that it falls on
// a timed path rather than through the east stage's clear.
module command_pipe (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [71:0] cmd_in_data,
    input  wire        cmd_in_valid,
    output wire [71:0] cmd_out_data,
    output wire        cmd_out_valid
);

    reg [71:0] west_data;
    reg        west_valid;
    reg [71:0] east_data;
    reg        east_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            west_valid <= 1'b0;
            east_valid <= 1'b0;
        end else begin
            west_valid <= cmd_in_valid;
            east_valid <= west_valid;
        end
    end

    always @(posedge clk) begin
        west_data <= cmd_in_data;
        east_data <= west_data;
    end

    assign cmd_out_data = east_data;
    assign cmd_out_valid = east_valid & rst_n;

endmodule

`default_nettype wire
