// Tune transform and peak search

module tune_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [7:0]  bin_lo,
  input  logic [7:0]  bin_hi,
  output logic        busy,
  output logic        mem_men,
  output logic        mem_wen,
  output logic        mem_ren,
  output logic [7:0]  mem_addr,
  output logic [31:0] mem_din,
  input  logic [31:0] mem_dout,
  output logic        done,
  output logic [15:0] tune_x,
  output logic [15:0] tune_y
);

  typedef enum logic [2:0] {
    IDLE,
    TRANSFORM,
    SCAN,
    SETUP,
    DIVIDE,
    REPORT
  } state_t;

  state_t      state;
  logic [1:0]  phase;
  logic [10:0] slot;
  logic [7:0]  bin;
  logic        plane;
  logic [6:0]  range_lo;
  logic [6:0]  range_hi;
  logic        issued_d1;
  logic        issued_d2;
  logic [7:0]  top_d1;
  logic [7:0]  bottom_d1;
  logic [7:0]  bottom_d2;

  // peak tracking
  logic [33:0] best;
  logic [33:0] minus;
  logic [33:0] plus;
  logic [33:0] prev;
  logic [6:0]  peak;
  logic        capture;
  logic        negative;
  logic signed [8:0] delta;

  // datapath results
  logic [15:0] twiddle_re;
  logic [15:0] twiddle_im;
  logic [31:0] top_word;
  logic [31:0] bottom_word;
  logic [33:0] power;

  // Clamp the range to 2..126. A range left empty by the clamp is taken as
  // the single bin lo.
  logic [6:0]  clamp_lo;
  logic [6:0]  clamp_hi;
  logic [6:0]  clamp_hi_raw;

  assign clamp_lo     = (bin_lo < 8'd2) ? 7'd2 : (bin_lo > 8'd126) ? 7'd126 : bin_lo[6:0];
  assign clamp_hi_raw = (bin_hi < 8'd2) ? 7'd2 : (bin_hi > 8'd126) ? 7'd126 : bin_hi[6:0];
  assign clamp_hi     = (clamp_hi_raw < clamp_lo) ? clamp_lo : clamp_hi_raw;

  // derive butterfly addresses and twiddle
  logic [2:0]  stage;
  logic [7:0]  span;
  logic [7:0]  low_mask;
  logic [7:0]  position;
  logic [7:0]  addr_top;
  logic [7:0]  addr_bottom;
  logic [6:0]  twiddle_index;
  logic        reading;

  assign stage         = slot[9:7];
  assign span          = 8'd128 >> stage;
  assign low_mask      = span - 8'd1;
  assign position      = {1'b0, slot[6:0]};
  assign addr_top      = ((position & ~low_mask) << 1) | (position & low_mask);
  assign addr_bottom   = addr_top | span;
  assign twiddle_index = 7'(slot[6:0] << stage);
  assign reading       = !slot[10];

  // address bin k and bin 256 - k
  logic [7:0]  first_bin;
  logic [7:0]  last_bin;
  logic [7:0]  mirror;
  logic [7:0]  bin_addr;
  logic [7:0]  mirror_addr;
  logic [7:0]  track_bin;
  logic        scanning;

  assign first_bin = {1'b0, range_lo} - 8'd1;
  assign last_bin  = {1'b0, range_hi} + 8'd1;
  assign mirror    = 8'd0 - bin;
  assign track_bin = bin - 8'd2;
  assign scanning  = bin <= last_bin;

  // track results two slots late
  logic        tracking;
  logic        new_best;

  assign tracking = (state == SCAN) && (phase == 2'd0) && issued_d2;
  assign new_best = (track_bin != first_bin) && (track_bin <= {1'b0, range_hi}) && (track_bin == {1'b0, range_lo} || power > best);

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bin_addr[b]    = bin[7 - b];
      mirror_addr[b] = mirror[7 - b];
    end
  end

  // datapath
  fft_twiddle u_twiddle (
    .index     (twiddle_index),
    .weight_re (twiddle_re),
    .weight_im (twiddle_im)
  );

  fft_butterfly u_butterfly (
    .clk         (clk),
    .phase       (phase),
    .power_mode  (state != TRANSFORM),
    .plane       (plane),
    .rdata       (mem_dout),
    .twiddle_re  (twiddle_re),
    .twiddle_im  (twiddle_im),
    .top_word    (top_word),
    .bottom_word (bottom_word),
    .power       (power)
  );

  // Each slot of four cycles reads both words of butterfly i, writes the top
  // result of butterfly i-1 and the bottom result of butterfly i-2. Stages
  // follow each other without a stall, because the first read of a word in
  // stage s+1 comes at least 63 slots after its write in stage s.
  always_comb begin
    mem_men  = 1'b0;
    mem_wen  = 1'b0;
    mem_ren  = 1'b0;
    mem_addr = 8'd0;
    mem_din  = top_word;
    if (state == TRANSFORM) begin
      case (phase)
        2'd0: begin
          mem_men  = reading;
          mem_ren  = reading;
          mem_addr = addr_top;
        end
        2'd1: begin
          mem_men  = reading;
          mem_ren  = reading;
          mem_addr = addr_bottom;
        end
        2'd2: begin
          mem_men  = issued_d1;
          mem_wen  = issued_d1;
          mem_addr = top_d1;
        end
        default: begin
          mem_men  = issued_d2;
          mem_wen  = issued_d2;
          mem_addr = bottom_d2;
          mem_din  = bottom_word;
        end
      endcase
    end else if (state == SCAN) begin
      if (phase == 2'd0) begin
        mem_men  = scanning;
        mem_ren  = scanning;
        mem_addr = bin_addr;
      end else if (phase == 2'd1) begin
        mem_men  = scanning;
        mem_ren  = scanning;
        mem_addr = mirror_addr;
      end
    end
  end

  // form interpolation terms
  logic signed [35:0] denominator;
  logic        den_positive;
  logic [33:0] numerator;
  logic        div_start;
  logic        div_done;
  logic [7:0]  quotient;

  assign denominator  = signed'({1'b0, best, 1'b0}) - signed'({2'b0, minus}) - signed'({2'b0, plus});
  assign den_positive = !denominator[35] && (denominator != 36'sd0);
  assign numerator    = (plus >= minus) ? plus - minus : minus - plus;
  assign div_start    = (state == SETUP) && den_positive;

  tune_divider u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (div_start),
    .numerator   (numerator),
    .denominator (denominator[34:0]),
    .done        (div_done),
    .quotient    (quotient)
  );

  logic [15:0] tune_value;

  assign tune_value = {1'b0, peak, 8'd0} + 16'(delta);

  // sequence the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      phase     <= 2'd0;
      slot      <= 11'd0;
      bin       <= 8'd0;
      plane     <= 1'b0;
      range_lo  <= 7'd2;
      range_hi  <= 7'd126;
      issued_d1 <= 1'b0;
      issued_d2 <= 1'b0;
      top_d1    <= 8'd0;
      bottom_d1 <= 8'd0;
      bottom_d2 <= 8'd0;
      peak      <= 7'd0;
      capture   <= 1'b0;
      negative  <= 1'b0;
      delta     <= 9'sd0;
      tune_x    <= 16'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state     <= TRANSFORM;
            phase     <= 2'd0;
            slot      <= 11'd0;
            plane     <= 1'b0;
            range_lo  <= clamp_lo;
            range_hi  <= clamp_hi;
            issued_d1 <= 1'b0;
            issued_d2 <= 1'b0;
          end
        end

        TRANSFORM: begin
          phase <= phase + 2'd1;
          if (phase == 2'd3) begin
            slot      <= slot + 11'd1;
            issued_d1 <= reading;
            issued_d2 <= issued_d1;
            top_d1    <= addr_top;
            bottom_d1 <= addr_bottom;
            bottom_d2 <= bottom_d1;
            if (slot == 11'd1025) begin
              state     <= SCAN;
              bin       <= first_bin;
              issued_d1 <= 1'b0;
              issued_d2 <= 1'b0;
            end
          end
        end

        SCAN: begin
          phase <= phase + 2'd1;
          if (phase == 2'd3) begin
            bin       <= bin + 8'd1;
            issued_d1 <= scanning;
            issued_d2 <= issued_d1;
          end
          if (tracking) begin
            capture <= new_best;
            if (new_best) begin
              peak <= track_bin[6:0];
            end
            if (track_bin == last_bin) begin
              state <= SETUP;
            end
          end
        end

        SETUP: begin
          negative <= minus > plus;
          if (den_positive) begin
            state <= DIVIDE;
          end else begin
            delta <= 9'sd0;
            state <= REPORT;
          end
        end

        DIVIDE: begin
          if (div_done) begin
            delta <= negative ? -signed'({1'b0, quotient}) : signed'({1'b0, quotient});
            state <= REPORT;
          end
        end

        REPORT: begin
          if (!plane) begin
            tune_x    <= tune_value;
            plane     <= 1'b1;
            state     <= SCAN;
            phase     <= 2'd0;
            bin       <= first_bin;
            issued_d1 <= 1'b0;
            issued_d2 <= 1'b0;
          end else begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Powers are datapath and only read after the scan loads them.
  always_ff @(posedge clk) begin
    if (tracking) begin
      prev <= power;
      if (new_best) begin
        best  <= power;
        minus <= prev;
      end else if (capture) begin
        plus <= power;
      end
    end
  end

  assign busy   = state != IDLE;
  assign done   = (state == REPORT) && plane;
  assign tune_y = tune_value;

endmodule
