# Vidin-BPM chip, one flat level with its pad ring
include = "signoff/vidin_bpm.limits.toml"
# several tools run long on a 2.8 mm die with 63,000 instances
patience = 3
design = "design.json"

[files]
synth = "build/synth/vidin_bpm.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# The pad ring's cells and its bond pads are views of the flow's platform, which
# the kit's default list leaves out.
[platform]
lef = [
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]

# the pad cells' timing views, one for each locked corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# every input pad is driven from the board by a buffer of drive 4
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# the project's SRAM models carry fault injection and the BIST-enable access check
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_fault_pkg.sv", "tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/sram_fault_pkg.sv", "tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv"]

[power]
workload = "test=workload"
mode = "func"

# scan flip-flops and chains are added by the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "flip-flops are swapped for scan twins after the floorplan and stitched after placement; functional mode holds scan_en and test_mode at 0"

# the kit's extra DRC rules are left out as at a release of a design this size
[decks]
extra_rules = false
