# Global and detailed routing, antenna repair and fillers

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
set rcx_rules [file join $platform_dir IHP_rcx_patterns.rules]

# Global routing capacity taken off each layer. Metal2 keeps the most room,
# since crowding it slows detailed routing. The usual 0.65 on Metal2 and 0.5
# on Metal3 left the mouths of the SRAM pin channels over capacity.
set layer_adjustments {Metal1 0.3 Metal2 0.45 Metal3 0.25 Metal4 0.1 Metal5 0.1}
# Hold margin, as in the clock tree stage
set HOLD_MARGIN 0.1
# Plain fillers only: the kit's decap cells break rule M1.b
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set antenna_diode sg13g2_antennanp

# Read both corners, then the clock tree stage's design and constraints
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db [stage_db 5_cts]
set ::clock_tree_built 1
read_sdc $sdc_file
source [file join $platform_dir setRC.tcl]
set block [ord::get_db_block]

# Leave the scan data pins out of setup repair, as in the clock tree stage
set_false_path -setup -to [get_pins -hierarchical */SCD]

set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Print and file the worst and total negative slack of each corner, in ns
proc report_slacks {file} {
  set channel [open $file w]
  set worst 0.0
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {check kind} {setup max hold min} {
      set wns [expr {min(0.0, [sta::worst_slack_scene $scene $kind]) * 1e9}]
      set tns [expr {[sta::total_negative_slack_scene_cmd $scene $kind] * 1e9}]
      set worst [expr {min($worst, $wns)}]
      set line [format "%-5s %-6s wns %8.3f  tns %10.3f" $corner $check $wns $tns]
      puts $line
      puts $channel $line
    }
  }
  close $channel
  return $worst
}

# Route globally on Metal1 to Metal5
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file [file join $results_dir 6_route_congestion.rpt] -verbose

# Repair timing on the global routes only where a corner misses
estimate_parasitics -global_routing
set worst [report_slacks [file join $results_dir 6_route_global.rpt]]
if {$worst < 0.0} {
  global_route -start_incremental
  repair_design
  repair_timing -setup
  repair_timing -hold -hold_margin $HOLD_MARGIN
  detailed_placement
  global_connect
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_slacks [file join $results_dir 6_route_global_repaired.rpt]
}

# Repair antennas on the global routes
repair_antennas $antenna_diode
global_connect
check_placement

# Route in detail
detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER -spread_off_track \
  -output_drc [file join $results_dir 6_route_drc.rpt] -verbose 1
set antenna_count [check_antennas -report_file [file join $results_dir 6_route_antenna.rpt]]
puts "antenna violations after detailed routing: $antenna_count"

# Fill the rows and connect the fillers' supply pins. The rows run up to
# the macros, so drop the fillers within half a rail of one: their rails
# would touch the macro's Metal1 obstruction.
filler_placement $filler_cells
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set reach [expr {round(0.5 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set dropped 0
foreach inst [$block getInsts] {
  if {![string match FILLER_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macro_boxes {
    if {[$box xMin] <= [$macro xMax] + $reach && [$box xMax] >= [$macro xMin] - $reach && \
        [$box yMin] <= [$macro yMax] + $reach && [$box yMax] >= [$macro yMin] - $reach} {
      odb::dbInst_destroy $inst
      incr dropped
      break
    }
  }
}
puts "fillers dropped beside macros: $dropped"
global_connect
check_placement

# Check the routed design with the fillers in place
set drc_count [detailed_route -check_only -output_drc [file join $results_dir 6_route_drc_final.rpt]]
puts "router violations with fillers: $drc_count"

save_stage 6_route

# Report timing on extracted parasitics, read back from SPEF. Extraction
# handed straight to the timer prices the bond pads' plates on the ports'
# nets (1.6 pF on each), which sign-off's extraction leaves out. Faults
# only warn here, because the router's check above counts them.
set spef_file [file join $results_dir 6_route.spef]
extract_parasitics -ext_model_file $rcx_rules -allow_connection_faults
write_spef $spef_file
read_spef $spef_file
report_slacks [file join $results_dir 6_route_slack.rpt]
report_clock_skew -digits 3 > [file join $results_dir 6_route_skew.rpt]
report_checks -path_delay max -group_path_count 5 -format end > [file join $results_dir 6_route_setup_ends.rpt]
report_checks -path_delay min -group_path_count 5 -format end > [file join $results_dir 6_route_hold_ends.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $results_dir 6_route_limits.rpt]
