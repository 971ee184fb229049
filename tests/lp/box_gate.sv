// Clock gate as a black box

(* blackbox *)
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);
endmodule
