// Output pad, 16 mA

`timescale 1ns/1ps

module sg13g2_IOPadOut16mA (
  inout  wire iovdd,
  inout  wire iovss,
  inout  wire vdd,
  inout  wire vss,
  output wire pad,
  input  wire c2p
);

  // The kit declares pad as inout. It is an output here so that the chip's
  // output ports see a plain driver in Verilator.

  assign pad = c2p;

endmodule
