# Spare cells for metal-only changes

set db [ord::get_db]
set block [ord::get_db_block]

# Count the placed standard cells and the scan flip-flops' masters
set cell_count 0
set scan_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [$master isFiller] || [regexp {fill|decap|tap} [$master getName]]} {
    continue
  }
  incr cell_count
  if {[$inst findITerm SCE] ne "NULL"} {
    dict incr scan_masters [$master getName]
  }
}
if {[dict size $scan_masters] == 0} {
  fail "no scan flip-flops to copy for the spares"
}
set flop_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $scan_masters] 0]

# Spare kinds of one cluster: name, master, count and the level that ties
# their inputs. Each level leaves the output at a steady value.
set spare_kinds [list \
  nand2 sg13g2_nand2_1 2 high \
  nor2 sg13g2_nor2_1 2 low \
  and2 sg13g2_and2_1 1 high \
  xor2 sg13g2_xor2_1 1 low \
  inv sg13g2_inv_2 2 low \
  buf sg13g2_buf_2 1 low \
  mux2 sg13g2_mux2_1 1 low \
  sdff $flop_master 1 low]
# flip-flop pins that take no level of their kind
set pin_levels {CLK clock RESET_B high}
set tie_masters {low sg13g2_tielo high sg13g2_tiehi}
set tie_pins {low L_LO high L_HI}
# Liberty's fanout limit
set tie_fanout 8
# spare gates as a share of the placed cells
set spare_share 0.01

# Spell out one cluster with the level of each input, and its width
set template {}
set tied_inputs {low 0 high 0}
set cluster_width 0
foreach {kind master_name count level} $spare_kinds {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    fail "no master $master_name for the spare $kind cells"
  }
  for {set index 0} {$index < $count} {incr index} {
    set inputs {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      set pin [$mterm getName]
      set pin_level [expr {[dict exists $pin_levels $pin] ? [dict get $pin_levels $pin] : $level}]
      lappend inputs $pin $pin_level
      if {$pin_level ne "clock"} {
        dict incr tied_inputs $pin_level
      }
    }
    lappend template [list $kind $master $inputs]
    incr cluster_width [$master getWidth]
  }
}
dict for {level count} $tied_inputs {
  set ties [expr {($count + $tie_fanout - 1) / $tie_fanout}]
  incr cluster_width [expr {$ties * [[$db findMaster [dict get $tie_masters $level]] getWidth]}]
}
set cluster_count [expr {int(ceil($spare_share * $cell_count / [llength $template]))}]
# The low-power release keeps the grid of 1.0, whose 63,554 placed cells
# asked for 58 clusters, though its own cells would ask for fewer.
if {$LOW_POWER} {
  set cluster_count 58
}
# The compact die keeps the 57 clusters that 1.0 placed, spread over its own
# logic region
if {$COMPACT} {
  set cluster_count 57
}

# Find the core-side net of the core_clk pad, which the tree builder buffers
set clock_net ""
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  set pad [$iterm getInst]
  if {[[$pad getMaster] isPad]} {
    foreach pin [$pad getITerms] {
      if {[[$pin getMTerm] getIoType] eq "OUTPUT" && [$pin getNet] ne "NULL"} {
        set clock_net [$pin getNet]
      }
    }
  }
}
if {$clock_net eq ""} {
  fail "no core-side net on the core_clk pad"
}

# Gather the rows, and the macros with halos and blockages that spares avoid
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [expr {round($MACRO_HALO_UM * [$block getDbUnitsPerMicron])}]
set avoid_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend avoid_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend avoid_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Find the row that holds a whole cluster centred at a point, clear of the
# avoided boxes with a free row above and below
proc cluster_site {x y} {
  global row_boxes avoid_boxes cluster_width row_height
  foreach row $row_boxes {
    lassign $row x0 y0 x1 y1 orient site_width
    if {$y < $y0 || $y >= $y1} {
      continue
    }
    set start [expr {$x0 + int(($x - $cluster_width / 2.0 - $x0) / $site_width) * $site_width}]
    if {$start < $x0 || $start + $cluster_width > $x1} {
      continue
    }
    set footprint [list $start [expr {$y0 - $row_height}] [expr {$start + $cluster_width}] [expr {$y1 + $row_height}]]
    foreach box $avoid_boxes {
      if {[overlaps $footprint $box]} {
        return ""
      }
    }
    return [list $start $y0 $orient]
  }
  return ""
}

# Cluster sites on a grid over the core. A point that falls on a macro or a
# blockage moves up or down by whole rows, at most a third of the grid step,
# so that logic beside a macro keeps its spares.
proc grid_sites {columns lines} {
  global block row_height
  set core [$block getCoreArea]
  set step [expr {double([$core dy]) / $lines}]
  set sites {}
  for {set line 0} {$line < $lines} {incr line} {
    set y [expr {[$core yMin] + ($line + 0.5) * $step}]
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}]
      for {set shift 0} {$shift * $row_height <= $step / 3} {incr shift} {
        set site [cluster_site $x [expr {$y + $shift * $row_height}]]
        if {$site eq ""} {
          set site [cluster_site $x [expr {$y - $shift * $row_height}]]
        }
        if {$site ne ""} {
          lappend sites $site
          break
        }
      }
    }
  }
  return $sites
}

# Start from the core's share of each cluster as the pitch, and refine the
# coarser direction of the grid until it holds every cluster. Take the grid
# before the last one where its count comes nearer.
set core [$block getCoreArea]
set pitch [expr {sqrt(double([$core dx]) * [$core dy] / $cluster_count)}]
set columns [expr {max(1, int([$core dx] / $pitch))}]
set lines [expr {max(1, int([$core dy] / $pitch))}]
set sites [grid_sites $columns $lines]
set coarser {}
while {[llength $sites] < $cluster_count} {
  set coarser [list $columns $lines $sites]
  if {double([$core dx]) / $columns >= double([$core dy]) / $lines} {
    incr columns
  } else {
    incr lines
  }
  set sites [grid_sites $columns $lines]
}
if {$COMPACT} {
  # thin the grid evenly to the clusters wanted
  set all_sites $sites
  set sites {}
  for {set i 0} {$i < $cluster_count} {incr i} {
    lappend sites [lindex $all_sites [expr {int($i * [llength $all_sites] / double($cluster_count))}]]
  }
} elseif {$coarser ne "" && $cluster_count - [llength [lindex $coarser 2]] < [llength $sites] - $cluster_count} {
  lassign $coarser columns lines sites
}
set dbu [$block getDbUnitsPerMicron]
puts [format "spares: %d placed cells, %d clusters of %d cells wanted, %d sites on a grid of %d by %d at %.1f um by %.1f um" \
  $cell_count $cluster_count [llength $template] [llength $sites] $columns $lines \
  [expr {double([$core dx]) / $columns / $dbu}] [expr {double([$core dy]) / $lines / $dbu}]]

# Add each cluster: its cells in a line from the site, inputs on shared tie
# cells, outputs unloaded, and the flip-flops on core_clk
foreach {kind master count level} $spare_kinds {
  set serial($kind) 0
}
set tie_serial 0
foreach site $sites {
  lassign $site x y orient
  set members {}
  set wanted {low {} high {}}
  foreach cell $template {
    lassign $cell kind master inputs
    set inst [odb::dbInst_create $block $master spare_${kind}_$serial($kind)]
    incr serial($kind)
    foreach {pin level} $inputs {
      if {$level eq "clock"} {
        [$inst findITerm $pin] connect $clock_net
      } else {
        dict lappend wanted $level [$inst findITerm $pin]
      }
    }
    lappend members $inst
  }
  foreach level {low high} {
    set pins [dict get $wanted $level]
    for {set first 0} {$first < [llength $pins]} {incr first $tie_fanout} {
      set tie [odb::dbInst_create $block [$db findMaster [dict get $tie_masters $level]] spare_tie_$tie_serial]
      set net [odb::dbNet_create $block spare_${level}_$tie_serial]
      [$tie findITerm [dict get $tie_pins $level]] connect $net
      foreach iterm [lrange $pins $first [expr {$first + $tie_fanout - 1}]] {
        $iterm connect $net
      }
      lappend members $tie
      incr tie_serial
    }
  }
  foreach inst $members {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
  }
}

# Legalize and connect the supplies
detailed_placement
check_placement -verbose
global_connect

# Check that every input of the spares has a net, and sum them by kind
set count_of [dict create]
set area_of [dict create]
set open_inputs {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind]} {
    continue
  }
  set master [$inst getMaster]
  dict incr count_of $kind
  dict incr area_of $kind [expr {[$master getWidth] * [$master getHeight]}]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_inputs [$inst getName]/[$mterm getName]
    }
  }
}
if {[llength $open_inputs] > 0} {
  fail "[llength $open_inputs] spare inputs have no net, such as [lrange $open_inputs 0 4]"
}

# Report the spares by kind
set gates 0
set total_area 0.0
dict for {kind count} $count_of {
  set area [expr {double([dict get $area_of $kind]) / $dbu / $dbu}]
  puts [format "spare %-6s %5d cells %9.1f um2" $kind $count $area]
  if {$kind ne "tie"} {
    incr gates $count
  }
  set total_area [expr {$total_area + $area}]
}
puts [format "spares: %d gates (%.2f%% of %d cells) and %d tie cells, %.1f um2" \
  $gates [expr {100.0 * $gates / $cell_count}] $cell_count [dict get $count_of tie] $total_area]
