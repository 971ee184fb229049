// Downstream link: deframer and command FIFO

module dn_link (
  input  logic        dn_clk,
  input  logic        dn_rst_n,
  input  logic [3:0]  dn_d,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [55:0] cmd,
  output logic        error
);

  logic        packet_valid;
  logic [55:0] packet;
  logic        bad_toggle;
  logic        bad_toggle_core;
  logic        bad_toggle_seen;
  logic        bad_packet;
  logic        overflow;
  logic        error_held;

  dn_deframer u_deframer (
    .clk          (dn_clk),
    .rst_n        (dn_rst_n),
    .dn_d         (dn_d),
    .packet_valid (packet_valid),
    .packet       (packet),
    .bad_toggle   (bad_toggle)
  );

  async_fifo #(
    .WIDTH      (56),
    .DEPTH_LOG2 (3)
  ) u_cmd_fifo (
    .wr_clk      (dn_clk),
    .wr_rst_n    (dn_rst_n),
    .wr_valid    (packet_valid),
    .wr_data     (packet),
    .rd_clk      (core_clk),
    .rd_rst_n    (core_rst_n),
    .rd_valid    (cmd_valid),
    .rd_ready    (cmd_ready),
    .rd_data     (cmd),
    .rd_overflow (overflow)
  );

  // bring bad packets into core_clk
  sync_2ff #(
    .WIDTH (1)
  ) u_bad_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (bad_toggle),
    .q     (bad_toggle_core)
  );

  assign bad_packet = bad_toggle_core ^ bad_toggle_seen;

  // pulse error once per dropped packet
  // When a bad packet and an overflow land in the same cycle, the second pulse
  // waits one cycle in error_held.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bad_toggle_seen <= 1'b0;
      error           <= 1'b0;
      error_held      <= 1'b0;
    end else begin
      bad_toggle_seen <= bad_toggle_core;
      error           <= bad_packet || overflow || error_held;
      error_held      <= (bad_packet && overflow) || (error_held && (bad_packet || overflow));
    end
  end

endmodule
