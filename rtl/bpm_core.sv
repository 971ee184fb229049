// Vidin-BPM core logic

module bpm_core #(
  parameter int FIR_MACS = 4
) (
  input  logic        core_clk,
  input  logic        adc_clk,
  input  logic        dn_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [13:0] adca_d,
  input  logic        adca_or,
  input  logic [13:0] adcb_d,
  input  logic        adcb_or,
  input  logic        rev_marker,
  input  logic        pm_trig,
  input  logic [3:0]  dn_d,
  output logic        up_clk,
  output logic [10:0] up_d
);

  // configuration and commands from regs
  logic        cfg_run;
  logic        cfg_dp_reset;
  logic        cfg_adc_reset;
  logic        cfg_records_on;
  logic        cfg_tune_on;
  logic [6:0]  cfg_turn_length;
  logic [7:0]  cfg_fir_taps;
  logic [1:0]  cfg_fir_phase;
  logic [31:0] cfg_nco_inc;
  logic [2:0]  cfg_trig_enable;
  logic [10:0] cfg_trk_post;
  logic [10:0] cfg_raw_post;
  logic [15:0] cfg_threshold;
  logic [7:0]  cfg_tune_lo;
  logic [7:0]  cfg_tune_hi;
  logic [8:0]  cfg_bist_mask;
  logic        cmd_restart;
  logic        cmd_trigger;
  logic        cmd_arm_trk;
  logic        cmd_arm_raw;
  logic        cmd_dump_trk;
  logic        cmd_dump_raw;
  logic        cmd_bist_start;

  // reset requests, both core_clk registers
  logic        adc_side_rst_req_n;
  logic        dp_side_rst_req_n;
  logic        fifo_rst_req_n;
  logic        core_rst_n;
  logic        dn_rst_n;
  logic        adc_rst_n;
  logic        dp_rst_n;
  logic        fifo_wr_rst_n;
  logic        fifo_rd_rst_n;
  logic        fifo_core_rst_n;
  logic        link_rst_n;

  // In test_mode the register bits are scan data, so only rst_n may reset.
  assign adc_side_rst_req_n = rst_n & (test_mode | ~cfg_adc_reset);
  assign dp_side_rst_req_n  = rst_n & (test_mode | ~cfg_dp_reset);
  assign fifo_rst_req_n     = rst_n & (test_mode | (~cfg_adc_reset & ~cfg_dp_reset));

  reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // release the downstream link after the core
  // The dn_clk side waits for the core domain and the link's core_clk side for
  // the dn_clk side, so no packet is taken while either side is held, even
  // with one of the two clocks stopped.
  reset_sync u_dn_rst (
    .clk       (dn_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (dn_rst_n)
  );

  reset_sync u_link_rst (
    .clk       (core_clk),
    .rst_in_n  (dn_rst_n),
    .test_mode (test_mode),
    .rst_out_n (link_rst_n)
  );

  reset_sync u_adc_rst (
    .clk       (adc_clk),
    .rst_in_n  (adc_side_rst_req_n),
    .test_mode (test_mode),
    .rst_out_n (adc_rst_n)
  );

  reset_sync u_dp_rst (
    .clk       (core_clk),
    .rst_in_n  (dp_side_rst_req_n),
    .test_mode (test_mode),
    .rst_out_n (dp_rst_n)
  );

  // release the capture FIFO in three steps
  // The core domain goes first, then the write side, then the read side. Each
  // step passes through the other side's clock, so a stopped clock on either
  // side holds both sides in reset.
  reset_sync u_fifo_core_rst (
    .clk       (core_clk),
    .rst_in_n  (fifo_rst_req_n),
    .test_mode (test_mode),
    .rst_out_n (fifo_core_rst_n)
  );

  reset_sync u_fifo_wr_rst (
    .clk       (adc_clk),
    .rst_in_n  (fifo_core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fifo_wr_rst_n)
  );

  reset_sync u_fifo_rd_rst (
    .clk       (core_clk),
    .rst_in_n  (fifo_wr_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fifo_rd_rst_n)
  );

  // ADC capture and crossing
  logic        cap_valid;
  logic [59:0] cap_word;
  logic        fifo_valid;
  logic        fifo_ready;
  logic [59:0] fifo_word;
  logic        fifo_overflow;

  adc_capture u_adc_capture (
    .adc_clk    (adc_clk),
    .rst_n      (adc_rst_n),
    .adca_d     (adca_d),
    .adca_or    (adca_or),
    .adcb_d     (adcb_d),
    .adcb_or    (adcb_or),
    .rev_marker (rev_marker),
    .pm_trig    (pm_trig),
    .word_valid (cap_valid),
    .word       (cap_word)
  );

  async_fifo #(
    .WIDTH      (60),
    .DEPTH_LOG2 (3)
  ) u_adc_fifo (
    .wr_clk      (adc_clk),
    .wr_rst_n    (fifo_wr_rst_n),
    .wr_valid    (cap_valid),
    .wr_data     (cap_word),
    .rd_clk      (core_clk),
    .rd_rst_n    (fifo_rd_rst_n),
    .rd_valid    (fifo_valid),
    .rd_ready    (fifo_ready),
    .rd_data     (fifo_word),
    .rd_overflow (fifo_overflow)
  );

  // turn tracking: restart, marker check, turn flags
  logic        trk_valid;
  logic [59:0] trk_word;
  logic        trk_first;
  logic        trk_boundary;
  logic        trk_abort;
  logic [2:0]  trk_turn_flags;
  logic        marker_error;
  logic        dp_running;
  logic        raw_valid;
  logic [59:0] raw_word;

  turn_tracker u_turn_tracker (
    .clk          (core_clk),
    .rst_n        (dp_rst_n),
    .run          (cfg_run),
    .restart      (cmd_restart),
    .turn_length  (cfg_turn_length),
    .in_valid     (fifo_valid),
    .in_ready     (fifo_ready),
    .in_word      (fifo_word),
    .out_valid    (trk_valid),
    .out_word     (trk_word),
    .out_first    (trk_first),
    .out_boundary (trk_boundary),
    .out_abort    (trk_abort),
    .turn_flags   (trk_turn_flags),
    .raw_valid    (raw_valid),
    .raw_word     (raw_word),
    .marker_error (marker_error),
    .running      (dp_running)
  );

  // mixer; iq[2k] is channel k's I, iq[2k+1] its Q
  logic               mix_valid;
  logic [7:0][15:0]   mix_iq;
  logic               mix_first;
  logic               mix_boundary;
  logic               mix_abort;
  logic [2:0]         mix_turn_flags;
  logic               mix_working;

  mixer u_mixer (
    .clk            (core_clk),
    .rst_n          (dp_rst_n),
    .nco_inc        (cfg_nco_inc),
    .in_valid       (trk_valid),
    .in_word        (trk_word),
    .in_first       (trk_first),
    .in_boundary    (trk_boundary),
    .in_abort       (trk_abort),
    .in_turn_flags  (trk_turn_flags),
    .out_valid      (mix_valid),
    .out_iq         (mix_iq),
    .out_first      (mix_first),
    .out_boundary   (mix_boundary),
    .out_abort      (mix_abort),
    .out_turn_flags (mix_turn_flags),
    .working        (mix_working)
  );

  // CIC decimator
  logic               cic_valid;
  logic [7:0][15:0]   cic_y;
  logic               cic_event;
  logic               cic_first;
  logic               cic_boundary;
  logic               cic_abort;
  logic [2:0]         cic_turn_flags;
  logic               cic_working;

  cic_decimator u_cic (
    .clk            (core_clk),
    .rst_n          (dp_rst_n),
    .in_valid       (mix_valid),
    .in_iq          (mix_iq),
    .in_first       (mix_first),
    .in_boundary    (mix_boundary),
    .in_abort       (mix_abort),
    .in_turn_flags  (mix_turn_flags),
    .out_valid      (cic_valid),
    .out_y          (cic_y),
    .ev_valid       (cic_event),
    .ev_first       (cic_first),
    .ev_boundary    (cic_boundary),
    .ev_abort       (cic_abort),
    .ev_turn_flags  (cic_turn_flags),
    .working        (cic_working)
  );

  // FIR decimator with COEF
  logic               fir_valid;
  logic [7:0][15:0]   fir_iq;
  logic [7:0]         fir_turn;
  logic [2:0]         fir_turn_flags;
  logic               fir_first;
  logic               fir_working;
  logic               coef_req;
  logic               coef_we;
  logic [7:0]         coef_addr;
  logic [31:0]        coef_wdata;
  logic               coef_ack;
  logic [31:0]        coef_rdata;

  // BIST port buses, one bit a macro: COEF, FFT0, FFT1, TRK0..3, RAW0, RAW1
  logic [8:0]         bist_en;
  logic [8:0]         bist_men;
  logic [8:0]         bist_wen;
  logic [8:0]         bist_ren;
  logic [8:0]         bist_gate;
  logic [8:0]         bist_addr;
  logic [63:0]        bist_din;
  logic [8:0][63:0]   bist_rdata;

  fir_decimator #(
    .FIR_MACS (FIR_MACS)
  ) u_fir (
    .clk            (core_clk),
    .rst_n          (dp_rst_n),
    .scan_en        (scan_en),
    .turn_length    (cfg_turn_length),
    .taps           (cfg_fir_taps),
    .phase          (cfg_fir_phase),
    .in_valid       (cic_valid),
    .in_y           (cic_y),
    .ev_valid       (cic_event),
    .ev_first       (cic_first),
    .ev_boundary    (cic_boundary),
    .ev_abort       (cic_abort),
    .ev_turn_flags  (cic_turn_flags),
    .out_valid      (fir_valid),
    .out_iq         (fir_iq),
    .out_turn       (fir_turn),
    .out_turn_flags (fir_turn_flags),
    .out_first      (fir_first),
    .coef_req       (coef_req),
    .coef_we        (coef_we),
    .coef_addr      (coef_addr),
    .coef_wdata     (coef_wdata),
    .coef_ack       (coef_ack),
    .coef_rdata     (coef_rdata),
    .bist_en        (bist_en[0]),
    .bist_men       (bist_men[0]),
    .bist_wen       (bist_wen[0]),
    .bist_ren       (bist_ren[0]),
    .bist_gate      (bist_gate[0]),
    .bist_addr      (bist_addr[7:0]),
    .bist_din       (bist_din[31:0]),
    .bist_rdata     (bist_rdata[0][31:0]),
    .working        (fir_working)
  );

  assign bist_rdata[0][63:32] = 32'd0;

  // position and turn record
  logic               rec_valid;
  logic [127:0]       rec_data;
  logic               position_working;
  logic               dp_draining;

  position u_position (
    .clk            (core_clk),
    .rst_n          (dp_rst_n),
    .in_valid       (fir_valid),
    .in_iq          (fir_iq),
    .in_turn        (fir_turn),
    .in_turn_flags  (fir_turn_flags),
    .in_first       (fir_first),
    .out_valid      (rec_valid),
    .out_record     (rec_data),
    .working        (position_working)
  );

  // flag work draining from the turn tracker to position
  assign dp_draining = trk_valid | mix_working | cic_working | fir_working | position_working;

  // tune estimator with FFT0 and FFT1
  logic               tune_valid;
  logic               tune_ready;
  logic               tune_busy;
  logic               bist_busy;
  logic [15:0]        tune_x;
  logic [15:0]        tune_y;

  tune_estimator u_tune (
    .clk          (core_clk),
    .rst_n        (dp_rst_n),
    .scan_en      (scan_en),
    .enable       (cfg_tune_on),
    .bin_lo       (cfg_tune_lo),
    .bin_hi       (cfg_tune_hi),
    .in_valid     (rec_valid),
    .in_x         (rec_data[79:64]),
    .in_y         (rec_data[95:80]),
    .in_first     (rec_data[117]),
    .bist_busy    (bist_busy),
    .busy         (tune_busy),
    .report_valid (tune_valid),
    .report_ready (tune_ready),
    .report_x     (tune_x),
    .report_y     (tune_y),
    .bist_en      (bist_en[2:1]),
    .bist_men     (bist_men[2:1]),
    .bist_wen     (bist_wen[2:1]),
    .bist_ren     (bist_ren[2:1]),
    .bist_gate    (bist_gate[2:1]),
    .bist_addr    (bist_addr[7:0]),
    .bist_din     (bist_din[31:0]),
    .bist_rdata0  (bist_rdata[1][31:0]),
    .bist_rdata1  (bist_rdata[2][31:0])
  );

  assign bist_rdata[1][63:32] = 32'd0;
  assign bist_rdata[2][63:32] = 32'd0;

  // capture buffers TRK0..3, RAW0, RAW1
  logic               dump_valid;
  logic               dump_ready;
  logic               dump_header;
  logic               dump_buffer;
  logic               dump_half;
  logic [10:0]        dump_index;
  logic [63:0]        dump_data;
  logic [1:0]         trk_state;
  logic [1:0]         raw_state;
  logic [10:0]        trk_count;
  logic [10:0]        raw_count;
  logic               dump_busy;
  logic               history_undumped;

  capture_buffers u_buffers (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .rec_valid        (rec_valid),
    .rec_data         (rec_data),
    .raw_valid        (raw_valid),
    .raw_word         (raw_word),
    .trig_enable      (cfg_trig_enable),
    .threshold        (cfg_threshold),
    .trk_post         (cfg_trk_post),
    .raw_post         (cfg_raw_post),
    .cmd_trigger      (cmd_trigger),
    .cmd_arm_trk      (cmd_arm_trk),
    .cmd_arm_raw      (cmd_arm_raw),
    .cmd_dump_trk     (cmd_dump_trk),
    .cmd_dump_raw     (cmd_dump_raw),
    .dump_valid       (dump_valid),
    .dump_ready       (dump_ready),
    .dump_header      (dump_header),
    .dump_buffer      (dump_buffer),
    .dump_half        (dump_half),
    .dump_index       (dump_index),
    .dump_data        (dump_data),
    .trk_state        (trk_state),
    .raw_state        (raw_state),
    .trk_count        (trk_count),
    .raw_count        (raw_count),
    .dump_busy        (dump_busy),
    .history_undumped (history_undumped),
    .bist_en          (bist_en[8:3]),
    .bist_men         (bist_men[8:3]),
    .bist_wen         (bist_wen[8:3]),
    .bist_ren         (bist_ren[8:3]),
    .bist_gate        (bist_gate[8:3]),
    .bist_addr        (bist_addr),
    .bist_din         (bist_din),
    .bist_rdata       (bist_rdata[8:3])
  );

  // memory BIST
  logic               bist_done;
  logic [15:0]        bist_fail_count;
  logic               log_valid;
  logic               log_ready;
  logic [3:0]         log_macro;
  logic [2:0]         log_element;
  logic               log_background;
  logic [8:0]         log_addr;
  logic [63:0]        log_mask;
  logic               done_valid;
  logic               done_ready;

  mbist u_mbist (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .start          (cmd_bist_start),
    .mask           (cfg_bist_mask),
    .busy           (bist_busy),
    .done           (bist_done),
    .fail_count     (bist_fail_count),
    .log_valid      (log_valid),
    .log_ready      (log_ready),
    .log_macro      (log_macro),
    .log_element    (log_element),
    .log_background (log_background),
    .log_addr       (log_addr),
    .log_mask       (log_mask),
    .done_valid     (done_valid),
    .done_ready     (done_ready),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_gate      (bist_gate),
    .bist_addr      (bist_addr),
    .bist_din       (bist_din),
    .bist_rdata     (bist_rdata)
  );

  // downstream link
  logic               dn_cmd_valid;
  logic               dn_cmd_ready;
  logic [55:0]        dn_cmd;
  logic               dn_error;

  dn_link u_dn_link (
    .dn_clk     (dn_clk),
    .dn_rst_n   (dn_rst_n),
    .dn_d       (dn_d),
    .core_clk   (core_clk),
    .core_rst_n (link_rst_n),
    .cmd_valid  (dn_cmd_valid),
    .cmd_ready  (dn_cmd_ready),
    .cmd        (dn_cmd),
    .error      (dn_error)
  );

  // registers and command decoder
  logic               rsp_valid;
  logic               rsp_ready;
  logic [15:0]        rsp_addr;
  logic [31:0]        rsp_data;
  logic               sample_overrange;

  // an over-range sample set taken by the running datapath
  assign sample_overrange = raw_valid & (raw_word[56] | raw_word[57]);

  regs #(
    .FIR_MACS (FIR_MACS)
  ) u_regs (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .cmd_valid        (dn_cmd_valid),
    .cmd_ready        (dn_cmd_ready),
    .cmd              (dn_cmd),
    .dn_error         (dn_error),
    .fifo_overflow    (fifo_overflow),
    .marker_error     (marker_error),
    .sample_overrange (sample_overrange),
    .dp_running       (dp_running),
    .bist_busy        (bist_busy),
    .tune_busy        (tune_busy),
    .dp_draining      (dp_draining),
    .bist_done        (bist_done),
    .bist_fail_count  (bist_fail_count),
    .trk_state        (trk_state),
    .raw_state        (raw_state),
    .trk_count        (trk_count),
    .raw_count        (raw_count),
    .dump_busy        (dump_busy),
    .history_undumped (history_undumped),
    .tune_valid       (tune_valid & tune_ready),
    .tune_x           (tune_x),
    .tune_y           (tune_y),
    .run              (cfg_run),
    .dp_reset         (cfg_dp_reset),
    .adc_reset        (cfg_adc_reset),
    .records_on       (cfg_records_on),
    .tune_on          (cfg_tune_on),
    .turn_length      (cfg_turn_length),
    .fir_taps         (cfg_fir_taps),
    .fir_phase        (cfg_fir_phase),
    .nco_inc          (cfg_nco_inc),
    .trig_enable      (cfg_trig_enable),
    .trk_post         (cfg_trk_post),
    .raw_post         (cfg_raw_post),
    .threshold        (cfg_threshold),
    .tune_lo          (cfg_tune_lo),
    .tune_hi          (cfg_tune_hi),
    .bist_mask        (cfg_bist_mask),
    .restart          (cmd_restart),
    .trigger          (cmd_trigger),
    .arm_trk          (cmd_arm_trk),
    .arm_raw          (cmd_arm_raw),
    .dump_trk         (cmd_dump_trk),
    .dump_raw         (cmd_dump_raw),
    .bist_start       (cmd_bist_start),
    .coef_req         (coef_req),
    .coef_we          (coef_we),
    .coef_addr        (coef_addr),
    .coef_wdata       (coef_wdata),
    .coef_ack         (coef_ack),
    .coef_rdata       (coef_rdata),
    .rsp_valid        (rsp_valid),
    .rsp_ready        (rsp_ready),
    .rsp_addr         (rsp_addr),
    .rsp_data         (rsp_data)
  );

  // upstream link
  logic [10:0]        up_word;

  up_link u_up_link (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .rec_valid      (rec_valid & cfg_records_on),
    .rec_data       (rec_data),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_addr       (rsp_addr),
    .rsp_data       (rsp_data),
    .tune_valid     (tune_valid),
    .tune_ready     (tune_ready),
    .tune_x         (tune_x),
    .tune_y         (tune_y),
    .log_valid      (log_valid),
    .log_ready      (log_ready),
    .log_macro      (log_macro),
    .log_element    (log_element),
    .log_background (log_background),
    .log_addr       (log_addr),
    .log_mask       (log_mask),
    .done_valid     (done_valid),
    .done_ready     (done_ready),
    .done_count     (bist_fail_count),
    .dump_valid     (dump_valid),
    .dump_ready     (dump_ready),
    .dump_header    (dump_header),
    .dump_buffer    (dump_buffer),
    .dump_half      (dump_half),
    .dump_index     (dump_index),
    .dump_data      (dump_data),
    .up_clk         (up_clk),
    .up_word        (up_word)
  );

  // scan outputs replace up_d[7:0] in test_mode
  scan_port u_scan_port (
    .test_mode (test_mode),
    .func_out  (up_word[7:0]),
    .port_out  (up_d[7:0])
  );

  assign up_d[10:8] = up_word[10:8];

endmodule
