`timescale 1ns / 1ps
`default_nettype none

// Unit test of channel_estimator and soft_demapper against the models
module symbol_path_tb;

  localparam CASES = 18;
  localparam SLOT_WORDS = 1024;
  localparam CONFIG_WORDS = 16;
  localparam MAX_REQUESTS = 512;
  localparam DONE_CYCLES = 328;
  localparam SYMBOL_CYCLES = 11;
  localparam LLR_CYCLES = 16;
  localparam FEEDBACK_CYCLES = 9;
  localparam READ_CYCLES = 5;

  // pilot reads: preamble quarters 16 cycles apart from here, block b at BLOCK_READ + 51 b
  localparam PREAMBLE_READ = 3;
  localparam BLOCK_READ = 103;
  localparam BLOCK_PERIOD = 51;

  // divider loads, each followed by its steps
  localparam ANCHOR_LOAD = 79;
  localparam BLOCK_LINE = 101;
  localparam RESIDUAL_LOAD = 29;
  localparam SNR_LOAD = 271;
  localparam GAIN_LOAD = 305;
  localparam DIVISION_STEPS = 21;
  localparam SNR_STEPS = 9;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg scan_en = 1'b0;

  always #5 clk = ~clk;

  reg         estimate_start = 1'b0;
  wire        estimate_done;
  reg  [5:0]  detect_offset = 6'd0;
  reg  [15:0] detect_freq = 16'd0;
  reg  [15:0] detect_rate = 16'd0;
  reg  [63:0] cfg_pilot = 64'd0;
  reg         cfg_modulation = 1'b0;
  reg  [9:0]  cfg_block_length = 10'd922;
  reg  [7:0]  cfg_ring_ratio = 8'd84;
  reg         apriori_enable = 1'b0;
  wire        estimator_read;
  wire [9:0]  estimator_address;
  reg         sample_valid = 1'b0;
  reg  [23:0] sample_data = 24'd0;
  wire [7:0]  snr_estimate;
  reg         symbol_request = 1'b0;
  reg  [9:0]  symbol_index = 10'd0;
  wire        apriori_request;
  wire [9:0]  apriori_address;
  wire        symbol_valid;
  wire [8:0]  symbol_real;
  wire [8:0]  symbol_imag;
  wire        feedback_read;
  wire [9:0]  feedback_address;
  reg  [31:0] feedback_read_data = 32'd0;
  wire        llr_valid;
  wire [23:0] llr_bits;

  channel_estimator u_channel_estimator (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .estimate_start(estimate_start),
      .estimate_done(estimate_done),
      .detect_offset(detect_offset),
      .detect_freq(detect_freq),
      .detect_rate(detect_rate),
      .cfg_pilot(cfg_pilot),
      .cfg_modulation(cfg_modulation),
      .cfg_block_length(cfg_block_length),
      .estimator_read(estimator_read),
      .estimator_address(estimator_address),
      .sample_valid(sample_valid),
      .sample_data(sample_data),
      .snr_estimate(snr_estimate),
      .symbol_request(symbol_request),
      .symbol_index(symbol_index),
      .apriori_request(apriori_request),
      .apriori_address(apriori_address),
      .symbol_valid(symbol_valid),
      .symbol_real(symbol_real),
      .symbol_imag(symbol_imag)
  );

  soft_demapper u_soft_demapper (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .cfg_modulation(cfg_modulation),
      .cfg_ring_ratio(cfg_ring_ratio),
      .apriori_enable(apriori_enable),
      .apriori_request(apriori_request),
      .apriori_address(apriori_address),
      .symbol_valid(symbol_valid),
      .symbol_real(symbol_real),
      .symbol_imag(symbol_imag),
      .feedback_read(feedback_read),
      .feedback_address(feedback_address),
      .feedback_read_data(feedback_read_data),
      .llr_valid(llr_valid),
      .llr_bits(llr_bits)
  );

  // stimuli and expected results from the models
  reg [23:0] sample_memory [0:CASES * SLOT_WORDS - 1];
  reg [31:0] feedback_memory [0:CASES * SLOT_WORDS - 1];
  reg [31:0] config_memory [0:CASES * CONFIG_WORDS - 1];
  reg [31:0] request_memory [0:CASES * MAX_REQUESTS - 1];
  reg [17:0] symbol_memory [0:CASES * MAX_REQUESTS - 1];
  reg [23:0] llr_memory [0:CASES * MAX_REQUESTS - 1];

  initial begin
    $readmemh("build/symbol_path/samples.hex", sample_memory);
    $readmemh("build/symbol_path/feedback.hex", feedback_memory);
    $readmemh("build/symbol_path/config.hex", config_memory);
    $readmemh("build/symbol_path/requests.hex", request_memory);
    $readmemh("build/symbol_path/symbols.hex", symbol_memory);
    $readmemh("build/symbol_path/llrs.hex", llr_memory);
  end

  integer passed = 0;
  integer failed = 0;
  integer cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task check;
    input condition;
    input [8*48-1:0] name;
    begin
      if (condition) begin
        passed = passed + 1;
      end else begin
        failed = failed + 1;
        if (failed <= 20) begin
          $display("FAIL %0s at cycle %0d", name, cycle);
        end
      end
    end
  endtask

  // expectations by cycle, written well ahead of the cycle they check
  reg        expect_llr [0:255];
  reg [23:0] expect_llr_bits [0:255];
  reg        expect_symbol [0:255];
  reg [17:0] expect_symbol_value [0:255];
  reg        expect_feedback [0:255];
  reg [9:0]  expect_feedback_address [0:255];
  reg        expect_read [0:255];
  reg [9:0]  expect_read_address [0:255];
  integer    slot;

  initial begin
    for (slot = 0; slot < 256; slot = slot + 1) begin
      expect_llr[slot] = 1'b0;
      expect_symbol[slot] = 1'b0;
      expect_feedback[slot] = 1'b0;
      expect_read[slot] = 1'b0;
    end
  end

  // capture bank: data three cycles after the request, zero past the slot
  integer    case_base = 0;
  integer    slot_length = 0;
  reg [7:0]  read_history;
  reg [9:0]  read_address_history [0:7];
  reg [7:0]  feedback_history;
  reg [9:0]  feedback_address_history [0:7];
  reg        decoding = 1'b0;
  reg        estimating = 1'b0;
  reg        reset_held = 1'b0;
  integer    start_cycle;
  integer    pilot_time;
  integer    block_index;
  reg        pilot_expected;
  reg [9:0]  pilot_number;
  reg        divider_expected;
  integer    division_start;

  initial begin
    read_history = 8'd0;
    feedback_history = 8'd0;
  end

  always @(negedge clk) begin
    read_history[cycle % 8] = estimator_read;
    read_address_history[cycle % 8] = estimator_address;
    feedback_history[cycle % 8] = feedback_read;
    feedback_address_history[cycle % 8] = feedback_address;

    sample_valid = read_history[(cycle + 5) % 8];
    if (read_history[(cycle + 5) % 8] && read_address_history[(cycle + 5) % 8] < slot_length) begin
      sample_data = sample_memory[case_base * SLOT_WORDS + read_address_history[(cycle + 5) % 8]];
    end else begin
      sample_data = 24'd0;
    end
    if (feedback_history[(cycle + 6) % 8]) begin
      feedback_read_data = feedback_memory[case_base * SLOT_WORDS + feedback_address_history[(cycle + 6) % 8]];
    end

    if (rst_n && decoding) begin
      check(llr_valid == expect_llr[cycle % 256], "llr_valid timing");
      if (expect_llr[cycle % 256]) begin
        check(llr_bits == expect_llr_bits[cycle % 256], "llr_bits value");
        if (llr_bits != expect_llr_bits[cycle % 256] && failed <= 20) begin
          $display("  llr_bits %06h expected %06h", llr_bits, expect_llr_bits[cycle % 256]);
        end
      end
      check(symbol_valid == expect_symbol[cycle % 256], "symbol_valid timing");
      if (expect_symbol[cycle % 256]) begin
        check({symbol_imag, symbol_real} == expect_symbol_value[cycle % 256], "symbol value");
      end
      check(feedback_read == expect_feedback[cycle % 256], "feedback_read timing");
      if (expect_feedback[cycle % 256]) begin
        check(feedback_address == expect_feedback_address[cycle % 256], "feedback_address");
      end
      check(estimator_read == expect_read[cycle % 256], "estimator_read timing");
      if (expect_read[cycle % 256]) begin
        check(estimator_address == expect_read_address[cycle % 256], "estimator_address");
      end
    end
    // pilot reads of the estimation at their scheduled cycles
    if (rst_n && estimating) begin
      pilot_time = cycle - start_cycle;
      pilot_expected = 1'b0;
      pilot_number = 10'd0;
      if (pilot_time >= PREAMBLE_READ && pilot_time < PREAMBLE_READ + 64 && ((pilot_time - PREAMBLE_READ) % 16) < 8) begin
        pilot_expected = 1'b1;
        pilot_number = 8 * ((pilot_time - PREAMBLE_READ) / 16) + (pilot_time - PREAMBLE_READ) % 16;
      end
      for (block_index = 0; block_index < 4; block_index = block_index + 1) begin
        if (pilot_time >= BLOCK_READ + BLOCK_PERIOD * block_index && pilot_time < BLOCK_READ + BLOCK_PERIOD * block_index + 8) begin
          pilot_expected = 1'b1;
          pilot_number = config_memory[case_base * CONFIG_WORDS + 12 + block_index][9:0]
                       + pilot_time - BLOCK_READ - BLOCK_PERIOD * block_index;
        end
      end
      check(estimator_read == pilot_expected, "pilot read timing");
      if (pilot_expected) begin
        check(estimator_address == {4'd0, detect_offset} + pilot_number, "pilot read address");
      end
    end

    // The divider's gate must stay shut outside its loads and steps. An open
    // gate there changes no output, so only the enable itself can show it.
    divider_expected = 1'b0;
    if (estimating) begin
      if (pilot_time >= ANCHOR_LOAD && pilot_time <= ANCHOR_LOAD + DIVISION_STEPS) begin
        divider_expected = 1'b1;
      end
      for (block_index = 0; block_index < 4; block_index = block_index + 1) begin
        division_start = BLOCK_LINE + BLOCK_PERIOD * block_index + RESIDUAL_LOAD;
        if (pilot_time >= division_start && pilot_time <= division_start + DIVISION_STEPS) begin
          divider_expected = 1'b1;
        end
      end
      if (pilot_time >= SNR_LOAD && pilot_time <= SNR_LOAD + SNR_STEPS) begin
        divider_expected = 1'b1;
      end
      if (pilot_time >= GAIN_LOAD && pilot_time <= GAIN_LOAD + DIVISION_STEPS) begin
        divider_expected = 1'b1;
      end
    end
    if (rst_n) begin
      check(u_channel_estimator.u_divider_gate.enable == divider_expected, "divider gate schedule");
      if (u_channel_estimator.u_divider_gate.enable != divider_expected && failed <= 20) begin
        $display("  divider gate %0d expected %0d, %0s", u_channel_estimator.u_divider_gate.enable,
                 divider_expected, estimating ? "estimating" : "outside the estimation");
      end
    end
    if (!rst_n && reset_held) begin
      check(!llr_valid && !symbol_valid && !feedback_read && !estimator_read && !estimate_done, "idle in reset");
    end
    reset_held = !rst_n;
    expect_llr[cycle % 256] = 1'b0;
    expect_symbol[cycle % 256] = 1'b0;
    expect_feedback[cycle % 256] = 1'b0;
    expect_read[cycle % 256] = 1'b0;
  end

  // estimation of one slot, with the start in the current cycle
  integer request;
  integer request_count;
  integer gap;
  reg [31:0] entry;
  reg [9:0]  number;

  task estimate;
    begin
      estimate_start = 1'b1;
      start_cycle = cycle;
      estimating = 1'b1;
      @(negedge clk);
      estimate_start = 1'b0;
      while (!estimate_done && cycle - start_cycle < DONE_CYCLES + 100) begin
        @(negedge clk);
      end
      check(estimate_done && cycle - start_cycle == DONE_CYCLES, "estimate_done timing");
      estimating = 1'b0;
      @(negedge clk);
      check(!estimate_done, "estimate_done is a pulse");
      check(snr_estimate == config_memory[case_base * CONFIG_WORDS + 9][7:0], "snr_estimate");
      if (snr_estimate != config_memory[case_base * CONFIG_WORDS + 9][7:0]) begin
        $display("  snr %0d expected %0d", snr_estimate, config_memory[case_base * CONFIG_WORDS + 9]);
      end
    end
  endtask

  task configure;
    begin
      detect_offset = config_memory[case_base * CONFIG_WORDS + 0][5:0];
      detect_freq = config_memory[case_base * CONFIG_WORDS + 1][15:0];
      detect_rate = config_memory[case_base * CONFIG_WORDS + 2][15:0];
      cfg_pilot = {config_memory[case_base * CONFIG_WORDS + 4], config_memory[case_base * CONFIG_WORDS + 3]};
      cfg_modulation = config_memory[case_base * CONFIG_WORDS + 5][0];
      cfg_block_length = config_memory[case_base * CONFIG_WORDS + 6][9:0];
      cfg_ring_ratio = config_memory[case_base * CONFIG_WORDS + 7][7:0];
      slot_length = config_memory[case_base * CONFIG_WORDS + 8];
      request_count = config_memory[case_base * CONFIG_WORDS + 10];
    end
  endtask

  integer index;
  reg     done_seen;
  reg     read_seen;

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    for (index = 0; index < CASES; index = index + 1) begin
      case_base = index;
      configure;

      // a reset in the middle of the first estimation
      if (index == 0) begin
        estimate_start = 1'b1;
        @(negedge clk);
        estimate_start = 1'b0;
        repeat (60) @(negedge clk);
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        done_seen = 1'b0;
        read_seen = 1'b0;
        repeat (DONE_CYCLES + 20) begin
          @(negedge clk);
          done_seen = done_seen | estimate_done;
          read_seen = read_seen | estimator_read;
        end
        check(!done_seen && !read_seen && snr_estimate == 8'd0, "reset cancels the estimation");
      end

      estimate;
      decoding = 1'b1;
      for (request = 0; request < request_count; request = request + 1) begin
        entry = request_memory[index * MAX_REQUESTS + request];
        gap = entry[31:24];
        number = entry[9:0];
        if (gap > 1) begin
          repeat (gap - 1) @(negedge clk);
        end
        apriori_enable = entry[23];
        symbol_request = 1'b1;
        symbol_index = number;
        expect_llr[(cycle + LLR_CYCLES) % 256] = 1'b1;
        expect_llr_bits[(cycle + LLR_CYCLES) % 256] = llr_memory[index * MAX_REQUESTS + request];
        expect_symbol[(cycle + SYMBOL_CYCLES) % 256] = 1'b1;
        expect_symbol_value[(cycle + SYMBOL_CYCLES) % 256] = symbol_memory[index * MAX_REQUESTS + request];
        expect_read[(cycle + READ_CYCLES) % 256] = 1'b1;
        expect_read_address[(cycle + READ_CYCLES) % 256] = {4'd0, detect_offset} + entry[19:10];
        if (cfg_modulation && entry[23]) begin
          expect_feedback[(cycle + FEEDBACK_CYCLES) % 256] = 1'b1;
          expect_feedback_address[(cycle + FEEDBACK_CYCLES) % 256] = number - 10'd32;
        end
        @(negedge clk);
        symbol_request = 1'b0;
        symbol_index = $random;
      end
      repeat (24) @(negedge clk);
      decoding = 1'b0;
      check(!u_channel_estimator.unit_enable && !u_soft_demapper.unit_enable, "clock gates closed when idle");
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #10000000;
    $display("watchdog expired");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule

`default_nettype wire
