# Clock tree report of the routed layout

source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {CLOCK_DB CLOCK_SPEF CLOCK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "environment variable $name is not set"
  }
}
if {![file exists $::env(CLOCK_DB)]} {
  fail "$::env(CLOCK_DB) is missing"
}
set report_file $::env(CLOCK_REPORT)
set report_dir [file dirname $report_file]
file mkdir $report_dir

set sdc_dir [file dirname $sdc_file]
set modes {func shift bist}
set corners {slow fast}
# capacitance of each corner over the extraction rules, as in the finish stage
set rc_scale(slow) 1.12
set rc_scale(fast) 0.88

set clocks {core_clk adc_clk dn_clk}
set clock_gates {sg13g2_lgcp_1 sg13g2_slgcp_1}
# data ports, without the static controls and the clocks
set port_inputs {adca_d[*] adca_or adcb_d[*] adcb_or rev_marker pm_trig dn_d[*]}
set port_outputs {up_d[*] up_clk}
# scan_en is 0 in func and bist and 1 in shift, so only one data pin of a
# scan flip-flop takes data from a pad in each mode
array set mode_data_pin {func D bist D shift SCD}

proc scene_of {mode corner} {
  return [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
}

# Read both corners, the routed layout and the three modes
define_corners {*}$corners
foreach corner $corners {
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set ::clock_tree_built 1
set_mode func
read_sdc $sdc_file
foreach mode {shift bist} {
  read_sdc -mode $mode [file join $sdc_dir $mode.sdc]
  foreach corner $corners {
    define_scene [scene_of $mode $corner] -mode $mode -liberty $corner_libs($corner)
  }
}
source [file join $platform_dir setRC.tcl]

# Read the parasitics of each scene: the sign-off's files of each corner as
# they are, or one file with its capacitance scaled for each corner
if {[info exists ::env(CLOCK_SPEF_SLOW)] && $::env(CLOCK_SPEF_SLOW) ne ""} {
  foreach corner $corners {
    set spef_of($corner) $::env(CLOCK_SPEF_[string toupper $corner])
    if {![file exists $spef_of($corner)]} {
      fail "$spef_of($corner) is missing"
    }
    foreach mode $modes {
      read_spef -corner [scene_of $mode $corner] $spef_of($corner)
    }
  }
  set spef_text "$spef_of(slow) at the slow corner, $spef_of(fast) at the fast one, as written"
} else {
  set channel [open $::env(CLOCK_SPEF) r]
  set text [read $channel]
  close $channel
  if {![regexp {\*C_UNIT 1 PF} $text]} {
    fail "$::env(CLOCK_SPEF) has no *C_UNIT 1 PF line to scale"
  }
  set scaled_spef [file join $report_dir clock_report.spef]
  foreach corner $corners {
    regsub {\*C_UNIT 1 PF} $text "*C_UNIT $rc_scale($corner) PF" scaled
    set channel [open $scaled_spef w]
    puts -nonewline $channel $scaled
    close $channel
    foreach mode $modes {
      read_spef -corner [scene_of $mode $corner] $scaled_spef
    }
  }
  file delete $scaled_spef
  unset text scaled
  set spef_text "$::env(CLOCK_SPEF), capacitance x$rc_scale(slow) slow, x$rc_scale(fast) fast"
}
puts "clock report: layout $::env(CLOCK_DB), parasitics $spef_text"

# Walk each tree from its pad
proc master_area {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_tree_cell {iterm} {
  set master [[$iterm getInst] getMaster]
  set name [$master getName]
  if {[lsearch -exact $::clock_gates $name] >= 0} {
    return [expr {[[$iterm getMTerm] getName] eq "CLK"}]
  }
  return [regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $name]
}

foreach clock $clocks {
  set pad [$block findInst u_pad_$clock]
  if {$pad eq "NULL"} {
    fail "no pad u_pad_$clock"
  }
  set root [[$pad findITerm p2c] getNet]
  set tree_cells($clock) {}
  set sinks($clock) {}
  set queue [list [list $root 0 ""]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net level gate
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_tree_cell $iterm]} {
        lappend tree_cells($clock) $inst
        set next_gate $gate
        if {[lsearch -exact $clock_gates [[$inst getMaster] getName]] >= 0} {
          set next_gate [$inst getName]
        }
        foreach output [output_nets $inst] {
          lappend queue [list $output [expr {$level + 1}] $next_gate]
        }
      } else {
        set name [$inst getName]/[[$iterm getMTerm] getName]
        lappend sinks($clock) $name
        set sink_level($name) $level
        set sink_gate($name) $gate
      }
    }
  }
  if {[llength $sinks($clock)] == 0} {
    fail "$clock reaches no register"
  }
  puts "clock report: $clock has [llength $tree_cells($clock)] tree cells and [llength $sinks($clock)] sinks"
}

# Arrival of each clock edge at a pin, as {clock edge} -> {rise_min rise_max fall_min fall_max}
proc arrivals {pin scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 4 $pin
  set text [sta::redirect_string_end]
  set result [dict create]
  foreach line [split [string trim $text] "\n"] {
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> clock edge r_min r_max f_min f_max]} {
      fail "unparsed arrival of [get_full_name $pin] in $scene: $line"
    }
    dict set result [list $clock [expr {$edge eq "^" ? "rise" : "fall"}]] [list $r_min $r_max $f_min $f_max]
  }
  return $result
}

# Latency of a sink's active (rising) edge from the pad edge that causes it,
# as {edge latency}, or {} where the clock does not reach the pin
proc sink_latency {pin_name clock scene} {
  set times [arrivals [get_pins $pin_name] $scene]
  foreach edge {rise fall} {
    set key [list $clock $edge]
    if {[dict exists $times $key] && [lindex [dict get $times $key] 1] ne "---"} {
      set port_time [lindex [dict get [arrivals [get_ports $clock] $scene] $key] [expr {$edge eq "rise" ? 1 : 3}]]
      return [list $edge [expr {[lindex [dict get $times $key] 1] - $port_time}]]
    }
  }
  return {}
}

proc min_max {values} {
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

proc instance_of {pin_name} {
  return [regsub {/[^/]+$} $pin_name {}]
}

# Instance name as the timer prints it, from the database's escaped one
proc plain_instance {pin_name} {
  return [string map {\\ {}} [instance_of $pin_name]]
}

set out [open $report_file w]
proc say {{line ""}} {
  puts $::out $line
  puts $line
}

set commit [expr {[info exists ::env(CLOCK_COMMIT)] ? $::env(CLOCK_COMMIT) : "unknown"}]
say "Clock trees of $::env(CLOCK_DB), written [clock format [file mtime $::env(CLOCK_DB)] -format {%Y-%m-%d %H:%M} -gmt 1] UTC, report run at commit $commit"
say "parasitics $spef_text"
say

# Report tree cells, levels and gates
say "Tree cells (pad excluded)"
say [format "%-9s %6s %9s %6s %9s %6s %9s %7s %11s" clock buffers "area um2" invs "area um2" gates "area um2" sinks "levels"]
foreach clock $clocks {
  array unset kind_count
  array unset kind_area
  foreach kind {buf inv gate} {
    set kind_count($kind) 0
    set kind_area($kind) 0.0
  }
  foreach inst $tree_cells($clock) {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $clock_gates $master] >= 0} {
      set kind gate
    } elseif {[string match *inv* $master]} {
      set kind inv
    } else {
      set kind buf
    }
    incr kind_count($kind)
    set kind_area($kind) [expr {$kind_area($kind) + [master_area $inst]}]
    dict incr masters_of($clock) $master
  }
  set levels [min_max [lmap sink $sinks($clock) {set sink_level($sink)}]]
  say [format "%-9s %6d %9.1f %6d %9.1f %6d %9.1f %7d %5d to %-3d" $clock \
    $kind_count(buf) $kind_area(buf) $kind_count(inv) $kind_area(inv) $kind_count(gate) $kind_area(gate) \
    [llength $sinks($clock)] {*}$levels]
}
say
say "Tree cells by master"
foreach clock $clocks {
  say "  $clock: [join [lmap {master count} [lsort -stride 2 -index 0 $masters_of($clock)] {list $master $count}] {, }]"
}
say

# Record the port registers of each mode from the paths that the timer checks at the pads
proc port_registers {mode} {
  set_mode $mode
  set scene [scene_of $mode slow]
  set found [dict create]
  set inputs [get_ports $::port_inputs]
  foreach delay {min max} {
    foreach end [find_timing_paths -from $inputs -path_delay $delay -scenes $scene \
                   -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_full_name [get_property $end endpoint]]
      if {[regsub {^.*/} $pin {}] ne $::mode_data_pin($mode)} {
        continue
      }
      set clock [get_name [get_property $end endpoint_clock]]
      dict set found $clock [instance_of $pin] 1
    }
    foreach end [find_timing_paths -to [get_ports $::port_outputs] -path_delay $delay -scenes $scene \
                   -group_path_count 100000 -endpoint_path_count 1000] {
      set clock [get_property $end startpoint_clock]
      if {$clock eq ""} {
        continue
      }
      set pin [get_full_name [get_property $end startpoint]]
      dict set found [get_name $clock] [instance_of $pin] 1
    }
  }
  return $found
}

foreach mode $modes {
  set port_regs($mode) [port_registers $mode]
}

# Time the ADC edges and the upstream link with the constraints as written
set adc_bus [get_ports {adca_d[*] adca_or adcb_d[*] adcb_or}]
set adc_lines {}
foreach corner $corners {
  foreach mode {func bist} {
    set_mode $mode
    set scene [scene_of $mode $corner]
    foreach edge {rise fall} {
      set row [list $mode $corner $edge]
      foreach delay {max min} {
        set ends [find_timing_paths -through $adc_bus -${edge}_to [get_clocks adc_clk] -path_delay $delay \
                    -scenes $scene -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends] == 0} {
          fail "no $delay path from the ADC bus to the adc_clk $edge edge in $scene"
        }
        lappend row [get_property [lindex $ends 0] slack] [get_full_name [get_property [lindex $ends 0] endpoint]]
      }
      lappend adc_lines $row
    }
  }
}

# Split the worst hold path of each ADC edge, in times from the capture edge
proc hold_budget {scene edge} {
  set end [lindex [find_timing_paths -through $::adc_bus -${edge}_to [get_clocks adc_clk] -path_delay min \
                     -scenes $scene -group_path_count 1 -endpoint_path_count 1] 0]
  set edge_time [expr {[$end target_clk_time] * 1e9}]
  set pad_delay 0.0
  set hold_delay 0.0
  set hold_cells 0
  set other_delay 0.0
  set previous ""
  foreach point [get_property $end points] {
    set name [get_full_name [get_property $point pin]]
    set time [get_property $point arrival]
    if {$previous eq ""} {
      set port_time [expr {$time - $edge_time}]
    } else {
      set step [expr {$time - $previous_time}]
      set inst [instance_of $name]
      if {[string match u_pad_* $inst]} {
        set pad_delay [expr {$pad_delay + $step}]
      } elseif {[string match hold* $inst] && $inst eq [instance_of $previous]} {
        set hold_delay [expr {$hold_delay + $step}]
        incr hold_cells
      } else {
        set other_delay [expr {$other_delay + $step}]
      }
    }
    set previous $name
    set previous_time $time
  }
  return [list $port_time $pad_delay $hold_cells $hold_delay $other_delay \
            [expr {[get_property $end arrival] - $edge_time}] [expr {[$end target_clk_delay] * 1e9}] \
            [expr {[get_property $end required] - $edge_time}] [get_property $end slack] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

set_mode func
foreach corner $corners {
  foreach edge {rise fall} {
    set budget($corner,$edge) [hold_budget [scene_of func $corner] $edge]
  }
}

# Time the up_d ports against up_clk
set up_lines {}
foreach corner $corners {
  foreach mode {func bist} {
    set_mode $mode
    set row [list $mode $corner]
    foreach delay {max min} {
      set end [lindex [find_timing_paths -to [get_ports {up_d[*]}] -path_delay $delay -scenes [scene_of $mode $corner] \
                         -group_path_count 1 -endpoint_path_count 1] 0]
      lappend row [get_property $end slack] [get_full_name [get_property $end endpoint]]
    }
    lappend up_lines $row
  }
}

# Write the full paths of the ADC hold checks beside the report
set_mode func
set path_file [file join $report_dir clock_adc_paths.rpt]
report_checks -through $adc_bus -rise_to [get_clocks adc_clk] -path_delay min_max -format full_clock_expanded \
  -scenes [list slow fast] -digits 3 > $path_file
report_checks -through $adc_bus -fall_to [get_clocks adc_clk] -path_delay min_max -format full_clock_expanded \
  -scenes [list slow fast] -digits 3 >> $path_file

# Take the derates off for the tree figures, so that they give the tree
# alone. Every slack above is timed with the constraints as written.
foreach mode $modes {
  set_mode $mode
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
}
set_mode func

say "Insertion delay from the pad to each register or macro clock pin, in ns, without the derates"
say "(rising-edge sinks from the pad's rise, falling-edge ones from its fall; port skew among the port registers)"
say [format "%-9s %-6s %-5s %8s %8s %7s %9s %8s %8s %9s" clock mode corner smallest largest skew "port regs" smallest largest "port skew"]
foreach clock $clocks {
  foreach mode $modes {
    foreach corner $corners {
      set scene [scene_of $mode $corner]
      set all {}
      set port_values {}
      set gated 0
      set unclocked 0
      foreach sink $sinks($clock) {
        set result [sink_latency $sink $clock $scene]
        if {$result eq ""} {
          incr unclocked
          continue
        }
        lassign $result edge latency
        set latency_of($clock,$scene,$sink) $latency
        set edge_of($clock,$sink) $edge
        lappend all $latency
        if {[dict exists $port_regs($mode) $clock [plain_instance $sink]]} {
          lappend port_values $latency
        }
      }
      lassign [min_max $all] smallest largest
      set port_count [llength $port_values]
      if {$port_count > 0} {
        lassign [min_max $port_values] port_min port_max
        set port_text [format "%8.3f %8.3f %9.3f" $port_min $port_max [expr {$port_max - $port_min}]]
      } else {
        set port_text [format "%8s %8s %9s" - - -]
      }
      say [format "%-9s %-6s %-5s %8.3f %8.3f %7.3f %9d %s%s" $clock $mode $corner $smallest $largest \
        [expr {$largest - $smallest}] $port_count $port_text \
        [expr {$unclocked ? "  ($unclocked sinks unclocked)" : ""}]]
    }
  }
}
say

# Split each tree into gated and ungated branches
say "Gated and ungated branches (func mode), latency of the gate's clock pin and of its sinks"
say [format "%-9s %-44s %6s %7s %17s %7s %17s" clock branch sinks "gate" "slow sinks" "gate" "fast sinks"]
foreach clock $clocks {
  set branches [dict create "" {}]
  foreach sink $sinks($clock) {
    dict lappend branches $sink_gate($sink) $sink
  }
  foreach gate [lsort [dict keys $branches]] {
    set members [dict get $branches $gate]
    if {[llength $members] == 0} {
      continue
    }
    set cells {}
    foreach corner $corners {
      if {$gate eq ""} {
        lappend cells "-"
      } else {
        lappend cells [format %.3f [lindex [sink_latency $gate/CLK $clock $corner] 1]]
      }
      set values [lmap sink $members {set latency_of($clock,$corner,$sink)}]
      lappend cells [format "%7.3f..%-7.3f" {*}[min_max $values]]
    }
    say [format "%-9s %-44s %6d %7s %17s %7s %17s" $clock [expr {$gate eq "" ? "ungated" : $gate}] [llength $members] {*}$cells]
  }
}
say

# Compare the ADC capture flip-flops with the minimum input delay
say "ADC capture flip-flops (func mode), insertion against the 1.0 ns minimum input delay"
say [format "%-5s %-6s %6s %17s" corner edge flops "insertion (ns)"]
foreach corner $corners {
  foreach edge {rise fall} {
    set values {}
    foreach sink $sinks(adc_clk) {
      set inst [plain_instance $sink]
      if {[dict exists $port_regs(func) adc_clk $inst] && [string match u_core.u_adc_capture.* $inst]
          && $edge_of(adc_clk,$sink) eq $edge} {
        lappend values $latency_of(adc_clk,$corner,$sink)
      }
    }
    say [format "%-5s %-6s %6d %7.3f..%-7.3f" $corner $edge [llength $values] {*}[min_max $values]]
  }
}
say

# Count the cells between each capture flip-flop and its pad
say "Cells between the ADC pads and the capture flip-flops"
say [format "%-5s %6s %11s %12s %12s  %s" edge flops "with holds" "hold cells" "other cells" "hold masters"]
foreach edge {rise fall} {
  set flops 0
  set with_holds 0
  set hold_total 0
  set other_total 0
  set hold_masters [dict create]
  foreach sink $sinks(adc_clk) {
    set inst_name [plain_instance $sink]
    if {![dict exists $port_regs(func) adc_clk $inst_name] || ![string match u_core.u_adc_capture.* $inst_name]
        || $edge_of(adc_clk,$sink) ne $edge} {
      continue
    }
    incr flops
    set holds 0
    set net [[[$block findInst [instance_of $sink]] findITerm D] getNet]
    while {[set driver [driver_of $net]] ne ""} {
      set inst [$driver getInst]
      if {[[$inst getMaster] isPad]} {
        break
      }
      if {[string match hold* [$inst getName]]} {
        incr holds
        dict incr hold_masters [[$inst getMaster] getName]
      } else {
        incr other_total
      }
      set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
      if {[llength $inputs] != 1} {
        break
      }
      set net [lindex $inputs 0]
    }
    incr hold_total $holds
    if {$holds > 0} {
      incr with_holds
    }
  }
  say [format "%-5s %6d %11d %12d %12d  %s" $edge $flops $with_holds $hold_total $other_total \
    [join [lmap {master count} [lsort -stride 2 -index 0 $hold_masters] {list $master $count}] {, }]]
}
say

say "Worst hold path of each ADC edge (func mode, with the derates), in ns from the capture edge"
say [format "%-5s %-5s %7s %7s %5s %7s %7s %7s %7s %7s %7s" corner edge "input" pad "holds" "hold dl" other arrival "clock" required slack]
foreach corner $corners {
  foreach edge {rise fall} {
    lassign $budget($corner,$edge) start pad cells hold other arrival clock_delay required slack from to
    say [format "%-5s %-5s %7.3f %7.3f %5d %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f  %s -> %s" $corner $edge \
      $start $pad $cells $hold $other $arrival $clock_delay $required $slack $from $to]
  }
}
say "(input: input delay and board driver; pad: the pad cell; holds: hold buffers and their delay;"
say " other: wires and other cells; clock: capture clock insertion; required: clock, hold time, uncertainty, CRPR)"
say

say "Worst setup and hold slack of the ADC bus by capture edge, in ns"
say [format "%-6s %-5s %-5s %8s %8s  %s" mode corner edge setup hold "setup endpoint / hold endpoint"]
foreach row $adc_lines {
  lassign $row mode corner edge setup setup_end hold hold_end
  say [format "%-6s %-5s %-5s %8.3f %8.3f  %s / %s" $mode $corner $edge $setup $hold $setup_end $hold_end]
}
say

# Measure the upstream pads against the up_clk pad
say "Upstream link: delay from the launching core_clk edge to the pad, in ns, without the derates"
say "(up_d from the rise that loads the word, up_clk from the fall that toggles the divider)"
say [format "%-6s %-5s %9s %15s %15s" mode corner "up_clk" "up_d min..max" "up_d - up_clk"]
foreach mode {func bist} {
  set_mode $mode
  foreach corner $corners {
    set scene [scene_of $mode $corner]
    set fall_time [lindex [dict get [arrivals [get_ports core_clk] $scene] {core_clk fall}] 3]
    set clock_times [arrivals [get_ports up_clk] $scene]
    if {![dict exists $clock_times {up_clk rise}]} {
      fail "up_clk is not a clock at its pad in $scene"
    }
    # the generated clock's arrival counts from its own rising edge
    set up_clk_rise [expr {[lindex [dict get $clock_times {up_clk rise}] 1] - [lindex [[get_clocks up_clk] waveform] 0] * 1e9}]
    set data {}
    foreach port [get_ports {up_d[*]}] {
      set times [dict get [arrivals $port $scene] {core_clk rise}]
      lappend data [lindex $times 1] [lindex $times 3]
    }
    lassign [min_max $data] data_min data_max
    say [format "%-6s %-5s %9.3f %7.3f..%-7.3f %7.3f..%-7.3f" $mode $corner $up_clk_rise $data_min $data_max \
      [expr {$data_min - $up_clk_rise}] [expr {$data_max - $up_clk_rise}]]
  }
}
say

say "Worst slack of the up_d ports against up_clk (with the derates), in ns"
say [format "%-6s %-5s %8s %8s" mode corner setup hold]
foreach row $up_lines {
  lassign $row mode corner setup setup_end hold hold_end
  say [format "%-6s %-5s %8.3f %8.3f" $mode $corner $setup $hold]
}
say

# Describe up_clk from its pad back to the divider
set_mode func
set pad_pin ""
foreach iterm [[[$block findBTerm up_clk] getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] isPad]} {
    set pad_pin $iterm
  }
}
if {$pad_pin eq ""} {
  fail "no pad on up_clk"
}
set pad [$pad_pin getInst]
set chain {}
set net [[$pad findITerm c2p] getNet]
while {[set driver [driver_of $net]] ne ""} {
  set inst [$driver getInst]
  lappend chain "[$inst getName] ([[$inst getMaster] getName])"
  if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
    break
  }
  set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
}
say "up_clk has no tree. It is a generated clock at its output pad, core_clk divided by two on its"
say "falling edges (-edges {2 4 6}, period [format %.4f [get_property [get_clocks up_clk] period]] ns), forwarded"
say "from the divider flip-flop through the pad. The shift mode times the pin as data on core_clk."
say "pad [$pad getName] ([[$pad getMaster] getName]), driven by [join $chain {, driven by }]"
set divider_pin "[$inst getName]/CLK"
if {[info exists latency_of(core_clk,slow,$divider_pin)]} {
  say [format "divider insertion from the core_clk fall: %.3f ns slow, %.3f ns fast" \
    $latency_of(core_clk,slow,$divider_pin) $latency_of(core_clk,fast,$divider_pin)]
}
close $out
puts "clock report: wrote $report_file and $path_file"
