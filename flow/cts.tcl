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
  # Leave the scan data pins out of func setup repair. The func mode holds
  # scan_en at 0, and the setup checks that stay on these pins cross from
  # the adca_d pads into other clocks. Their hold checks stay.
  set_false_path -setup -to [get_pins -hierarchical */SCD]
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
source [file join $platform_dir setRC.tcl]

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
