# Own sign-off checks: scan shift, unknown outputs, BIST on the netlist, EM and IR

PYTHON ?= /usr/bin/python3
BUILD ?= build
OWN_BUILD ?= $(BUILD)/own
OWN_TIMEOUT ?= 1800

# The placed layout until the routed one replaces it, e.g. OWN_DEF=build/flow/final.def
PLACED_DEF ?= $(BUILD)/flow/4_place.def
OWN_DEF ?= $(PLACED_DEF)
OWN_NETLIST ?= $(OWN_BUILD)/netlist/$(basename $(notdir $(OWN_DEF))).v
SCAN_CHAINS ?= $(dir $(OWN_DEF))scan_chains.txt
SIGNOFF_REPORT ?= $(BUILD)/signoff/vidin_bpm

OWN_ENV := PYTHON=$(PYTHON) OWN_BUILD=$(OWN_BUILD)

.PHONY: own-netlist scan-shift xcheck bist-netlist check-em check-ir own-selftest \
  scan-shift-selftest xcheck-selftest bist-netlist-selftest check-em-selftest check-ir-selftest

$(OWN_NETLIST): $(OWN_DEF) scripts/write_netlist.sh scripts/write_netlist.tcl
	bash scripts/write_netlist.sh $(OWN_DEF) $@

own-netlist: $(OWN_NETLIST)

scan-shift: $(OWN_NETLIST)
	$(OWN_ENV) bash tests/scan_shift.sh $(OWN_NETLIST) $(SCAN_CHAINS)

xcheck: $(OWN_NETLIST)
	$(OWN_ENV) bash tests/xcheck.sh $(OWN_NETLIST)

bist-netlist: $(OWN_NETLIST)
	$(OWN_ENV) bash tests/bist_netlist.sh $(OWN_NETLIST)

check-em:
	timeout $(OWN_TIMEOUT) $(PYTHON) scripts/check_em.py $(SIGNOFF_REPORT)

check-ir:
	timeout $(OWN_TIMEOUT) $(PYTHON) scripts/check_ir.py $(SIGNOFF_REPORT)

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

# Run every selftest, even after one fails, and count them
own-selftest: $(OWN_NETLIST)
	@passed=0; failed=0; \
	for selftest in "tests/scan_shift_selftest.sh $(OWN_NETLIST) $(SCAN_CHAINS)" \
	    "tests/xcheck_selftest.sh $(OWN_NETLIST)" "tests/bist_netlist_selftest.sh $(OWN_NETLIST)" \
	    scripts/check_em_selftest.sh scripts/check_ir_selftest.sh; do \
	  echo "== $$selftest"; \
	  if $(OWN_ENV) timeout $(OWN_TIMEOUT) bash $$selftest; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "selftests: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
