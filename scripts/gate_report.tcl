# Clock gates after the tree stage

# For each sg13g2_slgcp_1 gate: the flip-flops and macros behind it, the loads
# on its own output, the clock slew at its output and the worst in its branch
# at the typical corner, and the mean arrival of its sinks against that of the
# free sinks of the same clock. The report fails on a gate with more than
# eight loads on its output, which the tree builder left without a tree, or
# on an output slew over the limit.

source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {GATE_REPORT_STAGE GATE_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "environment variable $name is not set"
  }
}
set stage $::env(GATE_REPORT_STAGE)
set report $::env(GATE_REPORT)
set gate_master sg13g2_slgcp_1
set fanout_limit 8
set slew_limit_ns 0.150

# typical corner, with the built trees
foreach lib $corner_libs(typ) {
  read_liberty $lib
}
set path [stage_db $stage]
if {![file exists $path]} {
  fail "$path is missing"
}
read_db $path
set ::clock_tree_built 1
read_sdc $sdc_file
source [file join $platform_dir setRC.tcl]
set spef [file join $results_dir $stage.spef]
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "the stage's SPEF"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
set block [ord::get_db_block]

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate|dlyb)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Walk a clock net down through repeaters to the clock pins it reaches
proc branch_of {net} {
  set sinks {}
  set pins {}
  set repeaters 0
  set open [list $net]
  while {[llength $open] > 0} {
    set net [lindex $open 0]
    set open [lrange $open 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[is_repeater $inst]} {
        incr repeaters
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend open $next
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $sinks $pins $repeaters]
}

proc arrival_of {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

proc slew_of {pin_name} {
  set pin [get_pins $pin_name]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# Gates and their branches
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $gate_master} {
    lappend gates $inst
  }
}
if {[llength $gates] == 0} {
  fail "no $gate_master in the layout"
}
set gated_sinks [dict create]
foreach gate $gates {
  lassign [branch_of [output_net $gate]] sinks pins repeaters
  dict set branch([$gate getName]) sinks $sinks
  dict set branch([$gate getName]) pins $pins
  dict set branch([$gate getName]) repeaters $repeaters
  foreach sink $sinks {
    dict set gated_sinks [string map {\\ {}} [[$sink getInst] getName]] 1
  }
}

# Mean arrival of the free registers of each clock, on rising edges
foreach clock {core_clk adc_clk dn_clk} {
  set total 0.0
  set count 0
  foreach cell [all_registers -rise_clock [get_clocks $clock] -cells] {
    set name [get_full_name $cell]
    if {[dict exists $gated_sinks [string map {\\ {}} $name]]} {
      continue
    }
    set pin [get_pins -quiet $name/CLK]
    if {$pin ne ""} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  set free_mean($clock) [expr {$count ? $total / $count : 0.0}]
  set free_count($clock) $count
}

# One line for each gate
set channel [open $report w]
puts $channel "Clock gates of stage $stage at the typical corner, on $parasitics"
puts $channel [format "%-52s %-8s %6s %6s %5s %8s %8s %8s %8s" gate clock sinks loads tree "output" "branch" "gate" "sinks"]
puts $channel [format "%-52s %-8s %6s %6s %5s %8s %8s %8s %8s" "" "" "" "" "" "slew ns" "slew ns" "at ns" "vs free"]
set failures {}
foreach gate $gates {
  set name [$gate getName]
  set sinks [dict get $branch($name) sinks]
  set loads 0
  foreach iterm [[output_net $gate] getITerms] {
    incr loads [$iterm isInputSignal]
  }
  set clock [get_name [lindex [get_property [get_pins $name/CLK] clocks] 0]]
  set slew [slew_of $name/GCLK]
  set branch_slew $slew
  foreach pin_name [dict get $branch($name) pins] {
    set branch_slew [expr {max($branch_slew, [slew_of $pin_name])}]
  }
  set total 0.0
  foreach sink $sinks {
    set total [expr {$total + [arrival_of $sink]}]
  }
  set mean [expr {[llength $sinks] ? $total / [llength $sinks] : 0.0}]
  set against [expr {[info exists free_mean($clock)] ? $mean - $free_mean($clock) : 0.0}]
  set gate_arrival [get_property [get_pins $name/CLK] arrival_max_rise]
  puts $channel [format "%-52s %-8s %6d %6d %5d %8.3f %8.3f %8.3f %+8.3f" $name $clock [llength $sinks] $loads \
    [dict get $branch($name) repeaters] $slew $branch_slew $gate_arrival $against]
  if {$loads > $fanout_limit} {
    lappend failures "$name drives $loads loads without a tree"
  }
  if {$slew > $slew_limit_ns} {
    lappend failures [format "%s has an output clock slew of %.3f ns" $name $slew]
  }
}
puts $channel ""
foreach clock {core_clk adc_clk dn_clk} {
  puts $channel [format "free registers of %s: %d, mean arrival %.3f ns" $clock $free_count($clock) $free_mean($clock)]
}
puts $channel "gates: [llength $gates], gated sinks: [dict size $gated_sinks]"
foreach failure $failures {
  puts $channel "FAIL: $failure"
}
close $channel
if {[llength $failures] > 0} {
  fail "[llength $failures] clock gates break the tree rules, such as [lindex $failures 0]"
}
puts "gate report: [llength $gates] gates, [dict size $gated_sinks] gated sinks, in $report"
