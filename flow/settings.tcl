# Layout settings shared by the stages

# design inputs and outputs, from the environment
foreach name {NETLIST SDC_FILE RESULTS_DIR NUM_CORES PDK_ROOT FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "ERROR: environment variable $name is not set"
    exit 1
  }
}
# synthesized netlist of vidin_bpm
set netlist $::env(NETLIST)
# func mode constraints
set sdc_file $::env(SDC_FILE)
# folder for the stages' databases, DEF files and reports
set results_dir $::env(RESULTS_DIR)
# threads for placement and timing
set num_cores $::env(NUM_CORES)
# kit folders
set platform_dir [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set sram_dir [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram]

file mkdir $results_dir
set_thread_count $num_cores

# technology and cell views
set tech_lef [file join $platform_dir lef sg13g2_tech.lef]
set cell_lefs [list \
  [file join $platform_dir lef sg13g2_stdcell.lef] \
  [file join $platform_dir lef sg13g2_io.lef] \
  [file join $platform_dir lef bondpad_70x70.lef] \
  [file join $sram_dir lef RM_IHPSG13_1P_512x64_c2_bm_bist.lef] \
  [file join $sram_dir lef RM_IHPSG13_1P_256x32_c2_bm_bist.lef]]
set slow_libs [list \
  [file join $platform_dir lib sg13g2_stdcell_slow_1p08V_125C.lib] \
  [file join $platform_dir lib sg13g2_io_slow_1p08V_3p0V_125C.lib] \
  [file join $sram_dir lib RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib] \
  [file join $sram_dir lib RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib]]

# Liberty of each corner for the timing stages and reports. The SRAMs' views
# are the kit's in every stage, because the platform's copy of the 512x64 view
# gives its read data's load limit in farads, which no driver meets. The pads'
# views are the kit's, as sign-off reads them.
set io_lib_dir [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_io lib]
foreach {corner cells pads srams} {
  slow slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C
  typ typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C
  fast fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C
} {
  set corner_libs($corner) [list \
    [file join $platform_dir lib sg13g2_stdcell_$cells.lib] \
    [file join $io_lib_dir sg13g2_io_$pads.lib] \
    [file join $sram_dir lib RM_IHPSG13_1P_512x64_c2_bm_bist_$srams.lib] \
    [file join $sram_dir lib RM_IHPSG13_1P_256x32_c2_bm_bist_$srams.lib]]
}

# Release 1.4, the compact die: the layout of release 1.3 on a smaller core,
# with the named settings below
set COMPACT [expr {[info exists ::env(COMPACT)] && $::env(COMPACT) eq "1"}]
# core side fixed at RTL freeze from 53% utilization, and that of the compact
# die, derived from the placed scan netlist of release 1.3
set CORE_SIDE_UM [expr {$COMPACT ? 1760.0 : 2010.0}]
if {[info exists ::env(CORE_SIDE_UM)]} {
  set CORE_SIDE_UM $::env(CORE_SIDE_UM)
}
# Setup slack that the tree and routing stages repair to. Sign-off's own
# extraction has read the mbist log paths across the SRAM column up to
# 0.08 ns worse than the flow's, so the flow keeps more than that in hand.
set SETUP_MARGIN 0.15
if {[info exists ::env(SETUP_MARGIN)]} {
  set SETUP_MARGIN $::env(SETUP_MARGIN)
}
# Low-power release: the tree stage checks the branches of the clock gates,
# and the routing stage gives setup slack beyond the margin back as smaller
# cells unless RECOVER_POWER is 0
set LOW_POWER [expr {[info exists ::env(LOW_POWER)] && $::env(LOW_POWER) eq "1"}]
set RECOVER_POWER [expr {$LOW_POWER && !([info exists ::env(RECOVER_POWER)] && $::env(RECOVER_POWER) eq "0")}]
# die margin on each side of the core, for the pad ring and the supply ring
set CORE_MARGIN_UM 380.0
# smallest die whose sides hold twenty pads
set MIN_DIE_UM 2240.0

# pad ring: pads behind the bond pads and the seal ring
set IO_LENGTH 180.0
set IO_BONDPAD_SIZE 70.0
set IO_SEALRING_OFFSET 70.0
set IO_BONDPAD_NAME bondpad_70x70
# bond pad over the pad's outer pin, which starts 5 um in
set IO_BONDPAD_OFFSET [list 5.0 [expr {-$IO_BONDPAD_SIZE}]]
set IO_CORNER_CELL sg13g2_Corner
set IO_FILLER_CELLS {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
# gap beside each supply pad, filled with I/O fillers
set SUPPLY_PAD_GAP_UM 10.0

# Supply pairs of the pad ring: "after" starts a pair at its fraction of the
# side or after the pads listed before it (1.0); "fixed" puts it at its
# fraction, and the pads listed before it that do not fit there continue
# after it (1.4)
set PAD_SUPPLY_RULE [expr {$COMPACT ? "fixed" : "after"}]
if {[info exists ::env(PAD_SUPPLY_RULE)]} {
  set PAD_SUPPLY_RULE $::env(PAD_SUPPLY_RULE)
}
if {$PAD_SUPPLY_RULE ni {after fixed}} {
  puts stderr "ERROR: PAD_SUPPLY_RULE is after or fixed, not $PAD_SUPPLY_RULE"
  exit 1
}
# Places of COEF and of the FFT pair. COEF: "centre" of the logic (1.0),
# "west" against the west core edge in front of its supply pair, or "column"
# against the SRAM column between the first two pin channels (1.4). FFT pair:
# "top" of the column (1.0), or "column" against the column's west side
# between the second and third pin channels (1.4). On the compact die COEF
# on the west edge meets the FFT pair edge to edge at the middle of the side,
# and the two wall off the logic's north from its south: global routing
# overflowed along the wall (runs/compact.rst).
set COEF_PLACE [expr {$COMPACT ? "column" : "centre"}]
set FFT_PLACE [expr {$COMPACT ? "column" : "top"}]
foreach {name allowed} {COEF_PLACE {centre west column} FFT_PLACE {top column}} {
  if {[info exists ::env($name)]} {
    set $name $::env($name)
  }
  if {[set $name] ni $allowed} {
    puts stderr "ERROR: $name is one of $allowed, not [set $name]"
    exit 1
  }
}
# Target density of global placement: fixed for 1.0 to 1.3, and for the
# compact die the placed cells over the placeable rows plus this room for the
# tree, hold and spare cells and the placer's own spread
set PLACE_DENSITY_ROOM [expr {$COMPACT ? 0.10 : ""}]
if {[info exists ::env(PLACE_DENSITY_ROOM)]} {
  set PLACE_DENSITY_ROOM $::env(PLACE_DENSITY_ROOM)
}

# Widest piece of a core supply pad's strap across the margin. The kit's
# rules Slt.c.TM1 and Slt.c.TM2 ask for slits in top metal wider than 30 um,
# and the strap is the pad's width less two insets (60 um): each strap is
# drawn as parallel pieces of at most this width, a pair spacing apart. ""
# draws it in one piece.
set PAD_STRAP_MAX_UM 30.0
if {[info exists ::env(PAD_STRAP_MAX_UM)]} {
  set PAD_STRAP_MAX_UM $::env(PAD_STRAP_MAX_UM)
}

# macro placement
set sram_big RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_small RM_IHPSG13_1P_256x32_c2_bm_bist
set MACRO_HALO_UM 40.0
set PIN_CHANNEL_UM 70.0
set FFT_CHANNEL_UM 50.0
set PAIR_GAP_UM 20.0
set COLUMN_LIFT_UM 40.0
set EAST_BAND_UM 100.0
set KEEPOUT_UM 300.0

# signal routing and the cells' track grid
set MIN_ROUTING_LAYER Metal1
set MAX_ROUTING_LAYER Metal5
set TRACK_X_PITCH 0.48
set TRACK_Y_PITCH 0.42

proc fail {message} {
  puts stderr "ERROR: $message"
  exit 1
}

# Find a macro by master and by one level of its instance path
proc find_macro {master key} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp "(^|\[./\])${key}(\[./\]|\$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "expected one $master under $key, found [llength $found]"
  }
  return [lindex $found 0]
}

# stage databases
proc stage_db {name} {
  return [file join $::results_dir $name.odb]
}

# read Liberty, then a stage's database, then the constraints unless told not to
proc load_stage {name {with_sdc 1}} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
  set path [stage_db $name]
  if {![file exists $path]} {
    puts stderr "ERROR: $path is missing. Run the stage that writes it first."
    exit 1
  }
  read_db $path
  if {$with_sdc} {
    read_sdc $::sdc_file
  }
  source [file join $::platform_dir setRC.tcl]
}

# write a stage's database and DEF
proc save_stage {name} {
  write_db [stage_db $name]
  write_def [file join $::results_dir $name.def]
}
