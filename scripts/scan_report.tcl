# Scan links and hold repair

source [file join [file dirname [info script]] .. flow settings.tcl]

set stage $::env(SCAN_REPORT_STAGE)
set report_dir $::env(SCAN_REPORT_DIR)
file mkdir $report_dir
set report_file [file join $report_dir $stage.rpt]
set channel [open $report_file w]
proc say {line} {
  puts $line
  puts $::channel $line
}

set shift_sdc_file [file join [file dirname $sdc_file] shift.sdc]
set scenes {slow fast shift_slow shift_fast}
set rc_scales {slow 1.12 fast 0.88 shift_slow 1.12 shift_fast 0.88}
# hold margin of the tree stage's repair
set hold_margin 0.1
# links listed by length
set link_count 10

# Read both corners and the stage's database
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
set db_file [stage_db $stage]
if {![file exists $db_file]} {
  fail "$db_file is missing"
}
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time func and shift at both corners, as the tree and routing stages do
set ::clock_tree_built 1
set_mode func
read_sdc $sdc_file
read_sdc -mode shift $shift_sdc_file
set_mode shift
set_false_path -setup -to [all_outputs]
set_mode func
foreach corner {slow fast} {
  define_scene shift_$corner -mode shift -liberty $corner_libs($corner)
}

# Take the routing stage's extraction where it exists, else placement estimates
set spef_file [file join $results_dir 6_route.spef]
set routed [expr {$stage ne "5_cts_unrepaired" && $stage ne "5_cts" && [file exists $spef_file]}]
if {$routed} {
  set spef_channel [open $spef_file r]
  set spef_text [read $spef_channel]
  close $spef_channel
  foreach {scene scale} $rc_scales {
    regsub {\*C_UNIT 1 PF} $spef_text "*C_UNIT $scale PF" scaled
    set scaled_file [file join $report_dir $stage.$scene.spef]
    set scaled_channel [open $scaled_file w]
    puts -nonewline $scaled_channel $scaled
    close $scaled_channel
    read_spef -corner $scene $scaled_file
    file delete $scaled_file
  }
  unset spef_text scaled
  set parasitics "extracted wires of $spef_file"
} else {
  set rc_script [file join $platform_dir setRC.tcl]
  source $rc_script
  set rc_channel [open $rc_script r]
  set rc_lines [split [read $rc_channel] "\n"]
  close $rc_channel
  foreach {scene scale} $rc_scales {
    foreach line $rc_lines {
      if {[regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)-capacitance\s+(\S+)(.*)$} $line -> command before value after]} {
        eval "$command $before -capacitance [expr {$value * $scale}] $after -corner $scene"
      }
    }
  }
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
say "scan report of $db_file, $parasitics"

# Worst slack of each scene
say ""
say "worst slack, ns"
say [format "%-11s %8s %8s" scene setup hold]
foreach scene $scenes {
  set setup [expr {[sta::worst_slack_scene [sta::find_scene $scene] max] * 1e9}]
  set hold [expr {[sta::worst_slack_scene [sta::find_scene $scene] min] * 1e9}]
  say [format "%-11s %8.3f %8.3f" $scene $setup $hold]
}

# Read the chains in shift order, as the tree stage left them
set order_file [file join $results_dir 5_cts_scan_chains.txt]
if {![file exists $order_file]} {
  fail "$order_file is missing"
}
set order_channel [open $order_file r]
foreach line [split [read $order_channel] "\n"] {
  if {[llength $line] == 0} {
    continue
  }
  if {[llength $line] != 2} {
    fail "unparsed line in $order_file: $line"
  }
  lassign $line chain name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "chain $chain flip-flop $name is not in $db_file"
  }
  lappend chain_cells($chain) $inst
}
close $order_channel
if {[lsort -integer [array names chain_cells]] ne {0 1 2 3 4 5 6 7}} {
  fail "$order_file names chains [lsort [array names chain_cells]]"
}

# Name every scan data pin by its role, with names as the timer prints them
proc plain {name} {
  return [string map {\\ {}} $name]
}

array set pin_role {}
for {set chain 0} {$chain < 8} {incr chain} {
  set index 0
  foreach inst $chain_cells($chain) {
    set pin_role([plain [$inst getName]]/SCD) [expr {$index == 0 ? "scan in" : "scan link"}]
    incr index
  }
}
proc role_of {pin_name} {
  if {[info exists ::pin_role($pin_name)]} {
    return $::pin_role($pin_name)
  }
  return func
}

# Parse a report of endpoints into name and slack pairs
proc endpoint_slacks {text} {
  set result {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> pin required arrival slack]} {
      lappend result $pin $slack
    }
  }
  return $result
}

proc report_text {args} {
  set file [file join $::report_dir report.tmp]
  report_checks {*}$args > $file
  set text_channel [open $file r]
  set text [read $text_channel]
  close $text_channel
  file delete $file
  return $text
}

# Parse one path of a full report: its ends, the two clock network delays,
# the arrival time at each pin, the data arrival and the slack
proc parse_path {text} {
  set path [dict create latencies {} times {}]
  foreach line [split $text "\n"] {
    if {[regexp {^Startpoint: (\S+)} $line -> pin]} {
      dict set path from $pin
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay} $line -> delay time]} {
      dict lappend path latencies $time
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) [\^v] (\S+) \(} $line -> delay time pin]} {
      dict set path times $pin $time
    } elseif {[regexp {^\s+(-?[0-9.]+)\s+data arrival time} $line -> time] && ![dict exists $path arrival]} {
      dict set path arrival $time
      dict set path to [lindex [dict keys [dict get $path times]] end]
    } elseif {[regexp {^\s+(-?[0-9.]+)\s+slack \(} $line -> slack]} {
      dict set path slack $slack
      break
    }
  }
  if {![dict exists $path slack] || [llength [dict get $path latencies]] < 2} {
    return {}
  }
  return $path
}

# Hold endpoints below the repair margin in each scene, by role
say ""
say "hold endpoints below the margin of $hold_margin ns, by role"
say [format "%-11s %9s %9s %9s %9s" scene "scan in" "scan link" func worst]
foreach scene $scenes {
  set text [report_text -path_delay min -scenes $scene -slack_max $hold_margin \
    -group_path_count 100000 -endpoint_path_count 1 -format end]
  array set tally {"scan in" 0 "scan link" 0 func 0}
  set worst ""
  foreach {pin slack} [endpoint_slacks $text] {
    incr tally([role_of $pin])
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  say [format "%-11s %9d %9d %9d %9s" $scene $tally(scan\ in) $tally(scan\ link) $tally(func) $worst]
  array unset tally
}

# Walk forward from a pin through buffers and delay cells to the pins it reaches
proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|dlygate|dlyb)} [[$inst getMaster] getName]]
}

proc reached_pins {iterm} {
  set result {}
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return $result
  }
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {[is_repeater $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          lappend result {*}[reached_pins $out]
        }
      }
    } else {
      lappend result "[$inst getName]/[[$load getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    lappend result [$bterm getName]
  }
  return $result
}

proc area_um2 {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}

# Hold endpoint slack of each scene, for the pins that hold cells feed
set hold_cells {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend hold_cells $inst
  }
}
set fed_pins {}
foreach inst $hold_cells {
  foreach out [$inst getITerms] {
    if {[$out isOutputSignal]} {
      set reached($inst) [lsort -unique [reached_pins $out]]
      lappend fed_pins {*}$reached($inst)
    }
  }
}
set fed_pins [lsort -unique $fed_pins]
array set slack_at {}
if {[llength $fed_pins] > 0} {
  set fed_objects [get_pins -quiet $fed_pins]
  foreach scene $scenes {
    set text [report_text -path_delay min -scenes $scene -to $fed_objects \
      -group_path_count 100000 -endpoint_path_count 1 -format end]
    foreach {pin slack} [endpoint_slacks $text] {
      set slack_at($pin,$scene) $slack
    }
  }
}

# Credit each hold cell to the role of the pins it feeds and to the scenes
# whose hold slack there is least: those that the repair had to meet
array set cells_by {}
array set area_by {}
set total_area 0.0
foreach inst $hold_cells {
  set roles {}
  set binding {}
  set least ""
  foreach pin $reached($inst) {
    set pin [plain $pin]
    lappend roles [role_of $pin]
    foreach scene $scenes {
      if {![info exists slack_at($pin,$scene)]} {
        continue
      }
      set slack $slack_at($pin,$scene)
      if {$least eq "" || $slack < $least - 0.0005} {
        set least $slack
        set binding [list $scene]
      } elseif {abs($slack - $least) <= 0.0005} {
        lappend binding $scene
      }
    }
  }
  set role [join [lsort -unique $roles] +]
  if {$role eq ""} {
    set role none
  }
  set binding [join [lsort -unique $binding] +]
  if {$binding eq ""} {
    set binding "not at an endpoint"
  }
  set key "$role|$binding"
  if {![info exists cells_by($key)]} {
    set cells_by($key) 0
    set area_by($key) 0.0
  }
  incr cells_by($key)
  set area_by($key) [expr {$area_by($key) + [area_um2 $inst]}]
  set total_area [expr {$total_area + [area_um2 $inst]}]
}
say ""
say [format "hold cells: %d, %.1f um2, by the role of the pins they feed and the scenes of least slack there" \
  [llength $hold_cells] $total_area]
say [format "%-22s %-34s %6s %10s" role scenes cells um2]
foreach key [lsort [array names cells_by]] {
  lassign [split $key |] role binding
  say [format "%-22s %-34s %6d %10.1f" $role $binding $cells_by($key) $area_by($key)]
}

# Worst shift hold, overall and on links between flip-flops
say ""
say "worst shift hold: launch and capture clock latency, data delay after the launch clock, slack, ns"
set links_from [all_registers -clock_pins]
set scan_pins [get_pins -quiet */SCD]
foreach scene {shift_slow shift_fast} {
  foreach {what arguments} [list any {} "flip-flop link" [list -from $links_from -to $scan_pins]] {
    set path [parse_path [report_text -path_delay min -scenes $scene -group_path_count 1 -sort_by_slack -digits 3 {*}$arguments]]
    if {$path eq ""} {
      say "$scene $what: no path"
      continue
    }
    lassign [dict get $path latencies] launch capture
    say [format "%-11s %-15s launch %6.3f capture %6.3f skew %6.3f data %6.3f slack %7.3f  %s -> %s" \
      $scene $what $launch $capture [expr {$capture - $launch}] [expr {[dict get $path arrival] - $launch}] \
      [dict get $path slack] [dict get $path from] [dict get $path to]]
  }
}
set path_file [file join $report_dir $stage.worst_hold.rpt]
report_checks -path_delay min -scenes shift_slow -format full_clock_expanded -group_path_count 1 > $path_file
report_checks -path_delay min -scenes shift_fast -format full_clock_expanded -group_path_count 1 >> $path_file
report_checks -path_delay min -scenes shift_fast -from $links_from -to $scan_pins \
  -format full_clock_expanded -group_path_count 1 >> $path_file

# Length of every link: the span between the two flip-flops, and the wire
# as the Manhattan path through the repeaters between them. The routed
# length of the Q net is not split by load, so it is not used.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc link_nets {from_pin to_inst} {
  set net [$from_pin getNet]
  set nets {}
  while {$net ne "NULL"} {
    lappend nets $net
    set next "NULL"
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {$inst eq $to_inst && [[$load getMTerm] getName] eq "SCD"} {
        return $nets
      }
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isOutputSignal] && [is_repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [lsearch -exact [reached_pins $out] "[$to_inst getName]/SCD"] >= 0} {
            set next [$out getNet]
          }
        }
      }
    }
    set net $next
  }
  return $nets
}

set links {}
for {set chain 0} {$chain < 8} {incr chain} {
  set previous ""
  set edge_of_previous ""
  foreach inst $chain_cells($chain) {
    if {$previous ne ""} {
      lassign [centre $previous] x0 y0
      lassign [centre $inst] x1 y1
      set span [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
      set q [$previous findITerm Q]
      set nets [link_nets $q $inst]
      set wire 0.0
      set x $x0
      set y $y0
      foreach net [lrange $nets 1 end] {
        lassign [centre [[driver_of $net] getInst]] xr yr
        set wire [expr {$wire + abs($xr - $x) + abs($yr - $y)}]
        set x $xr
        set y $yr
      }
      set wire [expr {($wire + abs($x1 - $x) + abs($y1 - $y)) / $dbu}]
      lappend links [list $chain $previous $inst $span $wire [expr {[llength $nets] - 1}]]
    }
    set previous $inst
  }
}

# Link spans by chain
say ""
say "links by chain: count, total span, spans over 100 and over 500 um, repeaters on links"
say [format "%-6s %6s %10s %6s %6s %10s" chain links "span um" ">100" ">500" repeaters]
for {set chain 0} {$chain < 8} {incr chain} {
  set count 0
  set total 0.0
  set over_100 0
  set over_500 0
  set repeaters 0
  foreach link $links {
    lassign $link link_chain from to span wire cells
    if {$link_chain != $chain} {
      continue
    }
    incr count
    set total [expr {$total + $span}]
    incr over_100 [expr {$span > 100}]
    incr over_500 [expr {$span > 500}]
    incr repeaters $cells
  }
  say [format "%-6d %6d %10.0f %6d %6d %10d" $chain $count $total $over_100 $over_500 $repeaters]
}

proc number {value} {
  return [expr {$value eq "" ? "-" : [format %.3f $value]}]
}

# Delay along one link at a scene, and its setup slack
proc link_delay {from to scene} {
  set q "[plain [$from getName]]/Q"
  set scd "[plain [$to getName]]/SCD"
  set path [parse_path [report_text -path_delay max -scenes $scene -through [get_pins [$from getName]/Q] \
    -to [get_pins [$to getName]/SCD] -group_path_count 1 -digits 3]]
  if {$path eq "" || ![dict exists $path times $q] || ![dict exists $path times $scd]} {
    return [list "" ""]
  }
  return [list [expr {[dict get $path times $scd] - [dict get $path times $q]}] [dict get $path slack]]
}

# The longest links, by routed wire where there is any, else by span
say ""
say "the $link_count longest links, Q to the next SCD: span and wire in um, repeaters, delay and setup slack in ns"
say [format "%-5s %7s %7s %4s %8s %8s %8s %8s  %s" chain span wire rep "d slow" "d fast" "s slow" "s fast" "from -> to"]
foreach link [lrange [lsort -real -decreasing -index 4 $links] 0 [expr {$link_count - 1}]] {
  lassign $link chain from to span wire cells
  lassign [link_delay $from $to shift_slow] slow_delay slow_slack
  lassign [link_delay $from $to shift_fast] fast_delay fast_slack
  say [format "%-5d %7.0f %7.0f %4d %8s %8s %8s %8s  %s -> %s" $chain $span $wire $cells \
    [number $slow_delay] [number $fast_delay] [number $slow_slack] [number $fast_slack] \
    [$from getName] [$to getName]]
}

# Clock gate, if any, and leaf driver above a flip-flop's clock pin
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  set leaf [[driver_of $net] getInst]
  set gate ungated
  set driver $leaf
  while {$driver ne ""} {
    set master [[$driver getMaster] getName]
    if {[string match *lgcp* $master]} {
      set gate [plain [$driver getName]]
      break
    }
    if {[$driver getMaster] ne "" && [[$driver getMaster] isPad]} {
      break
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input $iterm
        break
      }
    }
    if {$input eq ""} {
      break
    }
    set upstream [driver_of [$input getNet]]
    set driver [expr {$upstream eq "" ? "" : [$upstream getInst]}]
  }
  return [list $gate [plain [$leaf getName]]]
}

# Links that carry hold cells, with the skew behind them at the fast corner
set held {}
foreach link $links {
  lassign $link chain from to span wire cells
  set hold_count 0
  foreach net [lrange [link_nets [$from findITerm Q] $to] 1 end] {
    incr hold_count [string match hold* [[[driver_of $net] getInst] getName]]
  }
  if {$hold_count > 0} {
    lappend held [list $chain $from $to $span $hold_count]
  }
}
say ""
say "links with hold cells: [llength $held], [tcl::mathop::+ 0 {*}[lmap item $held {lindex $item 4}]] cells"
if {[llength $held] > 0} {
  say "the links with most hold cells: span um, cells, shift_fast launch and capture latency, skew, hold slack, ns; clock gates"
  set same_gate 0
  set skew_total 0.0
  set measured 0
  foreach item [lsort -integer -decreasing -index 4 $held] {
    lassign $item chain from to span hold_count
    set path [parse_path [report_text -path_delay min -scenes shift_fast -through [get_pins [$from getName]/Q] \
      -to [get_pins [$to getName]/SCD] -group_path_count 1 -digits 3]]
    lassign [clock_branch $from] from_gate
    lassign [clock_branch $to] to_gate
    incr same_gate [expr {$from_gate eq $to_gate}]
    if {$path eq ""} {
      continue
    }
    lassign [dict get $path latencies] launch capture
    set skew_total [expr {$skew_total + $capture - $launch}]
    incr measured
    if {$measured <= $link_count} {
      say [format "%-3d %6.0f %3d %6.3f %6.3f %6.3f %6.3f  %s (%s) -> %s (%s)" $chain $span $hold_count \
        $launch $capture [expr {$capture - $launch}] [dict get $path slack] \
        [plain [$from getName]] $from_gate [plain [$to getName]] $to_gate]
    }
  }
  if {$measured > 0} {
    say [format "mean capture minus launch latency on these links at shift_fast: %.3f ns; both ends under the same gate or both ungated: %d of %d" \
      [expr {$skew_total / $measured}] $same_gate [llength $held]]
  }
}

close $channel
puts "scan report written to $report_file"
