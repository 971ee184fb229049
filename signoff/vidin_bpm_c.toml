# Vidin-BPM release 1.4: the RTL of release 1.3 on the compact die of 2,520 um at 117.5 MHz
include = "signoff/vidin_bpm_c.limits.toml"
# several tools run long on a 2.5 mm die with 60,000 instances
patience = 3
# the patched copy of revision 1.1 with the patches of release 1.3
design = "$build/eco1/src/design.json"

# the release's build folder, "-D build=FOLDER" for another
[vars]
build = "build/c"

[files]
synth = "$build/synth/vidin_bpm.v"
def = "$build/flow/final.def"
gds = "$build/flow/final.gds"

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

# scan flip-flops and chains are added by the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "flip-flops are swapped for scan twins after the floorplan and stitched after placement; functional mode holds scan_en and test_mode at 0"

# the kit's extra DRC rules are left out as at a release of a design this size
[decks]
extra_rules = false

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_adc_fifo.wr_gray", "u_core.u_adc_fifo.rd_gray", "u_core.u_adc_fifo.drop_toggle", "u_core.u_dn_link.u_cmd_fifo.wr_gray", "u_core.u_dn_link.u_cmd_fifo.rd_gray", "u_core.u_dn_link.u_cmd_fifo.drop_toggle", "u_core.u_dn_link.u_deframer.bad_toggle"]
reason = "Gray-coded FIFO pointers, and toggles that count dropped words and bad packets, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_regs.adc_reset", "u_core.u_core_rst.stage2", "u_core.u_dn_rst.stage2", "u_core.u_fifo_core_rst.stage2", "u_core.u_fifo_wr_rst.stage2"]
reason = "the chip reset pin, the ADC-domain reset bit, and the released resets that each side of the two FIFOs passes to the other side so that neither leaves reset before the other, each asserted asynchronously and released through a reset synchronizer in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_adc_fifo.storage"]
reason = "capture FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_dn_link.u_cmd_fifo.storage"]
to = ["u_core.u_regs.address", "u_core.u_regs.data", "u_core.u_regs.opcode"]
reason = "command FIFO words, taken by the register block only once the synchronized write pointer shows them written"

# The outside pins of the upstream output pads see the board's 5 pF load,
# which lies beyond the pad's Liberty limits but within its delay tables.
[[timing.macro_pin]]
name = ["u_pad_up_d*/pad", "u_pad_up_clk/pad"]
reason = "a board load of 5 pF on each upstream pin, within the output pad's delay tables (up to 30 pF) but above its Liberty capacitance and slew limits"
