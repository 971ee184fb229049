# Placement, scan stitching and the scan_en tree

source [file join [file dirname [info script]] settings.tcl]

load_stage 3_pdn
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Target density of global placement: fixed for 1.0 to 1.3; for the compact
# die derived below from the cells over the placeable rows
set PLACE_DENSITY 0.60
# width of the columns that a chain walks through, west to east
set chain_column_um 60.0
# loads of one scan_en buffer, the Liberty fanout limit
set scan_en_fanout 8
set scan_en_leaf_buffer sg13g2_buf_2
set scan_en_trunk_buffer sg13g2_buf_4
# scan pins of the scan flip-flops
set scan_enable_pin SCE
set scan_data_pin SCD
set data_out_pin Q

# Find the core-side net of a pad by its port
proc pad_net {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    fail "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isPad]} {
      foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getIoType] eq "OUTPUT" && [$pin getNet] ne "NULL"} {
          return [$pin getNet]
        }
      }
    }
  }
  fail "no core-side net on the pad of $port"
}

set scan_en_net [pad_net scan_en]
set scan_tie [$block findInst scan_data_tie]
if {$scan_tie eq "NULL"} {
  fail "no scan_data_tie cell. Run the scan swap first."
}
set scan_tie_net [[$scan_tie findITerm L_LO] getNet]

# Keep the scan nets out of placement repair until the chains exist
set_dont_touch [list [$scan_en_net getName] [$scan_tie_net getName]]

# Measure the standard cells against the placeable rows: the rows less
# every placement blockage over them (halos, channels and gaps, hard or soft).
# The compact die's target density is that share and its room.
proc placeable_row_area {} {
  set blocks {}
  foreach blockage [$::block getBlockages] {
    set box [$blockage getBBox]
    lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set area 0.0
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set cuts {}
    foreach other $blocks {
      lassign $other bx0 by0 bx1 by1
      if {$by0 < $y1 && $y0 < $by1 && $bx0 < [$box xMax] && [$box xMin] < $bx1} {
        lappend cuts [list [expr {max($bx0, [$box xMin])}] [expr {min($bx1, [$box xMax])}]]
      }
    }
    set free [expr {double([$box xMax] - [$box xMin])}]
    set reach -1
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cx0 cx1
      set cx0 [expr {max($cx0, $reach)}]
      if {$cx1 > $cx0} {
        set free [expr {$free - ($cx1 - $cx0)}]
        set reach $cx1
      }
    }
    set area [expr {$area + $free * ($y1 - $y0)}]
  }
  return [expr {$area / $::dbu / $::dbu}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set row_area [placeable_row_area]
set row_density [expr {$cell_area / $row_area}]
puts [format "placeable rows %.0f um2, standard cells %.0f um2, row density %.4f" $row_area $cell_area $row_density]
if {$PLACE_DENSITY_ROOM ne ""} {
  set PLACE_DENSITY [format %.3f [expr {$row_density + $PLACE_DENSITY_ROOM}]]
}
puts "target density of global placement $PLACE_DENSITY"

# On the compact die the upstream link's word register stands in the east
# band beside the up_d pads, and the placer left the up_clk divider 800 um
# west of its pad, at the column's west face: its output, a generated clock
# that no repair buffers, then missed the shift mode's output setup by
# 0.16 ns. Fix the divider in the east band beside its pad before placing.
proc pad_inst {port} {
  foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [$iterm getInst]
    }
  }
  fail "no pad on port $port"
}
# the flip-flop that drives an output pad through buffers and inverters
proc pad_source {port} {
  set pad [pad_inst $port]
  set net ""
  foreach iterm [$pad getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      set net [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 8 && $net ne ""} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      return $driver
    }
    set net ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  fail "no flip-flop drives the $port pad through buffers and inverters"
}
if {$COMPACT} {
  set divider [pad_source up_clk]
  set pad_box [[pad_inst up_clk] getBBox]
  set core [$block getCoreArea]
  set divider_width [[$divider getMaster] getWidth]
  set pad_middle [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
  set chosen ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] == [$core xMax] && [$box yMin] <= $pad_middle && $pad_middle < [$box yMax]} {
      set chosen $row
    }
  }
  if {$chosen eq ""} {
    fail "no row reaches the east core edge beside the up_clk pad"
  }
  set site_width [[$chosen getSite] getWidth]
  set x [expr {[$core xMax] - 2 * $divider_width}]
  set x [expr {[lindex [$chosen getOrigin] 0] + (($x - [lindex [$chosen getOrigin] 0]) / $site_width) * $site_width}]
  $divider setOrient [$chosen getOrient]
  $divider setLocation $x [[$chosen getBBox] yMin]
  $divider setPlacementStatus FIRM
  puts [format "up_clk divider %s fixed at (%.2f %.2f) beside its pad" [$divider getName] \
    [expr {$x / double($dbu)}] [expr {[[$chosen getBBox] yMin] / double($dbu)}]]
}

# Place globally, driven by timing
global_placement -timing_driven -density $PLACE_DENSITY
global_connect
unset_dont_touch [$scan_tie_net getName]

# Sort the scan flip-flops by clock domain and edge
set chain_clock {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk 6 adc_clk 7 dn_clk}
array set edge_of {}
array set clock_of {}
foreach clock {core_clk adc_clk dn_clk} {
  foreach edge {rise fall} {
    foreach cell [all_registers -${edge}_clock [get_clocks $clock] -cells -edge_triggered] {
      set inst [$block findInst [get_full_name $cell]]
      if {[$inst findITerm $scan_data_pin] eq "NULL"} {
        continue
      }
      if {[info exists clock_of($inst)]} {
        fail "[$inst getName] is clocked by $clock_of($inst) and $clock"
      }
      set clock_of($inst) $clock
      set edge_of($inst) $edge
    }
  }
}
set unclocked {}
foreach iterm [$scan_tie_net getITerms] {
  set inst [$iterm getInst]
  if {$inst ne $scan_tie && ![info exists clock_of($inst)]} {
    lappend unclocked [$inst getName]
  }
}
if {[llength $unclocked] > 0} {
  fail "[llength $unclocked] scan flip-flops have no clock of a chain, such as [lrange $unclocked 0 4]"
}

# Find synchronizer pairs: a first stage feeds only the D pin of a second
# stage on its own clock and edge, and takes its D from a constant, a pad or another
# clock's register. The pair stays together, so no chain ends on stage one.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

array set second_stage {}
array set is_second {}
foreach inst [array names clock_of] {
  set q_net [[$inst findITerm $data_out_pin] getNet]
  set d_net [[$inst findITerm D] getNet]
  if {$q_net eq "NULL" || $d_net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$q_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [[lindex $loads 0] getMTerm] eq "NULL" || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
    continue
  }
  set next [[lindex $loads 0] getInst]
  if {![info exists clock_of($next)] || $clock_of($next) ne $clock_of($inst) || $edge_of($next) ne $edge_of($inst)} {
    continue
  }
  set source [driver_of $d_net]
  set crossing 0
  if {$source eq ""} {
    set crossing 1
  } elseif {[[$source getMaster] isPad] || [string match sg13g2_tie* [[$source getMaster] getName]]} {
    set crossing 1
  } elseif {[info exists clock_of($source)] && $clock_of($source) ne $clock_of($inst)} {
    set crossing 1
  }
  if {$crossing} {
    set second_stage($inst) $next
    set is_second($next) 1
  }
}
puts "synchronizer pairs kept together: [array size second_stage]"

# Order flip-flops west to east in columns, up and down in turn
proc walk_order {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {int(floor($x / ($::chain_column_um * $::dbu)))}]
    set y_key [expr {$column % 2 == 0 ? $y : -$y}]
    lappend keyed [list $column $y_key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 $keyed] {
    lappend ordered $item
  }
  return [lmap item [lsort -integer -index 0 $ordered] {lindex $item 2}]
}

# Expand each first stage into its pair
proc with_pairs {insts} {
  set result {}
  foreach inst $insts {
    lappend result $inst
    if {[info exists ::second_stage($inst)]} {
      lappend result $::second_stage($inst)
    }
  }
  return $result
}

proc heads {clock edge} {
  set result {}
  foreach inst [array names ::clock_of] {
    if {$::clock_of($inst) eq $clock && $::edge_of($inst) eq $edge && ![info exists ::is_second($inst)]} {
      lappend result $inst
    }
  }
  return $result
}

# Split the core_clk flip-flops into six bands by height, each walked west to east
set core_units [concat [heads core_clk fall] [heads core_clk rise]]
set keyed {}
foreach inst $core_units {
  lappend keyed [list [lindex [$inst getLocation] 1] $inst]
}
set core_units [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
set core_chains 6
set total [llength $core_units]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  set band [lrange $core_units $first $last]
  set falling {}
  set rising {}
  foreach inst $band {
    if {$edge_of($inst) eq "fall"} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  set chain_cells($chain) [with_pairs [concat [walk_order $falling] [walk_order $rising]]]
}

# One chain each for adc_clk and dn_clk, falling-edge flip-flops first
set chain_cells(6) [with_pairs [concat [walk_order [heads adc_clk fall]] [walk_order [heads adc_clk rise]]]]
set chain_cells(7) [with_pairs [concat [walk_order [heads dn_clk fall]] [walk_order [heads dn_clk rise]]]]

# Find the scan-out muxes by name
foreach inst [$block getInsts] {
  if {[regexp {u_scan_port[./]g_bit\\?\[([0-9]+)\\?\][./]u_mux$} [$inst getName] -> bit]} {
    set scan_mux($bit) $inst
  }
}

# Stitch each chain from its adca_d pad to its scan-out mux
proc q_net {inst} {
  set q [$inst findITerm $::data_out_pin]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return [$q getNet]
}

set chain_report {}
for {set chain 0} {$chain < 8} {incr chain} {
  if {![info exists scan_mux($chain)]} {
    fail "no scan-out mux u_scan_port g_bit\[$chain\] u_mux"
  }
  set cells $chain_cells($chain)
  if {[llength $cells] == 0} {
    fail "chain $chain has no flip-flops"
  }
  set previous [pad_net "adca_d\[$chain\]"]
  foreach inst $cells {
    set pin [$inst findITerm $scan_data_pin]
    $pin disconnect
    $pin connect $previous
    set previous [q_net $inst]
  }
  set a1 [$scan_mux($chain) findITerm A1]
  set old [$a1 getNet]
  $a1 disconnect
  $a1 connect $previous
  if {$old ne "NULL"} {
    set tie [driver_of $old]
    if {[llength [$old getITerms]] <= 1} {
      if {$tie ne ""} {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old
    }
  }
  lappend chain_report [list $chain [dict get $chain_clock $chain] [llength $cells] \
    [[lindex $cells 0] getName] [[lindex $cells end] getName]]
}

# Drop the temporary scan data tie
if {[llength [$scan_tie_net getITerms]] > 1} {
  fail "[expr {[llength [$scan_tie_net getITerms]] - 1}] scan inputs are still tied"
}
odb::dbInst_destroy $scan_tie
odb::dbNet_destroy $scan_tie_net

# Trace every chain back from its mux and check it
set traced 0
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$scan_mux($chain) findITerm A1] getNet]
  set scan_in [pad_net "adca_d\[$chain\]"]
  set clock [dict get $chain_clock $chain]
  set length 0
  set last_flop [driver_of $net]
  if {[info exists second_stage($last_flop)]} {
    fail "chain $chain ends on the first stage of a synchronizer, [$last_flop getName]"
  }
  while {$net ne $scan_in} {
    set flop [driver_of $net]
    if {$flop eq "" || ![info exists clock_of($flop)]} {
      fail "chain $chain breaks at net [$net getName]"
    }
    if {$clock_of($flop) ne $clock} {
      fail "chain $chain holds [$flop getName] of $clock_of($flop)"
    }
    incr length
    set net [[$flop findITerm $scan_data_pin] getNet]
  }
  if {$length != [llength $chain_cells($chain)]} {
    fail "chain $chain traces $length flip-flops, [llength $chain_cells($chain)] were stitched"
  }
  incr traced $length
}
if {$traced != [array size clock_of]} {
  fail "chains hold $traced of [array size clock_of] scan flip-flops"
}

# Write the chains for the tester and the log
set report [open [file join $results_dir scan_chains.rpt] w]
puts $report [format "%-6s %-9s %7s  %s" chain clock length "scan in, head, tail, scan out"]
foreach item $chain_report {
  lassign $item chain clock length head tail
  set line [format "%-6s %-9s %7d  adca_d\[%d\], %s, %s, up_d\[%d\]" $chain $clock $length $chain $head $tail $chain]
  puts $report $line
  puts $line
}
close $report
set order [open [file join $results_dir scan_chains.txt] w]
for {set chain 0} {$chain < 8} {incr chain} {
  foreach inst $chain_cells($chain) {
    puts $order "$chain [$inst getName]"
  }
}
close $order

# Tie cells next to their loads
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

# Buffer scan_en as a tree, clustering its loads by place
unset_dont_touch [$scan_en_net getName]

proc pin_location {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split loads in two along their longer spread until each group fits one buffer
proc clusters {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$spread_x >= $spread_y ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set groups_needed [expr {int(ceil([llength $items] / double($limit)))}]
  set half [expr {int(ceil($groups_needed / 2.0)) * [llength $items] / $groups_needed}]
  return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [clusters [lrange $sorted $half end] $limit]]
}

set level 0
set buffers 0
while {1} {
  set loads {}
  foreach iterm [$scan_en_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [concat [list $iterm] [pin_location $iterm]]
    }
  }
  if {[llength $loads] <= $scan_en_fanout} {
    break
  }
  set cell [expr {$level == 0 ? $scan_en_leaf_buffer : $scan_en_trunk_buffer}]
  set index 0
  foreach group [clusters $loads $scan_en_fanout] {
    set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]) / $dbu}]
    set pins [lmap item $group {
      set iterm [lindex $item 0]
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] -location [list $x $y] \
      -buffer_name scan_en_l${level}_$index -net_name scan_en_l${level}_$index
    incr index
    incr buffers
  }
  puts "scan_en tree level $level: $index $cell"
  incr level
}
puts "scan_en tree: $buffers buffers in $level levels"
global_connect

# Repair slew, load and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
global_connect
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > [file join $results_dir 4_place_checks.rpt]
report_wns -digits 3 > [file join $results_dir 4_place_wns.rpt]
report_tns -digits 3 > [file join $results_dir 4_place_tns.rpt]
report_wns -digits 3
report_tns -digits 3
report_design_area > [file join $results_dir 4_place_area.rpt]
report_design_area

# Report the functional paths alone as well. With scan_en held at 0 the scan
# data pins take nothing in, yet their setup checks stay, and the paths from
# the chains' adca_d pads miss them across clocks.
set_false_path -to [get_pins -hierarchical */$scan_data_pin]
report_wns -digits 3 > [file join $results_dir 4_place_func_wns.rpt]
report_tns -digits 3 > [file join $results_dir 4_place_func_tns.rpt]
report_checks -path_delay max -group_path_count 5 -format end > [file join $results_dir 4_place_func_ends.rpt]
puts "without the scan data pins: [exec cat [file join $results_dir 4_place_func_wns.rpt]], [exec cat [file join $results_dir 4_place_func_tns.rpt]]"

save_stage 4_place
