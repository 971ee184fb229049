# Vidin-BPM scan shift mode

# each domain shifts on its own clock pad at 25 MHz
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name adc_clk -period 40.0 [get_ports adc_clk]
create_clock -name dn_clk -period 40.0 [get_ports dn_clk]
set_clock_uncertainty -setup 1.2 [get_clocks {core_clk adc_clk dn_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk adc_clk dn_clk}]

# Select the scan outputs on up_d[7:0] and hand the resets to rst_n.
set_case_analysis 1 [get_ports test_mode]
# Every scan flip-flop takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]

# scan inputs of chains 0 to 5, in core_clk
set_input_delay -clock core_clk -max 10.0 [get_ports {adca_d[0] adca_d[1] adca_d[2] adca_d[3] adca_d[4] adca_d[5]}]
set_input_delay -clock core_clk -min 1.0 [get_ports {adca_d[0] adca_d[1] adca_d[2] adca_d[3] adca_d[4] adca_d[5]}]

# scan input of chain 6, in adc_clk
set_input_delay -clock adc_clk -max 10.0 [get_ports {adca_d[6]}]
set_input_delay -clock adc_clk -min 1.0 [get_ports {adca_d[6]}]

# scan input of chain 7, in dn_clk
set_input_delay -clock dn_clk -max 10.0 [get_ports {adca_d[7]}]
set_input_delay -clock dn_clk -min 1.0 [get_ports {adca_d[7]}]

# other ADC pins, marker and trigger
set adc_inputs [get_ports {adca_d[8] adca_d[9] adca_d[10] adca_d[11] adca_d[12] adca_d[13] adca_or adcb_d[*] adcb_or rev_marker pm_trig}]
set_input_delay -clock adc_clk -max 10.0 $adc_inputs
set_input_delay -clock adc_clk -min 1.0 $adc_inputs

# downstream link
set_input_delay -clock dn_clk -max 10.0 [get_ports {dn_d[*]}]
set_input_delay -clock dn_clk -min 1.0 [get_ports {dn_d[*]}]

# rst_n clears flip-flops of all three domains directly in test_mode
set_input_delay -clock core_clk -max 10.0 [get_ports rst_n]
set_input_delay -clock core_clk -min 1.0 [get_ports rst_n]
set_input_delay -clock adc_clk -max 10.0 -add_delay [get_ports rst_n]
set_input_delay -clock adc_clk -min 1.0 -add_delay [get_ports rst_n]
set_input_delay -clock dn_clk -max 10.0 -add_delay [get_ports rst_n]
set_input_delay -clock dn_clk -min 1.0 -add_delay [get_ports rst_n]

# scan outputs of chains 0 to 5, the upper word bits and up_clk, in core_clk
set core_outputs [get_ports {up_d[0] up_d[1] up_d[2] up_d[3] up_d[4] up_d[5] up_d[8] up_d[9] up_d[10] up_clk}]
set_output_delay -clock core_clk -max 10.0 $core_outputs
set_output_delay -clock core_clk -min -1.0 $core_outputs

# scan output of chain 6, in adc_clk
set_output_delay -clock adc_clk -max 10.0 [get_ports {up_d[6]}]
set_output_delay -clock adc_clk -min -1.0 [get_ports {up_d[6]}]

# scan output of chain 7, in dn_clk
set_output_delay -clock dn_clk -max 10.0 [get_ports {up_d[7]}]
set_output_delay -clock dn_clk -min -1.0 [get_ports {up_d[7]}]

# tester load of 5 pF on every output
set_load 5.0 [all_outputs]

source constraints/shared.sdc
