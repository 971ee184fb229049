// Upstream link monitor

`timescale 1ns/1ps

module up_monitor (
  input  logic        up_clk,
  input  logic [10:0] up_d
);

  import bench_pkg::*;

  realtime      last_change;
  logic [135:0] bytes;
  int           count;
  int           expected;
  realtime      first_time;
  bit           in_packet;
  int           words_seen;
  int           changes;

  initial begin
    last_change = 0.0;
    bytes = '0;
    count = 0;
    expected = 0;
    first_time = 0.0;
    in_packet = 0;
    words_seen = 0;
    changes = 0;
  end

  // Count the changes too: Verilator settled this block only once while it
  // held a single assignment of $realtime, and the window check never fired.
  always @(up_d) begin
    last_change = $realtime;
    changes++;
  end

  // sample on the rise, check the window around it
  always @(posedge up_clk) begin
    realtime     edge_time;
    logic [10:0] word;
    edge_time = $realtime;
    word = up_d;
    if (!up_enable) begin
      in_packet = 0;
    end else begin
      words_seen++;
      if (edge_time - last_change < 6.8) begin
        fail($sformatf("up_d changed %0.3f ns before the up_clk rise", edge_time - last_change));
      end
      decode(word, edge_time);
      #1.0;
      // A change in the rise's own time step may be seen only now.
      if (last_change >= edge_time) begin
        fail($sformatf("up_d changed %0.3f ns after the up_clk rise", last_change - edge_time));
      end
    end
  end

  // frame the words into packets
  task automatic decode(input logic [10:0] word, input realtime edge_time);
    if (!in_packet) begin
      if (word == 11'h000) begin
        return;
      end
      if (word[10:8] != 3'b101 && !(word[10:8] == 3'b111)) begin
        fail($sformatf("upstream word %h outside a packet", word));
        return;
      end
      expected = packet_words(word[7:0]);
      if (expected == 0) begin
        fail($sformatf("upstream packet of unknown type %h", word[7:0]));
        return;
      end
      bytes = '0;
      bytes[135:128] = word[7:0];
      count = 1;
      first_time = edge_time;
      in_packet = 1;
      if (word[9]) begin
        fail($sformatf("upstream packet of type %h ends after one word", word[7:0]));
        in_packet = 0;
      end
      return;
    end
    if (word[10] != 1'b1 || word[8] != 1'b0) begin
      fail($sformatf("upstream word %h inside a packet of type %h, word %0d", word, bytes[135:128], count));
      in_packet = 0;
      return;
    end
    bytes[135 - 8 * count -: 8] = word[7:0];
    count++;
    if (word[9] != (count == expected)) begin
      fail($sformatf("upstream packet of type %h ends after %0d words, not %0d", bytes[135:128], count, expected));
      in_packet = 0;
      return;
    end
    if (count == expected) begin
      up_bytes.push_back(bytes);
      up_length.push_back(count);
      up_time.push_back(first_time);
      in_packet = 0;
    end
  endtask

endmodule
