# Vidin-BPM derates and clock crossings

# crossing bound of the grade; the shift mode reads this file without func.sdc
source constraints/grade.tcl

# board drivers on every input, clocks too
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The three source clocks come from separate pads and have no fixed phase.
# Every crossing is a synchronizer, a Gray-coded FIFO pointer or FIFO data
# that the pointers qualify, so its delay is bounded to one core period and
# its hold check is cut.
set_max_delay $::CROSSING_BOUND_NS -ignore_clock_latency -from [all_registers -clock adc_clk] -to [get_clocks core_clk]
# Same reason as above, for hold.
set_false_path -hold -from [all_registers -clock adc_clk] -to [get_clocks core_clk]
# Bound the FIFO read pointer and the ADC-domain reset requests into adc_clk.
set_max_delay $::CROSSING_BOUND_NS -ignore_clock_latency -from [all_registers -clock core_clk] -to [get_clocks adc_clk]
# Same reason as above, for hold.
set_false_path -hold -from [all_registers -clock core_clk] -to [get_clocks adc_clk]
# Bound the command FIFO write pointer and bad-packet toggle into core_clk.
set_max_delay $::CROSSING_BOUND_NS -ignore_clock_latency -from [all_registers -clock dn_clk] -to [get_clocks core_clk]
# Same reason as above, for hold.
set_false_path -hold -from [all_registers -clock dn_clk] -to [get_clocks core_clk]
# Bound the command FIFO read pointer into dn_clk.
set_max_delay $::CROSSING_BOUND_NS -ignore_clock_latency -from [all_registers -clock core_clk] -to [get_clocks dn_clk]
# Same reason as above, for hold.
set_false_path -hold -from [all_registers -clock core_clk] -to [get_clocks dn_clk]

# propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
