# Layout picture from a DEF

# layout to draw, picture to write, kit folders
foreach name {LAYOUT_DEF LAYOUT_PNG PDK_ROOT FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "ERROR: environment variable $name is not set"
    exit 1
  }
}
set platform_dir [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set sram_dir [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram]
set width 800
if {[info exists ::env(LAYOUT_WIDTH)]} {
  set width $::env(LAYOUT_WIDTH)
}
# optional window {x0 y0 x1 y1} in microns, for a close look
set area {}
if {[info exists ::env(LAYOUT_AREA)]} {
  set area [list -area $::env(LAYOUT_AREA)]
}

# Read the views the layout was made with
read_lef [file join $platform_dir lef sg13g2_tech.lef]
read_lef [file join $platform_dir lef sg13g2_stdcell.lef]
read_lef [file join $platform_dir lef sg13g2_io.lef]
read_lef [file join $platform_dir lef bondpad_70x70.lef]
read_lef [file join $sram_dir lef RM_IHPSG13_1P_512x64_c2_bm_bist.lef]
read_lef [file join $sram_dir lef RM_IHPSG13_1P_256x32_c2_bm_bist.lef]
read_def $::env(LAYOUT_DEF)

# Show cells, macros, blockages and supply wires, without names or signal routes
set options {
  {Misc/Instances/Names false}
  {Misc/Instances/Pins false}
  {Nets/Signal false}
  {Nets/Clock false}
  {Layers/Metal1 false}
  {Layers/Metal2 false}
  {Layers/Metal3 false}
  {Layers/Metal4 false}
}

# The grid alone: supply wires on Metal5 and the top metals, no cells
if {[info exists ::env(LAYOUT_GRID)] && $::env(LAYOUT_GRID) eq "1"} {
  lappend options {Misc/Instances/StdCells false} {Layers/Metal5 true} {Layers/TopMetal1 true} {Layers/TopMetal2 true}
}

# Write the picture
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
save_image -width $width {*}$area {*}$arguments $::env(LAYOUT_PNG)
puts "wrote $::env(LAYOUT_PNG)"
