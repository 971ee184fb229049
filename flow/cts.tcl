# Clock trees and timing repair at two corners

source [file join [file dirname [info script]] settings.tcl]

# scan shift constraints, beside the func ones
set shift_sdc_file [file join [file dirname $sdc_file] shift.sdc]

# Tree limits: the Liberty fanout limit of 8 holds on clock nets too
set CTS_CLUSTER_SIZE 8
set CTS_MAX_SKEW 0.15
# Hold margin, for the SRAMs' hold checks
set HOLD_MARGIN 0.1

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

# Read both corners and the placed design
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db [stage_db 4_place]
set block [ord::get_db_block]

# Time the func mode at both corners, and the shift mode too, whose scan
# inputs have their own hold checks against core_clk
proc read_constraints {} {
  set_mode func
  read_sdc $::sdc_file
  read_sdc -mode shift $::shift_sdc_file
  # Repair the shift mode for hold alone. Its output setup is set by the
  # tester's 5 pF on the pads, which no repair moves, and sign-off judges it.
  # On the compact die the upstream link sits at the column's west face, some
  # 800 um from its pads, and the core side of those paths needs buffers:
  # there the repair takes the shift mode's output setup too.
  if {!$::COMPACT} {
    set_mode shift
    set_false_path -setup -to [all_outputs]
  }
  set_mode func
}
read_constraints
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

# Place the spare cells, whose flip-flops join the core_clk tree
source [file join [file dirname [info script]] spares.tcl]

# Build the trees of core_clk, adc_clk and dn_clk
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $CTS_CLUSTER_SIZE -max_skew $CTS_MAX_SKEW
global_connect

# Give every clock gate with more than a leaf's loads a tree below it. The
# tree builder may leave a gated clock of ten registers or fewer as one net,
# which the gate's drive of 1 cannot carry.
if {$LOW_POWER} {
  set gate_buffer sg13g2_buf_8
  set gates_buffered 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
      continue
    }
    set gclk [[$inst findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gclk getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= $CTS_CLUSTER_SIZE} {
      continue
    }
    set index 0
    for {set first 0} {$first < [llength $loads]} {incr first $CTS_CLUSTER_SIZE} {
      set group [lrange $loads $first [expr {$first + $CTS_CLUSTER_SIZE - 1}]]
      set pins [lmap iterm $group {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
      insert_buffer -buffer_cell $gate_buffer -load_pins $pins \
        -buffer_name "clkgate_[$inst getId]_$index" -net_name "clkgate_[$inst getId]_$index"
      incr index
    }
    incr gates_buffered
    puts "[$inst getName]: [llength $loads] loads split over $index buffers"
  }
  puts "clock gates given a tree by the stage: $gates_buffered"
  detailed_placement
  global_connect
}

# Time the built trees from the same constraints
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_slacks [file join $results_dir 5_cts_tree.rpt]
report_clock_skew -digits 3

# Find the driver, or the first input, of a net or an instance
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# Latency of a rising edge at a pin, from the clock's port edge that causes
# it. Arrivals are the worst of all scenes, and the shift mode's slower
# clocks set both terms, so the difference holds in every mode.
proc latency {pin clock edge} {
  set port [get_ports $clock]
  return [expr {[get_property $pin arrival_max_rise] - [get_property $port arrival_max_$edge]}]
}

proc driver_latency {iterm clock} {
  return [latency [get_pins [$iterm getName]] $clock rise]
}

# Mean clock latency of a clock's registers on one edge
proc mean_latency {clock edge} {
  set total 0.0
  set count 0
  foreach cell [all_registers -${edge}_clock [get_clocks $clock] -cells] {
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$pin ne ""} {
      set total [expr {$total + [latency $pin $clock $edge]}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : 0.0}]
}

# Move each falling-edge branch of a clock up its tree. Synthesis clocks
# these registers through an inverter of its own, and the tree builder hangs
# that inverter on a leaf, so that they came about 0.5 ns after the others:
# the ADC capture registers against their pins, and the up_clk divider
# against the up_d word. The inverter goes to the tree net of the same
# polarity whose time best makes up the difference.
proc raise_falling_branches {clock} {
  set excess [expr {[mean_latency $clock fall] - [mean_latency $clock rise]}]
  if {$excess < 0.1} {
    return
  }
  set inverters {}
  foreach cell [all_registers -fall_clock [get_clocks $clock] -cells] {
    set pin [[$::block findInst [get_full_name $cell]] findITerm CLK]
    if {$pin eq "NULL"} {
      continue
    }
    set driver [[driver_of [$pin getNet]] getInst]
    while {[string match clkbuf_* [$driver getName]]} {
      set driver [[driver_of [[input_of $driver] getNet]] getInst]
    }
    dict set inverters [$driver getName] $driver
  }
  dict for {name inverter} $inverters {
    set input [input_of $inverter]
    set start [latency [get_pins [$input getName]] $clock rise]
    set best ""
    set best_error $excess
    set net [$input getNet]
    while {[set driver [driver_of $net]] ne "" && [string match clkbuf_* [[$driver getInst] getName]]} {
      set net [[input_of [$driver getInst]] getNet]
      set driver [driver_of $net]
      set time [driver_latency $driver $clock]
      set loads [expr {[llength [$net getITerms]] - 1}]
      # an inverted net's rising edge comes from the falling one, half a period later
      if {$time < 4.0 && $loads < $::CTS_CLUSTER_SIZE} {
        set error [expr {abs($start - $time - $excess)}]
        if {$error < $best_error} {
          set best $net
          set best_error $error
        }
      }
    }
    if {$best ne ""} {
      $input disconnect
      $input connect $best
      puts [format "%s: %s moved to %s, %.3f ns of %.3f ns made up" $clock $name [$best getName] \
        [expr {$excess - $best_error}] $excess]
    }
  }
}

foreach clock {adc_clk core_clk} {
  raise_falling_branches $clock
}
estimate_parasitics -placement
foreach clock {core_clk adc_clk dn_clk} {
  puts [format "%s mean latency: rising edge %.3f ns, falling edge %.3f ns" $clock \
    [mean_latency $clock rise] [mean_latency $clock fall]]
}

# Reorder each chain against the built tree. In the column walk of the
# placement stage a link often runs into a flip-flop on another leaf or
# clock gate whose clock comes 0.1 to 0.2 ns later, and hold repair then
# pads that link. Within each run of one edge the next flip-flop is picked
# from the next few of the walk: the nearest one whose clock comes at most
# a little later than that of the last one picked. Falls in latency cost a
# little too, so that the chain keeps room to fall. The early arrivals are
# those of the fast corner, where hold binds. The head and the tail of
# every chain stay, and a flip-flop that takes its D from the one before it
# (such as a synchronizer's second stage) stays behind it.
set chain_file [file join $results_dir 5_cts_scan_chains.txt]
# flip-flops of the walk to pick from, and how long one may wait
set reorder_pool 6
set reorder_wait 12
# latency rise that a link may take free, in ns, the cost in um of each ns
# beyond it, and that of each ns of fall
set latency_allowance 0.03
set latency_cost 10000.0
set fall_cost 300.0

# Trace a chain back from its scan-out mux through buffers, head first
proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|dlygate|dlyb)} [[$inst getMaster] getName]]
}

proc trace_chain {mux} {
  set traced {}
  set net [[$mux findITerm A1] getNet]
  while {[set driver [driver_of $net]] ne ""} {
    set inst [$driver getInst]
    if {[$inst findITerm SCD] ne "NULL" && [[$driver getMTerm] getName] eq "Q"} {
      lappend traced $inst
      set net [[$inst findITerm SCD] getNet]
    } elseif {[is_repeater $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return [lreverse $traced]
}

# Flip-flop that drives a scan data pin, through buffers
proc scan_source {inst} {
  set net [[$inst findITerm SCD] getNet]
  while {[set driver [driver_of $net]] ne "" && [is_repeater [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr {$driver eq "" ? "" : [$driver getInst]}]
}

foreach inst [$block getInsts] {
  if {[regexp {u_scan_port[./]g_bit\\?\[([0-9]+)\\?\][./]u_mux$} [$inst getName] -> bit]} {
    set scan_mux($bit) $inst
  }
}
for {set chain 0} {$chain < 8} {incr chain} {
  if {![info exists scan_mux($chain)]} {
    fail "no scan-out mux of chain $chain"
  }
  set chain_cells($chain) [trace_chain $scan_mux($chain)]
  if {[llength $chain_cells($chain)] == 0} {
    fail "chain $chain has no flip-flops"
  }
}

array set falling {}
foreach cell [all_registers -fall_clock [all_clocks] -cells -edge_triggered] {
  set falling([$block findInst [get_full_name $cell]]) 1
}

proc clock_arrival {inst} {
  return [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
}

proc distance {from to} {
  lassign [$from getLocation] x0 y0
  lassign [$to getLocation] x1 y1
  return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($::dbu)}]
}

# Pick the units of one run in a new order
proc reorder_run {units last} {
  set order {}
  set pool {}
  set next 0
  set picks 0
  while {$next < [llength $units] || [llength $pool] > 0} {
    while {[llength $pool] < $::reorder_pool && $next < [llength $units]} {
      lappend pool [list [lindex $units $next] $picks]
      incr next
    }
    set choice 0
    if {$picks - [lindex $pool 0 1] < $::reorder_wait} {
      set best ""
      set last_time $::arrival($last)
      for {set index 0} {$index < [llength $pool]} {incr index} {
        set first [lindex $pool $index 0 0]
        set rise [expr {($::arrival($first) - $last_time) * 1e9}]
        set cost [expr {[distance $last $first] + $::latency_cost * max(0.0, $rise - $::latency_allowance) \
          + $::fall_cost * max(0.0, -$rise)}]
        if {$best eq "" || $cost < $best} {
          set best $cost
          set choice $index
        }
      }
    }
    set unit [lindex $pool $choice 0]
    lappend order $unit
    set last [lindex $unit end]
    set pool [lreplace $pool $choice $choice]
    incr picks
  }
  return $order
}

set dbu [$block getDbUnitsPerMicron]
set old_scan_nets {}
set rises_before 0
set rises_after 0
set rise_limit [expr {0.06e-9}]
for {set chain 0} {$chain < 8} {incr chain} {
  set cells $chain_cells($chain)
  foreach inst $cells {
    set arrival($inst) [clock_arrival $inst]
  }

  # Join each flip-flop that takes its D from the one before it to that one
  set units {}
  set unit [list [lindex $cells 0]]
  foreach inst [lrange $cells 1 end] {
    if {[[$inst findITerm D] getNet] eq [[[lindex $unit end] findITerm Q] getNet]} {
      lappend unit $inst
    } else {
      lappend units $unit
      set unit [list $inst]
    }
  }
  lappend units $unit

  # Reorder the runs of one edge between the fixed head and tail
  set order [list [lindex $units 0]]
  set run {}
  foreach unit [lrange $units 1 end-1] {
    if {[llength $run] > 0 && [info exists falling([lindex $run 0 0])] != [info exists falling([lindex $unit 0])]} {
      lappend order {*}[reorder_run $run [lindex $order end end]]
      set run {}
    }
    lappend run $unit
  }
  if {[llength $units] > 1} {
    lappend order {*}[reorder_run $run [lindex $order end end]] [lindex $units end]
  }
  set new_cells [concat {*}$order]
  if {[lsort $new_cells] ne [lsort $cells]} {
    fail "chain $chain lost flip-flops in the reordering"
  }

  # Count the links whose capture clock comes over 60 ps later
  foreach before [lrange $cells 0 end-1] after [lrange $cells 1 end] {
    incr rises_before [expr {$arrival($after) - $arrival($before) > $rise_limit}]
  }
  foreach before [lrange $new_cells 0 end-1] after [lrange $new_cells 1 end] {
    incr rises_after [expr {$arrival($after) - $arrival($before) > $rise_limit}]
  }

  # Stitch the new order
  foreach before [lrange $new_cells 0 end-1] after [lrange $new_cells 1 end] {
    if {[scan_source $after] ne $before} {
      set scd [$after findITerm SCD]
      lappend old_scan_nets [$scd getNet]
      $scd disconnect
      $scd connect [[$before findITerm Q] getNet]
    }
  }
  set chain_cells($chain) $new_cells
}
puts "chain links whose capture clock comes over 60 ps later at the fast corner: $rises_before before reordering, $rises_after after"

# Drop the buffers that drove only the old links
set dropped 0
foreach net [lsort -unique $old_scan_nets] {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set iterm [lindex [$net getITerms] 0]
    set driver [$iterm getInst]
    if {![$iterm isOutputSignal] || ![is_repeater $driver]} {
      break
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr dropped
    set net $input
  }
}
puts "buffers of old links dropped: $dropped"

# Trace every chain again and check it against the new order
for {set chain 0} {$chain < 8} {incr chain} {
  if {[trace_chain $scan_mux($chain)] ne $chain_cells($chain)} {
    fail "chain $chain does not trace as its new order of [llength $chain_cells($chain)] flip-flops"
  }
}

# Write the new order for the tester and the shift tests. The placement
# stage's scan_chains.txt keeps the order of its own layout.
set channel [open $chain_file w]
for {set chain 0} {$chain < 8} {incr chain} {
  foreach inst $chain_cells($chain) {
    puts $channel "$chain [$inst getName]"
  }
}
close $channel
estimate_parasitics -placement

# Save the built trees before any repair, for the scan report
write_db [file join $results_dir 5_cts_unrepaired.odb]

# Count the cells, the hold cells and the cell area after each repair
proc tally {} {
  set cells 0
  set hold_cells 0
  set area 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && ![$master isFiller]} {
      incr cells
      incr hold_cells [string match hold* [$inst getName]]
      incr area [expr {[$master getWidth] * [$master getHeight]}]
    }
  }
  return [list $cells $hold_cells $area]
}
set tallies [list before [tally]]

# Repair setup, then hold with the margin, at both corners
repair_design
lappend tallies repair_design [tally]
repair_timing -setup -setup_margin $SETUP_MARGIN
lappend tallies "repair_timing -setup" [tally]
repair_timing -hold -hold_margin $HOLD_MARGIN
lappend tallies "repair_timing -hold" [tally]


# File what each repair added. The setup repair runs a hold pass of its own.
set dbu [$block getDbUnitsPerMicron]
set channel [open [file join $results_dir 5_cts_repair.rpt] w]
puts $channel [format "%-22s %8s %8s %10s" repair cells "hold cells" "area um2"]
foreach {step counts} [lrange $tallies 2 end] {previous_step previous} [lrange $tallies 0 end-2] {
  set line [format "%-22s %+8d %+8d %+10.1f" $step [expr {[lindex $counts 0] - [lindex $previous 0]}] \
    [expr {[lindex $counts 1] - [lindex $previous 1]}] \
    [expr {([lindex $counts 2] - [lindex $previous 2]) / double($dbu * $dbu)}]]
  puts $line
  puts $channel $line
}
close $channel
detailed_placement
check_placement -verbose
global_connect

# Report each scene and the skew
estimate_parasitics -placement
report_slacks [file join $results_dir 5_cts_slack.rpt]
report_clock_skew -digits 3 > [file join $results_dir 5_cts_skew.rpt]
report_clock_skew -hold -digits 3 >> [file join $results_dir 5_cts_skew.rpt]
report_checks -path_delay max -group_path_count 5 -format end > [file join $results_dir 5_cts_setup_ends.rpt]
report_checks -path_delay min -group_path_count 5 -format end > [file join $results_dir 5_cts_hold_ends.rpt]
report_design_area

save_stage 5_cts
