// Input pad

`timescale 1ns/1ps

module sg13g2_IOPadIn (
  inout  wire iovdd,
  inout  wire iovss,
  inout  wire vdd,
  inout  wire vss,
  input  wire pad,
  output wire p2c
);

  // The kit declares pad as inout. It is an input here because Verilator
  // refuses an inout that the chip's input ports drive.

  assign p2c = pad;

endmodule
