// Bench shared state

`timescale 1ns/1ps

package bench_pkg;

  // downstream nibbles waiting for the link
  logic [3:0] dn_queue[$];

  // ADC stream position and history
  int         samples_formed;
  int         stream_length;
  logic [59:0] history [0:65535];
  realtime    rise_time [0:65535];

  // upstream packets, complete
  logic [135:0] up_bytes[$];
  int           up_length[$];
  realtime      up_time[$];
  bit           up_enable = 0;

  // errors seen anywhere in the bench
  int         fail_count = 0;

  function automatic void fail(string text);
    $display("BENCH FAIL %0t %s", $realtime, text);
    fail_count++;
    if (fail_count >= 40) begin
      $display("BENCH FAIL stopped after %0d errors", fail_count);
      $finish;
    end
  endfunction

  function automatic logic [7:0] crc8(logic [55:0] body);
    logic [7:0] crc;
    crc = 8'hFF;
    for (int index = 55; index >= 0; index--) begin
      if (crc[7] ^ body[index]) begin
        crc = {crc[6:0], 1'b0} ^ 8'h07;
      end else begin
        crc = {crc[6:0], 1'b0};
      end
    end
    return crc;
  endfunction

  function automatic int packet_words(logic [7:0] kind);
    case (kind)
      8'h01: return 17;
      8'h02: return 7;
      8'h03: return 5;
      8'h04: return 12;
      8'h05: return 3;
      8'h06: return 4;
      8'h07: return 12;
      default: return 0;
    endcase
  endfunction

endpackage
