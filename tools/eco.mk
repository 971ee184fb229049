# Revision 1.1: patched copy, reference synthesis and the metal-only ECO

ECO_NAME := eco1
ECO_BUILD := $(BUILD)/$(ECO_NAME)
ECO_SRC := $(ECO_BUILD)/src
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_FLOW_DIR := $(ECO_BUILD)/flow
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
# the low-power release's patches; the sources hold revision 1.1, whose
# patches in eco/ apply to the 1.0 sources of commit c9cb156
ECO_PATCHES := $(LP_PATCHES)
ECO_COPIED := rtl tb model tests scripts design.json

.PHONY: eco-src eco-synth eco-layout eco-gds

# Copy the sources, apply the patches and write the copy's cases. The stamp
# holds the sums of everything copied, so the copy is remade on new content.
ECO_SRC_INPUTS = $(shell find $(ECO_COPIED) -type f -not -path 'tests/cases/*' | sort) $(ECO_PATCHES) eco/design_copy.py

$(ECO_SRC)/copy.md5: FORCE
	$(call write_stamp,$@,$(ECO_SRC_INPUTS),copy$(if $(CORE_PERIOD_NS), core period $(CORE_PERIOD_NS)))

$(ECO_SRC)/design.json: $(ECO_SRC)/copy.md5
	@echo "patched copy in $(ECO_SRC)"
	@find $(ECO_SRC) -mindepth 1 -maxdepth 1 -not -name copy.md5 -exec rm -rf {} +
	@cp -r $(ECO_COPIED) $(ECO_SRC)/
	@rm -rf $(ECO_SRC)/tests/cases
	@for patch in $(ECO_PATCHES); do \
	  echo "apply $$patch"; patch -s -p1 -d $(ECO_SRC) < $$patch || { rm -f $@; exit 1; }; \
	done
	@$(PYTHON) $(ECO_SRC)/model/bpm_model.py --write $(ECO_SRC)/tests/cases > $(ECO_BUILD)/cases.log 2>&1 \
	  || { tail $(ECO_BUILD)/cases.log; rm -f $@; exit 1; }
	@$(PYTHON) eco/design_copy.py $(ECO_SRC) $(if $(CORE_PERIOD_NS),--core-period $(CORE_PERIOD_NS)) || { rm -f $@; exit 1; }

eco-src: $(ECO_SRC)/design.json

# reference netlist of the patched RTL
ECO_RTL_FILES = $(shell test -f $(ECO_SRC)/design.json && $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')

eco-synth: $(ECO_SRC)/design.json
	@$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)" RTL_INCLUDE=""

# Nets that the ECO taps, found by function in the netlist of the 1.0 layout
ECO_START_DEF := $(FLOW_DIR)/final.def
ECO_TAP_NETS := $(ECO_FLOW_DIR)/tap_nets.tcl
STD_LIB_TYP := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

$(ECO_TAP_NETS): $(ECO_START_DEF) eco/find_nets.py scripts/write_netlist.sh
	@mkdir -p $(ECO_FLOW_DIR)
	@bash scripts/write_netlist.sh $(ECO_START_DEF) $(ECO_FLOW_DIR)/start.v
	$(PYTHON) eco/find_nets.py $(ECO_FLOW_DIR)/start.v $(STD_LIB_TYP) --out $@

# The ECO on the routed 1.0 database, redone when its script, its inputs or
# the 1.0 layout change
ECO_INPUTS = eco/eco1.tcl flow/settings.tcl $(SDC_LAYOUT_FILES) $(FLOW_DIR)/7_finish.odb $(ECO_TAP_NETS) $(FLOW_DIR)/5_cts_scan_chains.txt
ECO_ENV := $(PNR_ENV) RESULTS_DIR=$(ECO_FLOW_DIR) ECO_START_DB=$(FLOW_DIR)/7_finish.odb ECO_TAP_NETS=$(ECO_TAP_NETS) \
  ECO_START_CHAINS=$(FLOW_DIR)/5_cts_scan_chains.txt

$(ECO_FLOW_DIR)/eco1.md5: $(ECO_INPUTS) FORCE
	$(call write_stamp,$@,$(ECO_INPUTS),$(ECO_ENV) $(PNR_TOOL) -exit eco/eco1.tcl $(shell $(PNR_TOOL) -version))

$(ECO_FLOW_DIR)/6_route.odb: $(ECO_FLOW_DIR)/eco1.md5
	@echo "ECO of revision 1.1, log in $(ECO_FLOW_DIR)/eco1.log"
	@rm -f $@ $(ECO_FLOW_DIR)/6_route.def
	@start=$$(date +%s); env $(ECO_ENV) $(PNR_TOOL) -threads $(THREADS) -no_splash -exit eco/eco1.tcl > $(ECO_FLOW_DIR)/eco1.log 2>&1 \
	  || { grep -E "^(eco|ERROR)" $(ECO_FLOW_DIR)/eco1.log; tail -5 $(ECO_FLOW_DIR)/eco1.log; rm -f $@; exit 1; }; \
	  echo "ECO took $$(($$(date +%s) - start)) s"
	@grep -E "^eco:" $(ECO_FLOW_DIR)/eco1.log

# the 1.0 finish stage on the ECO's database: checks, final DEF and timing
ECO_FINISH_INPUTS = flow/finish.tcl flow/settings.tcl $(SDC_LAYOUT_FILES) $(ECO_FLOW_DIR)/6_route.odb

$(ECO_FLOW_DIR)/7_finish.md5: $(ECO_FINISH_INPUTS) FORCE
	$(call write_stamp,$@,$(ECO_FINISH_INPUTS),$(PNR_ENV) RESULTS_DIR=$(ECO_FLOW_DIR) $(PNR_TOOL) -exit flow/finish.tcl $(shell $(PNR_TOOL) -version))

$(ECO_FLOW_DIR)/7_finish.odb: $(ECO_FLOW_DIR)/7_finish.md5
	@echo "finish of revision 1.1, log in $(ECO_FLOW_DIR)/7_finish.log"
	@rm -f $@ $(ECO_FLOW_DIR)/final.def
	@env $(PNR_ENV) RESULTS_DIR=$(ECO_FLOW_DIR) $(PNR_TOOL) -threads $(THREADS) -no_splash -exit flow/finish.tcl > $(ECO_FLOW_DIR)/7_finish.log 2>&1 \
	  || { tail -20 $(ECO_FLOW_DIR)/7_finish.log; rm -f $@; exit 1; }
	@cat $(ECO_FLOW_DIR)/7_finish_checks.rpt $(ECO_FLOW_DIR)/7_finish_slack.rpt

$(ECO_FLOW_DIR)/final.def: $(ECO_FLOW_DIR)/7_finish.odb
	@test -f $@ || { echo "$@ is missing: remove $< and run the finish again"; exit 1; }

eco-layout: $(ECO_FLOW_DIR)/final.def

# GDS of revision 1.1, streamed and filled as 1.0's
ECO_GDS := $(ECO_FLOW_DIR)/final.gds

$(ECO_GDS): $(ECO_FLOW_DIR)/final.def flow/gds.py
	@echo "GDS of revision 1.1, log in $(ECO_FLOW_DIR)/gds.log"
	@env FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) $(PYTHON_EXE) flow/gds.py --def $(ECO_FLOW_DIR)/final.def --out $@ --threads $(THREADS) > $(ECO_FLOW_DIR)/gds.log 2>&1 \
	  || { tail -20 $(ECO_FLOW_DIR)/gds.log; rm -f $@; exit 1; }

eco-gds: $(ECO_GDS)

# hand-off views of revision 1.1, as those of 1.0
ECO_VIEW_DIR := $(ECO_BUILD)/views

.PHONY: eco-views check-views-eco1
eco-views: $(ECO_FLOW_DIR)/7_finish.odb $(ECO_GDS)
	@mkdir -p $(ECO_VIEW_DIR)
	@for view in $(VIEWS); do \
	  echo "view $$view of revision 1.1, log in $(ECO_VIEW_DIR)/$$view.log"; \
	  env $(PNR_ENV) RESULTS_DIR=$(ECO_FLOW_DIR) VIEW=$$view VIEW_DIR=$(ECO_VIEW_DIR) $(PNR_TOOL) -threads $(THREADS) -no_splash -exit flow/views.tcl > $(ECO_VIEW_DIR)/$$view.log 2>&1 \
	    || { tail -20 $(ECO_VIEW_DIR)/$$view.log; exit 1; }; \
	done
	@cp $(ECO_GDS) $(ECO_VIEW_DIR)/$(TOP).gds
	@cp constraints/*.sdc $(ECO_VIEW_DIR)/
	@ls $(ECO_VIEW_DIR)

check-views-eco1: eco-views
	$(PYTHON) scripts/check_views.py $(ECO_FLOW_DIR)/final.def $(ECO_VIEW_DIR)
