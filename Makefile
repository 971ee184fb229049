# Vidin-BPM build

PYTHON ?= /usr/bin/python3
SIGNOFF ?= signoff
# cores and options of each level's sign-off, two of which run side by side;
# make signoff SIGNOFF_FLAGS='-j 7' runs without recording
SIGNOFF_CORES ?= -j 7
# cores of a release run that runs alone
SIGNOFF_SOLO_CORES ?= -j 10
SIGNOFF_FLAGS ?= $(SIGNOFF_CORES) --record
BUILD := build

# Speed grade. Empty for 117.5 MHz; GRADE=125 chooses the 125 MHz grade
# (release 1.2): the sources laid out with core_clk at 8.0 ns, in their own
# build folder (build/g125 unless BUILD is given on the command line).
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
# the source is the copy in the grade's folder
GRADE_SRC := $(BUILD)/eco1/src
RTL_FILES := $(addprefix $(GRADE_SRC)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
RTL_INCLUDE :=
else ifneq ($(GRADE),)
$(error GRADE is empty or 125)
endif

# Low-power release. LP=1 chooses release 1.3: the copy of the sources with
# the release's own patches, laid out at 117.5 MHz with register-bank clock
# gates, in its own build folder (build/lp unless BUILD is given).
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
# the source is the copy with the release's patches
LP_PATCHES := $(wildcard lp/rtl.patch lp/bench.patch)
GRADE_SRC := $(BUILD)/eco1/src
RTL_FILES := $(addprefix $(GRADE_SRC)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
RTL_INCLUDE :=
else ifneq ($(LP),)
$(error LP is empty or 1)
endif

# Compact die. COMPACT=1 chooses release 1.4: the source of release 1.3,
# unchanged, laid out on a smaller core with the compact die's named settings
# (flow/settings.tcl), in its own folder (build/c unless BUILD is given).
COMPACT ?=
C_CONFIG := signoff/vidin_bpm_c.toml
ifeq ($(COMPACT),1)
ifneq ($(GRADE)$(LP),)
$(error COMPACT=1 excludes GRADE and LP)
endif
ifneq ($(origin BUILD),command line)
BUILD := build/c
endif
# the low-power release's layout steps, on the compact die
GRADE_ENV := LOW_POWER=1 COMPACT=1
# the source of the low-power release: the copy with its patches
LP_PATCHES := $(wildcard lp/rtl.patch lp/bench.patch)
GRADE_SRC := $(BUILD)/eco1/src
RTL_FILES := $(addprefix $(GRADE_SRC)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
RTL_INCLUDE :=
# utilization bounds of the floorplan check: the plan's 67.5% with room
export UTIL_MIN_PCT := 62
export UTIL_MAX_PCT := 72
# The column's top stands 319 um below the north core edge, and the north
# signal pads core_clk, rev_marker and pm_trig, which continue after the
# one-third supply pair, stand above its east end. The floorplan check holds
# a macro 300 um clear of the edge there, not the 400 um of 1.0.
export NORTH_CLEAR_UM := 300
# supply pairs within half a pad pitch of their fixed positions, and the
# same die floorplanned by the 1.0 rule for the check's selftest to fail
PAD_ORDER_FLAGS := --supply-tolerance 40
PAD_RULE_BUILD := $(BUILD)/rule_1_0
PAD_RULE_DEF := $(PAD_RULE_BUILD)/flow/3_pdn.def
PAD_ORDER_DOC := doc/pad_order_1_4.rst
# Fill of the compact die: its rows hold fewer filler cells, whose GatPoly
# kept 1.0 to 1.3 over the kit's global GatPoly density of 15% (1.4 at
# 5e05cab: 13.97%), and one 800 um window over the south-west logic had
# 24.93% of Metal2 against 25% (runs/compact.rst, fill density)
GDS_FLAGS := --poly-bar 2.6 --metal-aim 0.55 --small-step 1.45 --metal2-strips
else ifneq ($(COMPACT),)
$(error COMPACT is empty or 1)
endif

# configuration of the sign-off and of its early run
CONFIG := $(if $(GRADE),$(GRADE_CONFIG),$(if $(LP),$(LP_CONFIG),$(if $(COMPACT),$(C_CONFIG),signoff/vidin_bpm.toml)))

.PHONY: all cases bench pad-order ci ci-signoff ci-signoff-c signoff signoff-early check-floorplan check-floorplan-selftest \
  own-checks release reports clean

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

# the copies of the sources that the grade and the low-power release build
include tools/eco.mk

# the grade's and the low-power release's RTL is the patched copy
ifneq ($(GRADE)$(LP)$(COMPACT),)
$(RTL_FILES): $(ECO_SRC)/design.json
	@test -f $@ || { echo "$@ is not in the patched copy"; exit 1; }
endif

# pad-order table of the documents, from the placed design
PAD_ORDER_DOC ?= doc/pad_order.rst
pad-order: $(PLACED_DEF)
	$(PYTHON) scripts/pad_order.py $(PLACED_DEF) $(PAD_ORDER_DOC)

# the compact die floorplanned by the 1.0 pad rule, with its supply nets joined
# by the grid stage, for the pad-order selftest
ifneq ($(PAD_RULE_BUILD),)
.PHONY: $(PAD_RULE_DEF)
$(PAD_RULE_DEF):
	$(MAKE) COMPACT=1 BUILD=$(PAD_RULE_BUILD) PAD_SUPPLY_RULE=after pdn
endif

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

# the same checks of the 125 MHz grade's copy, at its period
ci-signoff-125:
	$(MAKE) GRADE=125 eco-src
	$(SIGNOFF) run $(GRADE_CONFIG) --only lock,design,bench -D build=$(BUILD)/g125 --out $(BUILD)/g125/signoff_ci

# the low-power release's copy: lock, bench, and mutants and coverage on the
# patched RTL before any layout
ci-signoff-lp:
	$(MAKE) LP=1 eco-src
	$(SIGNOFF) run $(LP_CONFIG) --only lock,design,bench,mutants,coverage -D build=$(BUILD)/lp --out $(BUILD)/lp/signoff_ci

# the compact die's lock: its source and bench are those of 1.3, which the
# steps above run
ci-signoff-c:
	$(SIGNOFF) run $(C_CONFIG) --only lock -D build=$(BUILD)/c --out $(BUILD)/c/signoff_ci

ci: ci-signoff ci-signoff-125 ci-signoff-lp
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
	$(MAKE) ci-signoff-c
	$(MAKE) COMPACT=1 place
	$(MAKE) COMPACT=1 eqcheck
	$(MAKE) COMPACT=1 signoff-early
	$(MAKE) own-checks-c-placed

# The whole sign-off from a clean checkout. Each of the four levels is laid
# out in its own folder and signed off, with the project's own checks on its
# layout. Two sign-offs run side by side: each holds up to 16 GB, and three
# together ran out of the machine's 48 GB. Every part runs whatever the others
# gave, and the target fails if any failed.
SIGNOFF_JOBS ?= 2
signoff:
	$(MAKE) -k -j $(SIGNOFF_JOBS) --output-sync=recurse signoff-vidin_bpm_c signoff-vidin_bpm_lp signoff-vidin_bpm_125 signoff-vidin_bpm

.PHONY: layout-117 layout-125 layout-lp signoff-vidin_bpm signoff-vidin_bpm_125 signoff-vidin_bpm_lp \
  own-checks-125 own-checks-lp own-checks-lp-placed release-125 release-lp
# Each level's steps run one at a time (-j1), whatever the jobs of the whole.
layout-117:
	$(MAKE) -j1 gds

layout-125:
	$(MAKE) -j1 GRADE=125 BUILD=$(BUILD)/g125 gds

# The low-power release's RTL against the sources (DR-24): unit proofs and
# both chips side by side on the bench's runs, with the plain copy made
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

# The survivors of the low-power copy's mutant draw, each against the
# unchanged copy by unit proof and side-by-side runs, with two controls that
# must differ. Not part of CI or sign-off: about 20 minutes, and it ends with
# one listed miss (doc/verification, known limits).
.PHONY: mutant-survivors mutant-survivors-lp
mutant-survivors:
	$(MAKE) LP=1 eco-src
	$(MAKE) LP=1 mutant-survivors-lp

mutant-survivors-lp:
	bash scripts/mutant_survivors.sh $(BUILD)/eco1/src $(BUILD)/mutant_survivors

# The low-power release's RTL is proved against the sources before its layout
layout-lp:
	$(MAKE) -j1 LP=1 BUILD=$(BUILD)/lp lp-equiv lp-equiv-selftest
	$(MAKE) -j1 LP=1 BUILD=$(BUILD)/lp gds

# The compact die takes the low-power release's source unchanged, so the
# proofs of 1.3 against the sources hold for it
.PHONY: layout-c signoff-vidin_bpm_c own-checks-c own-checks-c-placed release-c
layout-c:
	$(MAKE) -j1 COMPACT=1 BUILD=$(BUILD)/c gds

signoff-vidin_bpm: layout-117
	status=0; \
	$(SIGNOFF) run signoff/vidin_bpm.toml $(SIGNOFF_FLAGS) -D build=$(BUILD) --out $(BUILD)/signoff/vidin_bpm || status=1; \
	$(MAKE) -j1 own-checks || status=1; \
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

signoff-vidin_bpm_c: layout-c
	status=0; \
	$(SIGNOFF) run $(C_CONFIG) $(SIGNOFF_FLAGS) -D build=$(BUILD)/c --out $(BUILD)/signoff/vidin_bpm_c || status=1; \
	$(MAKE) -j1 own-checks-c || status=1; \
	exit $$status

# own checks of the 117.5 MHz layout, with the floorplan check's selftest on
# the routed layout
own-checks:
	$(MAKE) -k check-floorplan check-pad-order scan-shift xcheck bist-netlist check-em check-ir check-views own-selftest \
	  bist-log-fill bist-log-fill-selftest kit-drc kit-drc-selftest \
	  PLACED_DEF=$(BUILD)/flow/4_place.def OWN_DEF=$(BUILD)/flow/final.def
	$(MAKE) check-floorplan-selftest PLACED_DEF=$(BUILD)/flow/final.def

# own checks of the grade's layout: floorplan, scan, unknown outputs and BIST
# by the copy's scripts, the BIST log fill on its RTL, and the supply,
# pad-order and view checks
own-checks-125:
	$(MAKE) -k GRADE=125 BUILD=$(BUILD)/g125 own-eco1 check-views check-pad-order check-em check-ir bist-log-fill-eco1 kit-drc \
	  ECO_OWN_DEF=$(BUILD)/g125/flow/final.def ECO_SCAN_CHAINS=$(BUILD)/g125/flow/5_cts_scan_chains.txt \
	  PLACED_DEF=$(BUILD)/g125/flow/final.def SIGNOFF_REPORT=$(BUILD)/signoff/vidin_bpm_125 REPORT_DEF=$(BUILD)/g125/flow/final.def

# own checks of the low-power layout: as the grade's, with the clock gate
# report of the tree stage and the gating coverage of its power run
own-checks-lp:
	$(MAKE) -k LP=1 BUILD=$(BUILD)/lp own-eco1 check-views check-pad-order check-em check-ir bist-log-fill-eco1 kit-drc \
	  gate-report power-units gating-report power-units-selftest gating-report-selftest \
	  ECO_OWN_DEF=$(BUILD)/lp/flow/final.def ECO_SCAN_CHAINS=$(BUILD)/lp/flow/5_cts_scan_chains.txt \
	  PLACED_DEF=$(BUILD)/lp/flow/final.def SIGNOFF_REPORT=$(BUILD)/signoff/vidin_bpm_lp REPORT_DEF=$(BUILD)/lp/flow/final.def \
	  GATING_SIGNOFF=$(BUILD)/signoff/vidin_bpm_lp GATING_DEF=$(BUILD)/lp/flow/final.def

# own checks of the compact die: those of the low-power layout, with the
# pad-order selftest that fails the 1.0 placement rule on the same die
own-checks-c:
	$(MAKE) -k COMPACT=1 BUILD=$(BUILD)/c own-eco1 check-views check-pad-order check-pad-order-selftest check-em check-ir \
	  bist-log-fill-eco1 kit-drc gate-report power-units gating-report power-units-selftest gating-report-selftest \
	  ECO_OWN_DEF=$(BUILD)/c/flow/final.def ECO_SCAN_CHAINS=$(BUILD)/c/flow/5_cts_scan_chains.txt \
	  PLACED_DEF=$(BUILD)/c/flow/final.def SIGNOFF_REPORT=$(BUILD)/signoff/vidin_bpm_c REPORT_DEF=$(BUILD)/c/flow/final.def \
	  GATING_SIGNOFF=$(BUILD)/signoff/vidin_bpm_c GATING_DEF=$(BUILD)/c/flow/final.def

# the floorplan, scan and pad-order checks of the placed compact die, for CI
own-checks-c-placed:
	$(MAKE) -k COMPACT=1 BUILD=$(BUILD)/c check-floorplan check-floorplan-selftest scan-shift-eco1 \
	  check-pad-order check-pad-order-selftest \
	  PLACED_DEF=$(BUILD)/c/flow/4_place.def \
	  ECO_OWN_DEF=$(BUILD)/c/flow/4_place.def ECO_SCAN_CHAINS=$(BUILD)/c/flow/scan_chains.txt

# The floorplan and scan check and the scan shift on the placed low-power
# netlist, for CI (DR-23)
own-checks-lp-placed:
	$(MAKE) -k LP=1 BUILD=$(BUILD)/lp check-floorplan check-floorplan-selftest scan-shift-eco1 \
	  PLACED_DEF=$(BUILD)/lp/flow/4_place.def \
	  ECO_OWN_DEF=$(BUILD)/lp/flow/4_place.def ECO_SCAN_CHAINS=$(BUILD)/lp/flow/scan_chains.txt

# The release: the whole sign-off with the release bars, which allow no open
# item. It records nothing, so its record check compares the run with the
# figures in runs/signoff.csv.
release:
	$(MAKE) signoff SIGNOFF_FLAGS="$(SIGNOFF_CORES) --release"

# the release run of the 125 MHz grade alone, on a build that holds its layout
release-125:
	$(SIGNOFF) run $(GRADE_CONFIG) $(SIGNOFF_SOLO_CORES) --release -D build=$(BUILD)/g125 --out $(BUILD)/signoff/vidin_bpm_125_release

# the release run of the low-power release alone, on a build that holds its layout
release-lp:
	$(SIGNOFF) run $(LP_CONFIG) $(SIGNOFF_SOLO_CORES) --release -D build=$(BUILD)/lp --out $(BUILD)/signoff/vidin_bpm_lp_release

# the release run of the compact die alone, on a build that holds its layout
release-c:
	$(SIGNOFF) run $(C_CONFIG) $(SIGNOFF_SOLO_CORES) --release -D build=$(BUILD)/c --out $(BUILD)/signoff/vidin_bpm_c_release

# The kit's extra DRC rules, which the release leaves out at this size: one
# run of the drc check on the 1.4 GDS by its own configuration, and the same
# on the 1.3 GDS for markers in structures that both share
C_EXTRA_CONFIG := signoff/vidin_bpm_c_extra.toml
.PHONY: drc-extra-c drc-extra-lp
drc-extra-c:
	$(SIGNOFF) run $(C_EXTRA_CONFIG) --only drc $(SIGNOFF_SOLO_CORES) -D build=$(BUILD)/c --out $(BUILD)/signoff/vidin_bpm_c_extra

drc-extra-lp:
	$(SIGNOFF) run $(C_EXTRA_CONFIG) --only drc $(SIGNOFF_SOLO_CORES) -D build=$(BUILD)/lp --out $(BUILD)/signoff/vidin_bpm_lp_extra

# the hand-off reports of a signed layout, from its sign-off outputs
reports:
	$(MAKE) -k ir-report em-report gds-report clock-report scan-report pictures \
	  exception-report OWN_DEF=$(BUILD)/flow/final.def

clean:
	rm -rf $(BUILD)/*
