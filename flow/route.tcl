# Global and detailed routing, antenna repair and fillers

source [file join [file dirname [info script]] settings.tcl]

# scan shift constraints, beside the func ones
set shift_sdc_file [file join [file dirname $sdc_file] shift.sdc]

# Global routing capacity taken off each layer: none. The usual 0.65 on
# Metal2, 0.5 on Metal3 and 0.15 above left the mouths of the SRAM pin
# channels and the gaps between the pairs hundreds of tracks over, where the
# logic placed in the channels meets the west side. The reserve only speeds
# up detailed routing, which takes under 20 s here.
set layer_adjustments {Metal1 0 Metal2 0 Metal3 0 Metal4 0 Metal5 0}
# Hold margin of the repair on extracted wires
set ROUTED_HOLD_MARGIN 0.05
set rcx_rules [file join $platform_dir IHP_rcx_patterns.rules]
# Plain fillers only: the kit's decap cells break rule M1.b
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set antenna_diode sg13g2_antennanp

# Source the platform's wire values, then scale their capacitance by 1.12
# for the slow corner's scenes and by 0.88 for the fast ones, as sign-off
# takes the kit's one set of extraction rules to its max and min corners
set rc_scales {slow 1.12 fast 0.88 shift_slow 1.12 shift_fast 0.88}
proc source_rc {} {
  set script [file join $::platform_dir setRC.tcl]
  source $script
  set channel [open $script r]
  set lines [split [read $channel] "\n"]
  close $channel
  foreach {scene scale} $::rc_scales {
    foreach line $lines {
      if {[regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)-capacitance\s+(\S+)(.*)$} $line -> command before value after]} {
        eval "$command $before -capacitance [expr {$value * $scale}] $after -corner $scene"
      }
    }
  }
}

# Read both corners and the clock tree stage's design
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db [stage_db 5_cts]
set block [ord::get_db_block]

# Time the func and shift modes at both corners, and leave the shift mode's
# output setup out of repair, as the clock tree stage does (but for the
# compact die)
set ::clock_tree_built 1
set_mode func
read_sdc $sdc_file
read_sdc -mode shift $shift_sdc_file
if {!$COMPACT} {
  set_mode shift
  set_false_path -setup -to [all_outputs]
}
set_mode func
foreach corner {slow fast} {
  define_scene shift_$corner -mode shift -liberty $corner_libs($corner)
}
source_rc

# Keep pads, clock gates and the special flip-flop out of repairs
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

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

# Extract the routed wires into a SPEF file and read it back. The nets of
# the pads' outer pins are left out: with the pads' Liberty loaded,
# extraction prices each pad's own pin metal as 1.5 pF of wire, which the
# pin's capacitance already holds, and the ports' 70 um terminals as 0.39 pF.
# Sign-off's extraction prices neither.
proc read_extraction {file} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $file.all
  set channel [open $file.all r]
  set text [read $channel]
  close $channel
  set channel [open $file w]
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
  file delete $file.all
  foreach {scene scale} $::rc_scales {
    set channel [open $file r]
    set text [read $channel]
    close $channel
    regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text
    set channel [open $file.scaled w]
    puts -nonewline $channel $text
    close $channel
    read_spef -corner $scene $file.scaled
  }
  file delete $file.scaled
  puts "extracted parasitics of [expr {[llength $starts] - $dropped}] nets, $dropped nets of the pads' outer pins left out"
}

# Worst setup and hold slack of all scenes, in ns
proc worst_slack {kind} {
  set worst 1e3
  foreach name {slow fast shift_slow shift_fast} {
    set worst [expr {min($worst, [sta::worst_slack_scene [sta::find_scene $name] $kind] * 1e9)}]
  }
  return $worst
}

proc worst_setup {} {
  return [worst_slack max]
}

proc worst_hold {} {
  return [worst_slack min]
}

# Keep Metal1 wires 0.28 um from the SRAMs' edges. The SRAMs draw wide
# Metal1 along their edges, which needs 0.22 um of space (rule M1.e) where
# their obstruction asks the router for 0.18 um only.
set edge_gap_um 0.1
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    create_obstruction -layer Metal1 -region [list \
      [expr {[$box xMin] / double($dbu) - $edge_gap_um}] [expr {[$box yMin] / double($dbu) - $edge_gap_um}] \
      [expr {[$box xMax] / double($dbu) + $edge_gap_um}] [expr {[$box yMax] / double($dbu) + $edge_gap_um}]]
  }
}

# Route globally on Metal1 to Metal5
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file delete [file join $results_dir 6_route_congestion.rpt]
global_route -congestion_report_file [file join $results_dir 6_route_congestion.rpt] -verbose

# Repair setup on the global routes only where a scene falls short of the
# margin. Hold is repaired after detailed routing, on extracted wires.
estimate_parasitics -global_routing
report_slacks [file join $results_dir 6_route_global.rpt]
if {[worst_setup] < $SETUP_MARGIN} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $SETUP_MARGIN
  detailed_placement
  global_connect
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_slacks [file join $results_dir 6_route_global_repaired.rpt]
}

# Downsize cells on paths with setup slack beyond the margin
if {$RECOVER_POWER} {
  global_route -start_incremental
  repair_timing -recover_power 100 -setup_margin $SETUP_MARGIN
  detailed_placement
  global_connect
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_slacks [file join $results_dir 6_route_global_recovered.rpt]
}

# Count the markers in a report of the router's checker
proc marker_count {file} {
  set channel [open $file r]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

# Repair antennas on the global routes
repair_antennas $antenna_diode
global_connect
check_placement

# Route in detail
set route_args [list -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER -verbose 1]
detailed_route {*}$route_args -output_drc [file join $results_dir 6_route_drc.rpt]

# Repair the antennas that the router left, with diodes, and route again.
# The router mends antennas itself only on a route that closes.
set antenna_count [check_antennas]
puts "antenna violations after detailed routing: $antenna_count"
for {set round 1} {$round <= 3 && $antenna_count > 0} {incr round} {
  repair_antennas $antenna_diode
  global_connect
  detailed_route {*}$route_args -output_drc [file join $results_dir 6_route_drc.rpt]
  set antenna_count [check_antennas]
  puts "antenna violations after repair $round: $antenna_count"
}
check_antennas -report_file [file join $results_dir 6_route_antenna.rpt]

# Repair setup and hold on the extracted wires. The global routes'
# estimates put the clock of the mbist registers 0.3 ns late, which hid hold
# misses at the SRAMs' BIST data pins. This extraction keeps the router's
# patches, and the router's check below runs after it.
set spef_file [file join $results_dir 6_route.spef]
read_extraction $spef_file
report_slacks [file join $results_dir 6_route_extracted.rpt]
# On the compact die the detours of the routes past the FFT pair and along
# the column leave some nets over their slew and load limits on the extracted
# wires (the first 1.4 layout: 29 pins over slew, up to 4.0 ns, and 3 over
# load): there the slew, load and fanout repair runs here too.
if {[worst_setup] < $SETUP_MARGIN || [worst_hold] < $ROUTED_HOLD_MARGIN || $COMPACT} {
  global_route -start_incremental
  if {$COMPACT} {
    repair_design
  }
  repair_timing -setup -setup_margin $SETUP_MARGIN
  repair_timing -hold -hold_margin $ROUTED_HOLD_MARGIN
  detailed_placement
  global_connect
  global_route -end_incremental
  detailed_route {*}$route_args -output_drc [file join $results_dir 6_route_drc.rpt]
  set antenna_count [check_antennas]
  for {set round 1} {$round <= 3 && $antenna_count > 0} {incr round} {
    repair_antennas $antenna_diode
    global_connect
    detailed_route {*}$route_args -output_drc [file join $results_dir 6_route_drc.rpt]
    set antenna_count [check_antennas]
  }
  puts "antenna violations after the hold repair: $antenna_count"
  check_antennas -report_file [file join $results_dir 6_route_antenna.rpt]
}

# Last fixes of the compact die and the low-power level on the routed wires.
# On the first layouts of the mended RTL the sign-off's own extraction put
# repair buffers of drive 1 at up to 322.8 fF against their 300 fF, one
# inverter's input at 2.508 ns of slew against 2.507 ns, and the hold of the
# paths from the turn buffer's read registers to the upstream packet register
# at 0.0001 to 0.02 ns at the fast corner (one at -0.002 ns), where this
# extraction sees 0.17 ns: the packet register's gated clock arrives later on
# the sign-off's wires. Extract again, repair slew and load with 10% in hand
# and without the buffer of drive 1, and add a delay cell (0.04 ns at the fast
# corner, 0.11 ns at the slow one) in front of the thinnest packet bits, whose
# setup slack is 0.3 ns or more. Each fix names a cell or register bit of a
# layout; a layout that no longer holds it stops the stage. The layout of
# commit c2204cb also swapped its hold buffer hold18747 (sg13g2_buf_1) for
# sg13g2_dlygate4sd1_1; that swap runs at c2204cb. The layout of the mended
# capture buffers has no such cell, and its sign-off checks passed without the
# swap and with the same five delay cells, so its swap list is empty.
# The low-power level takes the same repair of slew and load, without the
# compact die's delay cells: on the layout of commit 2aa3279 the sign-off's
# extraction put one repair buffer's output at 301 fF against 300 fF at the
# slow corner (runs/kit_rules.rst).
set eco_swaps {}
set eco_delay_bits {}
if {$COMPACT} {
  set eco_swaps {}
  set eco_delay_bits {80 87 91 99 101}
}
set eco_delay_cell sg13g2_dlygate4sd1_1
if {$COMPACT || $LOW_POWER} {
  read_extraction $spef_file
  global_route -start_incremental
  foreach {name from to} $eco_swaps {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
      fail "ECO: no instance $name of $from in this layout"
    }
    replace_cell $name $to
    puts "ECO: $name $from -> $to"
  }
  foreach bit $eco_delay_bits {
    set pins [get_pins -quiet "u_core.u_up_link.packet\\\[$bit\\\]\$_DFFE_PP_/D"]
    if {[llength $pins] != 1} {
      fail "ECO: no D pin of u_up_link.packet\[$bit\] in this layout"
    }
    insert_buffer -buffer_cell $eco_delay_cell -load_pins $pins -buffer_name eco_hold
    puts "ECO: $eco_delay_cell in front of u_up_link.packet\[$bit\]"
  }
  set_dont_use sg13g2_buf_1
  repair_design -slew_margin 10 -cap_margin 10
  unset_dont_use sg13g2_buf_1
  detailed_placement
  global_connect
  global_route -end_incremental
  detailed_route {*}$route_args -output_drc [file join $results_dir 6_route_drc.rpt]
  set antenna_count [check_antennas]
  for {set round 1} {$round <= 3 && $antenna_count > 0} {incr round} {
    repair_antennas $antenna_diode
    global_connect
    detailed_route {*}$route_args -output_drc [file join $results_dir 6_route_drc.rpt]
    set antenna_count [check_antennas]
  }
  puts "antenna violations after the last fixes: $antenna_count"
  check_antennas -report_file [file join $results_dir 6_route_antenna.rpt]
}

# Fill the rows and connect the fillers' supply pins. Drop any filler
# within half a rail of a macro, whose rail would touch the macro's Metal1
# obstruction where a row ends at its edge.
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
set drc_file [file join $results_dir 6_route_drc_final.rpt]
detailed_route -check_only -output_drc $drc_file
puts "router violations with fillers: [marker_count $drc_file]"

save_stage 6_route

# Report timing on the extracted wires
read_extraction $spef_file
report_slacks [file join $results_dir 6_route_slack.rpt]
report_clock_skew -digits 3 > [file join $results_dir 6_route_skew.rpt]
report_checks -path_delay max -group_path_count 5 -format end > [file join $results_dir 6_route_setup_ends.rpt]
report_checks -path_delay min -group_path_count 5 -format end > [file join $results_dir 6_route_hold_ends.rpt]
