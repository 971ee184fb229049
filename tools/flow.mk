# Vidin-BPM flow rules

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
EQ_TOOL := eqcheck
SIM_TOOL := poppy
PYTHON ?= python3

TOP := vidin_bpm
THREADS ?= 8
BUILD ?= build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow

# Views as sign-off reads them: the flow's platform for stdcells, the kit for
# the pads and both SRAMs. The platform's 512x64 view gives its read data's
# load limit in farads, which no driver meets.
$(if $(FLOW_HOME),,$(error FLOW_HOME, the flow's folder, is not set))
$(if $(PDK_ROOT),,$(error PDK_ROOT, the kits' folder, is not set))
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BIG_SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
SMALL_SRAM := RM_IHPSG13_1P_256x32_c2_bm_bist

LEF_FILES := $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
  $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(PLATFORM_DIR)/lef/sg13g2_io.lef \
  $(SRAM_DIR)/lef/$(BIG_SRAM).lef \
  $(SRAM_DIR)/lef/$(SMALL_SRAM).lef

# slow corner, stdcells first for the units and macros last
STD_LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
PAD_LIB_SLOW := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
MACRO_LIBS_SLOW := $(SRAM_DIR)/lib/$(BIG_SRAM)_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/$(SMALL_SRAM)_slow_1p08V_125C.lib
LIB_SLOW := $(STD_LIB_SLOW) $(PAD_LIB_SLOW) $(MACRO_LIBS_SLOW)

# sources as design.json lists them, or every RTL file while it lists none
ifndef RTL_FILES
RTL_FILES := $(or $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(wildcard rtl/*.sv))
endif
ifndef RTL_INCLUDE
RTL_INCLUDE := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["inc"] or []))')
endif

SDC_FUNC := constraints/func.sdc
SDC_FUNC_FILES := $(SDC_FUNC) constraints/shared.sdc constraints/grade.tcl
# the tree, routing and finish stages also time the shift mode
SDC_LAYOUT_FILES := $(SDC_FUNC_FILES) constraints/shift.sdc
NETLIST := $(SYNTH_DIR)/$(TOP).v

comma := ,
space := $() $()

.PHONY: synth floorplan scan_swap pdn place cts route finish eqcheck check-tools FORCE

# A stamp holds the sums of a step's inputs and its command line. It is
# rewritten only when they change, so a step reruns on new content alone.
define write_stamp
	@mkdir -p $(dir $(1))
	@{ md5sum $(2); echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); echo "new inputs for $(notdir $(basename $(1)))"; fi
endef

# synthesis
SYNTH_COMMAND := $(SYNTH_TOOL) tools/synth.tcl $(RTL_FILES)
SYNTH_INPUTS := tools/synth.tcl $(RTL_FILES) $(SDC_FUNC_FILES) $(LIB_SLOW) $(LEF_FILES)
SYNTH_ENV := THREADS=$(THREADS) SYNTH_DIR=$(SYNTH_DIR) SDC_FUNC=$(SDC_FUNC) LIB_SLOW="$(LIB_SLOW)" LEF_FILES="$(LEF_FILES)" RTL_INCLUDE="$(RTL_INCLUDE)"$(if $(GRADE_ENV), $(GRADE_ENV))

$(SYNTH_DIR)/synth.md5: $(SYNTH_INPUTS) FORCE
	$(call write_stamp,$@,$(SYNTH_INPUTS),$(SYNTH_ENV) $(SYNTH_COMMAND) $(shell $(SYNTH_TOOL) --version))

$(NETLIST): $(SYNTH_DIR)/synth.md5
	@echo "synthesis of $(TOP), log in $(SYNTH_DIR)/synth.log"
	@rm -rf $@ $(SYNTH_DIR)/stages
	@start=$$(date +%s); env $(SYNTH_ENV) $(SYNTH_COMMAND) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }; \
	  echo "synthesis took $$(($$(date +%s) - start)) s" | tee $(SYNTH_DIR)/synth.time
	@grep -E "FLOW-04[0-6]" $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/unit_cells.txt

synth: $(NETLIST)

# layout stages, each reading the database that the stage before saved
# the compact die's named settings, when given, are part of each stage's stamp
LAYOUT_SETTINGS := COEF_PLACE FFT_PLACE PAD_SUPPLY_RULE PLACE_DENSITY_ROOM
PNR_ENV := NETLIST=$(NETLIST) SDC_FILE=$(SDC_FUNC) RESULTS_DIR=$(FLOW_DIR) NUM_CORES=$(THREADS) PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) $(if $(CORE_SIDE_UM),CORE_SIDE_UM=$(CORE_SIDE_UM))$(if $(GRADE_ENV), $(GRADE_ENV))$(foreach name,$(LAYOUT_SETTINGS),$(if $($(name)), $(name)=$($(name))))

define stage_rule
$(FLOW_DIR)/$(2).md5: flow/$(1).tcl flow/settings.tcl $(3) $(SDC_LAYOUT_FILES) FORCE
	$$(call write_stamp,$$@,flow/$(1).tcl flow/settings.tcl $(3) $(SDC_LAYOUT_FILES),$(PNR_ENV) $(PNR_TOOL) -exit flow/$(1).tcl $$(shell $(PNR_TOOL) -version))

$(FLOW_DIR)/$(2).odb: $(FLOW_DIR)/$(2).md5
	@echo "stage $(1), log in $(FLOW_DIR)/$(2).log"
	@rm -f $$@ $(FLOW_DIR)/$(2).def
	@start=$$$$(date +%s); env $(PNR_ENV) $(PNR_TOOL) -threads $(THREADS) -no_splash -exit flow/$(1).tcl > $(FLOW_DIR)/$(2).log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/$(2).log; rm -f $$@; exit 1; }; \
	  echo "stage $(1) took $$$$(($$$$(date +%s) - start)) s"
	@test -f $(FLOW_DIR)/$(2).def || { echo "stage $(1) wrote no $(2).def"; rm -f $$@; exit 1; }

$(FLOW_DIR)/$(2).def: $(FLOW_DIR)/$(2).odb
	@test -f $$@ || { echo "$$@ is missing: remove $$< and run the stage again"; exit 1; }

$(1): $(FLOW_DIR)/$(2).odb
endef

$(eval $(call stage_rule,floorplan,1_floorplan,$(NETLIST)))
$(eval $(call stage_rule,scan_swap,2_scan_swap,$(FLOW_DIR)/1_floorplan.odb))
$(eval $(call stage_rule,pdn,3_pdn,$(FLOW_DIR)/2_scan_swap.odb))
$(eval $(call stage_rule,place,4_place,$(FLOW_DIR)/3_pdn.odb))
$(eval $(call stage_rule,cts,5_cts,$(FLOW_DIR)/4_place.odb flow/spares.tcl))
$(eval $(call stage_rule,route,6_route,$(FLOW_DIR)/5_cts.odb))
$(eval $(call stage_rule,finish,7_finish,$(FLOW_DIR)/6_route.odb))

PLACED_DEF := $(FLOW_DIR)/4_place.def

# Equivalence of the newest stage's netlist, or of synthesis's before any
# stage has run, with the RTL. The checker refuses paths through links and
# inputs in its own folder, so it runs in the real folder with inputs below.
EQ_DIR = $(realpath $(BUILD))/eqcheck
EQ_DB = $(firstword $(shell ls -t $(FLOW_DIR)/*.odb 2>/dev/null))
EQ_CLOCKS := core_clk adc_clk dn_clk
EQ_WALL_S ?= 1800
EQ_LIBS := $(STD_LIB_SLOW) $(abspath tools/pads_logic.lib) $(MACRO_LIBS_SLOW)
PHYSICAL_CELLS := bondpad_70x70 sg13g2_Corner sg13g2_Filler200 sg13g2_Filler400 sg13g2_Filler1000 sg13g2_Filler2000 sg13g2_Filler4000 sg13g2_Filler10000 \
  sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8 sg13g2_antennanp

eqcheck: $(NETLIST)
	@test -n "$(realpath $(BUILD))" || { echo "no build folder"; exit 1; }
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	@echo "reference from $(words $(RTL_FILES)) RTL files"
	@$(SYNTH_TOOL) ref --top $(TOP) $(foreach lib,$(LIB_SLOW),--lib $(lib)) $(foreach dir,$(RTL_INCLUDE),-I $(dir)) \
	  --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 || { tail $(EQ_DIR)/ref.log; exit 1; }
	@cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
ifeq ($(EQ_DB),)
	@echo "netlist of synthesis, $(NETLIST)"
	@cp $(NETLIST) $(EQ_DIR)/in/net.v
else
	@echo "netlist of $(EQ_DB)"
	@if [ $(EQ_DB) -ot $(NETLIST) ]; then echo "note: $(EQ_DB) is older than $(NETLIST)"; fi
	@printf 'read_db %s\nwrite_verilog -remove_cells {%s} %s\n' $(realpath $(EQ_DB)) "$(PHYSICAL_CELLS)" $(EQ_DIR)/in/net.v > $(EQ_DIR)/write_netlist.tcl
	@$(PNR_TOOL) -no_splash -exit $(EQ_DIR)/write_netlist.tcl > $(EQ_DIR)/write_netlist.log 2>&1 || { tail $(EQ_DIR)/write_netlist.log; exit 1; }
endif
	@if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/ref.findings; then echo dont_care; else echo free; fi > $(EQ_DIR)/golden_x
	@echo "golden_x: $$(cat $(EQ_DIR)/golden_x), from the reference's findings"
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$(cat $(EQ_DIR)/golden_x)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(EQ_CLOCKS),'$(clock)'))]"; \
	  echo "control_rule: off"; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: $(EQ_WALL_S)"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQ_DIR)/job.yaml
	@echo "equivalence check, log in $(EQ_DIR)/eqcheck.log"
	@cd $(EQ_DIR) && $(EQ_TOOL) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
	  if [ $$status -ne 0 ]; then echo "eqcheck FAILED with exit $$status"; exit 1; fi; echo "eqcheck PASSED"

# the four tools that the flow names, with their versions
check-tools:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(EQ_TOOL) $(SIM_TOOL); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "$$($(SYNTH_TOOL) --version)"
	@echo "$$($(PNR_TOOL) -version)"
	@echo "$$($(EQ_TOOL) --version)"
	@echo "$$($(SIM_TOOL) --version | head -1)"

# GDS of the finished layout, with seal ring and fill, merged with the kit's cells
PYTHON_EXE ?= /opt/eda/bin/python3
FINAL_GDS := $(FLOW_DIR)/final.gds

# a level's own fill options (the compact die's), empty for 1.0 to 1.3
GDS_FLAGS ?=

$(FINAL_GDS): $(FLOW_DIR)/7_finish.odb flow/gds.py
	@echo "GDS of $(TOP), log in $(FLOW_DIR)/gds.log"
	@env FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) $(PYTHON_EXE) flow/gds.py --def $(FLOW_DIR)/final.def --out $@ --threads $(THREADS) $(GDS_FLAGS) > $(FLOW_DIR)/gds.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/gds.log; rm -f $@; exit 1; }

gds: $(FINAL_GDS)

# hand-off views: LEF, netlist, SPEF, Liberty at each corner (one session a
# corner), GDS and the constraints of every mode
VIEW_DIR := $(BUILD)/views
VIEWS := lef netlist spef lib_slow lib_typ lib_fast

views: $(FLOW_DIR)/7_finish.odb $(FINAL_GDS)
	@mkdir -p $(VIEW_DIR)
	@for view in $(VIEWS); do \
	  echo "view $$view, log in $(VIEW_DIR)/$$view.log"; \
	  env $(PNR_ENV) VIEW=$$view VIEW_DIR=$(VIEW_DIR) $(PNR_TOOL) -threads $(THREADS) -no_splash -exit flow/views.tcl > $(VIEW_DIR)/$$view.log 2>&1 \
	    || { tail -20 $(VIEW_DIR)/$$view.log; exit 1; }; \
	done
	@cp $(FINAL_GDS) $(VIEW_DIR)/$(TOP).gds
	@mkdir -p $(VIEW_DIR)/constraints
	@cp constraints/*.sdc $(VIEW_DIR)/
	@cp constraints/*.sdc constraints/grade.tcl $(VIEW_DIR)/constraints/
ifneq ($(CORE_PERIOD_NS),)
	@sed -i 's/CORE_PERIOD_NS 8.5106 CROSSING_BOUND_NS 8.5}/CORE_PERIOD_NS $(CORE_PERIOD_NS) CROSSING_BOUND_NS $(CROSSING_BOUND_NS)}/' $(VIEW_DIR)/constraints/grade.tcl
	@grep -q "CORE_PERIOD_NS $(CORE_PERIOD_NS) CROSSING_BOUND_NS $(CROSSING_BOUND_NS)}" $(VIEW_DIR)/constraints/grade.tcl \
	  || { echo "the grade's period is not in the views' grade.tcl"; exit 1; }
endif
	@ls $(VIEW_DIR)

.PHONY: gds views

# setup by path class at the slow corner, of one stage (4_place, 5_cts, ...)
PATH_CLASS_STAGE ?= 4_place
.PHONY: path-classes
path-classes: $(FLOW_DIR)/$(PATH_CLASS_STAGE).odb
	@env $(PNR_ENV) PATH_CLASS_STAGE=$(PATH_CLASS_STAGE) PATH_CLASS_REPORT=$(FLOW_DIR)/$(PATH_CLASS_STAGE)_classes.rpt \
	  $(PNR_TOOL) -threads $(THREADS) -no_splash -exit scripts/path_classes.tcl > $(FLOW_DIR)/$(PATH_CLASS_STAGE)_classes.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/$(PATH_CLASS_STAGE)_classes.log; exit 1; }
	@cat $(FLOW_DIR)/$(PATH_CLASS_STAGE)_classes.rpt

# clock gates of one stage (5_cts and later) at the typical corner
GATE_REPORT_STAGE ?= 5_cts
.PHONY: gate-report
gate-report:
	@test -f $(FLOW_DIR)/$(GATE_REPORT_STAGE).odb || { echo "no $(FLOW_DIR)/$(GATE_REPORT_STAGE).odb: run the stage first"; exit 1; }
	@env $(PNR_ENV) GATE_REPORT_STAGE=$(GATE_REPORT_STAGE) GATE_REPORT=$(FLOW_DIR)/$(GATE_REPORT_STAGE)_gates.rpt \
	  $(PNR_TOOL) -threads $(THREADS) -no_splash -exit scripts/gate_report.tcl > $(FLOW_DIR)/$(GATE_REPORT_STAGE)_gates.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/$(GATE_REPORT_STAGE)_gates.log; exit 1; }
	@cat $(FLOW_DIR)/$(GATE_REPORT_STAGE)_gates.rpt
