# Flat timing of both levels

include tools/flat_timing.mk

FLAT_TIMING ?= $(BUILD)/flat_timing
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_TIMING)/$(mode)_$(corner).rpt))
FLAT_INPUTS := $(BUILD)/suva_tdf/10_finish.odb $(BUILD)/suva_link/10_finish.odb flow/flat_timing.tcl \
	tools/flat_timing.mk constraints/suva_tdf_ports.sdc constraints/suva_tdf_crossings.sdc constraints/suva_derates.sdc

.PHONY: flat-timing flat-timing-negative

# One session a mode and corner, on the netlists and parasitics that the finish wrote
define flat_timing_rule
$(FLAT_TIMING)/$(1)_$(2).rpt: $(FLAT_INPUTS) constraints/suva_tdf_$(1).sdc
	mkdir -p $$(@D)
	@echo "flat-timing: $(1) mode at the $(2) corner, log in $$(basename $$@).log"
	$$(call flat_timing,$(1),$(2),$$@)
	@grep "^overall" $$@
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_timing_rule,$(mode),$(corner)))))

# Negative slack must be on the open list
flat-timing: $(FLAT_REPORTS) scripts/check_flat_timing.py
	python3 scripts/check_flat_timing.py $(FLAT_TIMING)

# The check must fail on the negative setup slack of the functional mode while the open list lacks it,
# and pass once a row lists that mode
FLAT_NEGATIVE := $(FLAT_TIMING)/negative
flat-timing-negative: scripts/check_flat_timing.py
	mkdir -p $(FLAT_NEGATIVE)
	: > $(FLAT_NEGATIVE)/empty_pending
	python3 scripts/check_flat_timing.py tests/cases/flat_timing_negative --pending $(FLAT_NEGATIVE)/empty_pending \
		> $(FLAT_NEGATIVE)/unlisted.log; status=$$?; cat $(FLAT_NEGATIVE)/unlisted.log; test $$status -eq 1
	grep -q "^func   slow   setup .* FAIL, flat_timing/func/slow/setup not listed" $(FLAT_NEGATIVE)/unlisted.log
	printf 'flat_timing/func  the drain and PHY inputs miss their budgets\n' > $(FLAT_NEGATIVE)/listed_pending
	python3 scripts/check_flat_timing.py tests/cases/flat_timing_negative --pending $(FLAT_NEGATIVE)/listed_pending
	@echo "flat-timing-negative: the check fails as it should on an unlisted negative slack"
