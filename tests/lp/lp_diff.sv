// Revision 1.1 beside the patched chip

`timescale 1ns/1ps

module lp_diff (
  input wire        core_clk,
  input wire        adc_clk,
  input wire        dn_clk,
  input wire        rst_n,
  input wire        test_mode,
  input wire        scan_en,
  input wire [13:0] adca_d,
  input wire        adca_or,
  input wire [13:0] adcb_d,
  input wire        adcb_or,
  input wire        rev_marker,
  input wire        pm_trig,
  input wire [3:0]  dn_d,
  input wire        up_clk,
  input wire [10:0] up_d
);

  wire        ref_up_clk;
  wire [10:0] ref_up_d;
  longint     edges;
  longint     state;
  int         resets;
  realtime    stop_ns;

  ref_vidin_bpm u_ref (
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
    .up_d       (ref_up_d),
    .up_clk     (ref_up_clk)
  );

  // A generator of its own, so that the bench and the SRAM models draw the
  // same numbers as in a run without this module.
  function automatic longint next_random();
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state & 64'h7fff_ffff_ffff_ffff;
  endfunction

  // pull rst_n low at random times, each pulse 8.5 to 340 ns long
  initial begin
    int      seed;
    int      count;
    realtime first_ns;
    realtime last_ns;
    realtime at;
    realtime width;
    edges = 0;
    if (!$value$plusargs("lp_seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("lp_resets=%d", count)) begin
      count = 0;
    end
    if (!$value$plusargs("lp_first_ns=%f", first_ns)) begin
      first_ns = 5000.0;
    end
    if (!$value$plusargs("lp_last_ns=%f", last_ns)) begin
      last_ns = 200000.0;
    end
    if (!$value$plusargs("lp_stop_ns=%f", stop_ns)) begin
      stop_ns = 0.0;
    end
    state = 64'h9e37_79b9_7f4a_7c15 ^ longint'(seed);
    resets = 0;
    for (int pulse = 0; pulse < count; pulse++) begin
      realtime slot;
      slot = (last_ns - first_ns) / real'(count);
      at = first_ns + slot * (real'(pulse) + 0.8 * real'(next_random() % 1000000) / 1000000.0);
      width = 8.5 * real'(1 + next_random() % 40);
      if (at > $realtime) begin
        #(at - $realtime);
      end
      force vidin_bpm_tb.rst_n = 1'b0;
      $display("lp_diff: rst_n pulse %0d at %0.1f ns for %0.1f ns", pulse + 1, $realtime, width);
      #(width);
      release vidin_bpm_tb.rst_n;
      resets++;
    end
  end

  // End a short run. The wait of 1 ns lets the block above read stop_ns first.
  initial begin
    #1.0;
    if (stop_ns > 0.0) begin
      #(stop_ns - 1.0);
      $display("lp_diff: stopped at %0.1f ns after %0d edges and %0d resets, no difference", $realtime, edges, resets);
      $finish;
    end
  end

  // Compare on both core_clk edges, before the edge's own updates, so that
  // every up_clk edge and every up_d word is seen once it has settled.
  always @(posedge core_clk or negedge core_clk) begin
    if (up_clk !== ref_up_clk) begin
      $display("LP DIFF at %0.3f ns: up_clk is %b, revision 1.1 gives %b", $realtime, up_clk, ref_up_clk);
      $finish;
    end
    for (int bit_index = 10; bit_index >= 0; bit_index--) begin
      if (up_d[bit_index] !== ref_up_d[bit_index]) begin
        $display("LP DIFF at %0.3f ns: up_d[%0d] is %b, revision 1.1 gives %b (up_d %h against %h)", $realtime,
                 bit_index, up_d[bit_index], ref_up_d[bit_index], up_d, ref_up_d);
        $finish;
      end
    end
    edges++;
  end

  final begin
    $display("lp_diff: %0d core_clk edges compared, %0d rst_n pulses", edges, resets);
  end

endmodule

bind vidin_bpm_tb lp_diff u_lp_diff (
  .core_clk   (core_clk),
  .adc_clk    (adc_clk),
  .dn_clk     (dn_clk),
  .rst_n      (rst_n),
  .test_mode  (test_mode),
  .scan_en    (scan_en),
  .adca_d     (adca_d),
  .adca_or    (adca_or),
  .adcb_d     (adcb_d),
  .adcb_or    (adcb_or),
  .rev_marker (rev_marker),
  .pm_trig    (pm_trig),
  .dn_d       (dn_d),
  .up_clk     (up_clk),
  .up_d       (up_d)
);
