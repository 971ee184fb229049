// Unknown-output testbench

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 8.5106;
  localparam real ADC_PERIOD = 21.2766;
  localparam real DN_PERIOD = 20.0;
  localparam real SETTLE = 1.0;

  logic        core_clk;
  logic        adc_clk;
  logic        dn_clk;
  logic        rst_n;
  wire         up_clk;
  wire  [10:0] up_d;

  // idle pins: functional mode, quiet ADC and downstream link
  vidin_bpm dut (
    .adca_d     (14'd0),
    .adca_or    (1'b0),
    .adcb_d     (14'd0),
    .adcb_or    (1'b0),
    .adc_clk    (adc_clk),
    .rev_marker (1'b0),
    .pm_trig    (1'b0),
    .dn_d       (4'h0),
    .dn_clk     (dn_clk),
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .up_d       (up_d),
    .up_clk     (up_clk)
  );

  int   cycles;
  int   settle_cycles;
  int   samples;
  int   unknown_samples;
  int   unknown_bits [12];
  int   up_clk_toggles;
  logic up_clk_last;
  bit   checking;

  // clocks, asynchronous to one another
  initial begin
    core_clk = 1'b0;
    #0.4;
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    adc_clk = 1'b0;
    #2.3;
    forever begin
      #(ADC_PERIOD / 2.0);
      adc_clk = ~adc_clk;
    end
  end

  initial begin
    dn_clk = 1'b0;
    #5.1;
    forever begin
      #(DN_PERIOD / 2.0);
      dn_clk = ~dn_clk;
    end
  end

  // Sample the outputs once they settle after each core_clk edge
  always @(core_clk) begin
    if (checking) begin
      #(SETTLE);
      samples++;
      if ($isunknown({up_clk, up_d})) begin
        unknown_samples++;
        for (int index = 0; index < 11; index++) begin
          if ($isunknown(up_d[index])) begin
            unknown_bits[index]++;
          end
        end
        if ($isunknown(up_clk)) begin
          unknown_bits[11]++;
        end
        if (unknown_samples <= 5) begin
          $display("xcheck: unknown output at %0.1f ns: up_clk %b, up_d %b", $realtime, up_clk, up_d);
        end
      end
      if (up_clk !== up_clk_last) begin
        up_clk_toggles++;
      end
      up_clk_last = up_clk;
    end
  end

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 2000;
    end
    if (!$value$plusargs("settle=%d", settle_cycles)) begin
      settle_cycles = 4;
    end
    samples = 0;
    unknown_samples = 0;
    up_clk_toggles = 0;
    up_clk_last = 1'bx;
    checking = 0;
    for (int index = 0; index < 12; index++) begin
      unknown_bits[index] = 0;
    end

    // assert the reset with an edge, then release it
    rst_n = 1'b1;
    #1.0;
    rst_n = 1'b0;
    #100.0;
    rst_n = 1'b1;
    $display("xcheck: rst_n released at %0.1f ns, checking from %0d core cycles later for %0d cycles",
             $realtime, settle_cycles, cycles);
    repeat (settle_cycles) @(posedge core_clk);
    checking = 1;
    repeat (cycles) @(posedge core_clk);
    checking = 0;
    #(CORE_PERIOD);

    // report each output that was ever unknown
    for (int index = 0; index < 11; index++) begin
      if (unknown_bits[index] > 0) begin
        $display("xcheck: up_d[%0d] unknown in %0d samples", index, unknown_bits[index]);
      end
    end
    if (unknown_bits[11] > 0) begin
      $display("xcheck: up_clk unknown in %0d samples", unknown_bits[11]);
    end
    $display("xcheck: %0d samples, %0d with an unknown output, up_clk toggled %0d times", samples,
             unknown_samples, up_clk_toggles);
    if (samples >= 2 * cycles - 2 && unknown_samples == 0 && up_clk_toggles >= cycles / 2) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
