# Final checks, extraction and timing of the routed design

source [file join [file dirname [info script]] settings.tcl]

# Liberty of both corners, as the clock tree stage reads them
set io_lib_dir [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_io lib]
set corner_libs(slow) [list \
  [file join $platform_dir lib sg13g2_stdcell_slow_1p08V_125C.lib] \
  [file join $io_lib_dir sg13g2_io_slow_1p08V_3p0V_125C.lib] \
  [file join $sram_dir lib RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib] \
  [file join $sram_dir lib RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib]]
set corner_libs(fast) [list \
  [file join $platform_dir lib sg13g2_stdcell_fast_1p32V_m40C.lib] \
  [file join $io_lib_dir sg13g2_io_fast_1p32V_3p6V_m40C.lib] \
  [file join $sram_dir lib RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib] \
  [file join $sram_dir lib RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]]
# scan shift constraints, beside the func ones
set shift_sdc_file [file join [file dirname $sdc_file] shift.sdc]

set rcx_rules [file join $platform_dir IHP_rcx_patterns.rules]

# Extract the routed design before any Liberty is read. With the pads'
# Liberty loaded, extraction prices each pad's own pin metal as wire (1.5 pF
# on every port's net), which the pads' pin capacitance already holds and
# sign-off's extraction leaves out.
read_db [stage_db 6_route]
set block [ord::get_db_block]
set spef_file [file join $results_dir 7_finish.spef]
extract_parasitics -ext_model_file $rcx_rules -allow_connection_faults
write_spef $spef_file

# Read both corners and the constraints of the func and shift modes
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
set_mode func
read_sdc $sdc_file
read_sdc -mode shift $shift_sdc_file
foreach corner {slow fast} {
  define_scene shift_$corner -mode shift -liberty $corner_libs($corner)
}
source [file join $platform_dir setRC.tcl]

# Count the markers in a report of the router's checker
proc marker_count {file} {
  set channel [open $file r]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

# Print and file the worst and total negative slack of each scene, in ns
proc report_slacks {file} {
  set channel [open $file w]
  foreach name {slow fast shift_slow shift_fast} {
    set scene [sta::find_scene $name]
    foreach {check kind} {setup max hold min} {
      set worst [expr {[sta::worst_slack_scene $scene $kind] * 1e9}]
      set tns [expr {[sta::total_negative_slack_scene_cmd $scene $kind] * 1e9}]
      set line [format "%-10s %-6s worst %8.3f  tns %10.3f" $name $check $worst $tns]
      puts $line
      puts $channel $line
    }
  }
  close $channel
}

# Check cells, supplies, wires and antennas of the routed design
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set drc_file [file join $results_dir 7_finish_drc.rpt]
detailed_route -check_only -output_drc $drc_file
set antenna_count [check_antennas -report_file [file join $results_dir 7_finish_antenna.rpt]]
set summary [open [file join $results_dir 7_finish_checks.rpt] w]
puts $summary "router violations: [marker_count $drc_file]"
puts $summary "antenna violations: $antenna_count"
close $summary

# Write the final database and DEF
save_stage 7_finish
write_def [file join $results_dir final.def]

# Time the design on the extracted parasitics, with the capacitance of the
# slow corner's scenes 12% over the rules and that of the fast ones 12% under,
# as sign-off takes the kit's one set of rules to its max and min corners
foreach {scene scale} {slow 1.12 fast 0.88 shift_slow 1.12 shift_fast 0.88} {
  set channel [open $spef_file r]
  set text [read $channel]
  close $channel
  regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text
  set channel [open $spef_file.scaled w]
  puts -nonewline $channel $text
  close $channel
  read_spef -corner $scene $spef_file.scaled
}
file delete $spef_file.scaled
report_slacks [file join $results_dir 7_finish_slack.rpt]
report_clock_skew -digits 3 > [file join $results_dir 7_finish_skew.rpt]
report_clock_skew -hold -digits 3 >> [file join $results_dir 7_finish_skew.rpt]
foreach name {slow fast shift_slow shift_fast} {
  report_checks -path_delay max -scene $name -group_path_count 5 -format end > [file join $results_dir 7_finish_${name}_setup.rpt]
  report_checks -path_delay min -scene $name -group_path_count 5 -format end > [file join $results_dir 7_finish_${name}_hold.rpt]
}
report_checks -path_delay min_max -format full_clock_expanded -fields {slew capacitance fanout} \
  -digits 3 > [file join $results_dir 7_finish_paths.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $results_dir 7_finish_limits.rpt]
report_design_area
