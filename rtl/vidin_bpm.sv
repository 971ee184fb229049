// Vidin-BPM chip with its pad ring

module vidin_bpm (
  input  wire [13:0] adca_d,
  input  wire        adca_or,
  input  wire [13:0] adcb_d,
  input  wire        adcb_or,
  input  wire        adc_clk,
  input  wire        rev_marker,
  input  wire        pm_trig,
  input  wire [3:0]  dn_d,
  input  wire        dn_clk,
  input  wire        core_clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  output wire [10:0] up_d,
  output wire        up_clk
);

  wire [13:0] adca_d_core;
  wire        adca_or_core;
  wire [13:0] adcb_d_core;
  wire        adcb_or_core;
  wire        adc_clk_core;
  wire        rev_marker_core;
  wire        pm_trig_core;
  wire        dn_clk_core;
  wire        core_clk_core;
  wire        rst_n_core;
  wire        test_mode_core;
  wire        scan_en_core;
  wire        up_clk_core;
  wire [3:0]  dn_d_core;
  wire [10:0] up_d_core;

  // west: ADC bus A and its clock
  (* keep *) sg13g2_IOPadIn u_pad_adc_clk (.pad(adc_clk), .p2c(adc_clk_core));
  (* keep *) sg13g2_IOPadIn u_pad_adca_d0 (.pad(adca_d[0]), .p2c(adca_d_core[0]));
  (* keep *) sg13g2_IOPadIn u_pad_adca_d1 (.pad(adca_d[1]), .p2c(adca_d_core[1]));
  (* keep *) sg13g2_IOPadIn u_pad_adca_d2 (.pad(adca_d[2]), .p2c(adca_d_core[2]));
  (* keep *) sg13g2_IOPadIn u_pad_adca_d3 (.pad(adca_d[3]), .p2c(adca_d_core[3]));
  (* keep *) sg13g2_IOPadIn u_pad_adca_d4 (.pad(adca_d[4]), .p2c(adca_d_core[4]));
  (* keep *) sg13g2_IOPadIn u_pad_adca_d5 (.pad(adca_d[5]), .p2c(adca_d_core[5]));
  (* keep *) sg13g2_IOPadIn u_pad_adca_d6 (.pad(adca_d[6]), .p2c(adca_d_core[6]));
  (* keep *) sg13g2_IOPadIn u_pad_adca_d7 (.pad(adca_d[7]), .p2c(adca_d_core[7]));
  (* keep *) sg13g2_IOPadIn u_pad_adca_d8 (.pad(adca_d[8]), .p2c(adca_d_core[8]));
  (* keep *) sg13g2_IOPadIn u_pad_adca_d9 (.pad(adca_d[9]), .p2c(adca_d_core[9]));
  (* keep *) sg13g2_IOPadIn u_pad_adca_d10 (.pad(adca_d[10]), .p2c(adca_d_core[10]));
  (* keep *) sg13g2_IOPadIn u_pad_adca_d11 (.pad(adca_d[11]), .p2c(adca_d_core[11]));
  (* keep *) sg13g2_IOPadIn u_pad_adca_d12 (.pad(adca_d[12]), .p2c(adca_d_core[12]));
  (* keep *) sg13g2_IOPadIn u_pad_adca_d13 (.pad(adca_d[13]), .p2c(adca_d_core[13]));
  (* keep *) sg13g2_IOPadIn u_pad_adca_or (.pad(adca_or), .p2c(adca_or_core));

  // south: ADC bus B
  (* keep *) sg13g2_IOPadIn u_pad_adcb_d0 (.pad(adcb_d[0]), .p2c(adcb_d_core[0]));
  (* keep *) sg13g2_IOPadIn u_pad_adcb_d1 (.pad(adcb_d[1]), .p2c(adcb_d_core[1]));
  (* keep *) sg13g2_IOPadIn u_pad_adcb_d2 (.pad(adcb_d[2]), .p2c(adcb_d_core[2]));
  (* keep *) sg13g2_IOPadIn u_pad_adcb_d3 (.pad(adcb_d[3]), .p2c(adcb_d_core[3]));
  (* keep *) sg13g2_IOPadIn u_pad_adcb_d4 (.pad(adcb_d[4]), .p2c(adcb_d_core[4]));
  (* keep *) sg13g2_IOPadIn u_pad_adcb_d5 (.pad(adcb_d[5]), .p2c(adcb_d_core[5]));
  (* keep *) sg13g2_IOPadIn u_pad_adcb_d6 (.pad(adcb_d[6]), .p2c(adcb_d_core[6]));
  (* keep *) sg13g2_IOPadIn u_pad_adcb_d7 (.pad(adcb_d[7]), .p2c(adcb_d_core[7]));
  (* keep *) sg13g2_IOPadIn u_pad_adcb_d8 (.pad(adcb_d[8]), .p2c(adcb_d_core[8]));
  (* keep *) sg13g2_IOPadIn u_pad_adcb_d9 (.pad(adcb_d[9]), .p2c(adcb_d_core[9]));
  (* keep *) sg13g2_IOPadIn u_pad_adcb_d10 (.pad(adcb_d[10]), .p2c(adcb_d_core[10]));
  (* keep *) sg13g2_IOPadIn u_pad_adcb_d11 (.pad(adcb_d[11]), .p2c(adcb_d_core[11]));
  (* keep *) sg13g2_IOPadIn u_pad_adcb_d12 (.pad(adcb_d[12]), .p2c(adcb_d_core[12]));
  (* keep *) sg13g2_IOPadIn u_pad_adcb_d13 (.pad(adcb_d[13]), .p2c(adcb_d_core[13]));
  (* keep *) sg13g2_IOPadIn u_pad_adcb_or (.pad(adcb_or), .p2c(adcb_or_core));

  // north: control, downstream link, markers
  (* keep *) sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_core));
  (* keep *) sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
  (* keep *) sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_core));
  (* keep *) sg13g2_IOPadIn u_pad_dn_d0 (.pad(dn_d[0]), .p2c(dn_d_core[0]));
  (* keep *) sg13g2_IOPadIn u_pad_dn_d1 (.pad(dn_d[1]), .p2c(dn_d_core[1]));
  (* keep *) sg13g2_IOPadIn u_pad_dn_d2 (.pad(dn_d[2]), .p2c(dn_d_core[2]));
  (* keep *) sg13g2_IOPadIn u_pad_dn_d3 (.pad(dn_d[3]), .p2c(dn_d_core[3]));
  (* keep *) sg13g2_IOPadIn u_pad_dn_clk (.pad(dn_clk), .p2c(dn_clk_core));
  (* keep *) sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(core_clk_core));
  (* keep *) sg13g2_IOPadIn u_pad_rev_marker (.pad(rev_marker), .p2c(rev_marker_core));
  (* keep *) sg13g2_IOPadIn u_pad_pm_trig (.pad(pm_trig), .p2c(pm_trig_core));

  // east: upstream link
  (* keep *) sg13g2_IOPadOut16mA u_pad_up_d0 (.pad(up_d[0]), .c2p(up_d_core[0]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_up_d1 (.pad(up_d[1]), .c2p(up_d_core[1]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_up_d2 (.pad(up_d[2]), .c2p(up_d_core[2]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_up_d3 (.pad(up_d[3]), .c2p(up_d_core[3]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_up_d4 (.pad(up_d[4]), .c2p(up_d_core[4]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_up_d5 (.pad(up_d[5]), .c2p(up_d_core[5]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_up_d6 (.pad(up_d[6]), .c2p(up_d_core[6]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_up_d7 (.pad(up_d[7]), .c2p(up_d_core[7]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_up_d8 (.pad(up_d[8]), .c2p(up_d_core[8]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_up_d9 (.pad(up_d[9]), .c2p(up_d_core[9]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_up_d10 (.pad(up_d[10]), .c2p(up_d_core[10]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_up_clk (.pad(up_clk), .c2p(up_clk_core));

  // core and I/O supply pads
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();

  bpm_core u_core (
    .core_clk   (core_clk_core),
    .adc_clk    (adc_clk_core),
    .dn_clk     (dn_clk_core),
    .rst_n      (rst_n_core),
    .test_mode  (test_mode_core),
    .scan_en    (scan_en_core),
    .adca_d     (adca_d_core),
    .adca_or    (adca_or_core),
    .adcb_d     (adcb_d_core),
    .adcb_or    (adcb_or_core),
    .rev_marker (rev_marker_core),
    .pm_trig    (pm_trig_core),
    .dn_d       (dn_d_core),
    .up_clk     (up_clk_core),
    .up_d       (up_d_core)
  );

endmodule
