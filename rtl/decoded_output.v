`default_nettype none

// AXI4-Stream master for the decoded bits and the status word of each slot.
// On start it reads the hard decisions of a decoded burst from extrinsic
// bank 0 in natural order, shifts 32 of them into the output word and
// offers it, then offers the status word. A slot without a decoded burst
// gives only the status word.
module decoded_output (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        output_start,
    input  wire        output_decoded,
    input  wire [31:0] output_status,
    input  wire [9:0]  block_length,
    input  wire [7:0]  slot_channel,
    output reg         output_busy,
    output reg         output_read,
    output reg  [9:0]  output_address,
    input  wire        output_decision,
    output reg  [31:0] m_axis_tdata,
    output wire        m_axis_tvalid,
    output wire        m_axis_tuser,
    output wire        m_axis_tlast,
    output reg  [7:0]  m_axis_tid,
    input  wire        m_axis_tready
);

    reg  [31:0] status;
    reg  [9:0]  length;
    reg         slot_active;
    reg         slot_delay1;
    reg         slot_delay2;
    reg         read_delay1;
    reg         read_delay2;
    reg         last_delay1;
    reg         last_delay2;
    reg         word_valid;
    reg         word_user;
    reg         word_last;
    wire        unit_clk;
    wire        accept;
    wire        last_slot;
    wire [9:0]  next_address;
    wire        more_words;

    // unit clock gate
    clock_gate u_unit_gate (
        .clk         (clk),
        .enable      (output_busy | output_start),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    // port flags
    // The internal reset gates the flags at the port, so that they fall on
    // a timed path from the synchronizer. The clears of the flag registers
    // come later, through the reset tree.
    assign m_axis_tvalid = word_valid & rst_n;
    assign m_axis_tuser = word_user & rst_n;
    assign m_axis_tlast = word_last & rst_n;

    assign accept = m_axis_tvalid & m_axis_tready;
    assign last_slot = output_address[4:0] == 5'd31;
    assign next_address = output_address + 10'd1;
    assign more_words = output_address < length;

    // slot fields
    always @(posedge unit_clk) begin
        if (output_start) begin
            status <= output_status;
            length <= block_length;
            m_axis_tid <= slot_channel;
        end
    end

    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            output_busy <= 1'b0;
        end else if (output_start) begin
            output_busy <= 1'b1;
        end else if (accept & word_last) begin
            output_busy <= 1'b0;
        end
    end

    // decision reads, 32 slots a word
    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_active <= 1'b0;
            output_read <= 1'b0;
            output_address <= 10'd0;
        end else if (output_start) begin
            slot_active <= output_decoded;
            output_read <= output_decoded;
            output_address <= 10'd0;
        end else if (slot_active) begin
            slot_active <= ~last_slot;
            output_read <= ~last_slot & (next_address < length);
            output_address <= next_address;
        end else if (accept & ~word_user & more_words) begin
            slot_active <= 1'b1;
            output_read <= 1'b1;
        end
    end

    // read data arrives two cycles after the request
    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_delay1 <= 1'b0;
            slot_delay2 <= 1'b0;
            read_delay1 <= 1'b0;
            read_delay2 <= 1'b0;
            last_delay1 <= 1'b0;
            last_delay2 <= 1'b0;
        end else begin
            slot_delay1 <= slot_active;
            slot_delay2 <= slot_delay1;
            read_delay1 <= output_read;
            read_delay2 <= read_delay1;
            last_delay1 <= slot_active & last_slot;
            last_delay2 <= last_delay1;
        end
    end

    // output word
    always @(posedge unit_clk) begin
        if (output_start & ~output_decoded) begin
            m_axis_tdata <= output_status;
        end else if (slot_delay2) begin
            m_axis_tdata <= {read_delay2 & output_decision, m_axis_tdata[31:1]};
        end else if (accept & ~word_user & ~more_words) begin
            m_axis_tdata <= status;
        end
    end

    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            word_user <= 1'b0;
            word_last <= 1'b0;
        end else if (output_start) begin
            word_valid <= ~output_decoded;
            word_user <= ~output_decoded;
            word_last <= ~output_decoded;
        end else if (slot_delay2 & last_delay2) begin
            word_valid <= 1'b1;
        end else if (accept) begin
            word_valid <= ~word_user & ~more_words;
            word_user <= ~word_user & ~more_words;
            word_last <= ~word_user & ~more_words;
        end
    end

endmodule

`default_nettype wire
