tb/bench_pkg.sv
tb/sram_fault_pkg.sv
tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv
tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv
tb/cells/sg13g2_slgcp_1.sv
tb/cells/sg13g2_mux2_1.sv
tb/cells/sg13g2_tielo.sv
tb/cells/sg13g2_IOPadIn.sv
tb/cells/sg13g2_IOPadOut16mA.sv
tb/cells/sg13g2_IOPadVdd.sv
tb/cells/sg13g2_IOPadVss.sv
tb/cells/sg13g2_IOPadIOVdd.sv
tb/cells/sg13g2_IOPadIOVss.sv
tb/adc_source.sv
tb/dn_source.sv
tb/up_monitor.sv
tb/vidin_bpm_tb.sv
