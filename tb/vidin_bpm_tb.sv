// Vidin-BPM chip testbench

`timescale 1ns/1ps

module vidin_bpm_tb;

  import bench_pkg::*;

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_SEND = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_NIBBLES = 8'h03;
  localparam logic [7:0] OP_WAIT_SAMPLE = 8'h04;
  localparam logic [7:0] OP_WAIT_RECORD = 8'h05;
  localparam logic [7:0] OP_WAIT_READS = 8'h06;
  localparam logic [7:0] OP_EXPECT_DUMP = 8'h08;
  localparam logic [7:0] OP_WAIT_DUMPS = 8'h09;
  localparam logic [7:0] OP_WAIT_TUNES = 8'h0A;
  localparam logic [7:0] OP_WAIT_BIST = 8'h0B;
  localparam logic [7:0] OP_FAULT = 8'h0C;
  localparam logic [7:0] OP_CLEAR_FAULTS = 8'h0D;
  localparam logic [7:0] OP_PIN_RESET = 8'h0F;
  localparam logic [7:0] OP_CORE_CLOCK = 8'h10;
  localparam logic [7:0] OP_TEST_MODE = 8'h11;
  localparam logic [7:0] OP_NOTE = 8'h13;
  localparam logic [7:0] OP_PAIRS = 8'h14;
  localparam logic [7:0] OP_FOLLOW = 8'h15;
  localparam logic [7:0] OP_HELD_RESET = 8'h16;
  localparam logic [7:0] OP_HOLD_CORE = 8'h17;

  localparam realtime ADC_PERIOD = 21.2766;
  localparam realtime DN_PERIOD = 20.0;
  localparam realtime LATENCY_LIMIT = 120.0;

  // pins
  logic        core_clk;
  logic        adc_clk;
  logic        dn_clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [13:0] adca_d;
  logic        adca_or;
  logic [13:0] adcb_d;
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

  adc_source u_adc (
    .adc_clk    (adc_clk),
    .adca_d     (adca_d),
    .adca_or    (adca_or),
    .adcb_d     (adcb_d),
    .adcb_or    (adcb_or),
    .rev_marker (rev_marker),
    .pm_trig    (pm_trig)
  );

  dn_source u_dn (
    .dn_clk (dn_clk),
    .dn_d   (dn_d)
  );

  up_monitor u_up (
    .up_clk (up_clk),
    .up_d   (up_d)
  );

  // cases of the run
  string        test;
  string        cases;
  logic [159:0] ops [0:4095];
  logic [191:0] records [0:4095];
  logic [43:0]  tunes [0:255];
  logic [135:0] bist [0:4095];
  logic [31:0]  setup [0:15];
  int           op_count;
  int           record_count;
  int           tune_count;
  int           bist_count;
  realtime      core_period;

  // checker state
  int           record_next;
  bit           record_matched [0:4095];
  int           records_seen;
  realtime      latency_worst;
  realtime      record_first_time;
  realtime      record_last_time;
  int           tune_next;
  int           bist_next;
  int           bist_done_seen;
  int           bist_waited;
  logic [15:0]  read_addr_queue[$];
  logic [31:0]  read_data_queue[$];
  logic [31:0]  read_mask_queue[$];
  bit           read_pair_queue[$];
  bit           read_follow_queue[$];
  bit           read_taken_queue[$];
  int           pairs_set;
  int           pairs_clear;
  logic [159:0] dump_queue[$];
  bit           dump_active;
  logic [159:0] dump_expect;
  int           dump_count;
  int           dump_entry;
  int           dump_half;
  int           dump_cursor;
  int           dump_gaps;
  int           dumps_seen;
  bit           finished;

  // records on the link since the last follow operation
  bit           following;
  logic [127:0] followed[$];
  int           follow_missing;
  bit           reset_while_held;

  // peak overlap
  bit           control_on;
  bit           trk_armed;
  bit           raw_armed;
  bit           triggers_quiet;
  realtime      run_time;
  realtime      peak_on_time;
  realtime      peak_off_time;
  realtime      record_times [0:4095];
  int           frame_records;
  realtime      transform_starts [$];
  realtime      transform_ends [$];
  realtime      dump_starts [$];
  realtime      dump_ends [$];

  // core_clk hold: no rising edge while held, except one per pulse asked for
  bit           core_hold = 0;
  int           core_pulses = 0;
  realtime      hold_start;
  realtime      hold_starts [$];
  realtime      hold_ends [$];

  // clocks, asynchronous to one another
  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 8.5106;
    end
    core_period = period;
    core_clk = 1'b0;
    #0.313;
    forever begin
      #(core_period / 2.0);
      if (!core_clk && core_hold) begin
        wait (!core_hold || core_pulses > 0);
        if (core_hold) begin
          core_pulses--;
        end
      end
      core_clk = ~core_clk;
    end
  end

  initial begin
    adc_clk = 1'b0;
    #1.777;
    forever begin
      #(ADC_PERIOD / 2.0);
      adc_clk = ~adc_clk;
    end
  end

  initial begin
    dn_clk = 1'b0;
    #3.913;
    forever begin
      #(DN_PERIOD / 2.0);
      dn_clk = ~dn_clk;
    end
  end

  // load the expected results
  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases";
    end
    for (int index = 0; index < 16; index++) begin
      setup[index] = '0;
    end
    ops[0] = '0;
    records[0] = '0;
    tunes[0] = '0;
    bist[0] = '0;
    $readmemh($sformatf("%s/%s/ops.hex", cases, test), ops);
    $readmemh($sformatf("%s/%s/records.hex", cases, test), records);
    $readmemh($sformatf("%s/%s/tunes.hex", cases, test), tunes);
    $readmemh($sformatf("%s/%s/bist.hex", cases, test), bist);
    $readmemh($sformatf("%s/%s/setup.hex", cases, test), setup);
    op_count = int'(ops[0][31:0]);
    record_count = int'(records[0][31:0]);
    tune_count = int'(tunes[0][31:0]);
    bist_count = int'(bist[0][31:0]);
  end

  // watchdog
  initial begin
    realtime limit;
    #1.0;
    limit = real'(setup[2]) * ADC_PERIOD + 3000000.0;
    #(limit);
    fail($sformatf("watchdog after %0.0f ns in run %s", limit, test));
    report();
    $finish;
  end

  // downstream packets
  task automatic send_packet(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data,
                             input bit bad_crc);
    logic [55:0] body;
    logic [7:0]  crc;
    body = {command, address, data};
    crc = crc8(body);
    if (bad_crc) begin
      crc = crc ^ 8'h5A;
    end
    dn_queue.push_back(4'hA);
    dn_queue.push_back(4'h5);
    for (int index = 13; index >= 0; index--) begin
      dn_queue.push_back(body[4 * index +: 4]);
    end
    dn_queue.push_back(crc[7:4]);
    dn_queue.push_back(crc[3:0]);
  endtask

  function automatic bit late(realtime deadline, string what);
    if ($realtime > deadline) begin
      fail($sformatf("timed out waiting for %s", what));
      return 1;
    end
    return 0;
  endfunction

  function automatic bit records_done();
    for (int index = record_next; index < record_count; index++) begin
      if (records[index + 1][185] && !records[index + 1][184]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // run the operations
  initial begin
    rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    up_enable = 0;
    finished = 0;
    record_next = 0;
    records_seen = 0;
    latency_worst = 0.0;
    record_first_time = 0.0;
    record_last_time = 0.0;
    tune_next = 0;
    bist_next = 0;
    bist_done_seen = 0;
    bist_waited = 0;
    dump_active = 0;
    dumps_seen = 0;
    control_on = 0;
    trk_armed = 0;
    raw_armed = 0;
    triggers_quiet = 1;
    run_time = -1.0;
    peak_on_time = -1.0;
    peak_off_time = -1.0;
    frame_records = 0;
    pairs_set = 0;
    pairs_clear = 0;
    following = 0;
    follow_missing = 0;
    reset_while_held = 0;
    for (int index = 0; index < 4096; index++) begin
      record_matched[index] = 0;
    end
    sram_fault_pkg::clear();
    sram_fault_pkg::check_bist_en = 0;

    // assert the reset with an edge, so that every flip-flop sees it
    #1.1;
    rst_n = 1'b0;
    #96.2;
    rst_n = 1'b1;
    $display("bench: run %s, core_clk period %0.4f ns, %0d operations", test, core_period, op_count);
    if (op_count < 2 || setup[2] == 0) begin
      fail($sformatf("no cases for run %s in %s", test, cases));
      report();
      $finish;
    end
    repeat (8) @(posedge core_clk);
    up_enable = 1;
    sram_fault_pkg::check_bist_en = 1;
    for (int index = 1; index <= op_count + 1; index++) begin
      execute(ops[index], index);
      if (ops[index][159:152] == OP_END || fail_count > 20) begin
        break;
      end
    end
    finish_run();
  end

  task automatic execute(input logic [159:0] op, input int index);
    logic [7:0]  code;
    logic [23:0] a;
    logic [31:0] b;
    logic [31:0] m;
    logic [63:0] c;
    realtime     deadline;
    code = op[159:152];
    a = op[151:128];
    b = op[127:96];
    m = op[95:64];
    c = op[63:0];
    case (code)
      OP_END: begin
      end
      OP_NOTE: begin
        $display("bench: %0.1f ns, sample %0d: %s", $realtime, samples_formed, {b, m, c});
      end
      OP_SEND: begin
        send_packet(c[55:48], c[47:32], c[31:0], a[0]);
        if (!a[0] && c[55:48] == 8'h01) begin
          track_peak(c[47:32], c[31:0], $realtime + real'(dn_queue.size()) * DN_PERIOD);
        end
      end
      OP_READ: begin
        read_addr_queue.push_back(c[47:32]);
        read_data_queue.push_back(b);
        read_mask_queue.push_back(m);
        read_pair_queue.push_back(a[0]);
        read_follow_queue.push_back(a[1]);
        read_taken_queue.push_back(a[2]);
        send_packet(8'h02, c[47:32], 32'h0, 0);
      end
      // Both values must have come up since the last check, or the clears
      // never passed the flagged sample sets.
      OP_PAIRS: begin
        $display("bench: %0d pair reads with both bits set, %0d with both clear", pairs_set, pairs_clear);
        if (pairs_set == 0 || pairs_clear == 0) begin
          fail("the pair reads did not see both values, so the clears never passed their sample sets");
        end
        pairs_set = 0;
        pairs_clear = 0;
      end
      OP_NIBBLES: begin
        for (int nibble = 0; nibble < int'(a); nibble++) begin
          dn_queue.push_back(c[63 - 4 * nibble -: 4]);
        end
      end
      OP_WAIT_SAMPLE: begin
        if (samples_formed > int'(b)) begin
          fail($sformatf("operation %0d: sample %0d has passed already (now %0d)", index, b, samples_formed));
        end
        while (samples_formed <= int'(b)) begin
          @(negedge adc_clk);
        end
        if (dn_queue.size() > 0) begin
          fail($sformatf("operation %0d: downstream still busy at sample %0d", index, b));
        end
      end
      OP_WAIT_RECORD: begin
        deadline = rise_time[0] + real'(records[int'(b) + 1][159:128]) * ADC_PERIOD + 100000.0;
        if (deadline < $realtime + 100000.0) begin
          deadline = $realtime + 100000.0;
        end
        while (!record_matched[b] && !late(deadline, $sformatf("record %0d", b))) begin
          @(negedge core_clk);
        end
      end
      OP_WAIT_READS: begin
        deadline = $realtime + 100000.0;
        while (read_addr_queue.size() > 0 && !late(deadline, "read responses")) begin
          @(negedge core_clk);
        end
      end
      OP_EXPECT_DUMP: begin
        dump_queue.push_back(op);
      end
      OP_WAIT_DUMPS: begin
        deadline = $realtime + 3000000.0;
        while ((dump_queue.size() > 0 || dump_active) && !late(deadline, "dumps")) begin
          @(negedge core_clk);
        end
      end
      OP_WAIT_TUNES: begin
        deadline = $realtime + real'(setup[2]) * ADC_PERIOD + 100000.0;
        while (tune_next < int'(b) && !late(deadline, "tune reports")) begin
          @(negedge core_clk);
        end
      end
      OP_WAIT_BIST: begin
        deadline = $realtime + 3000000.0;
        while (bist_done_seen <= bist_waited && !late(deadline, "BIST done")) begin
          @(negedge core_clk);
        end
        bist_waited++;
      end
      OP_FAULT: begin
        string scope;
        case (m[23:16])
          8'd1: scope = "u_core.u_fir.";
          8'd2: scope = "u_core.u_tune.";
          default: scope = "u_core.u_buffers.";
        endcase
        sram_fault_pkg::set(int'(a), scope, b[8:0], b[24:16], int'(m[7:0]), m[8]);
        $display("bench: stuck-at-%0d on bit %0d, address %h mask %h, in %s", m[8], m[7:0], b[8:0], b[24:16], scope);
      end
      OP_PIN_RESET: begin
        peak_end($realtime);
        up_enable = 0;
        sram_fault_pkg::check_bist_en = 0;
        @(negedge core_clk);
        rst_n = 1'b0;
        #(200.0);
        rst_n = 1'b1;
        repeat (8) @(posedge core_clk);
        up_enable = !test_mode;
        sram_fault_pkg::check_bist_en = 1;
      end
      OP_CORE_CLOCK: begin
        case (a[1:0])
          2'd0: begin
            peak_end($realtime);
            core_hold = 1;
            hold_start = $realtime;
            $display("bench: core_clk held at sample %0d", samples_formed);
          end
          2'd1: begin
            core_hold = 0;
            hold_starts.push_back(hold_start);
            hold_ends.push_back($realtime);
            $display("bench: core_clk running again at sample %0d", samples_formed);
            if (reset_while_held) begin
              reset_while_held = 0;
              repeat (8) @(posedge core_clk);
              up_enable = !test_mode;
              sram_fault_pkg::check_bist_en = 1;
            end
          end
          default: begin
            core_pulses++;
            wait (core_pulses == 0);
            @(negedge core_clk);
          end
        endcase
      end
      // Scan outputs replace up_d[7:0] in test_mode, so the monitor rests.
      OP_TEST_MODE: begin
        peak_end($realtime);
        if (a[0]) begin
          up_enable = 0;
          test_mode = 1'b1;
        end else begin
          test_mode = 1'b0;
          repeat (8) @(posedge core_clk);
          up_enable = 1;
        end
        $display("bench: test_mode %0d at sample %0d", test_mode, samples_formed);
      end
      // The turn buffer is judged against the records the link sends.
      OP_FOLLOW: begin
        following = a[0];
        followed.delete();
        follow_missing = 0;
        if (following) begin
          $display("bench: records on the link followed from sample %0d", samples_formed);
        end else begin
          $display("bench: records on the link no longer followed at sample %0d", samples_formed);
        end
      end
      // core_clk stays held, so the monitor rests until it runs again.
      OP_HELD_RESET: begin
        peak_end($realtime);
        up_enable = 0;
        sram_fault_pkg::check_bist_en = 0;
        reset_while_held = 1;
        rst_n = 1'b0;
        #(real'(a));
        rst_n = 1'b1;
        $display("bench: rst_n pulsed for %0d ns with core_clk held, at sample %0d", a, samples_formed);
      end
      // Packets still on the link when core_clk stops wait in the command
      // FIFO and run one after another once it runs again.
      OP_HOLD_CORE: begin
        while (dn_queue.size() > int'(a)) begin
          @(posedge dn_clk);
        end
        peak_end($realtime);
        core_hold = 1;
        hold_start = $realtime;
        $display("bench: core_clk held with %0d nibbles left on the link, at sample %0d", dn_queue.size(),
                 samples_formed);
      end
      OP_CLEAR_FAULTS: begin
        sram_fault_pkg::clear();
      end
      default: begin
        fail($sformatf("operation %0d has unknown code %h", index, code));
      end
    endcase
  endtask

  // Follow the commands that start and end the peak, timed at their last
  // nibble. Pin and threshold triggers may freeze a buffer at any turn, so
  // the peak needs them off.
  task automatic track_peak(input logic [15:0] address, input logic [31:0] data, input realtime sent);
    case (address)
      16'h0001: begin
        control_on = data[0] && !data[1] && !data[2] && data[3] && data[4];
        if (data[0] && run_time < 0.0) begin
          run_time = sent;
        end
      end
      16'h0007: begin
        triggers_quiet = !data[0] && !data[2];
      end
      16'h000C: begin
        trk_armed = (trk_armed || data[1]) && !data[0] && !data[3] && !data[5];
        raw_armed = (raw_armed || data[2]) && !data[0] && !data[4] && !data[5];
      end
      default: begin
      end
    endcase
    if (control_on && trk_armed && raw_armed && triggers_quiet) begin
      if (peak_on_time < 0.0) begin
        peak_on_time = sent;
      end
    end else begin
      peak_end(sent);
    end
  endtask

  task automatic peak_end(input realtime when);
    if (peak_on_time >= 0.0 && peak_off_time < 0.0) begin
      peak_off_time = when;
    end
  endtask

  // upstream packets against the expected results
  always @(negedge core_clk) begin
    while (up_bytes.size() > 0) begin
      logic [135:0] bytes;
      realtime      first_time;
      int           length;
      bytes = up_bytes.pop_front();
      length = up_length.pop_front();
      first_time = up_time.pop_front();
      case (bytes[135:128])
        8'h01: check_record(bytes[127:0], first_time);
        8'h02: check_read(bytes[127:112], bytes[111:80]);
        8'h03: check_tune(bytes[135:96]);
        8'h04, 8'h05: check_bist(bytes);
        8'h06: check_dump_header(bytes[127:120], bytes[119:104]);
        8'h07: check_dump_data(bytes[127:120], bytes[119:104], bytes[103:40]);
        default: fail($sformatf("packet of type %h", bytes[135:128]));
      endcase
      if (length != packet_words(bytes[135:128])) begin
        fail("packet length");
      end
    end
  end

  task automatic check_record(input logic [127:0] record, input realtime first_time);
    realtime latency;
    int      marker;
    while (1) begin
      while (record_next < record_count && !records[record_next + 1][185]) begin
        record_next++;
      end
      if (record_next >= record_count) begin
        fail($sformatf("turn record %h after the last expected one", record));
        return;
      end
      if (record == records[record_next + 1][127:0]) begin
        break;
      end
      if (records[record_next + 1][184]) begin
        record_next++;
        continue;
      end
      fail($sformatf("turn record %0d (turn %0d): expected %h, seen %h", record_next,
                     records[record_next + 1][127:120], records[record_next + 1][127:0], record));
      record_next++;
      return;
    end
    marker = int'(records[record_next + 1][159:128]);
    latency = (first_time - rise_time[marker] - held_between(rise_time[marker], first_time)) / core_period;
    if (latency > latency_worst) begin
      latency_worst = latency;
    end
    if (latency > LATENCY_LIMIT) begin
      fail($sformatf("turn record %0d left %0.1f core cycles after its marker", record_next, latency));
    end
    if (records_seen == 0) begin
      record_first_time = first_time;
    end
    record_last_time = first_time;
    if (records_seen < 4096) begin
      record_times[records_seen] = first_time;
    end

    // count records into tune frames
    if (record[117]) begin
      frame_records = 0;
    end
    frame_records++;
    if (frame_records == 256) begin
      transform_starts.push_back(first_time);
      frame_records = 0;
    end
    if (following) begin
      followed.push_back(record);
    end
    records_seen++;
    record_matched[record_next] = 1;
    record_next++;
  endtask

  // time that core_clk was held between two instants
  function automatic realtime held_between(realtime first, realtime last);
    realtime total;
    total = 0.0;
    for (int index = 0; index < hold_starts.size(); index++) begin
      if (hold_starts[index] < last && hold_ends[index] > first) begin
        total += (hold_ends[index] < last ? hold_ends[index] : last) - (hold_starts[index] > first ? hold_starts[index] : first);
      end
    end
    return total;
  endfunction

  task automatic check_read(input logic [15:0] address, input logic [31:0] data);
    logic [15:0] expected_address;
    logic [31:0] expected_data;
    logic [31:0] mask;
    bit          pair;
    bit          follow;
    bit          taken;
    int          sent;
    if (read_addr_queue.size() == 0) begin
      fail($sformatf("read response for %h with no read sent", address));
      return;
    end
    expected_address = read_addr_queue.pop_front();
    expected_data = read_data_queue.pop_front();
    mask = read_mask_queue.pop_front();
    pair = read_pair_queue.pop_front();
    follow = read_follow_queue.pop_front();
    taken = read_taken_queue.pop_front();
    if (address != expected_address || (data & mask) != (expected_data & mask)) begin
      fail($sformatf("read of %h: expected %h (mask %h), seen %h from %h", expected_address, expected_data,
                     mask, data, address));
    end

    // A follow read of BUFFER_COUNT wants every record sent since the arm.
    // A shortfall fails once, and again only where it grows or shrinks.
    if (follow) begin
      sent = followed.size() > 1024 ? 1024 : followed.size();
      $display("bench: turn buffer count %0d, %0d records on the link since the arm", data[15:0], sent);
      if (int'(data[15:0]) != sent && sent - int'(data[15:0]) != follow_missing) begin
        fail($sformatf("turn buffer count %0d, but %0d records left on the link since the arm", data[15:0], sent));
      end
      follow_missing = sent - int'(data[15:0]);
    end

    // A taken read of STATUS wants the raw buffer triggered by the flagged
    // sample set exactly when bit 14 says that it was taken.
    if (taken) begin
      string outcome;
      outcome = data[14] ? "taken" : "not taken";
      $display("bench: flagged sample set %s, raw buffer state %0d", outcome, data[13:12]);
      if (data[13:12] != (data[14] ? 2'd2 : 2'd1)) begin
        fail($sformatf("STATUS %h: the flagged sample set was %s, but the raw buffer is in state %0d", data,
                       outcome, data[13:12]));
      end
    end

    // a pair read of STATUS wants bit 14 equal to bit 2
    if (pair) begin
      if (data[14] != data[2]) begin
        fail($sformatf("pair read of STATUS: bit 14 is %0d, bit 2 is %0d (%h)", data[14], data[2], data));
      end else if (data[14]) begin
        pairs_set++;
      end else begin
        pairs_clear++;
      end
    end
  endtask

  task automatic check_tune(input logic [39:0] packet);
    int error_x;
    int error_y;
    if (tune_next >= tune_count) begin
      fail($sformatf("tune report %h after the last expected one", packet));
      return;
    end
    if (packet != tunes[tune_next + 1][39:0]) begin
      fail($sformatf("tune report %0d: expected %h, seen %h", tune_next, tunes[tune_next + 1][39:0], packet));
    end
    $display("bench: tune report %0d at sample %0d, X %0d, Y %0d", tune_next, samples_formed, packet[31:16],
             packet[15:0]);
    transform_ends.push_back($realtime);
    if (tunes[tune_next + 1][40]) begin
      error_x = int'(packet[31:16]) - int'(setup[3]);
      error_y = int'(packet[15:0]) - int'(setup[4]);
      $display("bench: true tunes X %0d, Y %0d", setup[3], setup[4]);
      if (error_x > 256 || error_x < -256 || error_y > 256 || error_y < -256) begin
        fail($sformatf("tune report %0d is more than one bin from the true tunes", tune_next));
      end
    end
    tune_next++;
  endtask

  task automatic check_bist(input logic [135:0] bytes);
    if (bist_next >= bist_count) begin
      fail($sformatf("BIST packet %h after the last expected one", bytes));
      return;
    end
    if (bytes != bist[bist_next + 1]) begin
      fail($sformatf("BIST packet %0d: expected %h, seen %h", bist_next, bist[bist_next + 1], bytes));
    end
    if (bytes[135:128] == 8'h05) begin
      bist_done_seen++;
      $display("bench: BIST done, %0d failing reads", bytes[127:112]);
    end
    bist_next++;
  endtask

  task automatic check_dump_header(input logic [7:0] buffer, input logic [15:0] count);
    if (dump_active) begin
      fail("dump header inside a dump");
    end
    if (dump_queue.size() == 0) begin
      fail($sformatf("dump header of buffer %0d with no dump sent", buffer));
      return;
    end
    dump_expect = dump_queue.pop_front();
    dump_count = int'(count);
    dump_entry = 0;
    dump_half = 0;
    dump_cursor = -1;
    dump_gaps = int'(dump_expect[143:136]);
    dumps_seen++;
    $display("bench: dump of buffer %0d, %0d entries, at %0.2f us", buffer, count, $realtime / 1000.0);
    dump_starts.push_back($realtime);
    if (count == 0) begin
      dump_ends.push_back($realtime);
    end
    if (buffer != 8'(dump_expect[128])) begin
      fail($sformatf("dump header of buffer %0d, expected %0d", buffer, dump_expect[128]));
    end
    if (dump_expect[129] && int'(count) != followed.size()) begin
      fail($sformatf("turn buffer dump of %0d records, but %0d left on the link since the arm", count,
                     followed.size()));
    end
    if (dump_expect[128] == 1'b0 && !dump_expect[129] && int'(count) != int'(dump_expect[127:96])) begin
      fail($sformatf("turn buffer dump of %0d records, expected %0d", count, dump_expect[127:96]));
    end
    if (dump_expect[128] == 1'b1 && (int'(count) < int'(dump_expect[111:96]) || int'(count) > int'(dump_expect[127:112]))) begin
      fail($sformatf("raw buffer dump of %0d sets, expected %0d to %0d", count, dump_expect[111:96], dump_expect[127:112]));
    end
    dump_active = count != 0;
  endtask

  // Raw entries must be sample sets of the stimulus, in order. The first
  // lies in the range the model gives, and each gap it counts may skip ahead.
  task automatic check_raw_entry(input logic [63:0] data);
    int low;
    int high;
    int found;
    found = -1;
    if (dump_cursor < 0) begin
      low = int'(dump_expect[31:0]);
      high = int'(dump_expect[63:32]);
    end else begin
      low = dump_cursor + 1;
      high = dump_cursor + 1;
      if ({4'h0, history[low]} != data && dump_gaps > 0) begin
        high = dump_cursor + 600;
      end
    end
    for (int sample = low; sample <= high && sample <= 65535; sample++) begin
      if (sample >= 0 && {4'h0, history[sample]} == data) begin
        found = sample;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("raw dump entry %0d: %h is no sample set from %0d to %0d", dump_entry, data, low, high));
      dump_cursor = high;
      return;
    end
    if (dump_cursor >= 0 && found != dump_cursor + 1) begin
      dump_gaps--;
      $display("bench: raw dump skips from sample %0d to %0d", dump_cursor, found);
    end
    dump_cursor = found;
  endtask

  // A pin trigger and the post count fix the newest sample set of a raw dump.
  task automatic check_raw_newest();
    int newest;
    newest = int'(dump_expect[95:64]) - 1;
    if (dump_expect[128] == 1'b1 && newest >= 0 && dump_cursor != newest) begin
      fail($sformatf("raw dump ends at sample %0d, expected %0d", dump_cursor, newest));
    end
  endtask

  task automatic check_dump_data(input logic [7:0] tag, input logic [15:0] entry, input logic [63:0] data);
    logic [127:0] record;
    logic [63:0]  expected;
    if (!dump_active) begin
      fail($sformatf("dump data %h outside a dump", data));
      return;
    end
    if (int'(entry) != dump_entry || tag != {3'b000, dump_expect[128], 3'b000, dump_half[0]}) begin
      fail($sformatf("dump data tagged %h, entry %0d; expected entry %0d, half %0d", tag, entry, dump_entry, dump_half));
    end
    if (dump_expect[128] == 1'b0) begin
      if (dump_expect[129]) begin
        record = dump_entry < followed.size() ? followed[dump_entry] : 'x;
      end else begin
        record = records[int'(dump_expect[31:0]) + dump_entry + 1][127:0];
      end
      expected = dump_half == 0 ? record[63:0] : record[127:64];
      if (data !== expected) begin
        fail($sformatf("turn dump entry %0d half %0d: expected %h, seen %h", dump_entry, dump_half, expected, data));
      end
      dump_half++;
      if (dump_half == 2) begin
        dump_half = 0;
        dump_entry++;
      end
    end else begin
      check_raw_entry(data);
      dump_entry++;
    end
    if (dump_entry == dump_count) begin
      dump_active = 0;
      dump_ends.push_back($realtime);
      check_raw_newest();
    end
  endtask

  // wait for everything expected, then judge the run
  task automatic finish_run();
    realtime deadline;
    deadline = $realtime + 400000.0;
    while (!(records_done() && tune_next >= tune_count && bist_next >= bist_count && read_addr_queue.size() == 0
             && dump_queue.size() == 0 && !dump_active) && fail_count <= 20) begin
      @(negedge core_clk);
      if (late(deadline, "the last expected packets")) begin
        break;
      end
    end
    repeat (400) @(negedge core_clk);
    if (!records_done()) begin
      fail($sformatf("turn records missing from index %0d", record_next));
    end
    if (tune_next < tune_count) begin
      fail($sformatf("%0d of %0d tune reports seen", tune_next, tune_count));
    end
    if (bist_next < bist_count) begin
      fail($sformatf("%0d of %0d BIST packets seen", bist_next, bist_count));
    end
    if (read_addr_queue.size() > 0) begin
      fail($sformatf("%0d read responses missing", read_addr_queue.size()));
    end
    if (dump_queue.size() > 0 || dump_active) begin
      fail("dumps missing");
    end
    report();
    $finish;
  endtask

  // The peak starts with the first record on the link once every activity
  // is commanded, and ends with the first command that stops one of them.
  task automatic report_peak();
    realtime start;
    realtime stop;
    realtime span;
    realtime total;
    realtime after_setup;
    real     share;
    start = -1.0;
    stop = peak_off_time;
    if (stop < 0.0 || stop > record_last_time) begin
      stop = record_last_time;
    end
    for (int index = 0; index < records_seen && index < 4096; index++) begin
      if (peak_on_time >= 0.0 && record_times[index] >= peak_on_time) begin
        start = record_times[index];
        break;
      end
    end
    total = $realtime;
    after_setup = total - run_time;
    if (start < 0.0 || stop <= start || run_time < 0.0) begin
      fail("no window in which channels, both buffers, tune estimation and the link all run");
      return;
    end
    span = stop - start;
    share = 100.0 * span / after_setup;
    $display("bench: peak overlap from %0.2f us to %0.2f us, %0.2f us long", start / 1000.0, stop / 1000.0,
             span / 1000.0);
    $display("bench: peak overlap is %0.1f%% of the run (%0.2f us) and %0.1f%% of it after configuration (%0.2f us)",
             100.0 * span / total, total / 1000.0, share, after_setup / 1000.0);
    for (int index = 0; index < transform_starts.size(); index++) begin
      realtime finish;
      finish = index < transform_ends.size() ? transform_ends[index] : total;
      $display("bench: transform %0d from %0.2f us to %0.2f us, %0.1f%% inside the peak overlap", index,
               transform_starts[index] / 1000.0, finish / 1000.0, overlap_percent(transform_starts[index], finish, start, stop));
    end
    for (int index = 0; index < dump_starts.size(); index++) begin
      realtime finish;
      finish = index < dump_ends.size() ? dump_ends[index] : total;
      $display("bench: dump %0d from %0.2f us to %0.2f us, %0.1f%% inside the peak overlap", index,
               dump_starts[index] / 1000.0, finish / 1000.0, overlap_percent(dump_starts[index], finish, start, stop));
    end
    $display("FIGURE overlap_start_ns %0.1f", start);
    $display("FIGURE overlap_end_ns %0.1f", stop);
    if (share < 80.0) begin
      fail($sformatf("peak overlap covers %0.1f%% of the run after configuration, below 80%%", share));
    end
  endtask

  function automatic real overlap_percent(realtime first, realtime last, realtime start, realtime stop);
    realtime low;
    realtime high;
    low = first > start ? first : start;
    high = last < stop ? last : stop;
    if (last <= first) begin
      return 0.0;
    end
    return high > low ? 100.0 * (high - low) / (last - first) : 0.0;
  endfunction

  task automatic report();
    if (finished) begin
      return;
    end
    finished = 1;
    $display("bench: %0d turn records, %0d tune reports, %0d BIST packets, %0d dumps checked", records_seen,
             tune_next, bist_next, dumps_seen);
    $display("bench: up_d window checked at %0d up_clk rises", u_up.words_seen);
    if (u_up.words_seen == 0) begin
      fail("the up_d window was never checked");
    end
    if (records_seen > 0) begin
      $display("FIGURE latency_cycles %0.1f", latency_worst);
    end
    if (test == "workload" && records_seen > 1) begin
      $display("FIGURE record_cycles %0.2f", (record_last_time - record_first_time) / core_period / real'(records_seen - 1));
    end
    if (test == "workload") begin
      report_peak();
    end
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in run %s", fail_count, test);
    end
  endtask

endmodule
