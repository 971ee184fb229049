# Final checks, extraction and timing of the routed design

source [file join [file dirname [info script]] settings.tcl]

# scan shift constraints, beside the func ones
set shift_sdc_file [file join [file dirname $sdc_file] shift.sdc]
set rcx_rules [file join $platform_dir IHP_rcx_patterns.rules]
# capacitance of each scene over the rules, as sign-off takes the kit's one
# set of rules to its max and min corners
set rc_scales {slow 1.12 fast 0.88 shift_slow 1.12 shift_fast 0.88}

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

# Read the routed design
read_db [stage_db 6_route]
set block [ord::get_db_block]

# Check cells, supplies, wires and antennas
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
puts "router violations: [marker_count $drc_file], antenna violations: $antenna_count"

# Write the final database and DEF
save_stage 7_finish
write_def [file join $results_dir final.def]

# Extract before any Liberty is read. With the pads' Liberty loaded,
# extraction prices each pad's own pin metal as wire (1.5 pF on every port's
# net), which the pads' pin capacitance already holds.
set spef_file [file join $results_dir 7_finish.spef]
extract_parasitics -ext_model_file $rcx_rules -allow_connection_faults
write_spef $spef_file.all

# Leave the nets of the pads' outer pins out of the SPEF file. Their only
# metal is the port's 70 um terminal (0.39 pF), which sign-off's extraction
# does not price either.
set channel [open $spef_file.all r]
set text [read $channel]
close $channel
set channel [open $spef_file w]
set starts [lmap pair [regexp -all -inline -indices -line {^\*D_NET } $text] {lindex $pair 0}]
puts -nonewline $channel [string range $text 0 [expr {[lindex $starts 0] - 1}]]
set dropped 0
foreach start $starts end [concat [lrange $starts 1 end] [string length $text]] {
  set net [string range $text $start [expr {$end - 1}]]
  if {[regexp {:pad [IOB] \*D sg13g2_IOPad} $net]} {
    incr dropped
  } else {
    puts -nonewline $channel $net
  }
}
close $channel
file delete $spef_file.all
puts "extracted parasitics of [expr {[llength $starts] - $dropped}] nets, $dropped nets of the pads' outer pins left out"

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

# Read the parasitics of each scene with its scaled capacitance
foreach {scene scale} $rc_scales {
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

# Report timing, skew and limits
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
