# Copy of the sources for the speed grade and the low-power release. The
# metal-only ECO of revision 1.1 (eco/) runs at commit c9cb156.

ECO_NAME := eco1
ECO_BUILD := $(BUILD)/$(ECO_NAME)
ECO_SRC := $(ECO_BUILD)/src
# the low-power release's patches; the sources hold revision 1.1, whose
# patches in eco/ apply to the 1.0 sources of commit c9cb156
ECO_PATCHES := $(LP_PATCHES)
ECO_COPIED := rtl tb model tests scripts design.json

.PHONY: eco-src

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
