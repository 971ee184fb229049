# Vidin-BPM build

PYTHON ?= /usr/bin/python3
SIGNOFF ?= signoff
CONFIG := signoff/vidin_bpm.toml
# cores and options of the whole sign-off; make signoff SIGNOFF_FLAGS='-j 8' runs without recording
SIGNOFF_CORES ?= -j 10
SIGNOFF_FLAGS ?= $(SIGNOFF_CORES) --record
BUILD := build

.PHONY: all cases bench pad-order ci ci-signoff signoff signoff-early check-floorplan check-floorplan-selftest release reports clean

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

ci: ci-signoff
	$(MAKE) place
	$(MAKE) eqcheck
	$(MAKE) signoff-early
	$(MAKE) check-floorplan check-floorplan-selftest check-pad-order check-pad-order-selftest
	$(MAKE) scan-shift

# the whole sign-off from a clean checkout: layout to GDS, the command, and
# the project's own checks on the same layout; the own checks run whatever the
# command's verdict, and the target fails if either failed
signoff:
	$(MAKE) gds
	status=0; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) -D build=$(BUILD) --out $(BUILD)/signoff/vidin_bpm || status=1; \
	$(MAKE) -k check-floorplan check-pad-order scan-shift xcheck bist-netlist check-em check-ir check-views own-selftest \
	  PLACED_DEF=$(BUILD)/flow/4_place.def OWN_DEF=$(BUILD)/flow/final.def || status=1; \
	exit $$status

# The release: the whole sign-off with the release bars, which allow no open
# item. It records nothing, so its record check compares the run with the
# figures in runs/signoff.csv.
release:
	$(MAKE) signoff SIGNOFF_FLAGS="$(SIGNOFF_CORES) --release"

# the hand-off reports of a signed layout, from its sign-off outputs
reports:
	$(MAKE) -k ir-report em-report gds-report clock-report scan-report pictures \
	  exception-report OWN_DEF=$(BUILD)/flow/final.def

clean:
	rm -rf $(BUILD)/*
