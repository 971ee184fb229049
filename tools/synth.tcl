# Vidin-BPM synthesis

proc env_value {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "synth.tcl: environment variable $name is not set"
  }
  return $::env($name)
}

set top vidin_bpm
set out_dir [env_value SYNTH_DIR]
set_thread_count [env_value THREADS]
if {[llength $argv] == 0} {
  error "synth.tcl: name the RTL files after the script"
}
puts "synth: [llength $argv] RTL files, [env_value THREADS] threads, results in $out_dir"

# read the slow corner, stdcells first and macros last
foreach lib [env_value LIB_SLOW] {
  puts "synth: reading $lib"
  read_liberty $lib
}

# keep the pads out of buffering
set_dont_use {sg13g2_IOPad*}

# read the technology and cell LEF for the wire estimate
read_lef [env_value LEF_FILES]

# read the RTL
set rtl_options [list -top $top]
if {[info exists ::env(RTL_INCLUDE)]} {
  foreach dir $::env(RTL_INCLUDE) {
    lappend rtl_options -include $dir
  }
}
read_rtl {*}$rtl_options {*}$argv

# keep registers by name and polarity for the RTL and equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# read the functional constraints
read_sdc [env_value SDC_FUNC]

# keep the kit cells that the RTL places by hand
set hand_placed [get_cells -hierarchical -filter {ref_name =~ sg13g2_IOPad* || ref_name == sg13g2_slgcp_1 || ref_name == sg13g2_mux2_1 || ref_name == sg13g2_tielo}]
puts "synth: keeping [llength $hand_placed] hand-placed kit cells"
set_dont_touch $hand_placed

# synthesize, with the stages that guide the equivalence check
puts "synth: synthesizing"
synthesize -stages $out_dir/stages

# write the netlist and reports
write_netlist -flat $out_dir/$top.v
report_results > $out_dir/results.txt
report_checks -path_count 10 > $out_dir/setup_paths.txt
report_checks -path_count 10 -format end > $out_dir/setup_ends.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage > $out_dir/cell_usage.txt
puts "synth: netlist in $out_dir/$top.v"

# name each cell's unit by its prefix
set unit_of [dict create]
set unnamed {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[regexp {^u_core\.(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
    dict set unit_of $name $unit
  } elseif {[string match u_pad_* $name]} {
    dict set unit_of $name pads
  } else {
    lappend unnamed $cell
  }
}

# list the cells that each unnamed gate drives
set readers [dict create]
foreach cell $unnamed {
  set names {}
  foreach pin [get_pins -of_objects $cell -filter {direction == output}] {
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach load [get_pins -quiet -of_objects $net -filter {direction == input}] {
        lappend names [get_full_name [$load instance]]
      }
    }
  }
  dict set readers [get_full_name $cell] $names
}

# Give an unnamed gate the unit of the first named cell that it drives, and
# repeat until no more gates can be placed. Gates that reach only ports or
# nothing with a unit stay in a group of their own.
set open_cells [dict keys $readers]
while {[llength $open_cells] > 0} {
  set still_open {}
  foreach name $open_cells {
    set found ""
    foreach reader [dict get $readers $name] {
      if {[dict exists $unit_of $reader]} {
        set found [dict get $unit_of $reader]
        break
      }
    }
    if {$found eq ""} {
      lappend still_open $name
    } else {
      dict set unit_of $name $found
    }
  }
  if {[llength $still_open] == [llength $open_cells]} {
    foreach name $still_open {
      dict set unit_of $name "to ports"
    }
    break
  }
  set open_cells $still_open
}

# write the count per unit
set counts [dict create]
dict for {name unit} $unit_of {
  dict incr counts $unit
}
set total [dict size $unit_of]
set report [open $out_dir/unit_cells.txt w]
puts $report [format "%-16s %7s" unit cells]
foreach unit [lsort [dict keys $counts]] {
  puts $report [format "%-16s %7d" $unit [dict get $counts $unit]]
}
puts $report [format "%-16s %7d" total $total]
close $report
puts "synth: $total cells, by unit in $out_dir/unit_cells.txt"
