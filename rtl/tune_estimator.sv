// Tune estimator

module tune_estimator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [7:0]  bin_lo,
  input  logic [7:0]  bin_hi,
  input  logic        in_valid,
  input  logic [15:0] in_x,
  input  logic [15:0] in_y,
  input  logic        in_first,
  input  logic        bist_busy,
  output logic        busy,
  output logic        report_valid,
  input  logic        report_ready,
  output logic [15:0] report_x,
  output logic [15:0] report_y,
  input  logic [1:0]  bist_en,
  input  logic [1:0]  bist_men,
  input  logic [1:0]  bist_wen,
  input  logic [1:0]  bist_ren,
  input  logic [1:0]  bist_gate,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din,
  output logic [31:0] bist_rdata0,
  output logic [31:0] bist_rdata1
);

  // gate the unit clock
  logic        gclk;
  logic        active;
  logic        enabled;
  logic        loading;
  logic [3:0]  steps;
  logic        writing;
  logic        engine_busy;
  logic        engine_start;
  logic        take;

  assign take = in_valid & enable;

  // flag a record or frame in hand, which refuses a BIST start
  assign busy = take | loading | (steps != 4'd0) | writing | engine_start | engine_busy;

  // Open the gate for a record, the window steps, the engine, a handshake and
  // a change of enable, which must clear a partial frame.
  assign active = take | (enable ^ enabled) | loading | (steps != 4'd0) | writing | engine_busy | engine_start | (report_valid & report_ready);

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // count records, sequence the window
  logic [7:0]  count;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      enabled <= 1'b0;
      count   <= 8'd0;
      loading <= 1'b0;
      steps   <= 4'd0;
      writing <= 1'b0;
    end else begin
      enabled <= enable;
      loading <= take;
      writing <= (steps == 4'd1);
      if (loading) begin
        steps <= 4'd15;
      end else if (steps != 4'd0) begin
        steps <= steps - 4'd1;
      end
      if (!enable) begin
        count <= 8'd0;
      end else if (in_valid) begin
        count <= (in_first ? 8'd0 : count) + 8'd1;
      end
    end
  end

  // Samples, weight and partial products are datapath that the sequence
  // above qualifies, so they take no reset.
  logic signed [15:0] sample_x;
  logic signed [15:0] sample_y;
  logic [7:0]         sample_n;
  logic [14:0]        window_value;
  logic [14:0]        weight;
  logic signed [16:0] partial_x;
  logic signed [16:0] partial_y;
  logic               half_x;
  logic               half_y;
  logic signed [17:0] sum_x;
  logic signed [17:0] sum_y;

  always_ff @(posedge gclk) begin
    if (take) begin
      sample_x <= in_x;
      sample_y <= in_y;
      sample_n <= in_first ? 8'd0 : count;
    end
  end

  hann_window u_window (
    .index  (sample_n),
    .weight (window_value)
  );

  // Multiply both fields by the weight one bit a step, low bit first. After
  // 15 steps partial = (field * w) >>> 15 and half holds product bit 14.
  assign sum_x = 18'(partial_x) + (weight[0] ? 18'(sample_x) : 18'sd0);
  assign sum_y = 18'(partial_y) + (weight[0] ? 18'(sample_y) : 18'sd0);

  always_ff @(posedge gclk) begin
    if (loading) begin
      weight    <= window_value;
      partial_x <= 17'sd0;
      partial_y <= 17'sd0;
    end else if (steps != 4'd0) begin
      weight    <= weight >> 1;
      partial_x <= sum_x[17:1];
      partial_y <= sum_y[17:1];
      half_x    <= sum_x[0];
      half_y    <= sum_y[0];
    end
  end

  // round and saturate the windowed fields
  function automatic logic [15:0] round_field(input logic signed [16:0] partial, input logic half);
    logic signed [17:0] rounded;
    rounded = 18'(partial) + 18'({1'b0, half});
    if (rounded > 18'sd32767) begin
      return 16'h7fff;
    end else if (rounded < -18'sd32768) begin
      return 16'h8000;
    end else begin
      return rounded[15:0];
    end
  endfunction

  logic [15:0] z_re;
  logic [15:0] z_im;

  assign z_re = round_field(partial_x, half_x);
  assign z_im = round_field(partial_y, half_y);

  // hand full frames to the engine
  logic        collect_sel;
  logic        frame_done;

  assign frame_done = writing && (sample_n == 8'd255);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      collect_sel  <= 1'b0;
      engine_start <= 1'b0;
    end else begin
      engine_start <= 1'b0;
      // A frame that ends while the engine still works or BIST runs is
      // dropped, and the next frame is collected into the same memory.
      if (frame_done && !engine_busy && !engine_start && !bist_busy) begin
        collect_sel  <= ~collect_sel;
        engine_start <= 1'b1;
      end
    end
  end

  // transform and search
  logic        eng_men;
  logic        eng_wen;
  logic        eng_ren;
  logic [7:0]  eng_addr;
  logic [31:0] eng_din;
  logic [31:0] eng_dout;
  logic        eng_done;
  logic [15:0] tune_x;
  logic [15:0] tune_y;
  logic [31:0] fft0_dout;
  logic [31:0] fft1_dout;

  assign eng_dout = collect_sel ? fft0_dout : fft1_dout;

  tune_engine u_engine (
    .clk      (gclk),
    .rst_n    (rst_n),
    .start    (engine_start),
    .bin_lo   (bin_lo),
    .bin_hi   (bin_hi),
    .busy     (engine_busy),
    .mem_men  (eng_men),
    .mem_wen  (eng_wen),
    .mem_ren  (eng_ren),
    .mem_addr (eng_addr),
    .mem_din  (eng_din),
    .mem_dout (eng_dout),
    .done     (eng_done),
    .tune_x   (tune_x),
    .tune_y   (tune_y)
  );

  // steer both memories
  logic        col_men;
  logic [31:0] col_din;

  assign col_men = writing;
  assign col_din = {z_re, z_im};

  logic        fft0_men;
  logic        fft0_wen;
  logic        fft0_ren;
  logic [7:0]  fft0_addr;
  logic [31:0] fft0_din;
  logic        fft1_men;
  logic        fft1_wen;
  logic        fft1_ren;
  logic [7:0]  fft1_addr;
  logic [31:0] fft1_din;

  always_comb begin
    if (collect_sel) begin
      fft0_men  = eng_men;
      fft0_wen  = eng_wen;
      fft0_ren  = eng_ren;
      fft0_addr = eng_addr;
      fft0_din  = eng_din;
      fft1_men  = col_men;
      fft1_wen  = col_men;
      fft1_ren  = 1'b0;
      fft1_addr = sample_n;
      fft1_din  = col_din;
    end else begin
      fft0_men  = col_men;
      fft0_wen  = col_men;
      fft0_ren  = 1'b0;
      fft0_addr = sample_n;
      fft0_din  = col_din;
      fft1_men  = eng_men;
      fft1_wen  = eng_wen;
      fft1_ren  = eng_ren;
      fft1_addr = eng_addr;
      fft1_din  = eng_din;
    end
  end

  sram_256x32 u_fft0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .men       (fft0_men),
    .wen       (fft0_wen),
    .ren       (fft0_ren),
    .addr      (fft0_addr),
    .din       (fft0_din),
    .dout      (fft0_dout),
    .bist_en   (bist_en[0]),
    .bist_men  (bist_men[0]),
    .bist_wen  (bist_wen[0]),
    .bist_ren  (bist_ren[0]),
    .bist_gate (bist_gate[0]),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  sram_256x32 u_fft1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .men       (fft1_men),
    .wen       (fft1_wen),
    .ren       (fft1_ren),
    .addr      (fft1_addr),
    .din       (fft1_din),
    .dout      (fft1_dout),
    .bist_en   (bist_en[1]),
    .bist_men  (bist_men[1]),
    .bist_wen  (bist_wen[1]),
    .bist_ren  (bist_ren[1]),
    .bist_gate (bist_gate[1]),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  assign bist_rdata0 = fft0_dout;
  assign bist_rdata1 = fft1_dout;

  // hold the report until taken
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
      report_x     <= 16'd0;
      report_y     <= 16'd0;
    end else begin
      if (eng_done) begin
        report_valid <= 1'b1;
        report_x     <= tune_x;
        report_y     <= tune_y;
      end else if (report_ready) begin
        report_valid <= 1'b0;
      end
    end
  end

endmodule
