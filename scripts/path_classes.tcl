# Setup timing of one layout stage at the slow corner, by path class: BIST
# compare and log, SRAM read registers and their fan-out, FIR
# multiply-accumulate, position dividers, FFT butterfly, half-cycle paths
# (the falling-edge up_clk divider), upstream pins, and the rest by unit.
# A path goes to the first class that it matches, in that order. Placed
# stages are timed on placement estimates with ideal clocks, later ones with
# the built trees; a stage with a SPEF of its own is timed on that.

source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {PATH_CLASS_STAGE PATH_CLASS_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "environment variable $name is not set"
  }
}
set stage $::env(PATH_CLASS_STAGE)
set report $::env(PATH_CLASS_REPORT)
# endpoints within this slack of failing are counted too
set near_ns 0.5
# paths listed for each class
set listed 3

if {![regexp {^([0-9])_} $stage -> stage_number]} {
  fail "stage $stage has no number"
}
if {$stage_number >= 5} {
  set ::clock_tree_built 1
}
load_stage $stage
set spef [file join $results_dir $stage.spef]
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "the stage's SPEF"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

# macro instances by name
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    dict set macros [$inst getName] 1
  }
}
if {[dict size $macros] != 9} {
  fail "expected nine SRAMs, found [dict size $macros]"
}

proc instance_of {pin_name} {
  if {[regexp {^(.*)/[^/]+$} $pin_name -> inst]} {
    return $inst
  }
  return ""
}

# registers clocked on a falling edge
set falling {}
foreach clock [all_clocks] {
  foreach cell [all_registers -fall_clock $clock -cells] {
    dict set falling [get_full_name $cell] 1
  }
}

proc classify {start end start_clock end_clock} {
  set start_inst [instance_of $start]
  if {[string match {up_d*} $end] || $end eq "up_clk"} {
    return "upstream pins"
  }
  if {[string match {u_core.u_up_link.up_clk*} $start_inst] || ([dict exists $::falling $start_inst] != [dict exists $::falling [instance_of $end]] && [instance_of $end] ne "")} {
    return "half-cycle paths"
  }
  if {[dict exists $::macros $start_inst]} {
    return "SRAM read and fan-out"
  }
  foreach {pattern class} {
    u_core.u_mbist.* "BIST compare and log"
    u_core.u_fir.* "FIR multiply-accumulate"
    u_core.u_position.* "position dividers"
    u_core.u_tune.* "FFT butterfly and tune"
  } {
    if {[string match $pattern $end]} {
      return $class
    }
  }
  if {[regexp {^u_core\.(u_[A-Za-z0-9_]+)\.} $end -> unit]} {
    return "other: $unit"
  }
  return "other: top"
}

set order {"BIST compare and log" "SRAM read and fan-out" "FIR multiply-accumulate" "position dividers"
  "FFT butterfly and tune" "half-cycle paths" "upstream pins"}
set stats [dict create]
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $near_ns]
foreach end $ends {
  set slack [get_property $end slack]
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  set start_clock [get_name [get_property $end startpoint_clock]]
  set end_clock [get_name [get_property $end endpoint_clock]]
  set class [classify $start $finish $start_clock $end_clock]
  if {[lsearch -exact $order $class] < 0} {
    lappend order $class
  }
  dict lappend stats $class [list $slack $start $finish]
}

set channel [open $report w]
proc out {line} {
  puts $line
  puts $::channel $line
}
out "Setup by path class: stage $stage, slow corner, $parasitics"
out "endpoints within $near_ns ns of failing; worst $listed of each class below"
out ""
out [format "%-28s %8s %8s %10s %10s" class failing near "worst ns" "tns ns"]
set total_failing 0
foreach class $order {
  if {![dict exists $stats $class]} {
    out [format "%-28s %8d %8d %10s %10s" $class 0 0 "-" "0.000"]
    continue
  }
  set rows [lsort -real -index 0 [dict get $stats $class]]
  set failing 0
  set tns 0.0
  foreach row $rows {
    if {[lindex $row 0] < 0} {
      incr failing
      set tns [expr {$tns + [lindex $row 0]}]
    }
  }
  incr total_failing $failing
  out [format "%-28s %8d %8d %10.3f %10.3f" $class $failing [llength $rows] [lindex $rows 0 0] $tns]
}
out ""
foreach class $order {
  if {![dict exists $stats $class]} {
    continue
  }
  out "$class:"
  foreach row [lrange [lsort -real -index 0 [dict get $stats $class]] 0 [expr {$listed - 1}]] {
    out [format "  %7.3f  %s -> %s" {*}$row]
  }
}
out ""
out "failing endpoints: $total_failing"
close $channel
