# Vidin-BPM build

PYTHON ?= /usr/bin/python3
SIGNOFF ?= signoff
CONFIG := signoff/vidin_bpm.toml
ECO_CONFIG := signoff/vidin_bpm_eco1.toml
# cores and options of the whole sign-off; make signoff SIGNOFF_FLAGS='-j 8' runs without recording
SIGNOFF_CORES ?= -j 10
SIGNOFF_FLAGS ?= $(SIGNOFF_CORES) --record
BUILD := build

# Speed grade. Empty for 1.0 and 1.1 at 117.5 MHz; GRADE=125 chooses release
# 1.2: the revision 1.1 copy laid out afresh with core_clk at 8.0 ns, in its
# own build folder (build/g125 unless BUILD is given on the command line).
GRADE ?=
GRADE_CONFIG := signoff/vidin_bpm_125.toml
ifeq ($(GRADE),125)
ifneq ($(origin BUILD),command line)
BUILD := build/g125
endif
# core period and crossing bound that the constraints read, in ns
CORE_PERIOD_NS := 8.0
CROSSING_BOUND_NS := 8.0
# setup slack that the layout stages repair to, as in 1.0
SETUP_MARGIN := 0.15
GRADE_ENV := CORE_PERIOD_NS=$(CORE_PERIOD_NS) CROSSING_BOUND_NS=$(CROSSING_BOUND_NS) SETUP_MARGIN=$(SETUP_MARGIN)
# the source is the patched copy of revision 1.1 in the grade's folder
GRADE_SRC := $(BUILD)/eco1/src
RTL_FILES := $(addprefix $(GRADE_SRC)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
RTL_INCLUDE :=
else ifneq ($(GRADE),)
$(error GRADE is empty for 1.0 and 1.1, or 125)
endif

.PHONY: all cases bench pad-order ci ci-signoff ci-signoff-eco1 signoff signoff-early check-floorplan check-floorplan-selftest \
  own-checks own-checks-eco1 release release-eco1 reports clean

all: place

# reference model and generated bench cases
cases:
	$(PYTHON) model/bpm_model.py --write tests/cases

# the bench's own quick runs in the simulator
bench:
	bash tests/run_bench.sh

# synthesis, layout stages, equivalence and hand-off views
include tools/flow.mk

# the project's own checks of what the sign-off does not measure
include scripts/own.mk

# revision 1.1, a metal-only change on the 1.0 layout
include tools/eco.mk

# the grade's RTL is the patched copy
ifeq ($(GRADE),125)
$(RTL_FILES): $(ECO_SRC)/design.json
	@test -f $@ || { echo "$@ is not in the patched copy"; exit 1; }
endif

# pad-order table of the documents, from the placed design
pad-order: $(PLACED_DEF)
	$(PYTHON) scripts/pad_order.py $(PLACED_DEF) doc/pad_order.rst

# floorplan and scan targets on the placed design
check-floorplan: $(PLACED_DEF)
	bash scripts/check_floorplan.sh $(PLACED_DEF)

check-floorplan-selftest: $(PLACED_DEF)
	bash scripts/check_floorplan_selftest.sh $(PLACED_DEF)

signoff-early: $(PLACED_DEF)
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff_early

# what CI runs on every landing
ci-signoff:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff_ci

# the same checks on the patched copy of revision 1.1
ci-signoff-eco1: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff_ci_eco1

ci: ci-signoff
	$(MAKE) place
	$(MAKE) eqcheck
	$(MAKE) signoff-early
	$(MAKE) check-floorplan check-floorplan-selftest check-pad-order check-pad-order-selftest
	$(MAKE) scan-shift

# The whole sign-off from a clean checkout: the 1.0 layout to GDS and its
# sign-off, then the change of revision 1.1 on that layout and its sign-off,
# and the project's own checks on both layouts. Every part runs whatever the
# parts before gave, and the target fails if any failed.
signoff:
	$(MAKE) gds
	status=0; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) -D build=$(BUILD) --out $(BUILD)/signoff/vidin_bpm || status=1; \
	$(MAKE) eco-synth eco-gds || status=1; \
	$(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_FLAGS) -D build=$(BUILD) --out $(BUILD)/signoff/vidin_bpm_eco1 || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) own-checks-eco1 || status=1; \
	exit $$status

# own checks of the 1.0 layout
own-checks:
	$(MAKE) -k check-floorplan check-pad-order scan-shift xcheck bist-netlist check-em check-ir check-views own-selftest \
	  PLACED_DEF=$(BUILD)/flow/4_place.def OWN_DEF=$(BUILD)/flow/final.def

# own checks of the 1.1 layout: scan, unknown outputs and BIST by the patched
# copy's scripts, and the supply, pad-order and view checks of 1.0
own-checks-eco1:
	$(MAKE) -k own-eco1 check-views-eco1 check-pad-order check-em check-ir \
	  PLACED_DEF=$(BUILD)/eco1/flow/final.def SIGNOFF_REPORT=$(BUILD)/signoff/vidin_bpm_eco1 REPORT_DEF=$(BUILD)/eco1/flow/final.def

# The release: the whole sign-off with the release bars, which allow no open
# item. It records nothing, so its record check compares the run with the
# figures in runs/signoff.csv.
release:
	$(MAKE) signoff SIGNOFF_FLAGS="$(SIGNOFF_CORES) --release"

# the release run of revision 1.1 alone, on a build that holds both layouts
release-eco1:
	$(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_CORES) --release -D build=$(BUILD) --out $(BUILD)/signoff/vidin_bpm_eco1_release

# the hand-off reports of a signed layout, from its sign-off outputs
reports:
	$(MAKE) -k ir-report em-report gds-report clock-report scan-report pictures \
	  exception-report OWN_DEF=$(BUILD)/flow/final.def

clean:
	rm -rf $(BUILD)/*
