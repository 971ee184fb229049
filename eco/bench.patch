--- a/tb/vidin_bpm_tb.sv
+++ b/tb/vidin_bpm_tb.sv
@@ -23,6 +23,7 @@
   localparam logic [7:0] OP_CORE_CLOCK = 8'h10;
   localparam logic [7:0] OP_TEST_MODE = 8'h11;
   localparam logic [7:0] OP_NOTE = 8'h13;
+  localparam logic [7:0] OP_PAIRS = 8'h14;
 
   localparam realtime ADC_PERIOD = 21.2766;
   localparam realtime DN_PERIOD = 20.0;
@@ -111,6 +112,9 @@
   logic [15:0]  read_addr_queue[$];
   logic [31:0]  read_data_queue[$];
   logic [31:0]  read_mask_queue[$];
+  bit           read_pair_queue[$];
+  int           pairs_set;
+  int           pairs_clear;
   logic [159:0] dump_queue[$];
   bit           dump_active;
   logic [159:0] dump_expect;
@@ -279,6 +283,8 @@
     peak_on_time = -1.0;
     peak_off_time = -1.0;
     frame_records = 0;
+    pairs_set = 0;
+    pairs_clear = 0;
     for (int index = 0; index < 4096; index++) begin
       record_matched[index] = 0;
     end
@@ -336,8 +342,19 @@
         read_addr_queue.push_back(c[47:32]);
         read_data_queue.push_back(b);
         read_mask_queue.push_back(m);
+        read_pair_queue.push_back(a[0]);
         send_packet(8'h02, c[47:32], 32'h0, 0);
       end
+      // Both values must have come up since the last check, or the clears
+      // never passed the flagged sample sets.
+      OP_PAIRS: begin
+        $display("bench: %0d pair reads with both bits set, %0d with both clear", pairs_set, pairs_clear);
+        if (pairs_set == 0 || pairs_clear == 0) begin
+          fail("the pair reads did not see both values, so the clears never passed their sample sets");
+        end
+        pairs_set = 0;
+        pairs_clear = 0;
+      end
       OP_NIBBLES: begin
         for (int nibble = 0; nibble < int'(a); nibble++) begin
           dn_queue.push_back(c[63 - 4 * nibble -: 4]);
@@ -570,6 +587,7 @@
     logic [15:0] expected_address;
     logic [31:0] expected_data;
     logic [31:0] mask;
+    bit          pair;
     if (read_addr_queue.size() == 0) begin
       fail($sformatf("read response for %h with no read sent", address));
       return;
@@ -577,10 +595,22 @@
     expected_address = read_addr_queue.pop_front();
     expected_data = read_data_queue.pop_front();
     mask = read_mask_queue.pop_front();
+    pair = read_pair_queue.pop_front();
     if (address != expected_address || (data & mask) != (expected_data & mask)) begin
       fail($sformatf("read of %h: expected %h (mask %h), seen %h from %h", expected_address, expected_data,
                      mask, data, address));
     end
+
+    // a pair read of STATUS wants bit 14 equal to bit 2
+    if (pair) begin
+      if (data[14] != data[2]) begin
+        fail($sformatf("pair read of STATUS: bit 14 is %0d, bit 2 is %0d (%h)", data[14], data[2], data));
+      end else if (data[14]) begin
+        pairs_set++;
+      end else begin
+        pairs_clear++;
+      end
+    end
   endtask
 
   task automatic check_tune(input logic [39:0] packet);
--- a/design.json
+++ b/design.json
@@ -76,7 +76,8 @@
       "+test=resets",
       "+test=bist",
       "+test=history",
-      "+test=stall"
+      "+test=stall",
+      "+test=overrange"
     ],
     "timescale": "1ns/1ps"
   },
