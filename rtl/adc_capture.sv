// ADC DDR capture

module adc_capture (
  input  logic        adc_clk,
  input  logic        rst_n,
  input  logic [13:0] adca_d,
  input  logic        adca_or,
  input  logic [13:0] adcb_d,
  input  logic        adcb_or,
  input  logic        rev_marker,
  input  logic        pm_trig,
  output logic        word_valid,
  output logic [59:0] word
);

  // channels 0 and 2 are launched on the rise and captured on the fall
  logic [13:0] ch0_fall;
  logic [13:0] ch2_fall;
  logic        ora_fall;
  logic        orb_fall;

  always_ff @(negedge adc_clk or negedge rst_n) begin
    if (!rst_n) begin
      ch0_fall <= '0;
      ch2_fall <= '0;
      ora_fall <= 1'b0;
      orb_fall <= 1'b0;
    end else begin
      ch0_fall <= adca_d;
      ch2_fall <= adcb_d;
      ora_fall <= adca_or;
      orb_fall <= adcb_or;
    end
  end

  // channels 1 and 3, marker and trigger are captured on the rise
  logic [13:0] ch1_rise;
  logic [13:0] ch3_rise;
  logic        ora_rise;
  logic        orb_rise;
  logic        marker_rise;
  logic        trigger_rise;
  logic [13:0] ch0_held;
  logic [13:0] ch2_held;
  logic        ora_held;
  logic        orb_held;
  logic        capture_ready;

  always_ff @(posedge adc_clk or negedge rst_n) begin
    if (!rst_n) begin
      ch1_rise      <= '0;
      ch3_rise      <= '0;
      ora_rise      <= 1'b0;
      orb_rise      <= 1'b0;
      marker_rise   <= 1'b0;
      trigger_rise  <= 1'b0;
      ch0_held      <= '0;
      ch2_held      <= '0;
      ora_held      <= 1'b0;
      orb_held      <= 1'b0;
      capture_ready <= 1'b0;
    end else begin
      ch1_rise      <= adca_d;
      ch3_rise      <= adcb_d;
      ora_rise      <= adca_or;
      orb_rise      <= adcb_or;
      marker_rise   <= rev_marker;
      trigger_rise  <= pm_trig;
      ch0_held      <= ch0_fall;
      ch2_held      <= ch2_fall;
      ora_held      <= ora_fall;
      orb_held      <= orb_fall;
      capture_ready <= 1'b1;
    end
  end

  // one sample set per rising edge: the fall before it and the rise itself
  assign word_valid = capture_ready;
  assign word = {trigger_rise,
                 marker_rise,
                 orb_held | orb_rise,
                 ora_held | ora_rise,
                 ch3_rise,
                 ch2_held,
                 ch1_rise,
                 ch0_held};

endmodule
