# Vidin-BPM functional mode

# core period and crossing bound of the grade
source constraints/grade.tcl

# setup uncertainty of 3% of the core period, and 6% for up_clk, in 0.1 ps
set core_setup_uncertainty [expr {round($::CORE_PERIOD_NS * 300.0) / 10000.0}]
set up_setup_uncertainty [expr {round($::CORE_PERIOD_NS * 600.0) / 10000.0}]

# core_clk
create_clock -name core_clk -period $::CORE_PERIOD_NS [get_ports core_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# adc_clk
create_clock -name adc_clk -period 21.2766 [get_ports adc_clk]
set_clock_uncertainty -setup 0.6383 [get_clocks adc_clk]
set_clock_uncertainty -hold 0.05 [get_clocks adc_clk]

# dn_clk
create_clock -name dn_clk -period 20.0 [get_ports dn_clk]
set_clock_uncertainty -setup 0.6 [get_clocks dn_clk]
set_clock_uncertainty -hold 0.05 [get_clocks dn_clk]

# up_clk, core_clk divided by two on its falling edges
create_generated_clock -name up_clk -source [get_ports core_clk] -edges {2 4 6} [get_ports up_clk]
set_clock_uncertainty -setup $up_setup_uncertainty [get_clocks up_clk]
set_clock_uncertainty -hold 0.05 [get_clocks up_clk]

# Hold the chip in its functional mode: scan outputs off the up_d pins,
# synchronized resets in use and clock gates under their own enables.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off outside the shift mode.
set_case_analysis 0 [get_ports scan_en]

# ADC buses, launched on both edges
set adc_inputs [get_ports {adca_d[*] adca_or adcb_d[*] adcb_or}]
set_input_delay -clock adc_clk -max 4.8 $adc_inputs
set_input_delay -clock adc_clk -min 1.0 $adc_inputs
set_input_delay -clock adc_clk -clock_fall -max 4.8 -add_delay $adc_inputs
set_input_delay -clock adc_clk -clock_fall -min 1.0 -add_delay $adc_inputs

# A value launched on the rise is captured on the following fall, and one
# launched on the fall on the following rise. The setup checks from an edge to
# the next edge of the same kind therefore time the wrong value and are cut.
# Their hold checks stay, because the next launch must not overtake the
# capture. These paths stay inside adc_clk, so no crossing check sees them, and
# the testbench drives the pins at 1.0 ns and 4.8 ns to prove the channel pairing.
set_false_path -setup -rise_from [get_clocks adc_clk] -through $adc_inputs -rise_to [get_clocks adc_clk]
# Same reason as above, for values launched on the fall.
set_false_path -setup -fall_from [get_clocks adc_clk] -through $adc_inputs -fall_to [get_clocks adc_clk]

# The scan inputs on adca_d[7:0] also reach the head of their chain once the
# chains are stitched, and the timer checks a scan flip-flop's scan data pin
# even while scan_en is 0. The heads of chains 0 to 5 are in core_clk and that
# of chain 7 in dn_clk, so these paths cross clocks and are bounded like every
# other crossing. A netlist without scan flip-flops has no such paths.
if {[llength [get_pins -quiet */SCD]] > 0} {
  # Bound the scan-in paths into core_clk.
  set_max_delay $::CROSSING_BOUND_NS -ignore_clock_latency -from [get_ports {adca_d[0] adca_d[1] adca_d[2] adca_d[3] adca_d[4] adca_d[5]}] -to [get_clocks core_clk]
  # Same reason as above, for hold.
  set_false_path -hold -from [get_ports {adca_d[0] adca_d[1] adca_d[2] adca_d[3] adca_d[4] adca_d[5]}] -to [get_clocks core_clk]
  # Bound the scan-in path into dn_clk.
  set_max_delay $::CROSSING_BOUND_NS -ignore_clock_latency -from [get_ports {adca_d[7]}] -to [get_clocks dn_clk]
  # Same reason as above, for hold.
  set_false_path -hold -from [get_ports {adca_d[7]}] -to [get_clocks dn_clk]
  # With scan_en held at 0 every scan flip-flop takes D, so no path from one
  # flip-flop into the next one's scan data pin carries data in this mode. The
  # shift mode times these paths at its own 40 ns period. The layout's
  # exception report checks that every SCE pin is held at 0 here, and the
  # sign-off's equivalence and RTL checks prove the function with scan_en at 0.
  set_false_path -setup -from [all_registers -clock_pins] -to [get_pins */SCD]
}

# revolution marker and post-mortem trigger
set_input_delay -clock adc_clk -max 10.0 [get_ports {rev_marker pm_trig}]
set_input_delay -clock adc_clk -min 1.0 [get_ports {rev_marker pm_trig}]

# downstream link
set_input_delay -clock dn_clk -max 9.0 [get_ports {dn_d[*]}]
set_input_delay -clock dn_clk -min 1.0 [get_ports {dn_d[*]}]

# upstream link, against its forwarded clock
set_output_delay -clock up_clk -max 6.8 [get_ports {up_d[*]}]
set_output_delay -clock up_clk -min -1.0 [get_ports {up_d[*]}]

# board load of 5 pF
set_load 5.0 [get_ports {up_d[*] up_clk}]

# The word register loads only on the core_clk rises at which up_clk is high,
# so a new word reaches the pins 1.5 core periods before the up_clk rise that
# samples it. The phase comes from the divider's structure, and the testbench
# checks the 6.8 ns before and 1.0 ns after the rise at the pins.
set_multicycle_path 2 -setup -start -from [get_cells {u_core.u_up_link.up_word[*]*}] -to [get_ports {up_d[*]}]
# The next word follows two core periods later, one after the default hold edge.
set_multicycle_path 1 -hold -start -from [get_cells {u_core.u_up_link.up_word[*]*}] -to [get_ports {up_d[*]}]

# The chip reset is asserted asynchronously and released through the reset
# synchronizers, so it is bounded rather than timed to a clock.
set_max_delay $::CROSSING_BOUND_NS -ignore_clock_latency -from [get_ports rst_n]
# Same reason as above, for hold.
set_false_path -hold -from [get_ports rst_n]

source constraints/shared.sdc
