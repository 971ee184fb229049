// Two-input multiplexer

`timescale 1ns/1ps

module sg13g2_mux2_1 (
  output wire X,
  input  wire A0,
  input  wire A1,
  input  wire S
);

  // keep a known output when both inputs agree and the select is unknown
  assign X = (S === 1'b1) ? A1 : (S === 1'b0) ? A0 : (A0 === A1) ? A0 : 1'bx;

endmodule
