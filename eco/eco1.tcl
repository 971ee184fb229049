# Revision 1.1 on the routed 1.0 layout

source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {ECO_START_DB ECO_TAP_NETS ECO_START_CHAINS} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    fail "$name names no file"
  }
}
set shift_sdc_file [file join [file dirname $sdc_file] shift.sdc]
set rcx_rules [file join $platform_dir IHP_rcx_patterns.rules]
source $::env(ECO_TAP_NETS)

# Read both corners, the routed 1.0 layout and the func and shift modes
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
set_mode func
read_sdc $sdc_file
read_sdc -mode shift $shift_sdc_file
foreach corner {slow fast} {
  define_scene shift_$corner -mode shift -liberty $corner_libs($corner)
}
source [file join $platform_dir setRC.tcl]

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name"
  }
  return $net
}

proc pin_net {inst pin} {
  set net [[find_inst $inst] findITerm $pin]
  if {$net eq "NULL" || [$net getNet] eq "NULL"} {
    fail "no net on $inst/$pin"
  }
  return [[[find_inst $inst] findITerm $pin] getNet]
}

# Move a pin to another net, and keep its old net for routing again
set old_nets {}
proc rewire {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    lappend ::old_nets [$iterm getNet]
  }
  $iterm disconnect
  $iterm connect $net
}

proc distance {from to} {
  lassign [$from getLocation] x0 y0
  lassign [$to getLocation] x1 y1
  return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($::dbu)}]
}

# The gate budget. Cluster 18 holds the sticky bit and its set and clear
# logic, near the register file's write decode and the turn tracker's raw
# word; cluster 28 holds the read data changes, near the response register.
# Each row: spare, pin, and the net that the pin takes. A net named new_*
# is created; reg:NAME is a register's output; d:NAME is the net that now
# drives that register's D pin, which the spare takes over.
set sticky spare_sdff_18
set flop_prefix u_core.u_regs
set budget [list \
  spare_inv_36   A    reg:u_core.u_turn_tracker.raw_valid \
  spare_inv_36   Y    new_eco1_raw_valid_n \
  spare_nor2_36  A    reg:u_core.u_turn_tracker.word\[56\] \
  spare_nor2_36  B    reg:u_core.u_turn_tracker.word\[57\] \
  spare_nor2_36  Y    new_eco1_overrange_n \
  spare_nor2_37  A    new_eco1_raw_valid_n \
  spare_nor2_37  B    new_eco1_overrange_n \
  spare_nor2_37  Y    new_eco1_overrange_set \
  spare_nand2_36 A    tap:status_write \
  spare_nand2_36 B    reg:u_core.u_regs.data\[14\] \
  spare_nand2_36 Y    new_eco1_overrange_clear_n \
  spare_and2_18  A    new_eco1_adc_overrange \
  spare_and2_18  B    new_eco1_overrange_clear_n \
  spare_and2_18  X    new_eco1_overrange_kept \
  spare_mux2_18  S    new_eco1_overrange_set \
  spare_mux2_18  A0   new_eco1_overrange_kept \
  spare_mux2_18  A1   new_eco1_overrange_set \
  spare_mux2_18  X    new_eco1_overrange_next \
  spare_sdff_18  D    new_eco1_overrange_next \
  spare_sdff_18  Q    new_eco1_adc_overrange \
  spare_nor2_56  A    tap:execute_n \
  spare_nor2_56  B    tap:status_n \
  spare_nor2_56  Y    new_eco1_status_read \
  spare_mux2_28  S    new_eco1_status_read \
  spare_mux2_28  A0   d:u_core.u_regs.rsp_data\[14\]\$_DFFE_PN0P_ \
  spare_mux2_28  A1   new_eco1_adc_overrange \
  spare_mux2_28  X    new_eco1_rsp_data_14 \
  spare_and2_28  A    d:u_core.u_regs.rsp_data\[0\]\$_DFFE_PN0P_ \
  spare_and2_28  B    tap:id_read_n \
  spare_and2_28  X    new_eco1_rsp_data_0 \
  spare_inv_56   A    d:u_core.u_regs.rsp_data\[1\]\$_DFFE_PN0P_ \
  spare_inv_56   Y    new_eco1_rsp_data_1_n \
  spare_nand2_56 A    new_eco1_rsp_data_1_n \
  spare_nand2_56 B    tap:id_read_n \
  spare_nand2_56 Y    new_eco1_rsp_data_1]
# the response register bits that take the new values
set retargeted [list \
  u_core.u_regs.rsp_data\[14\]\$_DFFE_PN0P_ new_eco1_rsp_data_14 \
  u_core.u_regs.rsp_data\[0\]\$_DFFE_PN0P_ new_eco1_rsp_data_0 \
  u_core.u_regs.rsp_data\[1\]\$_DFFE_PN0P_ new_eco1_rsp_data_1]
# a spare further than this from its cluster's flip-flop is a wrong name
set cluster_reach_um 60.0

# Check that every spare of the budget is unused and in its cluster
set touched [dict create]
foreach {spare pin source} $budget {
  dict set touched $spare 1
}
set clusters {spare_inv_36 18 spare_nor2_36 18 spare_nor2_37 18 spare_nand2_36 18 spare_and2_18 18 spare_mux2_18 18 \
  spare_sdff_18 18 spare_nor2_56 28 spare_inv_56 28 spare_nand2_56 28 spare_and2_28 28 spare_mux2_28 28}
foreach spare [dict keys $touched] {
  set inst [find_inst $spare]
  set home [find_inst spare_sdff_[dict get $clusters $spare]]
  if {[distance $inst $home] > $cluster_reach_um} {
    fail "$spare lies [format %.0f [distance $inst $home]] um from $home"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set mterm [$iterm getMTerm]
    if {$net eq "NULL" || [$mterm getSigType] in {POWER GROUND} || [$mterm getName] eq "CLK"} {
      continue
    }
    if {![string match spare_* [$net getName]]} {
      fail "$spare/[$mterm getName] is already on [$net getName]"
    }
  }
}

# Extract the 1.0 wires, for the clock arrivals and the slack of the
# response register bits before the change. The clock nets keep these
# parasitics through the edits below.
extract_parasitics -ext_model_file $rcx_rules
set before_report [file join $results_dir eco_paths_before.rpt]
file delete $before_report
foreach scene {slow fast} {
  foreach {flop net} $retargeted {
    foreach delay {max min} {
      report_checks -path_delay $delay -scene $scene -to [get_pins $flop/D] -format end >> $before_report
    }
  }
}

set sticky_inst [find_inst $sticky]

# Read the 1.0 chains
set chains [dict create]
set channel [open $::env(ECO_START_CHAINS) r]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^([0-9]+) (\S+)$} $line -> chain flop]} {
    dict lappend chains $chain $flop
  } elseif {$line ne ""} {
    fail "unread line in $::env(ECO_START_CHAINS): $line"
  }
}
close $channel
if {[dict size $chains] != 8} {
  fail "$::env(ECO_START_CHAINS) lists [dict size $chains] chains, not 8"
}
set falling [dict create]
foreach cell [all_registers -fall_clock [all_clocks] -cells -edge_triggered] {
  dict set falling [get_full_name $cell] 1
}

proc early_arrival {name} {
  return [expr {[get_property [get_pins $name/CLK] arrival_min_rise] * 1e9}]
}

# Choose the link of a core_clk chain (0 to 5) for the sticky flip-flop:
# between two rising-edge neighbours whose early clock arrival lies within
# 30 ps of its own, the one that adds the least wire
set arrival_window 0.030
set sticky_arrival [early_arrival $sticky]
set best ""
foreach chain {0 1 2 3 4 5} {
  set flops [dict get $chains $chain]
  for {set index 0} {$index + 1 < [llength $flops]} {incr index} {
    set before [lindex $flops $index]
    set after [lindex $flops [expr {$index + 1}]]
    if {[dict exists $falling $before] || [dict exists $falling $after]} {
      continue
    }
    set before_inst [find_inst $before]
    set after_inst [find_inst $after]
    if {[distance $before_inst $sticky_inst] > 300 || [distance $after_inst $sticky_inst] > 300} {
      continue
    }
    if {abs([early_arrival $before] - $sticky_arrival) > $arrival_window || \
        abs([early_arrival $after] - $sticky_arrival) > $arrival_window} {
      continue
    }
    set added [expr {[distance $before_inst $sticky_inst] + [distance $sticky_inst $after_inst] - [distance $before_inst $after_inst]}]
    if {$best eq "" || $added < [lindex $best 0]} {
      set best [list $added $chain $index $before $after]
    }
  }
}
if {$best eq ""} {
  fail "no core_clk link near $sticky within [expr {$arrival_window * 1000}] ps of its clock"
}
lassign $best added stitched index before after
set link_net [pin_net $after SCD]
foreach scene {shift_slow shift_fast} {
  foreach delay {max min} {
    report_checks -path_delay $delay -scene $scene -to [get_pins $after/SCD] -format end >> $before_report
  }
}

# Resolve the taps and the D nets before anything is rewired
set resolved [dict create]
foreach {spare pin source} $budget {
  if {[regexp {^reg:(.*)$} $source -> register]} {
    dict set resolved $source [find_net $register]
  } elseif {[regexp {^tap:(.*)$} $source -> role]} {
    dict set resolved $source [find_net $tap_net($role)]
  } elseif {[regexp {^d:(.*)$} $source -> flop]} {
    dict set resolved $source [pin_net $flop D]
  }
}

# Create the new nets, then wire every spare pin of the budget
foreach {spare pin source} $budget {
  if {[string match new_* $source] && ![dict exists $resolved $source]} {
    set name [string range $source 4 end]
    if {[$block findNet $name] ne "NULL"} {
      fail "net $name exists already"
    }
    dict set resolved $source [odb::dbNet_create $block $name]
  }
}
foreach {flop net} $retargeted {
  rewire [[find_inst $flop] findITerm D] [dict get $resolved $net]
}
foreach {spare pin source} $budget {
  set iterm [[find_inst $spare] findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "$spare has no pin $pin"
  }
  rewire $iterm [dict get $resolved $source]
}
puts "eco: [llength [dict keys $touched]] spares wired, [expr {[llength $budget] / 3}] pins"

# Put the sticky flip-flop's reset on the nearest reset net of the register
# file that has room for another load. Liberty allows 8 loads.
set max_fanout 8
proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

proc pick_net {nets near} {
  set best ""
  foreach net $nets {
    set count [load_count $net]
    if {$count >= $::max_fanout} {
      continue
    }
    set reach 1e9
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
        set reach [expr {min($reach, [distance [$iterm getInst] $near])}]
      }
    }
    set key [list $count $reach]
    if {$best eq "" || $reach < [lindex $best 1 1]} {
      set best [list $net $key]
    }
  }
  if {$best eq ""} {
    fail "no net with fewer than $::max_fanout loads"
  }
  return $best
}

set reset_nets [dict create]
foreach inst [$block getInsts] {
  if {[string match $flop_prefix.* [$inst getName]] && [set iterm [$inst findITerm RESET_B]] ne "NULL"} {
    dict set reset_nets [$iterm getNet] 1
  }
}
lassign [pick_net [dict keys $reset_nets] $sticky_inst] reset_net reset_key
rewire [$sticky_inst findITerm RESET_B] $reset_net
puts "eco: $sticky/RESET_B on [$reset_net getName], [lindex $reset_key 0] loads before, nearest [format %.0f [lindex $reset_key 1]] um"

# Join the nearest scan enable net that has room for another load
set enable_nets [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [set iterm [$inst findITerm SCE]] ne "NULL" && [set net [$iterm getNet]] ne "NULL" && ![string match spare_* [$net getName]]} {
    dict set enable_nets $net 1
  }
}
lassign [pick_net [dict keys $enable_nets] $sticky_inst] enable_net enable_key
rewire [$sticky_inst findITerm SCE] $enable_net
puts "eco: $sticky/SCE on [$enable_net getName], [lindex $enable_key 0] loads before, nearest [format %.0f [lindex $enable_key 1]] um"

# Stitch it into the chosen link
rewire [$sticky_inst findITerm SCD] $link_net
rewire [[find_inst $after] findITerm SCD] [dict get $resolved new_eco1_adc_overrange]
puts [format "eco: %s stitched into chain %d between %s (%+.3f ns) and %s (%+.3f ns), %.0f um of link added" \
  $sticky $stitched $before [expr {[early_arrival $before] - $sticky_arrival}] $after \
  [expr {[early_arrival $after] - $sticky_arrival}] $added]
dict set chains $stitched [linsert [dict get $chains $stitched] [expr {$index + 1}] [$sticky_inst getName]]

# Write the 1.1 chain list beside the database
set channel [open [file join $results_dir scan_chains.txt] w]
foreach chain [lsort -integer [dict keys $chains]] {
  foreach flop [dict get $chains $chain] {
    puts $channel "$chain $flop"
  }
}
close $channel
puts "eco: chain $stitched now holds [llength [dict get $chains $stitched]] flip-flops"

# Check the fanout of every net that gained a load
set gained [list $reset_net $enable_net $link_net]
dict for {source net} $resolved {
  if {![string match new_* $source]} {
    lappend gained $net
  }
}
set crowded {}
foreach net $gained {
  if {[load_count $net] > $max_fanout} {
    lappend crowded "[$net getName] ([load_count $net])"
  }
}
if {[llength $crowded] > 0} {
  fail "nets over $max_fanout loads: $crowded"
}
set channel [open [file join $results_dir eco_fanout.rpt] w]
foreach net [lsort -unique $gained] {
  puts $channel [format "%-48s %d loads" [$net getName] [load_count $net]]
}
close $channel

# Drop the wires of every net whose pins changed, and route them again on
# Metal1 to Metal5 as the 1.0 routing stage did
set rerouted [lsort -unique [concat $gained $old_nets [lmap {source net} $resolved {set net}]]]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set_global_routing_layer_adjustment $layer 0
}
global_route -start_incremental
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "eco: [llength $rerouted] nets routed again"
set channel [open [file join $results_dir eco_nets.rpt] w]
foreach net $rerouted {
  puts $channel [$net getName]
}
close $channel

set route_args [list -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER -verbose 1]
detailed_route {*}$route_args -output_drc [file join $results_dir eco_route_drc.rpt]
set antenna_count [check_antennas -report_file [file join $results_dir eco_antenna.rpt]]
set drc_file [file join $results_dir eco_drc_final.rpt]
detailed_route -check_only -output_drc $drc_file
set channel [open $drc_file r]
set marker_count [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts "eco: router violations $marker_count, antenna violations $antenna_count"

# Save the 1.1 database as the routing stage's, for the 1.0 finish stage
global_connect
write_db [file join $results_dir 6_route.odb]
write_def [file join $results_dir 6_route.def]

# Time the new paths and the two new scan links on extracted wires. The
# pads' outer pins are priced as wire here, which the finish stage avoids,
# so only these paths are judged from this extraction.
set rc_scales {slow 1.12 fast 0.88 shift_slow 1.12 shift_fast 0.88}
extract_parasitics -ext_model_file $rcx_rules
set spef_file [file join $results_dir eco1.spef]
write_spef $spef_file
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
set report [file join $results_dir eco_paths.rpt]
set endpoints [list $sticky/D $sticky/SCD $after/SCD]
foreach {flop net} $retargeted {
  lappend endpoints $flop/D
}
file delete $report
foreach scene {slow fast shift_slow shift_fast} {
  foreach endpoint $endpoints {
    foreach delay {max min} {
      report_checks -path_delay $delay -scene $scene -to [get_pins $endpoint] -format end >> $report
    }
  }
}
report_checks -path_delay min_max -through [get_pins $sticky/Q] -format end >> $report
foreach name {slow fast shift_slow shift_fast} {
  foreach endpoint $endpoints {
    foreach {kind delay} {setup max hold min} {
      set paths [find_timing_paths -path_delay $delay -scene $name -to [get_pins $endpoint]]
      if {[llength $paths] > 0} {
        puts [format "eco: %-10s %-5s %7.3f ns at %s" $name $kind [get_property [lindex $paths 0] slack] $endpoint]
      }
    }
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $results_dir eco_limits.rpt]
if {$marker_count > 0 || $antenna_count > 0} {
  fail "the ECO left $marker_count router violations and $antenna_count antenna violations"
}
