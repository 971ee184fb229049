// Memory BIST runs with stuck-at cells, read back over the upstream link

`timescale 1ns/1ps

module bist_faults_tb;

  localparam real CORE_PERIOD = 8.5106;
  localparam real ADC_PERIOD = 21.2766;
  localparam real DN_PERIOD = 20.0;
  localparam real DN_DELAY = 5.0;
  localparam real RUN_LIMIT = 3000000.0;
  localparam real READ_LIMIT = 20000.0;

  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_COMMAND = 16'h000C;
  localparam logic [15:0] ADDR_BIST_MASK = 16'h000D;
  localparam logic [15:0] ADDR_BIST_FAILS = 16'h0011;
  localparam logic [7:0] COMMAND_WRITE = 8'h01;
  localparam logic [7:0] COMMAND_READ = 8'h02;
  localparam logic [31:0] BIST_START = 32'h0000_0020;
  localparam logic [31:0] BIST_FAIL_BIT = 32'h0000_0008;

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

  int           errors;
  int           run;
  logic [3:0]   dn_queue[$];
  logic [135:0] packets[$];
  int           lengths[$];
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

  task automatic send(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data);
    logic [55:0] body;
    logic [7:0]  crc;
    body = {command, address, data};
    crc = bench_pkg::crc8(body);
    dn_queue.push_back(4'hA);
    dn_queue.push_back(4'h5);
    for (int index = 13; index >= 0; index--) begin
      dn_queue.push_back(body[4 * index +: 4]);
    end
    dn_queue.push_back(crc[7:4]);
    dn_queue.push_back(crc[3:0]);
  endtask

  function automatic void fail(string text);
    $display("BIST ERROR run %0d: %s", run, text);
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
          lengths.push_back(length);
          count = 0;
        end
      end
    end
  end

  // Wait until packets of the kind arrive, or the limit passes
  task automatic wait_packets(input logic [7:0] kind, input int wanted, input real limit, input string what);
    realtime deadline;
    int      count;
    deadline = $realtime + limit;
    while ($realtime < deadline) begin
      count = 0;
      foreach (packets[index]) begin
        count += packets[index][135:128] == kind;
      end
      if (count >= wanted) begin
        return;
      end
      @(posedge core_clk);
    end
    fail($sformatf("no %s after %0.0f ns", what, limit));
  endtask

  // Print the run's packets as bytes and forget them
  task automatic print_packets();
    string text;
    foreach (packets[index]) begin
      text = "";
      for (int count = 0; count < lengths[index]; count++) begin
        text = {text, $sformatf("%02h", packets[index][135 - 8 * count -: 8])};
      end
      $display("BIST PACKET %0d %s", run, text);
    end
    packets.delete();
    lengths.delete();
  endtask

  initial begin
    string       fault_file;
    string       line;
    int          file;
    int          fault_run;
    int          macro;
    int          address;
    int          address_mask;
    int          fields;
    int          bit_index;
    int          value;
    int          runs;
    int          slot;
    logic [31:0] mask;

    errors = 0;
    run = 0;
    monitor_on = 0;
    dn_d = 4'h0;
    if (!$value$plusargs("faults=%s", fault_file)) begin
      fault_file = "tests/bist_faults.txt";
    end
    if (!$value$plusargs("runs=%d", runs)) begin
      runs = 1;
    end
    if (!$value$plusargs("mask=%h", mask)) begin
      mask = 32'h1FF;
    end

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

    for (run = 0; run < runs; run++) begin
      // stuck-at cells of this run, one slot each
      sram_fault_pkg::clear();
      slot = 0;
      file = $fopen(fault_file, "r");
      if (file == 0) begin
        fail($sformatf("cannot open %s", fault_file));
        break;
      end
      while ($fgets(line, file)) begin
        if (line.len() < 2 || line[0] == "#") begin
          continue;
        end
        // read the optional address mask, where 000 sticks the bit in every word
        address_mask = 'h1FF;
        fields = $sscanf(line, "%d %d %h %d %d %h", fault_run, macro, address, bit_index, value, address_mask);
        if (fields != 5 && fields != 6) begin
          fail($sformatf("unparsed line in %s: %s", fault_file, line));
          continue;
        end
        if (fault_run != run) begin
          continue;
        end
        if (slot >= sram_fault_pkg::SLOTS || macro < 0 || macro > 8 || bit_index < 0
            || bit_index >= (macro >= 3 ? 64 : 32) || address < 0 || address >= (macro >= 3 ? 512 : 256)
            || address_mask < 0 || address_mask > 'h1FF) begin
          fail($sformatf("no room for fault: macro %0d, address %h, bit %0d", macro, address, bit_index));
          continue;
        end
        sram_fault_pkg::set(slot, scopes[macro], 9'(address), 9'(address_mask), bit_index, 1'(value));
        $display("BIST FAULT %0d macro %0d address %03h mask %03h bit %0d stuck-at-%0d in %s", run, macro, address,
                 address_mask, bit_index, value, scopes[macro]);
        slot++;
      end
      $fclose(file);

      // clear bist_fail, start, wait for done, read the result registers
      $display("BIST RUN %0d mask %03h, %0d faults", run, mask, slot);
      send(COMMAND_WRITE, ADDR_STATUS, BIST_FAIL_BIT);
      send(COMMAND_WRITE, ADDR_BIST_MASK, mask);
      send(COMMAND_WRITE, ADDR_COMMAND, BIST_START);
      wait_packets(8'h05, 1, RUN_LIMIT, "BIST done packet");
      send(COMMAND_READ, ADDR_BIST_FAILS, 32'd0);
      send(COMMAND_READ, ADDR_STATUS, 32'd0);
      wait_packets(8'h02, 2, READ_LIMIT, "read responses");
      repeat (100) @(posedge core_clk);
      print_packets();
      $display("bist: run %0d done at %0.1f us", run, $realtime / 1000.0);
    end
    $display("BIST END %0d runs, %0d errors", run, errors);
    $finish;
  end

endmodule
