// Scan shift of every chain of the brx netlist at the shift clock
`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int MAX_CYCLES = 8192;

    logic        clk_core;
    logic        rst_core_n;
    logic        scan_en;
    logic        test_mode;
    logic [7:0]  scan_in;
    wire  [7:0]  scan_out;
    wire         s_axis_tready;
    wire  [31:0] m_axis_tdata;
    wire         m_axis_tvalid;
    wire         m_axis_tlast;
    wire         m_axis_tuser;
    wire  [7:0]  m_axis_tid;
    wire  [71:0] cmd_out_data;
    wire         cmd_out_valid;

    brx dut (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .s_axis_tdata  (32'd0),
        .s_axis_tvalid (1'b0),
        .s_axis_tlast  (1'b0),
        .s_axis_tuser  (1'b0),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tid    (m_axis_tid),
        .m_axis_tready (1'b1),
        .cmd_in_data   (72'd0),
        .cmd_in_valid  (1'b0),
        .cmd_out_data  (cmd_out_data),
        .cmd_out_valid (cmd_out_valid),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    real period_ns;
    int cycles;
    int flops;

    initial begin
        clk_core = 1'b0;
        period_ns = 40.0;
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0);
            clk_core = ~clk_core;
        end
    end

    // pattern source
    // A 32-bit Galois LFSR per chain, each from its own seed, so that no
    // chain's pattern repeats within the run or equals another's.
    function automatic logic [31:0] lfsr(input logic [31:0] state);
        return state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
    endfunction

    logic [31:0] state [CHAINS];
    logic        sent [CHAINS][MAX_CYCLES];
    logic        seen [CHAINS][MAX_CYCLES];

    // Inputs change and outputs are sampled on the falling edge, so bit n
    // shifted in reaches scan_out at sample n + L for a chain of L flops.
    // The flops start unknown, so the first L samples are X.
    initial begin
        int length [CHAINS];
        int compared;
        int errors;
        int total;
        int failed;

        cycles = 3000;
        flops = -1;
        void'($value$plusargs("cycles=%d", cycles));
        void'($value$plusargs("flops=%d", flops));
        if (cycles > MAX_CYCLES) begin
            $display("SCAN FAIL: +cycles=%0d above %0d", cycles, MAX_CYCLES);
            $finish;
        end

        // test mode with the reset released, every clock gate open
        rst_core_n = 1'b1;
        test_mode = 1'b1;
        scan_en = 1'b1;
        // unknown until the first sample, so that the edge before it shifts
        // in X and not a bit that would count as the pattern
        scan_in = 'x;
        for (int chain = 0; chain < CHAINS; chain++)
            state[chain] = 32'h1234_5678 * (chain + 1) + 32'h9E37_79B9;

        for (int n = 0; n < cycles; n++) begin
            @(negedge clk_core);
            for (int chain = 0; chain < CHAINS; chain++) begin
                seen[chain][n] = scan_out[chain];
                sent[chain][n] = state[chain][0];
                scan_in[chain] = state[chain][0];
                state[chain] = lfsr(state[chain]);
            end
        end

        failed = 0;
        total = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            length[chain] = 0;
            while (length[chain] < cycles && $isunknown(seen[chain][length[chain]]))
                length[chain]++;
            errors = 0;
            compared = 0;
            for (int n = length[chain]; n < cycles; n++) begin
                compared++;
                if (seen[chain][n] !== sent[chain][n - length[chain]]) begin
                    if (errors < 5)
                        $display("chain %0d: bit %0d out %b, shifted in %b", chain,
                                 n - length[chain], seen[chain][n], sent[chain][n - length[chain]]);
                    errors++;
                end
            end
            $display("chain %0d length %0d, %0d bits compared, %0d wrong", chain, length[chain],
                     compared, errors);
            // Every flop must have held the pattern and passed it on, so at
            // least one chain length of bits has to come out.
            if (length[chain] == 0 || length[chain] == cycles)
                $display("chain %0d: no length found in %0d cycles", chain, cycles);
            else if (compared < length[chain])
                $display("chain %0d: %0d cycles flush only %0d of %0d flops", chain, cycles,
                         compared, length[chain]);
            if (errors > 0 || length[chain] == 0 || compared < length[chain])
                failed++;
            total += length[chain];
        end

        $display("FIGURE scan_flops %0d", total);
        if (flops >= 0 && total != flops) begin
            $display("chains hold %0d flops, the netlist has %0d", total, flops);
            failed++;
        end
        if (flops < 0) begin
            $display("no +flops=N given");
            failed++;
        end
        if (failed == 0)
            $display("SCAN PASS");
        else
            $display("SCAN FAIL");
        $finish;
    end

endmodule
