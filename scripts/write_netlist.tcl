# Netlist of a layout DEF

foreach name {LEF_FILES DEF_FILE NETLIST_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "ERROR: environment variable $name is not set"
    exit 1
  }
}

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Leave out the pad ring's physical cells, which have no logic model
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler200 sg13g2_Filler400 sg13g2_Filler1000 sg13g2_Filler2000 sg13g2_Filler4000 sg13g2_Filler10000} $::env(NETLIST_OUT)
puts "netlist of [file tail $::env(DEF_FILE)] written"
