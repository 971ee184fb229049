// I/O supply pad

`timescale 1ns/1ps

module sg13g2_IOPadIOVdd (
  inout wire iovdd,
  inout wire iovss,
  inout wire vdd,
  inout wire vss
);

endmodule
