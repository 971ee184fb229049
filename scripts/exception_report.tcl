# Timing exceptions and the endpoints they cover

source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {EXCEPTION_MODE EXCEPTION_DEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "environment variable $name is not set"
  }
}
set mode $::env(EXCEPTION_MODE)
set layout_def $::env(EXCEPTION_DEF)
set sdc_dir [file dirname $sdc_file]
set tsv_file [file join $results_dir $mode.tsv]
file delete $tsv_file

# Sum the modes' tables into one report
if {$mode eq "total"} {
  set report_file [file join $results_dir exceptions.txt]
  set failures {}
  set total 0
  set timed 0
  set rows {}
  set overlaps {}
  set mode_total {}
  foreach name {func shift bist} {
    set path [file join $results_dir $name.tsv]
    if {![file exists $path]} {
      fail "$path is missing: run the $name mode first"
    }
    set channel [open $path r]
    foreach line [split [string trim [read $channel]] \n] {
      set fields [split $line \t]
      switch [lindex $fields 0] {
        exception {
          lappend rows [lrange $fields 1 end]
          if {[lindex $fields 4] ni {set_case_analysis set_disable_timing}} {
            incr total [lindex $fields 6]
            dict incr mode_total $name [lindex $fields 6]
          }
        }
        timed {
          incr timed [lindex $fields 2]
        }
        summary {
          lappend rows [lrange $fields 1 end]
        }
        overlap {
          lappend overlaps [lrange $fields 1 end]
        }
        failure {
          lappend failures "$name: [lindex $fields 1]"
        }
      }
    }
    close $channel
  }
  set channel [open $report_file w]
  foreach target [list stdout $channel] {
    puts $target "layout $layout_def"
    if {[info exists ::env(EXCEPTION_COMMIT)]} {
      puts $target "constraints of commit $::env(EXCEPTION_COMMIT)"
    }
    puts $target [format "%-6s %-16s %-16s %-60s %7s %7s %7s" mode site class line ends setup hold]
    foreach row $rows {
      lassign $row row_mode site class command text ends setup hold
      if {[string length $text] > 60} {
        set text "[string range $text 0 56]..."
      }
      puts $target [format "%-6s %-16s %-16s %-60s %7s %7s %7s" $row_mode $site $class $text $ends $setup $hold]
    }
    foreach overlap $overlaps {
      lassign $overlap row_mode sites count
      puts $target "$row_mode: $count endpoints are covered by each of $sites"
    }
    dict for {name sum} $mode_total {
      puts $target "path exceptions of $name cover $sum endpoints, counted once for each exception"
    }
    puts $target "path exceptions over all modes cover $total endpoints, counted once for each exception and mode"
    puts $target "setup checks timed after every exception: $timed endpoints over all modes"
    foreach failure $failures {
      puts $target "FAIL $failure"
    }
  }
  close $channel
  if {[llength $failures]} {
    exit 1
  }
  puts "exception report in $report_file"
  exit 0
}

if {$mode ni {func shift bist}} {
  fail "unknown mode $mode"
}
if {![file exists $layout_def]} {
  fail "$layout_def is missing"
}

# Read the libraries and the layout
foreach lib $slow_libs {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $layout_def
puts "mode $mode on [file tail $layout_def]"

# Tie one scan enable pin to its flip-flop's own output for the selftest
if {[info exists ::env(EXCEPTION_SELFTEST)] && $::env(EXCEPTION_SELFTEST) eq "1"} {
  set pin [lindex [get_pins -hierarchical */SCE] 0]
  set instance [sta::sta_to_db_inst [$pin instance]]
  set enable [$instance findITerm SCE]
  set output [$instance findITerm Q]
  $enable disconnect
  $enable connect [$output getNet]
  puts "selftest: [get_full_name $pin] now follows [[$output getNet] getName]"
}

# Find the SDC line of the command being run
proc site {} {
  for {set level [expr {[info frame] - 2}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [file extension [dict get $frame file]] eq ".sdc"} {
      set command [regsub -all {\s+} [dict get $frame cmd] " "]
      return [list "[file tail [dict get $frame file]]:[dict get $frame line]" $command]
    }
  }
  return [list unknown ""]
}

# Hold back the path exceptions and record every exception with its line
set held {}
set cases {}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups set_disable_timing set_case_analysis} {
  rename ::$command {}
  proc ::$command {args} [format {
    set command %s
    lassign [site] where text
    if {$command in {set_case_analysis set_disable_timing}} {
      lappend ::cases [list $command $where $text $args]
      sta::$command {*}$args
    } else {
      lappend ::held [list $command $where $text $args]
    }
  } $command]
}

# Source rather than read_sdc, so that each command knows its file and line
set mode_sdc [file join $sdc_dir $mode.sdc]
source $mode_sdc

# Apply the delay limits first, since they cut no path and bound some that no clock times
foreach call $held {
  lassign $call command where text arguments
  if {$command in {set_max_delay set_min_delay}} {
    sta::$command {*}$arguments
  }
}

# Collect the endpoint pins of the paths that match some options
proc endpoints {side arguments} {
  set pins {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 {*}$arguments] {
    dict set pins [get_full_name [$end pin]] 1
  }
  return $pins
}

# Keep the path options of an exception, without its own value or flags
proc path_options {arguments} {
  set options {}
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    set word [lindex $arguments $at]
    if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
      lappend options $word [lindex $arguments [incr at]]
    } elseif {$word in {-comment -name}} {
      incr at
    }
  }
  return $options
}

proc exception_class {command arguments} {
  set side ""
  if {"-setup" in $arguments && "-hold" ni $arguments} {
    set side " setup"
  } elseif {"-hold" in $arguments && "-setup" ni $arguments} {
    set side " hold"
  }
  switch $command {
    set_false_path { return "false path$side" }
    set_multicycle_path { return "multicycle$side" }
    set_max_delay { return "max delay" }
    set_min_delay { return "min delay" }
    set_clock_groups { return "clock groups" }
  }
}

set channel [open $tsv_file w]

# Count what each path exception covers before any of them cuts a path
set union_setup {}
set union_hold {}
set covering {}
foreach call $held {
  lassign $call command where text arguments
  if {$command eq "set_clock_groups"} {
    set groups {}
    for {set at 0} {$at < [llength $arguments]} {incr at} {
      if {[lindex $arguments $at] eq "-group"} {
        lappend groups [lindex $arguments [incr at]]
      }
    }
    set setup {}
    set hold {}
    foreach from $groups {
      foreach to $groups {
        if {$from ne $to} {
          set setup [dict merge $setup [endpoints max [list -from $from -to $to]]]
          set hold [dict merge $hold [endpoints min [list -from $from -to $to]]]
        }
      }
    }
  } else {
    set options [path_options $arguments]
    set setup [endpoints max $options]
    set hold [endpoints min $options]
  }
  foreach pin [dict keys [dict merge $setup $hold]] {
    dict lappend covering $pin $where
  }
  set union_setup [dict merge $union_setup $setup]
  set union_hold [dict merge $union_hold $hold]
  set ends [dict size [dict merge $setup $hold]]
  puts $channel [join [list exception $mode $where [exception_class $command $arguments] $command $text $ends [dict size $setup] [dict size $hold]] \t]
  puts [format "%-16s %-15s %6d endpoints" $where [exception_class $command $arguments] $ends]
}

# Group the endpoints that more than one exception covers by those exceptions
set shared {}
dict for {pin sites} $covering {
  if {[llength $sites] > 1} {
    dict incr shared [join $sites ", "]
  }
}
foreach sites [lsort [dict keys $shared]] {
  puts $channel [join [list overlap $mode $sites [dict get $shared $sites]] \t]
}

# Time the mode with and without its exceptions
set setup_before [endpoints max {}]
set hold_before [endpoints min {}]
foreach call $held {
  lassign $call command where text arguments
  if {$command ni {set_max_delay set_min_delay}} {
    sta::$command {*}$arguments
  }
}
set setup_after [endpoints max {}]
set hold_after [endpoints min {}]

# Find the endpoints that lost every check of a kind
proc lost {before after} {
  set pins {}
  foreach pin [dict keys $before] {
    if {![dict exists $after $pin]} {
      dict set pins $pin 1
    }
  }
  return $pins
}

proc missing {before after} {
  return [dict size [lost $before $after]]
}
set excepted [dict size [dict merge $union_setup $union_hold]]
set timed [dict size [dict merge $setup_after $hold_after]]
puts $channel [join [list timed $mode [dict size $setup_after] [dict size $hold_after]] \t]
puts $channel [join [list summary $mode - "distinct" - "endpoints that some path exception covers" $excepted [dict size $union_setup] [dict size $union_hold]] \t]
puts $channel [join [list summary $mode - "left untimed" - "endpoints that exceptions leave with no check of a kind" \
  [missing [dict merge $setup_before $hold_before] [dict merge $setup_after $hold_after]] \
  [missing $setup_before $setup_after] [missing $hold_before $hold_after]] \t]
puts $channel [join [list summary $mode - "timed" - "endpoints with a check after every exception" $timed [dict size $setup_after] [dict size $hold_after]] \t]
puts "$excepted distinct endpoints excepted, $timed timed ([dict size $setup_after] for setup, [dict size $hold_after] for hold)"

# Count the endpoints that each case analysis or disabled arc takes out of timing
proc endpoint_pins {} {
  set pins {}
  foreach pin [sta::endpoints] {
    dict set pins [get_full_name $pin] 1
  }
  return $pins
}
set endpoints_held [endpoint_pins]
foreach call $cases {
  lassign $call command where text arguments
  if {$command eq "set_case_analysis"} {
    unset_case_analysis [lindex $arguments end]
    set class "case analysis"
  } else {
    unset_disable_timing {*}$arguments
    set class "disabled arc"
  }
  set endpoints_free [endpoint_pins]
  set setup_free [endpoints max {}]
  set hold_free [endpoints min {}]
  sta::$command {*}$arguments
  set removed [dict size [dict merge [lost $endpoints_free $endpoints_held] [lost $setup_free $setup_after] [lost $hold_free $hold_after]]]
  puts $channel [join [list exception $mode $where $class $command $text $removed \
    [missing $setup_free $setup_after] [missing $hold_free $hold_after]] \t]
  puts [format "%-16s %-15s %6d endpoints" $where $class $removed]
}

# Check that scan_en holds every scan flip-flop on its D input
if {$mode in {func bist}} {
  set enables 0
  set loose {}
  foreach pin [get_pins -quiet -hierarchical */SCE] {
    incr enables
    if {[sta::pin_sim_logic_value $pin] ne "0"} {
      lappend loose [get_full_name $pin]
    }
  }
  puts "$enables scan enable pins, [llength $loose] not held at 0"
  if {$enables == 0} {
    puts $channel [join [list failure "no scan enable pin in the layout"] \t]
  }
  if {[llength $loose]} {
    puts $channel [join [list failure "scan enable pins not held at 0 by scan_en: [lrange $loose 0 4]"] \t]
  }
}

close $channel
puts "table of mode $mode in $tsv_file"
if {$mode in {func bist} && ($enables == 0 || [llength $loose])} {
  puts "FAIL the scan data false path of mode $mode stands only while scan_en holds every scan enable at 0"
  exit 1
}
