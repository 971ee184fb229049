// Memory BIST testbench with one stuck-at cell

`timescale 1ns/1ps

module bist_netlist_tb;

  localparam real CORE_PERIOD = 8.5106;
  localparam real ADC_PERIOD = 21.2766;
  localparam real DN_PERIOD = 20.0;
  localparam real DN_DELAY = 5.0;
  localparam real WATCHDOG = 2000000.0;

  localparam logic [15:0] ADDR_COMMAND = 16'h000C;
  localparam logic [15:0] ADDR_BIST_MASK = 16'h000D;
  localparam logic [7:0] COMMAND_WRITE = 8'h01;
  localparam logic [31:0] BIST_START = 32'h0000_0020;

  logic        core_clk;
  logic        adc_clk;
  logic        dn_clk;
  logic        rst_n;
  logic [3:0]  dn_d;
  wire         up_clk;
  wire  [10:0] up_d;

  vidin_bpm dut (
    .adca_d     (14'd0),
    .adca_or    (1'b0),
    .adcb_d     (14'd0),
    .adcb_or    (1'b0),
    .adc_clk    (adc_clk),
    .rev_marker (1'b0),
    .pm_trig    (1'b0),
    .dn_d       (dn_d),
    .dn_clk     (dn_clk),
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .up_d       (up_d),
    .up_clk     (up_clk)
  );

  // macro order of BIST_MASK, and where each sits in the chip
  string        scopes [9] = '{"u_fir.u_coef.", "u_tune.u_fft0.", "u_tune.u_fft1.", "u_buffers.u_trk0.",
                               "u_buffers.u_trk1.", "u_buffers.u_trk2.", "u_buffers.u_trk3.", "u_buffers.u_raw0.",
                               "u_buffers.u_raw1."};

  int           macro;
  int           fault_addr;
  int           fault_bit;
  int           fault_value;
  int           errors;
  logic [3:0]   dn_queue[$];
  logic [135:0] packets[$];
  bit           monitor_on;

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

  // send one nibble after each dn_clk rise, idle when none waits
  always @(posedge dn_clk) begin
    #(DN_DELAY);
    dn_d = dn_queue.size() > 0 ? dn_queue.pop_front() : 4'h0;
  end

  task automatic send_write(input logic [15:0] address, input logic [31:0] data);
    logic [55:0] body;
    logic [7:0]  crc;
    body = {COMMAND_WRITE, address, data};
    crc = bench_pkg::crc8(body);
    dn_queue.push_back(4'hA);
    dn_queue.push_back(4'h5);
    for (int index = 13; index >= 0; index--) begin
      dn_queue.push_back(body[4 * index +: 4]);
    end
    dn_queue.push_back(crc[7:4]);
    dn_queue.push_back(crc[3:0]);
    $display("bist: write %h to register %h", data, address);
  endtask

  function automatic void fail(string text);
    $display("bist: error: %s", text);
    errors++;
  endfunction

  // Frame the upstream words into packets, left-aligned in 136 bits
  always @(posedge up_clk) begin
    logic [10:0]  word;
    static logic [135:0] bytes = '0;
    static int    count = 0;
    static int    length = 0;
    word = up_d;
    if (!monitor_on) begin
      count = 0;
    end else if ($isunknown(word)) begin
      fail($sformatf("unknown upstream word %b", word));
    end else if (count == 0 && word != 11'h000) begin
      length = bench_pkg::packet_words(word[7:0]);
      if (word[10:8] != 3'b101 || length == 0) begin
        fail($sformatf("upstream word %h opens no packet", word));
      end else begin
        bytes = {word[7:0], 128'd0};
        count = 1;
      end
    end else if (count > 0) begin
      if (word[10] != 1'b1 || word[8] != 1'b0 || word[9] != (count + 1 == length)) begin
        fail($sformatf("upstream word %h is word %0d of a packet of %0d", word, count, length));
        count = 0;
      end else begin
        bytes[135 - 8 * count -: 8] = word[7:0];
        count++;
        if (count == length) begin
          packets.push_back(bytes);
          count = 0;
        end
      end
    end
  end

  initial begin
    logic [135:0] expected [$];
    logic [135:0] packet;
    logic [63:0]  mask;
    bit           done;
    int           pattern;
    int           read_value;
    int           seen_logs;

    if (!$value$plusargs("macro=%d", macro)) begin
      macro = 0;
    end
    if (!$value$plusargs("fault_addr=%d", fault_addr)) begin
      fault_addr = 150;
    end
    if (!$value$plusargs("fault_bit=%d", fault_bit)) begin
      fault_bit = 13;
    end
    if (!$value$plusargs("fault_value=%d", fault_value)) begin
      fault_value = 1;
    end
    errors = 0;
    monitor_on = 0;
    dn_d = 4'h0;
    if (macro < 0 || macro > 8 || fault_bit < 0 || fault_bit >= (macro >= 3 ? 64 : 32)
        || fault_addr < 0 || fault_addr >= (macro >= 3 ? 512 : 256)) begin
      $display("bist: no such fault: macro %0d, address %0d, bit %0d", macro, fault_addr, fault_bit);
      $display("BIST NETLIST FAIL");
      $finish;
    end

    // Expect a log entry for every March read whose good value differs from the stuck one
    mask = 64'd1 << fault_bit;
    for (int background = 0; background < 2; background++) begin
      pattern = background & ((fault_addr >> 1) ~^ fault_addr) & 1;
      for (int element = 1; element <= 5; element++) begin
        read_value = pattern ^ ((element == 2 || element == 4) ? 1 : 0);
        if (read_value != fault_value) begin
          expected.push_back({8'h04, 4'(macro), 3'(element), 1'(background), 7'd0, 9'(fault_addr), mask, 40'd0});
        end
      end
    end
    expected.push_back({8'h05, 16'(expected.size()), 112'd0});

    // reset, then arm the SRAM models' BIST-enable check
    sram_fault_pkg::clear();
    sram_fault_pkg::check_bist_en = 0;
    rst_n = 1'b1;
    #1.0;
    rst_n = 1'b0;
    #100.0;
    rst_n = 1'b1;
    repeat (8) @(posedge core_clk);
    monitor_on = 1;
    sram_fault_pkg::check_bist_en = 1;

    sram_fault_pkg::set(0, scopes[macro], 9'(fault_addr), 9'h1FF, fault_bit, 1'(fault_value));
    $display("bist: stuck-at-%0d on bit %0d of address %h in %s, BIST_MASK %h", fault_value, fault_bit,
             fault_addr, scopes[macro], 9'd1 << macro);
    send_write(ADDR_BIST_MASK, 32'd1 << macro);
    send_write(ADDR_COMMAND, BIST_START);

    // wait for the BIST done packet
    done = 0;
    fork
      begin
        wait (packets.size() > 0 && packets[$][135:128] == 8'h05);
        done = 1;
      end
      #(WATCHDOG);
    join_any
    disable fork;
    repeat (20) @(posedge core_clk);
    if (!done) begin
      fail($sformatf("no BIST done packet after %0.0f ns", WATCHDOG));
    end

    // compare every packet with the expected log
    seen_logs = 0;
    foreach (packets[index]) begin
      packet = packets[index];
      if (packet[135:128] == 8'h04) begin
        seen_logs++;
        $display("bist: log packet: macro %0d, element %0d, background %0d, address %h, mask %h", packet[127:124],
                 packet[123:121], packet[120], packet[112:104], packet[103:40]);
      end else if (packet[135:128] == 8'h05) begin
        $display("bist: done packet: %0d failing reads", packet[127:112]);
      end else begin
        $display("bist: packet of type %h", packet[135:128]);
      end
      if (index >= expected.size()) begin
        fail($sformatf("packet %0d comes after the %0d expected", index, expected.size()));
      end else if (packet != expected[index]) begin
        fail($sformatf("packet %0d is %h, expected %h", index, packet, expected[index]));
      end
    end
    if (packets.size() < expected.size()) begin
      fail($sformatf("%0d packets seen, %0d expected", packets.size(), expected.size()));
    end
    $display("bist: %0d log packets for %0d expected, %0d errors", seen_logs, expected.size() - 1, errors);
    if (errors == 0) begin
      $display("BIST NETLIST PASS");
    end else begin
      $display("BIST NETLIST FAIL");
    end
    $finish;
  end

endmodule
