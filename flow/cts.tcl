# Clock trees and timing repair at two corners

source [file join [file dirname [info script]] settings.tcl]

# Liberty of both corners. The SRAMs' views are the kit's, because the
# platform's copy of the 512x64 view gives its read data's load limit in
# farads, which no driver meets. The pads' views are the kit's, as sign-off
# reads them.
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
  set_mode shift
  set_false_path -setup -to [all_outputs]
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

# Repair setup, then hold with the margin, at both corners
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $HOLD_MARGIN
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
