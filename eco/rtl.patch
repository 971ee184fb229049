--- a/rtl/bpm_core.sv
+++ b/rtl/bpm_core.sv
@@ -460,6 +460,10 @@
   logic               rsp_ready;
   logic [15:0]        rsp_addr;
   logic [31:0]        rsp_data;
+  logic               sample_overrange;
+
+  // an over-range sample set taken by the running datapath
+  assign sample_overrange = raw_valid & (raw_word[56] | raw_word[57]);
 
   regs #(
     .FIR_MACS (FIR_MACS)
@@ -472,6 +476,7 @@
     .dn_error         (dn_error),
     .fifo_overflow    (fifo_overflow),
     .marker_error     (marker_error),
+    .sample_overrange (sample_overrange),
     .dp_running       (dp_running),
     .bist_busy        (bist_busy),
     .bist_done        (bist_done),
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -11,6 +11,7 @@
   input  logic        dn_error,
   input  logic        fifo_overflow,
   input  logic        marker_error,
+  input  logic        sample_overrange,
   input  logic        dp_running,
   input  logic        bist_busy,
   input  logic        bist_done,
@@ -82,7 +83,7 @@
   localparam logic [15:0] ADDR_BIST_FAILS   = 16'h0011;
   localparam logic [7:0]  COEF_PAGE         = 8'h10;
 
-  localparam logic [31:0] CHIP_ID           = 32'h5642_0001;
+  localparam logic [31:0] CHIP_ID           = 32'h5642_0002;
   localparam logic [1:0]  STATE_FROZEN      = 2'd3;
   localparam int          LIMIT_SCALE       = 5 * FIR_MACS;
 
@@ -122,15 +123,16 @@
   logic        refuse;
   logic        command_go;
   logic        restart_go;
-  logic [3:0]  status_clear;
+  logic [4:0]  status_clear;
   logic [31:0] read_value;
-  logic [13:0] status;
+  logic [14:0] status;
 
   logic        fifo_overflow_seen;
   logic        cmd_error_seen;
   logic        marker_error_seen;
   logic        bist_fail_seen;
   logic        bist_done_seen;
+  logic        adc_overrange_seen;
   logic        dumping_raw;
   logic [31:0] tune_result;
   logic [15:0] dn_errors;
@@ -202,10 +204,10 @@
   assign refuse       = exec && ((!is_read && !(is_write && write_ok)) || (is_read && is_coef && dp_reset));
   assign command_go   = accept_write && (address == ADDR_COMMAND);
   assign restart_go   = accept_write && (address == ADDR_CONTROL) && data[0] && (!run || (adc_reset && !data[2]));
-  assign status_clear = (accept_write && address == ADDR_STATUS) ? data[3:0] : 4'd0;
+  assign status_clear = (accept_write && address == ADDR_STATUS) ? {data[14], data[3:0]} : 5'd0;
 
   // read data
-  assign status = {raw_state, trk_state, dump_busy, raw_state == STATE_FROZEN, trk_state == STATE_FROZEN,
+  assign status = {adc_overrange_seen, raw_state, trk_state, dump_busy, raw_state == STATE_FROZEN, trk_state == STATE_FROZEN,
                    bist_done_seen, bist_busy, dp_running,
                    bist_fail_seen, marker_error_seen, cmd_error_seen, fifo_overflow_seen};
 
@@ -213,7 +215,7 @@
     case (address)
       ADDR_ID:           read_value = CHIP_ID;
       ADDR_CONTROL:      read_value = {27'd0, tune_on, records_on, adc_reset, dp_reset, run};
-      ADDR_STATUS:       read_value = {18'd0, status};
+      ADDR_STATUS:       read_value = {17'd0, status};
       ADDR_TURN_LENGTH:  read_value = {25'd0, turn_length};
       ADDR_FIR_TAPS:     read_value = {24'd0, fir_taps};
       ADDR_FIR_PHASE:    read_value = {30'd0, fir_phase};
@@ -399,12 +401,14 @@
       marker_error_seen  <= 1'b0;
       bist_fail_seen     <= 1'b0;
       bist_done_seen     <= 1'b0;
+      adc_overrange_seen <= 1'b0;
     end else begin
       fifo_overflow_seen <= fifo_overflow || (fifo_overflow_seen && !status_clear[0]);
       cmd_error_seen     <= refuse || (cmd_error_seen && !status_clear[1]);
       marker_error_seen  <= marker_error || (marker_error_seen && !status_clear[2]);
       bist_fail_seen     <= (bist_done && bist_fail_count != 16'd0) || (bist_fail_seen && !status_clear[3]);
       bist_done_seen     <= bist_done || (bist_done_seen && !(command_go && data[5]));
+      adc_overrange_seen <= sample_overrange || (adc_overrange_seen && !status_clear[4]);
     end
   end
 
