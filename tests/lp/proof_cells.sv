// Pad, multiplexer and tie cells for the unit proofs

module sg13g2_mux2_1 (
  output wire X,
  input  wire A0,
  input  wire A1,
  input  wire S
);

  assign X = S ? A1 : A0;

endmodule

module sg13g2_tielo (
  output wire L_LO
);

  assign L_LO = 1'b0;

endmodule

module sg13g2_IOPadIn (
  inout  wire iovdd,
  inout  wire iovss,
  inout  wire vdd,
  inout  wire vss,
  input  wire pad,
  output wire p2c
);

  assign p2c = pad;

endmodule

module sg13g2_IOPadOut16mA (
  inout  wire iovdd,
  inout  wire iovss,
  inout  wire vdd,
  inout  wire vss,
  output wire pad,
  input  wire c2p
);

  assign pad = c2p;

endmodule

module sg13g2_IOPadVdd (
  inout wire iovdd,
  inout wire iovss,
  inout wire vdd,
  inout wire vss
);

endmodule

module sg13g2_IOPadVss (
  inout wire iovdd,
  inout wire iovss,
  inout wire vdd,
  inout wire vss
);

endmodule

module sg13g2_IOPadIOVdd (
  inout wire iovdd,
  inout wire iovss,
  inout wire vdd,
  inout wire vss
);

endmodule

module sg13g2_IOPadIOVss (
  inout wire iovdd,
  inout wire iovss,
  inout wire vdd,
  inout wire vss
);

endmodule
