// Scan output multiplexer on up_d[7:0]

module scan_port (
  input  logic       test_mode,
  input  logic [7:0] func_out,
  output logic [7:0] port_out
);

  // Each A1 input waits on its own tie cell. The scan stitching step moves the
  // chain's last scan output onto it, so the cells must survive synthesis.
  logic [7:0] chain_out;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    (* keep *) sg13g2_tielo u_tie (
      .L_LO (chain_out[bit_index])
    );

    (* keep *) sg13g2_mux2_1 u_mux (
      .A0 (func_out[bit_index]),
      .A1 (chain_out[bit_index]),
      .S  (test_mode),
      .X  (port_out[bit_index])
    );
  end

endmodule
