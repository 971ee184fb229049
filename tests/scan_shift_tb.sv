// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD = 40.0;
  localparam real INPUT_DELAY = 5.0;
  localparam real STROBE = 39.0;

  logic        core_clk;
  logic        adc_clk;
  logic        dn_clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [13:0] adca_d;
  logic [13:0] adcb_d;
  wire         up_clk;
  wire  [10:0] up_d;

  vidin_bpm dut (
    .adca_d     (adca_d),
    .adca_or    (1'b0),
    .adcb_d     (adcb_d),
    .adcb_or    (1'b0),
    .adc_clk    (adc_clk),
    .rev_marker (1'b0),
    .pm_trig    (1'b0),
    .dn_d       (4'h0),
    .dn_clk     (dn_clk),
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .up_d       (up_d),
    .up_clk     (up_clk)
  );

  int   cycles;
  int   seed;
  bit   pattern [8][];
  logic seen [8][];
  int   done_count;

  // Fill each chain's pattern from its own xorshift stream
  task automatic make_patterns();
    logic [31:0] state;
    for (int chain = 0; chain < 8; chain++) begin
      pattern[chain] = new[cycles];
      seen[chain] = new[cycles];
      state = 32'h9E3779B9 ^ (32'(seed) * 32'd2654435761) ^ (32'(chain + 1) * 32'd40503);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][cycle] = state[7];
      end
    end
  endtask

  // Shift the chains of one clock: drive scan inputs after the rise and
  // strobe the scan outputs just before the next rise, as the tester does.
  task automatic shift_domain(ref logic clock, input int first, input int last, input real offset);
    #(offset);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      clock = 1'b1;
      #(INPUT_DELAY);
      for (int chain = first; chain <= last; chain++) begin
        adca_d[chain] = pattern[chain][cycle];
      end
      #(PERIOD / 2.0 - INPUT_DELAY);
      clock = 1'b0;
      #(STROBE - PERIOD / 2.0);
      for (int chain = first; chain <= last; chain++) begin
        seen[chain][cycle] = up_d[chain];
      end
      #(PERIOD - STROBE);
    end
    done_count++;
  endtask

  function automatic string bits_text(int chain, bit from_pattern);
    string text;
    text = "";
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (from_pattern) begin
        text = {text, pattern[chain][cycle] ? "1" : "0"};
      end else if (seen[chain][cycle] === 1'b1) begin
        text = {text, "1"};
      end else if (seen[chain][cycle] === 1'b0) begin
        text = {text, "0"};
      end else begin
        text = {text, "x"};
      end
    end
    return text;
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 200;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    done_count = 0;

    make_patterns();

    // enter shift mode with every chain cleared through rst_n
    core_clk = 1'b0;
    adc_clk = 1'b0;
    dn_clk = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    adca_d = '0;
    adcb_d = '0;
    rst_n = 1'b1;
    #10.0;
    rst_n = 1'b0;
    #30.0;
    rst_n = 1'b1;
    #20.0;
    $display("scan shift: %0d cycles of %0.1f ns on each clock, seed %0d", cycles, PERIOD, seed);

    // shift all three domains at once, each on its own clock phase
    fork
      shift_domain(core_clk, 0, 5, 0.0);
      shift_domain(adc_clk, 6, 6, 13.0);
      shift_domain(dn_clk, 7, 7, 27.0);
    join

    for (int chain = 0; chain < 8; chain++) begin
      $display("CHAIN %0d IN %s", chain, bits_text(chain, 1));
      $display("CHAIN %0d OUT %s", chain, bits_text(chain, 0));
    end
    $display("scan shift: %0d domains done", done_count);
    $finish;
  end

endmodule
