# Own sign-off checks: scan shift, unknown outputs, BIST on the netlist, EM and IR,
# pad order, and the IR and EM reports

PYTHON ?= /usr/bin/python3
BUILD ?= build
OWN_BUILD ?= $(BUILD)/own
OWN_TIMEOUT ?= 1800

# The placed layout until the routed one replaces it, e.g. OWN_DEF=build/flow/final.def
PLACED_DEF ?= $(BUILD)/flow/4_place.def
OWN_DEF ?= $(PLACED_DEF)
OWN_NETLIST ?= $(OWN_BUILD)/netlist/$(basename $(notdir $(OWN_DEF))).v
# the tree stage reorders the chains, so a layout from it on takes its list
SCAN_CHAINS ?= $(dir $(OWN_DEF))$(if $(filter 1_% 2_% 3_% 4_%,$(notdir $(OWN_DEF))),,5_cts_)scan_chains.txt
SIGNOFF_REPORT ?= $(BUILD)/signoff/vidin_bpm
OWN_REPORTS ?= $(OWN_BUILD)/reports

OWN_ENV := PYTHON=$(PYTHON) OWN_BUILD=$(OWN_BUILD) OWN_DEF=$(OWN_DEF)

.PHONY: own-netlist scan-shift xcheck bist-netlist check-em check-ir own-selftest \
  scan-shift-selftest xcheck-selftest bist-netlist-selftest check-em-selftest check-ir-selftest \
  exception-report exception-report-selftest check-pad-order check-pad-order-selftest ir-report em-report \
  report-selftest

$(OWN_NETLIST): $(OWN_DEF) scripts/write_netlist.sh scripts/write_netlist.tcl
	bash scripts/write_netlist.sh $(OWN_DEF) $@

own-netlist: $(OWN_NETLIST)

scan-shift: $(OWN_NETLIST)
	$(OWN_ENV) bash tests/scan_shift.sh $(OWN_NETLIST) $(SCAN_CHAINS)

xcheck: $(OWN_NETLIST)
	$(OWN_ENV) bash tests/xcheck.sh $(OWN_NETLIST)

bist-netlist: $(OWN_NETLIST)
	$(OWN_ENV) bash tests/bist_netlist.sh $(OWN_NETLIST)

# the layout of the sign-off run, where its report names more than one DEF
REPORT_DEF ?=

check-em:
	timeout $(OWN_TIMEOUT) $(PYTHON) scripts/check_em.py $(SIGNOFF_REPORT) $(if $(REPORT_DEF),--def $(REPORT_DEF))

check-ir:
	timeout $(OWN_TIMEOUT) $(PYTHON) scripts/check_ir.py $(SIGNOFF_REPORT)

# how far a core supply pair may lie from its fixed position, where a level
# holds it tighter than one pad pitch
PAD_ORDER_FLAGS ?=

check-pad-order: $(PLACED_DEF)
	$(PYTHON) scripts/pad_order.py --check $(PAD_ORDER_FLAGS) $(PLACED_DEF)

# reports of the sign-off's ir and power outputs, for the hand-off
ir-report:
	timeout $(OWN_TIMEOUT) $(PYTHON) scripts/ir_report.py $(SIGNOFF_REPORT) --out $(OWN_REPORTS) $(if $(REPORT_DEF),--def $(REPORT_DEF))

em-report:
	timeout $(OWN_TIMEOUT) $(PYTHON) scripts/em_report.py $(SIGNOFF_REPORT) --out $(OWN_REPORTS) $(if $(REPORT_DEF),--def $(REPORT_DEF))

scan-shift-selftest: $(OWN_NETLIST)
	$(OWN_ENV) bash tests/scan_shift_selftest.sh $(OWN_NETLIST) $(SCAN_CHAINS)

xcheck-selftest: $(OWN_NETLIST)
	$(OWN_ENV) bash tests/xcheck_selftest.sh $(OWN_NETLIST)

bist-netlist-selftest: $(OWN_NETLIST)
	$(OWN_ENV) bash tests/bist_netlist_selftest.sh $(OWN_NETLIST)

check-em-selftest:
	$(OWN_ENV) timeout $(OWN_TIMEOUT) bash scripts/check_em_selftest.sh

check-ir-selftest:
	$(OWN_ENV) timeout $(OWN_TIMEOUT) bash scripts/check_ir_selftest.sh

# A level may add the floorplan of its die by another placement rule, which
# the check must fail
PAD_RULE_DEF ?=

check-pad-order-selftest: $(PLACED_DEF) $(PAD_RULE_DEF)
	$(OWN_ENV) PAD_ORDER_FLAGS="$(PAD_ORDER_FLAGS)" timeout $(OWN_TIMEOUT) bash scripts/pad_order_selftest.sh $(PLACED_DEF) $(PAD_RULE_DEF)

# the reports must fail on a sign-off run that lacks one of their inputs
report-selftest:
	$(OWN_ENV) timeout $(OWN_TIMEOUT) bash scripts/report_selftest.sh $(SIGNOFF_REPORT)

# Endpoints that each timing exception covers in every mode, on OWN_DEF
EXCEPTION_DIR ?= $(OWN_BUILD)/exceptions
EXCEPTION_ENV = NETLIST=$(NETLIST) SDC_FILE=$(SDC_FUNC) NUM_CORES=$(THREADS) PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) \
  EXCEPTION_DEF=$(OWN_DEF) EXCEPTION_COMMIT=$$(git describe --always --dirty)

exception-report: $(OWN_DEF)
	@mkdir -p $(EXCEPTION_DIR)
	@for mode in func shift bist total; do \
	  echo "exceptions of $$mode, log in $(EXCEPTION_DIR)/$$mode.log"; \
	  env $(EXCEPTION_ENV) RESULTS_DIR=$(EXCEPTION_DIR) EXCEPTION_MODE=$$mode timeout $(OWN_TIMEOUT) \
	    $(PNR_TOOL) -threads $(THREADS) -no_splash -exit scripts/exception_report.tcl > $(EXCEPTION_DIR)/$$mode.log 2>&1 \
	    || { grep -E "^(FAIL|ERROR)" $(EXCEPTION_DIR)/$$mode.log || tail -5 $(EXCEPTION_DIR)/$$mode.log; exit 1; }; \
	done
	@cat $(EXCEPTION_DIR)/exceptions.txt

# A scan enable pin tied away from scan_en must fail the report
exception-report-selftest: $(OWN_DEF)
	@mkdir -p $(EXCEPTION_DIR)_selftest
	@echo "exception report on a layout with one scan enable pin off scan_en"
	@if env $(EXCEPTION_ENV) RESULTS_DIR=$(EXCEPTION_DIR)_selftest EXCEPTION_MODE=func EXCEPTION_SELFTEST=1 timeout $(OWN_TIMEOUT) \
	    $(PNR_TOOL) -threads $(THREADS) -no_splash -exit scripts/exception_report.tcl > $(EXCEPTION_DIR)_selftest/func.log 2>&1; then \
	  echo "selftest FAILED: the report passed"; exit 1; \
	fi
	@grep -q "not held at 0" $(EXCEPTION_DIR)_selftest/func.tsv || { echo "selftest FAILED: the report failed for another reason"; tail -5 $(EXCEPTION_DIR)_selftest/func.log; exit 1; }
	@grep "^FAIL" $(EXCEPTION_DIR)_selftest/func.log
	@echo "selftest passed: the report fails on the loose scan enable"

# Run every selftest, even after one fails, and count them
own-selftest: $(OWN_NETLIST) $(PLACED_DEF)
	@passed=0; failed=0; \
	for selftest in "tests/scan_shift_selftest.sh $(OWN_NETLIST) $(SCAN_CHAINS)" \
	    "tests/xcheck_selftest.sh $(OWN_NETLIST)" "tests/bist_netlist_selftest.sh $(OWN_NETLIST)" \
	    scripts/check_em_selftest.sh scripts/check_ir_selftest.sh "scripts/pad_order_selftest.sh $(PLACED_DEF)"; do \
	  echo "== $$selftest"; \
	  if $(OWN_ENV) timeout $(OWN_TIMEOUT) bash $$selftest; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "selftests: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# hand-off views against the finished layout
VIEW_DIR ?= $(BUILD)/views

.PHONY: check-views check-views-selftest
check-views: views
	$(PYTHON) scripts/check_views.py $(BUILD)/flow/final.def $(VIEW_DIR)

check-views-selftest: views
	PYTHON=$(PYTHON) bash scripts/check_views_selftest.sh $(BUILD)/flow/final.def $(VIEW_DIR)

# Clock tree report of the routed layout, with the flow's own extraction, or
# with the sign-off's files of each corner in CLOCK_SPEF_SLOW and
# CLOCK_SPEF_FAST. It reads the layout as it stands and never rebuilds it.
CLOCK_DB ?= $(FLOW_DIR)/7_finish.odb
CLOCK_SPEF ?= $(FLOW_DIR)/7_finish.spef
CLOCK_SPEF_SLOW ?=
CLOCK_SPEF_FAST ?=
CLOCK_REPORT := $(OWN_BUILD)/clock_report.txt

.PHONY: clock-report

clock-report:
	@test -f $(CLOCK_DB) && test -f $(or $(CLOCK_SPEF_SLOW),$(CLOCK_SPEF)) || { echo "$(CLOCK_DB) or its parasitics are missing: run make finish first"; exit 1; }
	@mkdir -p $(OWN_BUILD)
	@echo "clock report of $(CLOCK_DB), log in $(OWN_BUILD)/clock_report.log"
	@env $(PNR_ENV) CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_SPEF_SLOW=$(CLOCK_SPEF_SLOW) CLOCK_SPEF_FAST=$(CLOCK_SPEF_FAST) CLOCK_REPORT=$(CLOCK_REPORT) CLOCK_COMMIT=$$(git describe --always --dirty) \
	  timeout $(OWN_TIMEOUT) $(PNR_TOOL) -threads $(THREADS) -no_splash -exit scripts/clock_report.tcl > $(OWN_BUILD)/clock_report.log 2>&1 \
	  || { tail -20 $(OWN_BUILD)/clock_report.log; exit 1; }
	@cat $(CLOCK_REPORT)

# Scan links and hold repair, read from the tree and routing stages' databases
SCAN_REPORT_DIR ?= $(OWN_BUILD)/scan_report
SCAN_REPORT_STAGES ?= 5_cts_unrepaired 5_cts 6_route

.PHONY: scan-report
scan-report:
	@mkdir -p $(SCAN_REPORT_DIR)
	@for stage in $(SCAN_REPORT_STAGES); do \
	  echo "scan report of $$stage, log in $(SCAN_REPORT_DIR)/$$stage.log"; \
	  env $(PNR_ENV) SCAN_REPORT_STAGE=$$stage SCAN_REPORT_DIR=$(SCAN_REPORT_DIR) \
	    $(PNR_TOOL) -threads $(THREADS) -no_splash -exit scripts/scan_report.tcl > $(SCAN_REPORT_DIR)/$$stage.log 2>&1 \
	    || { tail -20 $(SCAN_REPORT_DIR)/$$stage.log; exit 1; }; \
	done
	@test -f $(FLOW_DIR)/5_cts_repair.rpt || { echo "$(FLOW_DIR)/5_cts_repair.rpt is missing: run the tree stage"; exit 1; }
	@cp $(FLOW_DIR)/5_cts_repair.rpt $(SCAN_REPORT_DIR)/
	@echo "cells that the tree stage's repairs added"; cat $(SCAN_REPORT_DIR)/5_cts_repair.rpt
	@echo "reports in $(SCAN_REPORT_DIR)"

# Pictures of the routed layout: units, routing usage and clock trees
PICTURE_DEF ?= $(FLOW_DIR)/final.def
PICTURE_DIR := $(OWN_BUILD)/images
PICTURE_CAPTION ?= $(PICTURE_DEF)|work tree at $$(git describe --always --dirty)

.PHONY: pictures

pictures:
	@test -f $(PICTURE_DEF) || { echo "$(PICTURE_DEF) is missing: run make finish first"; exit 1; }
	@mkdir -p $(PICTURE_DIR)
	@timeout $(OWN_TIMEOUT) $(PYTHON_EXE) scripts/layout_pictures.py --def $(PICTURE_DEF) --out $(PICTURE_DIR) \
	  --lef $(LEF_FILES) $(PLATFORM_DIR)/lef/bondpad_70x70.lef --caption "$(PICTURE_CAPTION)"

# Global-route overflow over the layout's frame, from the routing stage's
# congestion report (or another stage's, given on the command line)
CONGESTION_REPORT ?= $(FLOW_DIR)/6_route_congestion.rpt
CONGESTION_DEF ?= $(FLOW_DIR)/5_cts.def
CONGESTION_PNG ?= $(PICTURE_DIR)/congestion.png

.PHONY: congestion-picture layout-picture grid-picture
congestion-picture:
	@test -f $(CONGESTION_REPORT) && test -f $(CONGESTION_DEF) || { echo "$(CONGESTION_REPORT) or $(CONGESTION_DEF) is missing"; exit 1; }
	@mkdir -p $(dir $(CONGESTION_PNG))
	@cd scripts && timeout $(OWN_TIMEOUT) $(PYTHON_EXE) congestion_picture.py --def $(abspath $(CONGESTION_DEF)) \
	  --report $(abspath $(CONGESTION_REPORT)) --out $(abspath $(CONGESTION_PNG)) \
	  --lef $(LEF_FILES) $(PLATFORM_DIR)/lef/bondpad_70x70.lef --caption "$(CONGESTION_REPORT)|work tree at $$(git describe --always --dirty)"

# The layout with its cells, macros and supply wires, and the grid alone
layout-picture grid-picture:
	@test -f $(PICTURE_DEF) || { echo "$(PICTURE_DEF) is missing: run make finish first"; exit 1; }
	@mkdir -p $(PICTURE_DIR)
	@env QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(PICTURE_DEF) LAYOUT_PNG=$(PICTURE_DIR)/$(subst -picture,,$@).png PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) \
	  $(if $(filter grid-picture,$@),LAYOUT_GRID=1) timeout $(OWN_TIMEOUT) openroad -no_splash -exit scripts/plot_layout.tcl > $(PICTURE_DIR)/$@.log 2>&1 \
	  || { tail -20 $(PICTURE_DIR)/$@.log; exit 1; }
	@echo "wrote $(PICTURE_DIR)/$(subst -picture,,$@).png"

# Summary of the GDS: top cell, extent, checksum and layer use
KIT_LYP ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
GDS_RUN ?=

.PHONY: gds-report gds-report-selftest
gds-report:
	@test -f $(FINAL_GDS) || { echo "$(FINAL_GDS) is missing: run make gds first"; exit 1; }
	timeout $(OWN_TIMEOUT) $(PYTHON_EXE) scripts/gds_report.py $(FINAL_GDS) $(KIT_LYP) $(OWN_REPORTS)/gds.rst --run "$(GDS_RUN)"

# A layer that the kit's names lack must fail the summary. The content sum
# must stay with new dates or a new order, change with a changed shape and
# fail on a bad stream.
gds-report-selftest:
	@test -f $(FINAL_GDS) || { echo "$(FINAL_GDS) is missing: run make gds first"; exit 1; }
	@mkdir -p $(OWN_BUILD)/gds_selftest
	@grep -v "<source>8/0</source>" $(KIT_LYP) > $(OWN_BUILD)/gds_selftest/no_metal1.lyp
	@if timeout $(OWN_TIMEOUT) $(PYTHON_EXE) scripts/gds_report.py $(FINAL_GDS) $(OWN_BUILD)/gds_selftest/no_metal1.lyp \
	    $(OWN_BUILD)/gds_selftest/gds.rst > $(OWN_BUILD)/gds_selftest/log 2>&1; then \
	  echo "selftest FAILED: the summary passed without a name for Metal1"; exit 1; fi
	@grep "FAIL" $(OWN_BUILD)/gds_selftest/log
	@timeout $(OWN_TIMEOUT) $(PYTHON_EXE) scripts/gds_report_selftest.py $(OWN_BUILD)/gds_selftest
	@echo "gds report selftest passed"

# BIST log filled by stuck bit lines, on the RTL of 1.0 and of the 1.1 copy
.PHONY: bist-log-fill bist-log-fill-eco1 bist-log-fill-selftest

bist-log-fill:
	$(OWN_ENV) timeout $(OWN_TIMEOUT) bash tests/bist_log_fill.sh design.json

bist-log-fill-eco1: eco-src
	PYTHON=$(PYTHON) OWN_BUILD=$(OWN_BUILD)/eco1 timeout $(OWN_TIMEOUT) bash tests/bist_log_fill.sh $(ECO_SRC)/design.json

# a read path one stage deeper must lose entries unless the stall counts that stage
bist-log-fill-selftest:
	$(OWN_ENV) timeout $(OWN_TIMEOUT) bash tests/bist_log_fill_selftest.sh design.json

# Revision 1.1: scan, unknown outputs, BIST and their selftests on the layout
# of the metal-only change, run by the patched copy's scripts. Those scripts
# run from the copy's root, so they get absolute paths and the project's root
# for the hooks and the copy's design.json.
ECO_OWN_BUILD := $(BUILD)/eco1/own
ECO_OWN_DEF ?= $(BUILD)/eco1/flow/final.def
ECO_SCAN_CHAINS ?= $(dir $(ECO_OWN_DEF))scan_chains.txt
ECO_OWN_NETLIST := $(ECO_OWN_BUILD)/netlist/$(basename $(notdir $(ECO_OWN_DEF))).v
ECO_TESTS = $(ECO_SRC)/tests
ECO_OWN_ENV = PYTHON=$(PYTHON) PROJECT_ROOT=$(CURDIR) OWN_BUILD=$(abspath $(ECO_OWN_BUILD)) OWN_DEF=$(abspath $(ECO_OWN_DEF))
ECO_NETLIST_ARG = $(abspath $(ECO_OWN_NETLIST))
ECO_SCAN_ARGS = $(ECO_NETLIST_ARG) $(abspath $(ECO_SCAN_CHAINS))

.PHONY: own-eco1 scan-shift-eco1 xcheck-eco1 bist-netlist-eco1 own-selftest-eco1

# The stamp holds the layout's path and sum, so that a mock or a new ECO
# layout of the same name gets its own netlist.
$(ECO_OWN_BUILD)/netlist/layout.md5: FORCE
	$(call write_stamp,$@,$(ECO_OWN_DEF) scripts/write_netlist.sh scripts/write_netlist.tcl,netlist)

$(ECO_OWN_NETLIST): $(ECO_OWN_BUILD)/netlist/layout.md5
	bash scripts/write_netlist.sh $(ECO_OWN_DEF) $@

scan-shift-eco1: $(ECO_OWN_NETLIST) eco-src
	$(ECO_OWN_ENV) bash $(ECO_TESTS)/scan_shift.sh $(ECO_SCAN_ARGS)

xcheck-eco1: $(ECO_OWN_NETLIST) eco-src
	$(ECO_OWN_ENV) bash $(ECO_TESTS)/xcheck.sh $(ECO_NETLIST_ARG)

bist-netlist-eco1: $(ECO_OWN_NETLIST) eco-src
	$(ECO_OWN_ENV) bash $(ECO_TESTS)/bist_netlist.sh $(ECO_NETLIST_ARG)

own-selftest-eco1: $(ECO_OWN_NETLIST) eco-src
	@passed=0; failed=0; \
	for selftest in "scan_shift_selftest.sh $(ECO_SCAN_ARGS)" "xcheck_selftest.sh $(ECO_NETLIST_ARG)" \
	    "bist_netlist_selftest.sh $(ECO_NETLIST_ARG)"; do \
	  echo "== $$selftest"; \
	  if $(ECO_OWN_ENV) timeout $(OWN_TIMEOUT) bash $(ECO_TESTS)/$$selftest; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "selftests of 1.1: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# every check of 1.1, each run whatever the others gave
own-eco1:
	$(MAKE) -k check-floorplan-eco1 check-floorplan-selftest-eco1 scan-shift-eco1 xcheck-eco1 bist-netlist-eco1 own-selftest-eco1

# the floorplan and scan check of 1.1 on its routed layout, by the patched
# copy's script, which follows the routing stage's inverter pairs on links
.PHONY: check-floorplan-eco1 check-floorplan-selftest-eco1
ECO_FLOORPLAN_ENV = FLOW_SETTINGS=$(CURDIR)/flow/settings.tcl OWN_BUILD=$(abspath $(ECO_OWN_BUILD))

check-floorplan-eco1: eco-src
	$(ECO_FLOORPLAN_ENV) bash $(ECO_SRC)/scripts/check_floorplan.sh $(abspath $(ECO_OWN_DEF))

check-floorplan-selftest-eco1: eco-src
	$(ECO_FLOORPLAN_ENV) bash $(ECO_SRC)/scripts/check_floorplan_selftest.sh $(abspath $(ECO_OWN_DEF))

# Power by unit and clock gating coverage of a signed layout, from its power
# run. The DEF is the flow's, as the sign-off read it.
GATING_SIGNOFF ?= $(SIGNOFF_REPORT)
GATING_DEF ?= $(BUILD)/flow/final.def
.PHONY: power-units gating-report power-units-selftest gating-report-selftest
power-units:
	@mkdir -p $(OWN_REPORTS)
	timeout $(OWN_TIMEOUT) $(PYTHON) scripts/power_units.py $(GATING_SIGNOFF) $(GATING_DEF) -o $(OWN_REPORTS)/power_units.rst

gating-report:
	@mkdir -p $(OWN_REPORTS)
	timeout $(OWN_TIMEOUT) $(PYTHON) scripts/gating_report.py $(GATING_SIGNOFF) $(GATING_DEF) -o $(OWN_REPORTS)/gating_report.rst

power-units-selftest:
	$(OWN_ENV) timeout $(OWN_TIMEOUT) bash scripts/power_reports_selftest.sh power_units

gating-report-selftest:
	$(OWN_ENV) timeout $(OWN_TIMEOUT) bash scripts/power_reports_selftest.sh gating_report

# The kit's filler spacing and slit rules (its maximal deck, window by
# window) and its rule TM2.bR (on the whole chip) on a level's final GDS, and
# the check's selftest on a small GDS that breaks three of them
KIT_DRC_JOBS ?= 7
.PHONY: kit-drc kit-drc-selftest
kit-drc: $(FINAL_GDS)
	timeout $(OWN_TIMEOUT) $(PYTHON_EXE) scripts/kit_drc.py --gds $(FINAL_GDS) --out $(BUILD)/kit_drc --jobs $(KIT_DRC_JOBS)

kit-drc-selftest:
	timeout $(OWN_TIMEOUT) $(PYTHON_EXE) scripts/kit_drc_selftest.py $(OWN_BUILD)/kit_drc_selftest
