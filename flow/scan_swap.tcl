# Scan flip-flops in place of plain ones

source [file join [file dirname [info script]] settings.tcl]

# Leave the constraints unread, since they name the flip-flops that the swap replaces
load_stage 1_floorplan 0
set block [ord::get_db_block]
set db [ord::get_db]

# Scan pins of the kit's scan flip-flops
set scan_enable_pin SCE
set scan_data_pin SCD

proc pin_names {master} {
  return [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
}

# Pair each master in use with its scan twin, the master of the same name
# behind an extra "s" that has the same pins and the two scan pins
set twins [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $twins $name] || ![regexp {^([a-z0-9]+_)(.+)$} $name -> prefix stem]} {
    continue
  }
  set twin [$db findMaster "${prefix}s${stem}"]
  if {$twin eq "NULL"} {
    continue
  }
  set wanted [lsort [concat [pin_names $master] $scan_enable_pin $scan_data_pin]]
  if {[pin_names $twin] eq $wanted} {
    dict set twins $name $twin
  }
}
dict for {name twin} $twins {
  puts "scan twin of $name: [$twin getName]"
}

# Find the core-side net of the scan_en pad
set scan_en_net {}
set scan_en_port [$block findBTerm scan_en]
foreach iterm [[$scan_en_port getNet] getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isPad]} {
    foreach pad_pin [$inst getITerms] {
      if {[[$pad_pin getMTerm] getIoType] eq "OUTPUT" && [$pad_pin getNet] ne "NULL"} {
        set scan_en_net [$pad_pin getNet]
      }
    }
  }
}
if {$scan_en_net eq ""} {
  fail "found no core-side net on the scan_en pad"
}
puts "scan enable net: [$scan_en_net getName]"

# Tie the scan inputs low until the chains are stitched
set tie_master [$db findMaster sg13g2_tielo]
set tie [odb::dbInst_create $block $tie_master scan_data_tie]
set tie_net [odb::dbNet_create $block scan_data_tie_lo]
[$tie findITerm L_LO] connect $tie_net

# Swap the flip-flops, keeping names and connections
set swapped [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $twins $name]} {
    continue
  }
  set inst_name [$inst getName]
  set scan_inst [odb::dbInst_create $block [dict get $twins $name] "${inst_name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $inst_name
  [$scan_inst findITerm $scan_enable_pin] connect $scan_en_net
  [$scan_inst findITerm $scan_data_pin] connect $tie_net
  dict incr swapped $name
}
dict for {name count} $swapped {
  puts "swapped $count $name"
}

# Put the test enable of every clock gate on scan_en, so that each gate is
# open while the chains shift. Synthesis may leave a gate's test enable tied
# low, and the scan_en tree is built later from the loads on this net.
set clock_gate_master sg13g2_slgcp_1
set gates 0
set gates_joined 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_master} {
    continue
  }
  incr gates
  set enable_pin [$inst findITerm $scan_enable_pin]
  set old_net [$enable_pin getNet]
  if {$old_net eq $scan_en_net} {
    continue
  }
  if {$old_net ne "NULL"} {
    $enable_pin disconnect
  }
  $enable_pin connect $scan_en_net
  incr gates_joined

  # remove a tie cell that now drives nothing
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
    set tie_pin [lindex [$old_net getITerms] 0]
    if {[$tie_pin isOutputSignal] && [string match sg13g2_tie* [[[$tie_pin getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$tie_pin getInst]
      odb::dbNet_destroy $old_net
    }
  }
}
puts "clock gates: $gates, test enables joined to scan_en: $gates_joined"

# Check that no edge-triggered register is left without scan
set plain {}
foreach cell [all_registers -edge_triggered -cells] {
  set inst [$block findInst [get_full_name $cell]]
  if {![[$inst getMaster] isBlock] && [$inst findITerm $scan_enable_pin] eq "NULL"} {
    lappend plain "[$inst getName] ([[$inst getMaster] getName])"
  }
}
if {[llength $plain] > 0} {
  fail "[llength $plain] flip-flops have no scan twin, such as [lrange $plain 0 4]"
}
puts "scan flip-flops: [tcl::mathop::+ {*}[dict values $swapped]]"

save_stage 2_scan_swap
