# Floorplan and scan check on a placed design
#
# Reads LEF_FILES (technology first) and DEF_FILE from the environment, with
# CORE_MARGIN_UM, KEEPOUT_UM, UTIL_MIN_PCT, UTIL_MAX_PCT and FLOW_SETTINGS.
# Prints one line per check and exits 1 if any check fails or cannot run.

set failures 0
set checks 0

proc result {name ok detail} {
  global failures checks
  incr checks
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc env_or_fail {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL setup: environment variable $name is not set"
    exit 1
  }
  return $::env($name)
}

# read the design
foreach lef [env_or_fail LEF_FILES] {
  read_lef $lef
}
read_def [env_or_fail DEF_FILE]

set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL setup: no block after reading the DEF"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
set keepout_um [env_or_fail KEEPOUT_UM]
set util_min [env_or_fail UTIL_MIN_PCT]
set util_max [env_or_fail UTIL_MAX_PCT]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set die_w [um [$die dx]]
set die_h [um [$die dy]]
puts "INFO die [format %.1f $die_w] x [format %.1f $die_h] um, core [format %.1f [expr {$core_x1 - $core_x0}]] x [format %.1f [expr {$core_y1 - $core_y0}]] um"

# keep-out at the northeast core corner
set ko_x0 [expr {$core_x1 - $keepout_um}]
set ko_y0 [expr {$core_y1 - $keepout_um}]

proc overlaps {ax0 ay0 ax1 ay1 bx0 by0 bx1 by1} {
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# sort instances by kind
set macros {}
set pads {}
set std_area 0.0
set macro_area 0.0
set in_keepout {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  if {$type eq "BLOCK"} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match PAD* $type] || $type eq "PAD"} {
    lappend pads $inst
  } elseif {[string match CORE* $type]} {
    set name [$master getName]
    if {![string match *fill* $name] && ![string match *decap* $name]} {
      set std_area [expr {$std_area + $area}]
    }
  }
  if {![string match PAD* $type] && ![string match *ENDCAP* $type]} {
    if {[overlaps $x0 $y0 $x1 $y1 $ko_x0 $ko_y0 $core_x1 $core_y1]} {
      lappend in_keepout [$inst getName]
    }
  }
}

# utilization by the plan's definition
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set free_area [expr {$core_area - $keepout_um * $keepout_um}]
set util [expr {100.0 * ($std_area + $macro_area) / $free_area}]
result utilization [expr {$util >= $util_min && $util <= $util_max}] \
  "[format %.2f $util]% (cells [format %.0f $std_area] um2 + macros [format %.0f $macro_area] um2 over [format %.0f $free_area] um2), bounds $util_min to $util_max"

# keep-out holds no cell
result keepout_cells [expr {[llength $in_keepout] == 0}] \
  "[llength $in_keepout] instances in the keep-out [lrange $in_keepout 0 4]"

# keep-out is blocked for placement and for Metal1 to Metal5
set placement_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[um [$box xMin]] <= $ko_x0 + 0.01 && [um [$box yMin]] <= $ko_y0 + 0.01 && [um [$box xMax]] >= $core_x1 - 0.01 && [um [$box yMax]] >= $core_y1 - 0.01} {
    set placement_blocked 1
  }
}
result keepout_placement_blockage $placement_blocked "placement blockage covering the keep-out"
set routed_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[um [$box xMin]] <= $ko_x0 + 0.01 && [um [$box yMin]] <= $ko_y0 + 0.01 && [um [$box xMax]] >= $core_x1 - 0.01 && [um [$box yMax]] >= $core_y1 - 0.01} {
    lappend routed_layers [[$box getTechLayer] getName]
  }
}
set missing {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  if {[lsearch -exact $routed_layers $layer] < 0} {
    lappend missing $layer
  }
}
result keepout_routing_blockage [expr {[llength $missing] == 0}] "layers blocked: [lsort -unique $routed_layers]; missing: $missing"

# macros: count, legal orientation, inside the core, no overlap
set legal_orients {R0 MX MY R180}
set bad_orient {}
set outside {}
foreach inst $macros {
  if {[lsearch -exact $legal_orients [$inst getOrient]] < 0} {
    lappend bad_orient "[$inst getName]:[$inst getOrient]"
  }
  set box [$inst getBBox]
  if {[um [$box xMin]] < $core_x0 || [um [$box yMin]] < $core_y0 || [um [$box xMax]] > $core_x1 || [um [$box yMax]] > $core_y1} {
    lappend outside [$inst getName]
  }
}
result macro_count [expr {[llength $macros] == 9}] "[llength $macros] macros, 9 expected"
result macro_orientation [expr {[llength $bad_orient] == 0}] "N, FS, FN or S only; bad: $bad_orient"
result macro_inside_core [expr {[llength $outside] == 0}] "outside the core: $outside"
set overlapping {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[overlaps [$a xMin] [$a yMin] [$a xMax] [$a yMax] [$b xMin] [$b yMin] [$b xMax] [$b yMax]]} {
      lappend overlapping "[[lindex $macros $i] getName]/[[lindex $macros $j] getName]"
    }
  }
}
result macro_overlap [expr {[llength $overlapping] == 0}] "overlapping pairs: $overlapping"

# pad sides by the pad table
proc pad_side {inst} {
  global die_w die_h dbu
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set distances [list [list west $cx] [list east [expr {$die_w - $cx}]] [list south $cy] [list north [expr {$die_h - $cy}]]]
  return [lindex [lsort -real -index 1 $distances] 0 0]
}
set expected_side {}
foreach name {adc_clk adca_or} { dict set expected_side $name west }
for {set i 0} {$i < 14} {incr i} {
  dict set expected_side adca_d$i west
  dict set expected_side adcb_d$i south
}
dict set expected_side adcb_or south
foreach name {rst_n test_mode scan_en dn_d0 dn_d1 dn_d2 dn_d3 dn_clk core_clk rev_marker pm_trig} {
  dict set expected_side $name north
}
for {set i 0} {$i < 11} {incr i} {
  dict set expected_side up_d$i east
}
dict set expected_side up_clk east
set wrong_side {}
set seen_pads 0
foreach inst $pads {
  set name [$inst getName]
  if {![regexp {u_pad_(.*)$} $name -> signal]} {
    continue
  }
  if {[dict exists $expected_side $signal]} {
    incr seen_pads
    set side [pad_side $inst]
    if {$side ne [dict get $expected_side $signal]} {
      lappend wrong_side "$signal:$side"
    }
  }
}
result pad_count [expr {$seen_pads == 54}] "$seen_pads signal pads found, 54 expected"
result pad_sides [expr {[llength $wrong_side] == 0}] "pads on the wrong side: $wrong_side"

# No north signal pad stands over a macro or the keep-out, nor over a macro
# within NORTH_CLEAR_UM of the north core edge (400 um unless given). The
# compact die gives less: its column's top stands 319 um below the edge, and
# the rows between take the three north pads' nets that enter above it.
set north_clear_um [expr {[info exists ::env(NORTH_CLEAR_UM)] ? $::env(NORTH_CLEAR_UM) : 400.0}]
set north_clash {}
foreach inst $pads {
  set name [$inst getName]
  if {![regexp {u_pad_(.*)$} $name -> signal] || ![dict exists $expected_side $signal]} {
    continue
  }
  if {[dict get $expected_side $signal] ne "north"} {
    continue
  }
  set pbox [$inst getBBox]
  set px0 [um [$pbox xMin]]
  set px1 [um [$pbox xMax]]
  if {$px0 < $core_x1 && $ko_x0 < $px1} {
    lappend north_clash "$signal:keep-out"
  }
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {$px0 < [um [$mbox xMax]] && [um [$mbox xMin]] < $px1 && [um [$mbox yMax]] > $core_y1 - $north_clear_um} {
      lappend north_clash "$signal:[$macro getName]"
    }
  }
}
result north_pads_clear [expr {[llength $north_clash] == 0}] \
  "north signal pads above a macro within [format %.0f $north_clear_um] um of the edge or the keep-out: $north_clash"

# the stack of SRAMs fits the core
set stack_top 0.0
set stack_bottom 1e9
foreach macro $macros {
  set mbox [$macro getBBox]
  if {[um [$mbox xMax]] > $core_x0 + 0.5 * ($core_x1 - $core_x0)} {
    set stack_top [expr {max($stack_top, [um [$mbox yMax]])}]
    set stack_bottom [expr {min($stack_bottom, [um [$mbox yMin]])}]
  }
}
result stack_fits [expr {$stack_bottom >= $core_y0 && $stack_top <= $core_y1}] \
  "east stack from [format %.1f $stack_bottom] to [format %.1f $stack_top] um within core [format %.1f $core_y0] to [format %.1f $core_y1] um"

# No signal pad on any side enters the core where a macro or the keep-out
# stands nearer the core edge than one macro halo (DR-6): its wire needs that
# room to turn. Halos themselves may be crossed, as bus B runs along the 40 um
# lift under RAW0's halo.
set entry_depth_um 40.0
set entry_clash {}
foreach inst $pads {
  set name [$inst getName]
  if {![regexp {u_pad_(.*)$} $name -> signal] || ![dict exists $expected_side $signal]} {
    continue
  }
  set side [pad_side $inst]
  set pbox [$inst getBBox]
  if {$side in {west east}} {
    set p0 [um [$pbox yMin]]
    set p1 [um [$pbox yMax]]
  } else {
    set p0 [um [$pbox xMin]]
    set p1 [um [$pbox xMax]]
  }
  set blockers [list [list keep-out $ko_x0 $ko_y0 $core_x1 $core_y1]]
  foreach macro $macros {
    set mbox [$macro getBBox]
    lappend blockers [list [$macro getName] [um [$mbox xMin]] [um [$mbox yMin]] [um [$mbox xMax]] [um [$mbox yMax]]]
  }
  foreach blocker $blockers {
    lassign $blocker what bx0 by0 bx1 by1
    switch $side {
      west  { set near [expr {$bx0 < $core_x0 + $entry_depth_um}]; set b0 $by0; set b1 $by1 }
      east  { set near [expr {$bx1 > $core_x1 - $entry_depth_um}]; set b0 $by0; set b1 $by1 }
      south { set near [expr {$by0 < $core_y0 + $entry_depth_um}]; set b0 $bx0; set b1 $bx1 }
      north { set near [expr {$by1 > $core_y1 - $entry_depth_um}]; set b0 $bx0; set b1 $bx1 }
    }
    if {$near && $p0 < $b1 && $b0 < $p1} {
      lappend entry_clash "$signal:$what"
    }
  }
}
result pad_entries_clear [expr {[llength $entry_clash] == 0}] \
  "signal pads entering within [format %.0f $entry_depth_um] um of a macro or the keep-out: $entry_clash"

# scan chains: trace back from the scan output muxes to the scan-in pads
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_root {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list [$net getName] $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} {
      return [list [$inst getName] $inverted]
    }
    if {[string match *inv* $master]} {
      set inverted [expr {1 - $inverted}]
    }
    set next ""
    foreach pin {A CLK I} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    if {$next eq ""} {
      return [list "$master" $inverted]
    }
    set net $next
  }
  return [list unknown $inverted]
}

set chains {}
set chain_problems {}
set used_spares 0
set chain_flops 0
for {set bit 0} {$bit < 8} {incr bit} {
  set mux [$block findInst "u_core/u_scan_port/g_bit\\\[$bit\\\].u_mux"]
  if {$mux eq "NULL"} {
    set mux [$block findInst "u_core.u_scan_port.g_bit\[$bit\].u_mux"]
  }
  if {$mux eq "NULL"} {
    foreach inst [$block getInsts] {
      if {[string match "*u_scan_port*g_bit*$bit*u_mux" [$inst getName]]} {
        set mux $inst
      }
    }
  }
  if {$mux eq "NULL"} {
    lappend chain_problems "chain $bit: scan output multiplexer not found"
    continue
  }
  set net [[$mux findITerm A1] getNet]
  set domains {}
  set length 0
  set order {}
  set head ""
  set link_inverters 0
  while {$net ne "NULL" && $length < 100000} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      set head "undriven:[$net getName]"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} {
      set head [$inst getName]
      break
    }
    if {[string match sg13g2_sdf* $master]} {
      if {$link_inverters % 2} {
        lappend chain_problems "chain $bit inverts the link into [$inst getName]"
      }
      set link_inverters 0
      incr length
      set root [clock_root [$inst findITerm CLK]]
      lappend domains [lindex $root 0]
      lappend order [list [$inst getName] [lindex $root 1]]
      set net [[$inst findITerm SCD] getNet]
    } elseif {[string match *buf* $master] || [string match *dly* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match *inv* $master]} {
      # the routing stage's repairs put inverter pairs on some links
      incr link_inverters
      set net [[$inst findITerm A] getNet]
    } else {
      set head "stopped at $master [$inst getName]"
      break
    }
  }
  incr chain_flops $length
  set domain_set [lsort -unique $domains]
  if {[llength $domain_set] != 1} {
    lappend chain_problems "chain $bit crosses domains: $domain_set"
  }
  if {$head ne "u_pad_adca_d$bit"} {
    lappend chain_problems "chain $bit starts at $head, expected u_pad_adca_d$bit"
  }
  if {$length == 0} {
    lappend chain_problems "chain $bit is empty"
  } else {
    set last [lindex $order 0 0]
    if {[string match *stage1* $last]} {
      lappend chain_problems "chain $bit ends on synchronizer stage $last"
    }
  }
  for {set index 0} {$index < [llength $order]} {incr index} {
    lassign [lindex $order $index] name edge
    if {![string match spare_* $name]} {
      continue
    }
    foreach neighbour [list [expr {$index - 1}] [expr {$index + 1}]] {
      if {$neighbour >= 0 && $neighbour < [llength $order] && [lindex $order $neighbour 1] != $edge} {
        lappend chain_problems "chain $bit: $name sits beside [lindex $order $neighbour 0] of the other clock edge"
      }
    }
    incr used_spares
    puts "INFO chain $bit holds the used spare $name, [expr {$index + 1}] flip-flops from the scan output"
  }
  lappend chains [list $bit $length $domain_set]
  puts "INFO chain $bit: $length flops, clock [lindex $domain_set 0]"
}
set unchained 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master]} {
    incr unchained
  }
}
result scan_chains [expr {[llength $chain_problems] == 0 && [llength $chains] == 8}] "[llength $chains] chains, $chain_flops flops; problems: $chain_problems"
result scan_coverage [expr {$unchained == 0}] "$unchained flip-flops without scan"

# every clock gate's test enable hangs on the scan_en tree, through buffers
# and pairs of the routing stage's inverters
set scan_en_nets [dict create]
set pad [$block findInst u_pad_scan_en]
set open_nets {}
if {$pad ne "NULL"} {
  foreach iterm [$pad getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend open_nets [list [$iterm getNet] 0]
    }
  }
}
while {[llength $open_nets] > 0} {
  lassign [lindex $open_nets 0] net inverted
  set open_nets [lrange $open_nets 1 end]
  if {[dict exists $scan_en_nets [$net getName]]} {
    continue
  }
  dict set scan_en_nets [$net getName] $inverted
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match sg13g2_buf* $master]} {
      set output [$inst findITerm X]
      set next $inverted
    } elseif {[string match sg13g2_inv* $master]} {
      set output [$inst findITerm Y]
      set next [expr {1 - $inverted}]
    } else {
      continue
    }
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend open_nets [list [$output getNet] $next]
    }
  }
}
set gates 0
set gates_off {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  incr gates
  set net [[$inst findITerm SCE] getNet]
  if {$net eq "NULL" || ![dict exists $scan_en_nets [$net getName]] || [dict get $scan_en_nets [$net getName]]} {
    lappend gates_off [$inst getName]
  }
}
result clock_gate_test_enables [expr {[dict size $scan_en_nets] > 0 && $gates > 0 && [llength $gates_off] == 0}] \
  "$gates clock gates, [llength $gates_off] with SCE off the scan_en tree of [dict size $scan_en_nets] nets or inverted: [lrange $gates_off 0 4]"

# signals stay on Metal1 to Metal5
set settings [env_or_fail FLOW_SETTINGS]
set handle [open $settings]
set text [read $handle]
close $handle
result routing_layers [regexp {MAX_ROUTING_LAYER\s+Metal5} $text] "the flow's top signal layer is Metal5 in $settings"
set high_wires 0
# Count top-metal shapes in the DEF's regular nets, where the router's wires
# stand
set handle [open [env_or_fail DEF_FILE]]
set in_nets 0
while {[gets $handle line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets && [regexp {TopMetal} $line]} {
    incr high_wires
  }
}
close $handle
result signal_top_layer [expr {$high_wires == 0}] "$high_wires signal wire shapes above Metal5"

puts "$checks checks, $failures failed"
if {$failures > 0} {
  exit 1
}
exit 0
