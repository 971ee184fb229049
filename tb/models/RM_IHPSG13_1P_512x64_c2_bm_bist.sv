// SRAM model, 512 x 64 with BIST port

`timescale 1ns/1ps

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  localparam int WORDS = 512;
  localparam int WIDTH = 64;

  logic [WIDTH-1:0] memory [0:WORDS-1];
  logic [WIDTH-1:0] dout;
  string            path;
  int               seen_generation;
  logic [sram_fault_pkg::SLOTS-1:0] slots;
  logic             bist_en_last;
  logic             access_last;
  logic             primed;

  // port select, as in the macro
  wire             clk_sel  = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire             men_sel  = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire             wen_sel  = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire             ren_sel  = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [8:0]       addr_sel = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [WIDTH-1:0] din_sel  = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [WIDTH-1:0] bm_sel   = A_BIST_EN ? A_BIST_BM : A_BM;
  wire             access   = (A_MEN & (A_WEN | A_REN)) | (A_BIST_MEN & (A_BIST_WEN | A_BIST_REN));

  // fill at power-up, random or X
  initial begin
    string mode;
    path = $sformatf("%m");
    seen_generation = -1;
    slots = '0;
    bist_en_last = 1'bx;
    access_last = 1'b0;
    primed = 1'b0;
    if (!$value$plusargs("sram_init=%s", mode)) begin
      mode = "random";
    end
    for (int address = 0; address < WORDS; address++) begin
      if (mode == "x") begin
        memory[address] = 'x;
      end else begin
        memory[address] = {$urandom, $urandom};
      end
    end
    dout = 'x;
  end

  // read, write with bit mask, write-through
  always @(posedge clk_sel) begin
    logic [WIDTH-1:0] merged;
    if (seen_generation != sram_fault_pkg::generation) begin
      slots = sram_fault_pkg::matching_slots(path);
      seen_generation = sram_fault_pkg::generation;
    end
    if (men_sel === 1'b1 && wen_sel === 1'b1) begin
      merged = (memory[addr_sel] & ~bm_sel) | (din_sel & bm_sel);
      memory[addr_sel] <= merged;
      if (ren_sel === 1'b1) begin
        dout <= WIDTH'(sram_fault_pkg::apply(slots, 9'(addr_sel), 64'(merged)));
      end
    end else if (men_sel === 1'b1 && ren_sel === 1'b1) begin
      dout <= WIDTH'(sram_fault_pkg::apply(slots, 9'(addr_sel), 64'(memory[addr_sel])));
    end
  end

  // No access in the cycle before or after A_BIST_EN changes. The check
  // starts one edge after the bench arms it, because a gated clock can carry
  // the value from before reset into its first edge.
  always @(posedge clk_sel) begin
    if (primed && (A_BIST_EN === 1'b0 || A_BIST_EN === 1'b1) && (bist_en_last === 1'b0 || bist_en_last === 1'b1)
        && A_BIST_EN !== bist_en_last && (access === 1'b1 || access_last === 1'b1)) begin
      $error("%m: access within one cycle of an A_BIST_EN change");
    end
    primed <= sram_fault_pkg::check_bist_en;
    bist_en_last <= A_BIST_EN;
    access_last <= access;
  end

  assign A_DOUT = dout;

endmodule
