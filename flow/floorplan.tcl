# Floorplan with pad ring and macros

source [file join [file dirname [info script]] settings.tcl]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# Read views, netlist and constraints
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design vidin_bpm
read_sdc $sdc_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} {
    set site [$lib findSite CoreSite]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Size die and core
set die_side [expr {$CORE_SIDE_UM + 2.0 * $CORE_MARGIN_UM}]
if {$die_side < $MIN_DIE_UM} {
  fail "die of $die_side um is below the pad ring's $MIN_DIE_UM um. Raise CORE_SIDE_UM to at least [expr {$MIN_DIE_UM - 2.0 * $CORE_MARGIN_UM}] um."
}
set core_x0 [snap_up $CORE_MARGIN_UM $site_width]
set core_y0 [snap_up $CORE_MARGIN_UM $row_height]
set core_x1 [expr {$core_x0 + [snap_down $CORE_SIDE_UM $site_width]}]
set core_y1 [expr {$core_y0 + [snap_down $CORE_SIDE_UM $row_height]}]
puts [format "die %.2f um square, core (%.2f %.2f) (%.2f %.2f)" $die_side $core_x0 $core_y0 $core_x1 $core_y1]

initialize_floorplan -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site CoreSite

# Make tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $TRACK_X_PITCH -y_offset 0 -y_pitch $TRACK_Y_PITCH
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Make the pad rows
make_fake_io_site -name IOLibSite -width 1 -height $IO_LENGTH
make_fake_io_site -name IOLibCSite -width $IO_LENGTH -height $IO_LENGTH
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset [expr {$IO_BONDPAD_SIZE + $IO_SEALRING_OFFSET}]

# Find a signal pad through the net of its port
proc pad_of_port {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    fail "no port $port in the netlist"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isPad]} {
      return $inst
    }
  }
  fail "no pad on port $port"
}

# Find the supply pads of one side by master, in name order
proc supply_pads {master side} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp "_${side}(_\\d+)?\$" [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set result {}
  foreach entry [lsort -index 0 $found] {
    lappend result [lindex $entry 1]
  }
  return $result
}

proc bus {name from to} {
  set bits {}
  for {set i $from} {$i <= $to} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Order the pads of each side, west and east from the south end, north and
# south from the west end. A supply pair {kind anchor} starts at a fraction
# of the side or sits at its far end, and never comes ahead of the pads
# listed before it.
set pad_order(west) [concat adc_clk [bus adca_d 0 9] {{core 0.5}} [bus adca_d 10 13] adca_or {{io end}}]
set pad_order(south) [concat [bus adcb_d 0 7] {{core 0.5}} [bus adcb_d 8 13] adcb_or {{io end}}]
set pad_order(north) [concat rst_n test_mode scan_en [bus dn_d 0 3] dn_clk {{core 0.3333}} \
  core_clk rev_marker pm_trig {{core 0.6667}} {{io end}}]
set pad_order(east) [concat [bus up_d 0 10] up_clk {{core 0.5}} {{io end}}]

# Start of a core pair that the fixed rule centres at a fraction of the side
proc pair_start_um {anchor} {
  return [snap_down [expr {$::row_start + $anchor * $::row_length - $::pad_width}] 1.0]
}

# The next power and ground pads of a kind on this side, placed from a start.
# Power pads come first in the list, then ground pads, each in name order.
proc take_pair {kind first} {
  global supply next_pair side pad_width
  set count [llength $supply($kind)]
  set half [expr {$count / 2}]
  set index $next_pair($kind)
  if {$index >= $half} {
    fail "side $side has no $kind supply pair left"
  }
  incr next_pair($kind)
  return [list [list [lindex $supply($kind) $index] $first 1] \
    [list [lindex $supply($kind) [expr {$half + $index}]] [expr {$first + $pad_width}] 1]]
}

set pad_rows {west IO_WEST south IO_SOUTH north IO_NORTH east IO_EAST}
set supply_masters {core {sg13g2_IOPadVdd sg13g2_IOPadVss} io {sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}}
set all_pads {}

foreach {side row_name} $pad_rows {
  set row {}
  foreach candidate [$block getRows] {
    if {[$candidate getName] eq $row_name} {
      set row $candidate
    }
  }
  set box [$row getBBox]
  if {[$row getDirection] eq "HORIZONTAL"} {
    set row_start [expr {double([$box xMin]) / $dbu}]
    set row_end [expr {double([$box xMax]) / $dbu}]
  } else {
    set row_start [expr {double([$box yMin]) / $dbu}]
    set row_end [expr {double([$box yMax]) / $dbu}]
  }
  set row_length [expr {$row_end - $row_start}]

  # Take the supply pads of this side
  set supply(core) [concat {*}[lmap master [dict get $supply_masters core] {supply_pads $master $side}]]
  set supply(io) [concat {*}[lmap master [dict get $supply_masters io] {supply_pads $master $side}]]
  set next_pair(core) 0
  set next_pair(io) 0

  # Give each pad a slot of one pad width from the start of the side, and a
  # pair at the end a place against the far corner. Under the "after" rule a
  # core pair starts at its fraction of the side or at the first free slot.
  # Under the "fixed" rule it is centred at its fraction, and a pad listed
  # before it that would reach into it, with the gap, continues after it.
  set pad_width [expr {double([[[pad_of_port [lindex $pad_order($side) 0]] getMaster] getWidth]) / $dbu}]
  set slot_count [expr {int(floor($row_length / $pad_width))}]
  set cursor 0
  set cursor_um $row_start
  set placed {}
  set entries $pad_order($side)
  set taken {}
  for {set position 0} {$position < [llength $entries]} {incr position} {
    set entry [lindex $entries $position]
    if {[lsearch -exact $taken $position] >= 0} {
      continue
    }
    if {[llength $entry] == 1} {
      if {$PAD_SUPPLY_RULE eq "fixed"} {
        # the next core pair in the order, if this pad would reach into it
        for {set ahead [expr {$position + 1}]} {$ahead < [llength $entries]} {incr ahead} {
          if {[llength [lindex $entries $ahead]] == 2 && [lsearch -exact $taken $ahead] < 0} {
            break
          }
        }
        if {$ahead < [llength $entries] && [lindex $entries $ahead 1] ne "end"} {
          set first [pair_start_um [lindex $entries $ahead 1]]
          if {$cursor_um + $pad_width + $SUPPLY_PAD_GAP_UM > $first} {
            lappend placed {*}[take_pair [lindex $entries $ahead 0] $first]
            lappend taken $ahead
            set cursor_um [expr {$first + 2.0 * $pad_width + $SUPPLY_PAD_GAP_UM}]
          }
        }
        lappend placed [list [pad_of_port $entry] $cursor_um 0]
        set cursor_um [expr {$cursor_um + $pad_width}]
      } else {
        lappend placed [list [pad_of_port $entry] [expr {$row_start + $cursor * $pad_width}] 0]
        incr cursor
      }
      continue
    }
    lassign $entry kind anchor
    if {$anchor eq "end"} {
      set start [expr {$slot_count - 2}]
      set first [expr {$row_end - 2.0 * $pad_width - $SUPPLY_PAD_GAP_UM}]
    } elseif {$PAD_SUPPLY_RULE eq "fixed"} {
      set first [pair_start_um $anchor]
      if {$first < $cursor_um} {
        fail [format "side %s: the %s pair at %.3g of the side starts at %.1f um, before the end of the pads ahead of it at %.1f um" \
          $side $kind $anchor $first $cursor_um]
      }
      set start [expr {int(floor(($first - $row_start) / $pad_width))}]
    } else {
      set start [expr {max(int(round($anchor * $slot_count)) - 1, $cursor)}]
      set first [expr {$row_start + $start * $pad_width}]
    }
    lappend placed {*}[take_pair $kind $first]
    set cursor [expr {$start + 2}]
    set cursor_um [expr {$first + 2.0 * $pad_width + $SUPPLY_PAD_GAP_UM}]
  }
  foreach kind {core io} {
    if {$next_pair($kind) * 2 != [llength $supply($kind)]} {
      fail "side $side has [llength $supply($kind)] $kind supply pads, the order places [expr {$next_pair($kind) * 2}]"
    }
  }
  if {$cursor > $slot_count} {
    fail "side $side needs $cursor pad slots, the row holds $slot_count"
  }

  # Leave a filler gap beside each supply pad, pushing later pads along
  set locations {}
  set previous_end $row_start
  set previous_supply 0
  foreach item $placed {
    lassign $item inst location is_supply
    set earliest $previous_end
    if {$is_supply || $previous_supply} {
      set earliest [expr {$previous_end + $SUPPLY_PAD_GAP_UM}]
    }
    set location [snap_up [expr {max($location, $earliest)}] 1.0]
    lappend locations $location
    set previous_end [expr {$location + $pad_width}]
    set previous_supply $is_supply
  }

  # Pull pads back from the far end where the gaps ran over it
  set latest_end $row_end
  for {set i [expr {[llength $placed] - 1}]} {$i >= 0} {incr i -1} {
    set location [expr {min([lindex $locations $i], [snap_down [expr {$latest_end - $pad_width}] 1.0])}]
    lset locations $i $location
    set latest_end $location
    if {$i > 0 && ([lindex $placed $i 2] || [lindex $placed [expr {$i - 1}] 2])} {
      set latest_end [expr {$location - $SUPPLY_PAD_GAP_UM}]
    }
  }
  if {[lindex $locations 0] < $row_start - 1e-6} {
    fail "pads of side $side do not fit its row of $row_length um"
  }

  foreach item $placed location $locations {
    set inst [lindex $item 0]
    place_pad -row $row_name -location $location [$inst getName]
    lappend all_pads $inst
  }
  puts [format "side %s: %d pads from %.0f to %.0f um, row %.0f to %.0f um" $side [llength $placed] \
    [lindex $locations 0] [expr {[lindex $locations end] + $pad_width}] $row_start $row_end]
}

# Check that every pad has a place
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad] && [lsearch -exact $all_pads $inst] < 0} {
    fail "pad [$inst getName] is in no side's order"
  }
}

# Close the ring
place_corners $IO_CORNER_CELL
foreach {side row_name} $pad_rows {
  place_io_fill -row $row_name {*}$IO_FILLER_CELLS
}
connect_by_abutment

# Put a bond pad, with the port's terminal, on the outer pin of each pad
place_bondpad -bond $IO_BONDPAD_NAME -offset $IO_BONDPAD_OFFSET [lmap inst $all_pads {$inst getName}]
remove_io_rows

# Keep each signal port's terminal on its bond pad's Metal5, so that no
# signal shape lies above Metal5; the bond pad's own stack joins it to the top.
set metal5 [[ord::get_db_tech] findLayer Metal5]
set moved_terminals 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "Metal5"} {
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $metal5 {*}$rect
        incr moved_terminals
      }
    }
  }
}
puts "signal port terminals moved to Metal5: $moved_terminals"

# Find the macros by master and name
foreach key {u_raw0 u_raw1 u_trk0 u_trk1 u_trk2 u_trk3} {
  set macro($key) [find_macro $sram_big $key]
}
foreach key {u_fft0 u_fft1 u_coef} {
  set macro($key) [find_macro $sram_small $key]
}
set big_width [expr {double([[$macro(u_raw0) getMaster] getWidth]) / $dbu}]
set big_height [expr {double([[$macro(u_raw0) getMaster] getHeight]) / $dbu}]
set small_width [expr {double([[$macro(u_fft0) getMaster] getWidth]) / $dbu}]
set small_height [expr {double([[$macro(u_fft0) getMaster] getHeight]) / $dbu}]

# Check that the macro stack fits the core
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set pair_height [expr {2.0 * $big_height + $PIN_CHANNEL_UM}]
set column_height [expr {3.0 * $pair_height + 2.0 * $PAIR_GAP_UM}]
# FFT0 stands back to back with TRK3 but a small gap above it: both macros
# carry Metal4 supply pins to their edges, and VDD of one meets VSS of the other
# where they abut.
set fft_gap_um 4.2
set fft_height [expr {$fft_gap_um + 2.0 * $small_height + $FFT_CHANNEL_UM}]
# The FFT pair stands on the column, or beside it
set stack_height [expr {$COLUMN_LIFT_UM + $column_height + ($FFT_PLACE eq "top" ? $fft_height : 0.0)}]
if {$stack_height > $core_height} {
  fail [format "macro column%s needs %.1f um of height, the core has %.1f um" \
    [expr {$FFT_PLACE eq "top" ? " and FFT pair" : ""}] $stack_height $core_height]
}
if {$big_width + $EAST_BAND_UM > $core_width} {
  fail [format "macro column and east band need %.1f um of width, the core has %.1f um" [expr {$big_width + $EAST_BAND_UM}] $core_width]
}
set keepout_x0 [expr {$core_x1 - $KEEPOUT_UM}]
set keepout_y0 [expr {$core_y1 - $KEEPOUT_UM}]
set column_x0 [snap_down [expr {$core_x1 - $EAST_BAND_UM - $big_width}] $site_width]
set column_y0 [snap_up [expr {$core_y0 + $COLUMN_LIFT_UM}] $TRACK_Y_PITCH]
set column_top [expr {$column_y0 + $column_height}]
if {$column_top > $keepout_y0} {
  fail [format "macro column reaches %.1f um, above the keep-out at %.1f um" $column_top $keepout_y0]
}

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus LOCKED
  puts [format "%-4s at (%.3f %.3f) %s" $orient $x $y [$inst getName]]
}

# Place the column in three back-to-back pairs around their pin channels
set y $column_y0
foreach {lower upper} {u_raw0 u_raw1 u_trk0 u_trk1 u_trk2 u_trk3} {
  place_fixed $macro($lower) $column_x0 $y MX
  place_fixed $macro($upper) $column_x0 [expr {$y + $big_height + $PIN_CHANNEL_UM}] R0
  set y [expr {$y + $pair_height + $PAIR_GAP_UM}]
}

# West face of the column, and the span between the pin channels of two
# pairs (0 the lowest) that a small macro block beside it may take
set logic_x1 [expr {$column_x0 - $MACRO_HALO_UM}]
proc between_channels {lower} {
  global column_y0 pair_height PAIR_GAP_UM big_height PIN_CHANNEL_UM
  set y0 [expr {$column_y0 + $lower * ($pair_height + $PAIR_GAP_UM) + $big_height + $PIN_CHANNEL_UM}]
  return [list $y0 [expr {$y0 + $pair_height + $PAIR_GAP_UM - $PIN_CHANNEL_UM}]]
}
# x of a small macro against the column's west face, with a channel of one
# halo between
proc beside_column_x {} {
  global column_x0 MACRO_HALO_UM small_width site_width core_x0
  set x0 [snap_down [expr {$column_x0 - $MACRO_HALO_UM - $small_width}] $site_width]
  if {$x0 - $MACRO_HALO_UM < $core_x0} {
    fail "a small macro and its halo do not fit west of the macro column"
  }
  return $x0
}
# y of a block of one height centred in a span, or a failure if it overflows
proc centred_y {span height what} {
  lassign $span y0 y1
  if {$height > $y1 - $y0} {
    fail [format "%s needs %.1f um between the pin channels, the column leaves %.1f um" $what $height [expr {$y1 - $y0}]]
  }
  return [snap_down [expr {($y0 + $y1 - $height) / 2.0}] $::TRACK_Y_PITCH]
}

if {$FFT_PLACE eq "top"} {
  # Place the FFT pair on the column, east against the keep-out's halo
  set fft_x0 [snap_down [expr {$keepout_x0 - $MACRO_HALO_UM - $small_width}] $site_width]
  if {$fft_x0 < $core_x0} {
    fail "FFT pair does not fit west of the keep-out"
  }
  set fft0_y [expr {$column_top + $fft_gap_um}]
} else {
  # Place the FFT pair against the column between the pin channels of the
  # second and third pairs, so that it leaves the north edge and its row of
  # macros leaves one wide passage west of it
  set fft_x0 [beside_column_x]
  set fft0_y [centred_y [between_channels 1] [expr {2.0 * $small_height + $FFT_CHANNEL_UM}] "FFT pair"]
}
place_fixed $macro(u_fft0) $fft_x0 $fft0_y MX
place_fixed $macro(u_fft1) $fft_x0 [expr {$fft0_y + $small_height + $FFT_CHANNEL_UM}] R0

switch $COEF_PLACE {
  centre {
    # Place COEF in the middle of the logic, where the FIR gathers
    set coef_x0 [snap_down [expr {($core_x0 + $logic_x1 - $small_width) / 2.0}] $site_width]
    set coef_y0 [snap_down [expr {($core_y0 + $core_y1 - $small_height) / 2.0}] $TRACK_Y_PITCH]
    if {$coef_x0 - $MACRO_HALO_UM < $core_x0} {
      fail "COEF and its halo do not fit west of the macro column"
    }
  }
  west {
    # Place COEF against the west core edge at the middle of the side, in
    # front of the west core supply pair, where no signal pad enters
    set coef_x0 [snap_up $core_x0 $site_width]
    set coef_y0 [snap_down [expr {($core_y0 + $core_y1 - $small_height) / 2.0}] $TRACK_Y_PITCH]
    if {$coef_x0 + $small_width + $MACRO_HALO_UM > $logic_x1} {
      fail "COEF and its halo do not fit west of the macro column"
    }
  }
  column {
    # Place COEF against the column between the pin channels of the first
    # and second pairs
    set coef_x0 [beside_column_x]
    set coef_y0 [centred_y [between_channels 0] $small_height "COEF"]
  }
}
place_fixed $macro(u_coef) $coef_x0 $coef_y0 R0

# Fail where two macros overlap, as COEF centred in the logic would on the
# FFT pair beside the column
set placed_macros [lsort [array names macro]]
foreach first $placed_macros {
  foreach second $placed_macros {
    if {[string compare $first $second] >= 0} {
      continue
    }
    set a [$macro($first) getBBox]
    set b [$macro($second) getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros $first and $second overlap"
    }
  }
}

# Block the keep-out for cells and signal wires
create_blockage -region [list $keepout_x0 $keepout_y0 $core_x1 $core_y1]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  create_obstruction -region [list $keepout_x0 $keepout_y0 $core_x1 $core_y1] -layer $layer
}

# Give each macro side a halo, or a soft blockage over a channel to the next macro
proc box_of {inst} {
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $::dbu}}]
}

proc clip_to_core {x0 y0 x1 y1} {
  return [list [expr {max($x0, $::core_x0)}] [expr {max($y0, $::core_y0)}] \
    [expr {min($x1, $::core_x1)}] [expr {min($y1, $::core_y1)}]]
}

set channel_reach [expr {max($PIN_CHANNEL_UM, $FFT_CHANNEL_UM, $PAIR_GAP_UM) + 1.0}]
set macro_boxes [lmap key [array names macro] {box_of $macro($key)}]
foreach box $macro_boxes {
  lassign $box x0 y0 x1 y1
  set faces {left 1 right 1 bottom 1 top 1}
  foreach other $macro_boxes {
    if {$other eq $box} {
      continue
    }
    lassign $other ox0 oy0 ox1 oy1
    set x_overlap [expr {min($x1, $ox1) - max($x0, $ox0)}]
    set y_overlap [expr {min($y1, $oy1) - max($y0, $oy0)}]
    set gap_above [expr {$oy0 - $y1}]
    set gap_right [expr {$ox0 - $x1}]
    if {$x_overlap > 0 && $gap_above > 0 && $gap_above < $channel_reach} {
      dict set faces top 0
      create_blockage -soft -region [list [expr {max($x0, $ox0)}] $y1 [expr {min($x1, $ox1)}] $oy0]
    }
    if {$x_overlap > 0 && $y0 - $oy1 > 0 && $y0 - $oy1 < $channel_reach} {
      dict set faces bottom 0
    }
    if {$y_overlap > 0 && $gap_right > 0 && $gap_right < $channel_reach} {
      dict set faces right 0
      create_blockage -soft -region [list $x1 [expr {max($y0, $oy0)}] $ox0 [expr {min($y1, $oy1)}]]
    }
    if {$y_overlap > 0 && $x0 - $ox1 > 0 && $x0 - $ox1 < $channel_reach} {
      dict set faces left 0
    }
  }
  set halo $MACRO_HALO_UM
  set strips [dict create \
    left [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] $x0 [expr {$y1 + $halo}]] \
    right [list $x1 [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]] \
    bottom [list $x0 [expr {$y0 - $halo}] $x1 $y0] \
    top [list $x0 $y1 $x1 [expr {$y1 + $halo}]]]
  dict for {face wanted} $faces {
    if {!$wanted} {
      continue
    }
    lassign [clip_to_core {*}[dict get $strips $face]] sx0 sy0 sx1 sy1
    # a face on the core edge has no halo inside the core
    if {$sx1 - $sx0 > 1e-6 && $sy1 - $sy0 > 1e-6} {
      create_blockage -region [list $sx0 $sy0 $sx1 $sy1]
    }
  }
}

# Cut the rows under the macros and out of the keep-out
cut_rows -halo_width_x 6 -halo_width_y 6
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$row getSite] ne $site || [$box yMax] <= [um $keepout_y0] || [$box xMax] <= [um $keepout_x0]} {
    continue
  }
  set origin [$row getOrigin]
  set sites [expr {int(floor(([um $keepout_x0] - [lindex $origin 0]) / double([$site getWidth])))}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites [$site getWidth]
  }
}

report_design_area
save_stage 1_floorplan
