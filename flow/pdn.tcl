# Power grid from the pads to the rails

source [file join [file dirname [info script]] settings.tcl]

load_stage 2_scan_swap
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Ring on the top metals, fed from the core supply pads. The kit's rule
# TM2.bR asks for 5 um between TopMetal2 lines where one is wider than 5 um
# and they run side by side for more than 50 um: the ring's two nets, the
# straps of a pair and the pieces of a pad strap keep 5 um apart.
set ring_width_um 24.0
set ring_spacing_um 5.0
set ring_offset_um 2.0
# Top straps: width, spacing of a pair, pitch outside and inside the dense bands
set strap_width_um 6.0
set strap_spacing_um 5.0
set tm1_pitch_um 120.0
set tm1_dense_pitch_um 80.0
set tm2_pitch_um 120.0
set tm2_dense_pitch_um 80.0
# Dense bands reach this far past COEF and the core centre
set dense_margin_um 200.0
# Metal1 rails of the rows
set rail_width_um 0.44
# Metal5 stripes over the SRAMs
set sram_stripe_width_um 4.0
set sram_stripe_pitch_um 20.0

# Connect every supply pin: cells, pads and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground

# Move the pad ring's abutment nets, bond pads included, onto the supply nets
global_connect -force
foreach net [$block getNets] {
  if {![regexp {[.](vdd|vss|iovdd|iovss)_RING$} [$net getName] -> kind]} {
    continue
  }
  set supply [$block findNet [string toupper $kind]]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $supply
  }
  foreach bterm [$net getBTerms] {
    odb::dbBTerm_destroy $bterm
  }
  odb::dbNet_destroy $net
}

set_voltage_domain -name CORE -power VDD -ground VSS

# Walk along one axis, a sparse pitch outside the dense band and a dense one
# inside, and return runs of equal pitch as {offset pitch count}
proc strap_runs {low high dense_low dense_high pitch dense_pitch pair_width} {
  set runs {}
  set position [expr {$low + $pitch / 2.0}]
  while {$position + $pair_width < $high} {
    if {$position >= $dense_low && $position < $dense_high} {
      set step $dense_pitch
    } else {
      set step $pitch
    }
    if {[llength $runs] > 0 && [lindex $runs end 1] == $step} {
      lset runs end 2 [expr {[lindex $runs end 2] + 1}]
    } else {
      lappend runs [list [expr {$position - $low}] $step 1]
    }
    set position [expr {$position + $step}]
  }
  return $runs
}

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set centre_x [expr {($core_x0 + $core_x1) / 2.0}]
set centre_y [expr {($core_y0 + $core_y1) / 2.0}]
set coef [[find_macro $sram_small u_coef] getBBox]
set dense_x0 [expr {min([$coef xMin] / double($dbu), $centre_x) - $dense_margin_um}]
set dense_x1 [expr {max([$coef xMax] / double($dbu), $centre_x) + $dense_margin_um}]
set dense_y0 [expr {min([$coef yMin] / double($dbu), $centre_y) - $dense_margin_um}]
set dense_y1 [expr {max([$coef yMax] / double($dbu), $centre_y) + $dense_margin_um}]
# On the compact die COEF stands against the column and the FIR settles in
# the north-west of the logic (runs/compact.rst): the band reaches from the
# west core edge and COEF to the north core edge.
if {$COMPACT} {
  set dense_x0 $core_x0
  set dense_x1 [expr {[$coef xMax] / double($dbu) + $dense_margin_um}]
  set dense_y0 [expr {[$coef yMin] / double($dbu) - $dense_margin_um}]
  set dense_y1 $core_y1
}
puts [format "dense straps over x %.1f to %.1f um, y %.1f to %.1f um" $dense_x0 $dense_x1 $dense_y0 $dense_y1]

# Build the core grid
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $ring_width_um \
  -spacings $ring_spacing_um -core_offsets $ring_offset_um
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width_um -followpins
set pair_width [expr {2.0 * $strap_width_um + $strap_spacing_um}]
foreach run [strap_runs $core_x0 $core_x1 $dense_x0 $dense_x1 $tm1_pitch_um $tm1_dense_pitch_um $pair_width] {
  lassign $run offset pitch count
  add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width_um -spacing $strap_spacing_um \
    -offset $offset -pitch $pitch -number_of_straps $count -extend_to_core_ring
}
foreach run [strap_runs $core_y0 $core_y1 $dense_y0 $dense_y1 $tm2_pitch_um $tm2_dense_pitch_um $pair_width] {
  lassign $run offset pitch count
  add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width_um -spacing $strap_spacing_um \
    -offset $offset -pitch $pitch -number_of_straps $count -extend_to_core_ring
}
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Cross the SRAMs' Metal4 supply pins with Metal5 stripes, joined to TopMetal1
define_pdn_grid -name sram_grid -macro -cells [list $sram_big $sram_small] -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_stripe_width_um \
  -pitch $sram_stripe_pitch_um -offset [expr {$sram_stripe_pitch_um / 4.0}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

# Build the grids. Their own check warns that the grid is cut off from the
# pads, until the pad straps below are drawn.
pdngen

# Join each core supply pad to its own ring across the margin. A VDD pad
# lands on its TopMetal2 pad, which lies over the VDD bus of the pad ring. A
# VSS pad lands on its TopMetal1 VSS bus, nearest the core; its strap crosses
# the VDD ring on the other top metal and drops vias onto the VSS ring.
set pad_inset_um 10.0
set via_gap_um 2.0

proc ring_sides {net} {
  set sides {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getWireShapeType] eq "RING"} {
        lappend sides $box
      }
    }
  }
  return $sides
}

proc box_list {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc overlap_box {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
}

# Find the via that joins two crossing top straps, to tile larger crossings
set strap_um [expr {round($strap_width_um * $dbu)}]
set top_via {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] && [$box getDX] == $strap_um && [$box getDY] == $strap_um && [$box getBlockVia] ne "NULL"} {
      set top_via [$box getBlockVia]
    }
  }
}
if {$top_via eq ""} {
  fail "no via between the top straps to copy for the pad connections"
}

proc tile_vias {swire area} {
  lassign $area x0 y0 x1 y1

  # The array replaces the grid's own vias of this net in the area, which
  # would otherwise overlap it and break the cut spacing.
  set margin [expr {round(2.0 * $::dbu)}]
  foreach own [[$swire getNet] getSWires] {
    foreach box [$own getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
        continue
      }
      set layers {}
      foreach via_box [[$box getBlockVia] getBoxes] {
        lappend layers [[$via_box getTechLayer] getName]
      }
      if {[lsearch -exact $layers TopVia2] < 0} {
        continue
      }
      if {[$box xMin] < $x1 + $margin && $x0 - $margin < [$box xMax] && [$box yMin] < $y1 + $margin && $y0 - $margin < [$box yMax]} {
        odb::dbSBox_destroy $box
      }
    }
  }

  set size [expr {round($::strap_width_um * $::dbu)}]
  set step [expr {$size + round($::via_gap_um * $::dbu)}]
  set columns [expr {($x1 - $x0 + $step - $size) / $step}]
  set rows [expr {($y1 - $y0 + $step - $size) / $step}]
  if {$columns < 1 || $rows < 1} {
    fail "crossing of [expr {($x1 - $x0) / $::dbu}] x [expr {($y1 - $y0) / $::dbu}] um holds no via"
  }
  set start_x [expr {($x0 + $x1 - ($columns - 1) * $step) / 2}]
  set start_y [expr {($y0 + $y1 - ($rows - 1) * $step) / 2}]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      odb::dbSBox_create $swire $::top_via [expr {$start_x + $column * $step}] [expr {$start_y + $row * $step}] STRIPE
    }
  }
  return [expr {$columns * $rows}]
}

# Shorten each strap of the other net that runs into a pad strap's area on
# the same layer, ending it a gap short of the pad strap, and remove the other
# net's vias inside that area. The strap keeps its connection at its far end.
set trim_gap_um 3.0
proc trim_other_net {net_name layer_name area side} {
  set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
  set gap [expr {round($::trim_gap_um * $::dbu)}]
  lassign $area ax0 ay0 ax1 ay1
  set count 0
  foreach swire [[$::block findNet $other] getSWires] {
    foreach box [$swire getWires] {
      lassign [box_list $box] bx0 by0 bx1 by1
      if {!($bx0 < $ax1 + $gap && $ax0 - $gap < $bx1 && $by0 < $ay1 + $gap && $ay0 - $gap < $by1)} {
        continue
      }
      if {[$box isVia]} {
        set layers {}
        foreach layer [[$box getBlockVia] getBoxes] {
          lappend layers [[$layer getTechLayer] getName]
        }
        if {[lsearch -exact $layers $layer_name] >= 0} {
          odb::dbSBox_destroy $box
          incr count
        }
        continue
      }
      if {[[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      set type [$box getWireShapeType]
      switch $side {
        west { set bx0 [expr {$ax1 + $gap}] }
        east { set bx1 [expr {$ax0 - $gap}] }
        south { set by0 [expr {$ay1 + $gap}] }
        north { set by1 [expr {$ay0 - $gap}] }
      }
      set layer [$box getTechLayer]
      odb::dbSBox_destroy $box
      if {$bx1 > $bx0 && $by1 > $by0} {
        odb::dbSBox_create $swire $layer $bx0 $by0 $bx1 $by1 $type
      }
      incr count
    }
  }
  return $count
}

# Split a pad strap across its width into equal pieces of at most
# PAD_STRAP_MAX_UM, a pair spacing apart; one piece where it is "".
# A strap across a west or east margin runs in x and its width is in y.
proc strap_pieces {strap across_y} {
  if {$::PAD_STRAP_MAX_UM eq ""} {
    return [list $strap]
  }
  lassign $strap x0 y0 x1 y1
  set low [expr {$across_y ? $y0 : $x0}]
  set width [expr {($across_y ? $y1 : $x1) - $low}]
  set gap [expr {round($::strap_spacing_um * $::dbu)}]
  set most [expr {round($::PAD_STRAP_MAX_UM * $::dbu)}]
  set count [expr {int(ceil(double($width + $gap) / ($most + $gap)))}]
  # each piece on the grid, the last one taking the remainder
  set grid [expr {round(0.01 * $::dbu)}]
  set piece [expr {(($width - ($count - 1) * $gap) / $count / $grid) * $grid}]
  set pieces {}
  for {set index 0} {$index < $count} {incr index} {
    set a [expr {$low + $index * ($piece + $gap)}]
    set b [expr {$index == $count - 1 ? $low + $width : $a + $piece}]
    if {$b - $a > $most} {
      fail "pad strap piece of [expr {($b - $a) / double($::dbu)}] um is wider than $::PAD_STRAP_MAX_UM um"
    }
    lappend pieces [expr {$across_y ? [list $x0 $a $x1 $b] : [list $a $y0 $b $y1]}]
  }
  return $pieces
}

set inset [expr {round($pad_inset_um * $dbu)}]
set pad_straps 0
foreach {master net_name pin landing_layer} {sg13g2_IOPadVdd VDD vdd TopMetal2 sg13g2_IOPadVss VSS vss TopMetal1} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    lassign [box_list [$inst getBBox]] px0 py0 px1 py1
    if {$px1 <= [$core xMin]} {
      set side west
    } elseif {$px0 >= [$core xMax]} {
      set side east
    } elseif {$py1 <= [$core yMin]} {
      set side south
    } else {
      set side north
    }
    set vertical_side [expr {$side in {west east}}]

    # Take the pin shape on the landing layer nearest the core
    set landing {}
    foreach shape [[$inst findITerm $pin] getGeometries] {
      lassign $shape layer rect
      if {[$layer getName] ne $landing_layer} {
        continue
      }
      set box [box_list $rect]
      set reach [dict get {west 2 east 0 south 3 north 1} $side]
      if {$landing eq "" || ($side in {west south} ? [lindex $box $reach] > [lindex $landing $reach] : [lindex $box $reach] < [lindex $landing $reach])} {
        set landing $box
      }
    }
    if {$landing eq ""} {
      fail "[$inst getName] has no $pin shape on $landing_layer"
    }

    # Take the ring side of this net that faces the pad
    set ring {}
    foreach side_box [ring_sides $net] {
      if {$vertical_side != ([$side_box getDY] > [$side_box getDX])} {
        continue
      }
      set box [box_list $side_box]
      if {$ring eq "" || ($side in {west south} ? [lindex $box 0] + [lindex $box 1] < [lindex $ring 0] + [lindex $ring 1] : [lindex $box 0] + [lindex $box 1] > [lindex $ring 0] + [lindex $ring 1])} {
        set ring $box
        set ring_layer [[$side_box getTechLayer] getName]
      }
    }

    # Run the strap from the landing to the far edge of the ring
    if {$vertical_side} {
      set strap_layer TopMetal2
      set strap [list [expr {min([lindex $landing 0], [lindex $ring 0])}] [expr {$py0 + $inset}] \
        [expr {max([lindex $landing 2], [lindex $ring 2])}] [expr {$py1 - $inset}]]
    } else {
      set strap_layer [expr {$net_name eq "VDD" ? "TopMetal2" : "TopMetal1"}]
      set strap [list [expr {$px0 + $inset}] [expr {min([lindex $landing 1], [lindex $ring 1])}] \
        [expr {$px1 - $inset}] [expr {max([lindex $landing 3], [lindex $ring 3])}]]
    }
    # Cut back the other net's straps and vias where this pad strap crosses
    # them on its own layer, so that the two nets never share metal there.
    set trimmed [trim_other_net $net_name $strap_layer $strap $side]

    set arrays 0
    set pieces [strap_pieces $strap $vertical_side]
    foreach piece $pieces {
      odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $strap_layer] {*}$piece STRIPE
      if {$ring_layer ne $strap_layer} {
        incr arrays [tile_vias $swire [overlap_box $piece $ring]]
      }
      if {$landing_layer ne $strap_layer} {
        incr arrays [tile_vias $swire [overlap_box $piece $landing]]
      }
    }
    puts "[$inst getName]: $strap_layer strap to the $net_name ring, pieces [llength $pieces], $arrays vias, $trimmed shapes of the other net cut back"
    incr pad_straps
  }
}
if {$pad_straps != 10} {
  fail "joined $pad_straps core supply pads to the ring, ten expected"
}

# Give each supply net a terminal on the bond pads of its own pads
set bond_master [[ord::get_db] findMaster $IO_BONDPAD_NAME]
set top_layer [[ord::get_db_tech] findLayer TopMetal2]
foreach net_name {VDD VSS IOVDD IOVSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
  }
  set pins 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] ne $bond_master} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $top_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $bpin setPlacementStatus FIRM
    incr pins
  }
  if {$pins == 0} {
    fail "no bond pad on $net_name"
  }
  puts "$net_name: $pins terminals on bond pads"
}

# Check that every supply pin reaches the grid
foreach net {VDD VSS IOVDD IOVSS} {
  check_power_grid -net $net
}

save_stage 3_pdn
