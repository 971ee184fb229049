// 256 x 32 SRAM wrapper

module sram_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic        bist_gate,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din
);

  logic        gate_enable;
  logic        gclk;
  logic [31:0] macro_dout;

  // gate the macro clock
  assign gate_enable = men | bist_men | bist_gate;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Both macro clock pins take the same gated clock, so the macro's internal
  // clock select cannot glitch when A_BIST_EN changes.
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (gclk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (gclk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({32{1'b1}})
  );

  // Register the read data straight off the macro pins. Its clock-to-output
  // takes most of the period, so nothing may sit in front of this register.
  // It has no reset because it only ever carries macro read data.
  always_ff @(posedge clk) begin
    dout <= macro_dout;
  end

endmodule
