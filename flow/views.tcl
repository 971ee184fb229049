# Hand-off views of the finished layout

source [file join [file dirname [info script]] settings.tcl]

# view to write and the folder for it, from the environment
foreach name {VIEW VIEW_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "ERROR: environment variable $name is not set"
    exit 1
  }
}
set view $::env(VIEW)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
set finished [file join $results_dir 7_finish.odb]

switch $view {
  lef {
    # abstract of the chip for the package and board views
    read_db $finished
    write_abstract_lef -bloat_occupied_layers [file join $view_dir vidin_bpm.lef]
  }
  netlist {
    # netlist without the physical-only cells
    read_db $finished
    write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_*} [file join $view_dir vidin_bpm.v]
  }
  spef {
    # The finish stage's extraction, with each corner's capacitance scale as
    # the timing stages take it from the platform's one set of rules
    set channel [open [file join $results_dir 7_finish.spef] r]
    set text [read $channel]
    close $channel
    foreach {corner scale} {slow 1.12 typ 1.00 fast 0.88} {
      set scaled $text
      regsub {\*C_UNIT 1 PF} $scaled "*C_UNIT $scale PF" scaled
      set channel [open [file join $view_dir vidin_bpm_$corner.spef] w]
      puts -nonewline $channel $scaled
      close $channel
    }
  }
  lib_slow -
  lib_typ -
  lib_fast {
    # One corner a session, so that no view takes another corner's delays.
    set corner [string range $view 4 end]
    foreach lib $corner_libs($corner) {
      read_liberty $lib
    }
    read_db $finished
    set ::clock_tree_built 1
    read_sdc $sdc_file
    read_spef [file join $view_dir vidin_bpm_$corner.spef]
    write_timing_model -library_name vidin_bpm_$corner [file join $view_dir vidin_bpm_$corner.lib]
  }
  default {
    puts stderr "ERROR: unknown view $view"
    exit 1
  }
}
puts "view $view written to $view_dir"
