// ADC and marker pin driver

`timescale 1ns/1ps

module adc_source (
  input  logic        adc_clk,
  output logic [13:0] adca_d,
  output logic        adca_or,
  output logic [13:0] adcb_d,
  output logic        adcb_or,
  output logic        rev_marker,
  output logic        pm_trig
);

  import bench_pkg::*;

  logic [159:0] blocks [0:8191];
  logic [31:0]  events [0:16383];
  logic [95:0]  checks [0:1023];
  logic [63:0]  running;
  logic [31:0]  setup [0:15];
  int           block_count;
  int           event_count;
  int           check_count;
  int           block_index;
  int           event_index;
  int           check_index;
  logic [31:0]  state;
  int           phase;
  realtime      data_delay;
  realtime      marker_delay;
  bit           complement;

  // fields of the sample set being launched
  logic [13:0]  next_ch [4];
  logic [3:0]   next_or;
  logic         next_marker;
  logic         next_trigger;

  // make sample set k as the model does
  task automatic generate_sample(input int k);
    logic [7:0]  flags;
    logic [59:0] word;
    int          values [8];
    int          noise;
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    flags = 8'h00;
    if (event_index < event_count && int'(events[event_index + 1][31:8]) == k) begin
      flags = events[event_index + 1][7:0];
      event_index++;
    end
    phase = flags[0] ? 0 : (phase + 1) % 4;
    while (block_index + 1 < block_count && int'(blocks[block_index + 2][159:136]) <= k) begin
      block_index++;
    end
    noise = 0;
    for (int index = 0; index < 8; index++) begin
      values[index] = 0;
    end
    if (block_index >= 0 && k < stream_length) begin
      noise = int'(blocks[block_index + 1][135:128]);
      for (int index = 0; index < 8; index++) begin
        values[index] = int'($signed(blocks[block_index + 1][127 - 16 * index -: 16]));
      end
    end
    if (k >= stream_length) begin
      flags = 8'h00;
    end
    word = '0;
    for (int channel = 0; channel < 4; channel++) begin
      int pattern;
      int dither;
      int value;
      case (phase)
        0: pattern = values[2 * channel];
        1: pattern = values[2 * channel + 1];
        2: pattern = -values[2 * channel];
        default: pattern = -values[2 * channel + 1];
      endcase
      dither = ((int'(state >> (8 * channel)) & 255) - 128) * noise;
      dither = dither >>> 3;
      value = pattern + dither;
      if (value > 8191) begin
        value = 8191;
      end
      if (value < -8192) begin
        value = -8192;
      end
      next_ch[channel] = 14'(value);
      word[14 * channel +: 14] = 14'(value);
    end
    next_or = flags[5:2];
    next_marker = flags[0];
    next_trigger = flags[1];
    word[56] = flags[2] | flags[3];
    word[57] = flags[4] | flags[5];
    word[58] = flags[0];
    word[59] = flags[1];
    if (k <= 65535) begin
      history[k] = word;
    end

    // compare the running hash with the model's
    if (k < stream_length) begin
      running = running * 64'd31 + 64'(word);
    end
    if (check_index < check_count && int'(checks[check_index + 1][95:64]) == k) begin
      if (checks[check_index + 1][63:0] !== running) begin
        fail($sformatf("stimulus differs from the model's by sample %0d", k));
      end
      check_index++;
    end
  endtask

  // load the run's stimulus
  initial begin
    string test;
    string cases;
    string drive;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases";
    end
    for (int index = 0; index < 16; index++) begin
      setup[index] = '0;
    end
    $readmemh($sformatf("%s/%s/blocks.hex", cases, test), blocks);
    $readmemh($sformatf("%s/%s/events.hex", cases, test), events);
    $readmemh($sformatf("%s/%s/check.hex", cases, test), checks);
    $readmemh($sformatf("%s/%s/setup.hex", cases, test), setup);
    block_count = int'(blocks[0][31:0]);
    event_count = int'(events[0]);
    check_count = int'(checks[0][31:0]);
    state = setup[1];
    stream_length = int'(setup[2]);
    data_delay = real'(setup[5]) / 1000.0;
    marker_delay = real'(setup[6]) / 1000.0;
    complement = setup[8] == 0;
    block_index = -1;
    event_index = 0;
    check_index = 0;
    phase = 3;
    running = '0;
    samples_formed = 0;
    if (stream_length == 0 || stream_length > 65000) begin
      fail($sformatf("cannot use the cases of run %s", test));
    end

    // keep the launch delays inside the ADC's window
    if (data_delay < 1.0 || data_delay > 4.8 || marker_delay < 1.0 || marker_delay > 10.0) begin
      fail($sformatf("ADC launch delays %0.3f and %0.3f ns lie outside the window", data_delay, marker_delay));
    end
    drive = complement ? "complement from 1.0 ns" : "one change per launch";
    $display("bench: ADC data valid %0.3f ns, marker %0.3f ns after the launch edge, %s", data_delay, marker_delay,
             drive);
    generate_sample(0);
    adca_d = next_ch[0];
    adcb_d = next_ch[2];
    adca_or = next_or[0];
    adcb_or = next_or[2];
    rev_marker = next_marker;
    pm_trig = next_trigger;
  end

  // rise: sample k is formed, launch the first half of k + 1
  always @(posedge adc_clk) begin
    int k;
    k = samples_formed;
    if (k <= 65535) begin
      rise_time[k] = $realtime;
    end
    samples_formed = k + 1;
    generate_sample(k + 1);
    fork
      begin
        if (complement && data_delay > 1.0) begin
          #1.0;
          adca_d = ~next_ch[0];
          adcb_d = ~next_ch[2];
          adca_or = ~next_or[0];
          adcb_or = ~next_or[2];
          #(data_delay - 1.0);
        end else begin
          #(data_delay);
        end
        adca_d = next_ch[0];
        adcb_d = next_ch[2];
        adca_or = next_or[0];
        adcb_or = next_or[2];
      end
      begin
        if (complement && marker_delay > 1.0) begin
          #1.0;
          rev_marker = ~next_marker;
          pm_trig = ~next_trigger;
          #(marker_delay - 1.0);
        end else begin
          #(marker_delay);
        end
        rev_marker = next_marker;
        pm_trig = next_trigger;
      end
    join_none
  end

  // fall: launch the second half of the sample set formed at the next rise
  always @(negedge adc_clk) begin
    if (complement && data_delay > 1.0) begin
      #1.0;
      adca_d = ~next_ch[1];
      adcb_d = ~next_ch[3];
      adca_or = ~next_or[1];
      adcb_or = ~next_or[3];
      #(data_delay - 1.0);
    end else begin
      #(data_delay);
    end
    adca_d = next_ch[1];
    adcb_d = next_ch[3];
    adca_or = next_or[1];
    adcb_or = next_or[3];
  end

endmodule
