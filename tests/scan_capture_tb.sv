// Scan load, capture and unload testbench

`timescale 1ns/1ps

module scan_capture_tb;

  localparam real PERIOD = 40.0;
  localparam real INPUT_DELAY = 5.0;
  localparam real HIGH = 20.0;

  logic        core_clk;
  logic        adc_clk;
  logic        dn_clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [13:0] adca_d;
  logic [13:0] adcb_d;
  logic        adca_or;
  logic        adcb_or;
  logic        rev_marker;
  logic        pm_trig;
  logic [3:0]  dn_d;
  wire         up_clk;
  wire  [10:0] up_d;

  vidin_bpm dut (
    .adca_d     (adca_d),
    .adca_or    (adca_or),
    .adcb_d     (adcb_d),
    .adcb_or    (adcb_or),
    .adc_clk    (adc_clk),
    .rev_marker (rev_marker),
    .pm_trig    (pm_trig),
    .dn_d       (dn_d),
    .dn_clk     (dn_clk),
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .up_d       (up_d),
    .up_clk     (up_clk)
  );

  int          cycles;
  int          seed;
  logic [31:0] state;
  bit          load [8][];
  bit          unload [8][];
  logic        seen [8][];
  realtime     capture_start;

  function automatic bit next_bit();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state[11];
  endfunction

  // Load random bits, unload 0011 with a phase of its own in each chain
  task automatic make_patterns();
    for (int chain = 0; chain < 8; chain++) begin
      load[chain] = new[cycles];
      unload[chain] = new[cycles];
      seen[chain] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++) begin
        load[chain][cycle] = next_bit();
        unload[chain][cycle] = ((cycle + chain) % 4) >= 2;
      end
    end
  endtask

  // Shift one domain: drive the scan inputs after the rise, and strobe the
  // scan outputs before each rise when unloading.
  task automatic shift_domain(ref logic clock, input int first, input int last, input real offset,
                              input bit unloading);
    #(offset);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (unloading) begin
        for (int chain = first; chain <= last; chain++) begin
          seen[chain][cycle] = up_d[chain];
        end
      end
      #1.0;
      clock = 1'b1;
      #(INPUT_DELAY);
      for (int chain = first; chain <= last; chain++) begin
        adca_d[chain] = unloading ? unload[chain][cycle] : load[chain][cycle];
      end
      #(HIGH - INPUT_DELAY);
      clock = 1'b0;
      #(PERIOD - HIGH - 1.0);
    end
  endtask

  // One pulse of a clock, its edges printed for the reference
  task automatic pulse(ref logic clock, input string name, input real offset);
    #(offset);
    clock = 1'b1;
    $display("CAPTURE EDGE %s rise %0.1f", name, $realtime - capture_start);
    #(HIGH);
    clock = 1'b0;
    $display("CAPTURE EDGE %s fall %0.1f", name, $realtime - capture_start);
  endtask

  function automatic string bits_text(int chain, int which);
    string text;
    text = "";
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (which == 0) begin
        text = {text, load[chain][cycle] ? "1" : "0"};
      end else if (which == 1) begin
        text = {text, unload[chain][cycle] ? "1" : "0"};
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
    state = 32'h2545F491 ^ (32'(seed) * 32'd2654435761);
    make_patterns();

    // clear the chains through rst_n in test mode
    core_clk = 1'b0;
    adc_clk = 1'b0;
    dn_clk = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    adca_d = '0;
    adcb_d = '0;
    adca_or = 1'b0;
    adcb_or = 1'b0;
    rev_marker = 1'b0;
    pm_trig = 1'b0;
    dn_d = 4'h0;
    rst_n = 1'b1;
    #10.0;
    rst_n = 1'b0;
    #30.0;
    rst_n = 1'b1;
    #20.0;
    $display("scan capture: load %0d cycles of %0.1f ns on each clock, seed %0d", cycles, PERIOD, seed);

    // load, each domain on its own clock phase
    fork
      shift_domain(core_clk, 0, 5, 0.0, 0);
      shift_domain(adc_clk, 6, 6, 13.0, 0);
      shift_domain(dn_clk, 7, 7, 27.0, 0);
    join
    #20.0;

    // functional inputs for the capture, printed for the reference
    void'(next_bit());
    adca_d = state[13:0];
    adcb_d = state[27:14];
    adca_or = state[28];
    adcb_or = state[29];
    rev_marker = state[30];
    pm_trig = state[31];
    void'(next_bit());
    dn_d = state[3:0];
    for (int index = 0; index < 14; index++) begin
      $display("CAPTURE PIN adca_d[%0d] %b", index, adca_d[index]);
      $display("CAPTURE PIN adcb_d[%0d] %b", index, adcb_d[index]);
    end
    for (int index = 0; index < 4; index++) begin
      $display("CAPTURE PIN dn_d[%0d] %b", index, dn_d[index]);
    end
    $display("CAPTURE PIN adca_or %b", adca_or);
    $display("CAPTURE PIN adcb_or %b", adcb_or);
    $display("CAPTURE PIN rev_marker %b", rev_marker);
    $display("CAPTURE PIN pm_trig %b", pm_trig);
    $display("CAPTURE PIN rst_n %b", rst_n);
    $display("CAPTURE PIN test_mode %b", test_mode);
    #20.0;
    scan_en = 1'b0;
    $display("CAPTURE PIN scan_en %b", scan_en);
    #20.0;

    // one capture pulse on each clock, the domains apart as when shifting
    $display("scan capture: one pulse on each clock with scan_en low");
    capture_start = $realtime;
    fork
      pulse(core_clk, "core_clk", 0.0);
      pulse(adc_clk, "adc_clk", 13.0);
      pulse(dn_clk, "dn_clk", 27.0);
    join
    #20.0;
    scan_en = 1'b1;
    #20.0;

    // unload while the 0011 pattern goes in
    $display("scan capture: unload %0d cycles", cycles);
    fork
      shift_domain(core_clk, 0, 5, 0.0, 1);
      shift_domain(adc_clk, 6, 6, 13.0, 1);
      shift_domain(dn_clk, 7, 7, 27.0, 1);
    join

    for (int chain = 0; chain < 8; chain++) begin
      $display("CHAIN %0d LOAD %s", chain, bits_text(chain, 0));
      $display("CHAIN %0d UNLOAD %s", chain, bits_text(chain, 1));
      $display("CHAIN %0d OUT %s", chain, bits_text(chain, 2));
    end
    $display("scan capture: done");
    $finish;
  end

endmodule
