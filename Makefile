# Vidin-BPM build

PYTHON ?= /usr/bin/python3
SIGNOFF ?= signoff
ECO_CONFIG := signoff/vidin_bpm_eco1.toml
# cores and options of each level's sign-off, two of which run side by side;
# make signoff SIGNOFF_FLAGS='-j 7' runs without recording
SIGNOFF_CORES ?= -j 7
# cores of a release run that runs alone
SIGNOFF_SOLO_CORES ?= -j 10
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

# Low-power release. LP=1 chooses release 1.3: the revision 1.1 copy, with
# the release's own patches, laid out afresh at 117.5 MHz with register-bank
# clock gates, in its own build folder (build/lp unless BUILD is given).
LP ?=
LP_CONFIG := signoff/vidin_bpm_lp.toml
ifeq ($(LP),1)
ifneq ($(GRADE),)
$(error LP=1 and GRADE exclude each other)
endif
ifneq ($(origin BUILD),command line)
BUILD := build/lp
endif
# the layout stages' low-power steps
GRADE_ENV := LOW_POWER=1
# the source is the patched copy of revision 1.1 with the release's patches
LP_PATCHES := $(wildcard lp/rtl.patch lp/bench.patch)
GRADE_SRC := $(BUILD)/eco1/src
RTL_FILES := $(addprefix $(GRADE_SRC)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
RTL_INCLUDE :=
else ifneq ($(LP),)
$(error LP is empty or 1)
endif

# configuration of the sign-off and of its early run
CONFIG := $(if $(GRADE),$(GRADE_CONFIG),$(if $(LP),$(LP_CONFIG),signoff/vidin_bpm.toml))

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

# the grade's and the low-power release's RTL is the patched copy
ifneq ($(GRADE)$(LP),)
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
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF) -D build=$(BUILD) --out $(BUILD)/signoff_early

# what CI runs on every landing
ci-signoff:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff_ci

# the same checks on the patched copy of revision 1.1
ci-signoff-eco1: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff_ci_eco1

# the same checks of the 125 MHz grade's copy, at its period
ci-signoff-125:
	$(MAKE) GRADE=125 eco-src
	$(SIGNOFF) run $(GRADE_CONFIG) --only lock,design,bench -D build=$(BUILD)/g125 --out $(BUILD)/g125/signoff_ci

# the low-power release's copy: lock, bench, and mutants and coverage on the
# patched RTL before any layout
ci-signoff-lp:
	$(MAKE) LP=1 eco-src
	$(SIGNOFF) run $(LP_CONFIG) --only lock,design,bench,mutants,coverage -D build=$(BUILD)/lp --out $(BUILD)/lp/signoff_ci

ci: ci-signoff ci-signoff-eco1 ci-signoff-125 ci-signoff-lp
	$(MAKE) place
	$(MAKE) eqcheck
	$(MAKE) signoff-early
	$(MAKE) check-floorplan check-floorplan-selftest check-pad-order check-pad-order-selftest
	$(MAKE) scan-shift
	$(MAKE) GRADE=125 place
	$(MAKE) GRADE=125 eqcheck
	$(MAKE) GRADE=125 signoff-early
	$(MAKE) LP=1 lp-equiv lp-equiv-selftest
	$(MAKE) LP=1 place
	$(MAKE) LP=1 eqcheck
	$(MAKE) LP=1 signoff-early
	$(MAKE) own-checks-lp-placed power-units-selftest gating-report-selftest

# The whole sign-off from a clean checkout. The 125 MHz grade is laid out in
# its own folder while the 1.0 layout and the change of revision 1.1 on it are
# built; then the three levels are signed off, each with the project's own
# checks on its layout. Two sign-offs run side by side: each holds up to 12 GB,
# and three together ran out of the machine's 48 GB. Every part runs whatever
# the others gave, and the target fails if any failed.
SIGNOFF_JOBS ?= 2
signoff:
	$(MAKE) -k -j $(SIGNOFF_JOBS) --output-sync=recurse signoff-vidin_bpm_lp signoff-vidin_bpm_125 signoff-vidin_bpm signoff-vidin_bpm_eco1

.PHONY: layouts-117 layout-125 layout-lp signoff-vidin_bpm signoff-vidin_bpm_eco1 signoff-vidin_bpm_125 signoff-vidin_bpm_lp \
  own-checks-125 own-checks-lp own-checks-lp-placed release-125 release-lp
# Each level's steps run one at a time (-j1), whatever the jobs of the whole.
# The ECO of 1.1 reads the finished 1.0 layout, so 1.0 is built first.
layouts-117:
	$(MAKE) -j1 gds
	$(MAKE) -j1 eco-synth eco-gds

layout-125:
	$(MAKE) -j1 GRADE=125 BUILD=$(BUILD)/g125 gds

# The low-power release's RTL against revision 1.1 (DR-24): unit proofs and
# both chips side by side on the bench's runs, with the plain 1.1 copy made
# beside the release's own
.PHONY: lp-equiv lp-equiv-selftest
LP_REFERENCE := $(BUILD)/reference
lp-equiv:
	$(MAKE) LP= BUILD=$(LP_REFERENCE) eco-src
	$(MAKE) LP=1 BUILD=$(BUILD) eco-src
	bash scripts/lp_equiv.sh $(LP_REFERENCE)/eco1/src $(BUILD)/eco1/src $(BUILD)/lp_equiv

lp-equiv-selftest:
	$(MAKE) LP= BUILD=$(LP_REFERENCE) eco-src
	bash scripts/lp_equiv_selftest.sh $(LP_REFERENCE)/eco1/src $(BUILD)/lp_equiv/selftest

# The low-power release's RTL is proved against revision 1.1 before its layout
layout-lp:
	$(MAKE) -j1 LP=1 BUILD=$(BUILD)/lp lp-equiv lp-equiv-selftest
	$(MAKE) -j1 LP=1 BUILD=$(BUILD)/lp gds

signoff-vidin_bpm: layouts-117
	status=0; \
	$(SIGNOFF) run signoff/vidin_bpm.toml $(SIGNOFF_FLAGS) -D build=$(BUILD) --out $(BUILD)/signoff/vidin_bpm || status=1; \
	$(MAKE) -j1 own-checks || status=1; \
	exit $$status

signoff-vidin_bpm_eco1: layouts-117
	status=0; \
	$(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_FLAGS) -D build=$(BUILD) --out $(BUILD)/signoff/vidin_bpm_eco1 || status=1; \
	$(MAKE) -j1 own-checks-eco1 || status=1; \
	exit $$status

signoff-vidin_bpm_125: layout-125
	status=0; \
	$(SIGNOFF) run $(GRADE_CONFIG) $(SIGNOFF_FLAGS) -D build=$(BUILD)/g125 --out $(BUILD)/signoff/vidin_bpm_125 || status=1; \
	$(MAKE) -j1 own-checks-125 || status=1; \
	exit $$status

signoff-vidin_bpm_lp: layout-lp
	status=0; \
	$(SIGNOFF) run $(LP_CONFIG) $(SIGNOFF_FLAGS) -D build=$(BUILD)/lp --out $(BUILD)/signoff/vidin_bpm_lp || status=1; \
	$(MAKE) -j1 own-checks-lp || status=1; \
	exit $$status

# own checks of the 1.0 layout
own-checks:
	$(MAKE) -k check-floorplan check-pad-order scan-shift xcheck bist-netlist check-em check-ir check-views own-selftest \
	  bist-log-fill bist-log-fill-selftest \
	  PLACED_DEF=$(BUILD)/flow/4_place.def OWN_DEF=$(BUILD)/flow/final.def

# own checks of the 1.1 layout: scan, unknown outputs and BIST by the patched
# copy's scripts, and the supply, pad-order and view checks of 1.0
own-checks-eco1:
	$(MAKE) -k own-eco1 check-views-eco1 check-pad-order check-em check-ir bist-log-fill-eco1 \
	  PLACED_DEF=$(BUILD)/eco1/flow/final.def SIGNOFF_REPORT=$(BUILD)/signoff/vidin_bpm_eco1 REPORT_DEF=$(BUILD)/eco1/flow/final.def

# own checks of the grade's layout: floorplan, scan, unknown outputs and BIST
# by the patched copy's scripts, the BIST log fill on its RTL, and the supply,
# pad-order and view checks of 1.0
own-checks-125:
	$(MAKE) -k GRADE=125 BUILD=$(BUILD)/g125 own-eco1 check-views check-pad-order check-em check-ir bist-log-fill-eco1 \
	  ECO_OWN_DEF=$(BUILD)/g125/flow/final.def ECO_SCAN_CHAINS=$(BUILD)/g125/flow/5_cts_scan_chains.txt \
	  PLACED_DEF=$(BUILD)/g125/flow/final.def SIGNOFF_REPORT=$(BUILD)/signoff/vidin_bpm_125 REPORT_DEF=$(BUILD)/g125/flow/final.def

# own checks of the low-power layout: as the grade's, with the clock gate
# report of the tree stage and the gating coverage of its power run
own-checks-lp:
	$(MAKE) -k LP=1 BUILD=$(BUILD)/lp own-eco1 check-views check-pad-order check-em check-ir bist-log-fill-eco1 \
	  gate-report power-units gating-report power-units-selftest gating-report-selftest \
	  ECO_OWN_DEF=$(BUILD)/lp/flow/final.def ECO_SCAN_CHAINS=$(BUILD)/lp/flow/5_cts_scan_chains.txt \
	  PLACED_DEF=$(BUILD)/lp/flow/final.def SIGNOFF_REPORT=$(BUILD)/signoff/vidin_bpm_lp REPORT_DEF=$(BUILD)/lp/flow/final.def \
	  GATING_SIGNOFF=$(BUILD)/signoff/vidin_bpm_lp GATING_DEF=$(BUILD)/lp/flow/final.def

# The floorplan and scan check and the scan shift on the placed low-power
# netlist, for CI (DR-23). The placed layout takes the check of 1.0, whose
# selftest needs no routing; the 1.1 copy's selftest breaks routed links.
own-checks-lp-placed:
	$(MAKE) -k LP=1 BUILD=$(BUILD)/lp check-floorplan check-floorplan-selftest scan-shift-eco1 \
	  PLACED_DEF=$(BUILD)/lp/flow/4_place.def \
	  ECO_OWN_DEF=$(BUILD)/lp/flow/4_place.def ECO_SCAN_CHAINS=$(BUILD)/lp/flow/scan_chains.txt

# The release: the whole sign-off with the release bars, which allow no open
# item. It records nothing, so its record check compares the run with the
# figures in runs/signoff.csv.
release:
	$(MAKE) signoff SIGNOFF_FLAGS="$(SIGNOFF_CORES) --release"

# the release run of revision 1.1 alone, on a build that holds both layouts
release-eco1:
	$(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_SOLO_CORES) --release -D build=$(BUILD) --out $(BUILD)/signoff/vidin_bpm_eco1_release

# the release run of the 125 MHz grade alone, on a build that holds its layout
release-125:
	$(SIGNOFF) run $(GRADE_CONFIG) $(SIGNOFF_SOLO_CORES) --release -D build=$(BUILD)/g125 --out $(BUILD)/signoff/vidin_bpm_125_release

# the release run of the low-power release alone, on a build that holds its layout
release-lp:
	$(SIGNOFF) run $(LP_CONFIG) $(SIGNOFF_SOLO_CORES) --release -D build=$(BUILD)/lp --out $(BUILD)/signoff/vidin_bpm_lp_release

# the hand-off reports of a signed layout, from its sign-off outputs
reports:
	$(MAKE) -k ir-report em-report gds-report clock-report scan-report pictures \
	  exception-report OWN_DEF=$(BUILD)/flow/final.def

clean:
	rm -rf $(BUILD)/*
