// Downstream link driver

`timescale 1ns/1ps

module dn_source (
  input  logic       dn_clk,
  output logic [3:0] dn_d
);

  import bench_pkg::*;

  realtime     data_delay;
  bit          complement;
  logic [31:0] setup [0:15];

  // read the pin timing of the run
  initial begin
    string test;
    string cases;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases";
    end
    for (int index = 0; index < 16; index++) begin
      setup[index] = '0;
    end
    $readmemh($sformatf("%s/%s/setup.hex", cases, test), setup);
    data_delay = real'(setup[7]) / 1000.0;
    complement = setup[8] == 0;
    if (data_delay < 1.0 || data_delay > 9.0) begin
      fail($sformatf("dn_d launch delay %0.3f ns lies outside the window", data_delay));
    end
    dn_d = 4'h0;
  end

  // one nibble a rise, idle when nothing waits
  always @(posedge dn_clk) begin
    logic [3:0] nibble;
    nibble = 4'h0;
    if (dn_queue.size() > 0) begin
      nibble = dn_queue.pop_front();
    end
    if (complement && data_delay > 1.0) begin
      #1.0;
      dn_d = ~nibble;
      #(data_delay - 1.0);
    end else begin
      #(data_delay);
    end
    dn_d = nibble;
  end

endmodule
