# Idle to full-load power ratio

include tools/power.mk

.PHONY: power-ratio power-ratio-negative

# The runs read each level's final.v and final.spef and rebuild neither, so that POWER_DIR can
# lie outside a finished build that is kept read-only.
POWER_DIR ?= $(BUILD)/power
POWER_LEVELS := suva_tdf suva_link
POWER_RUNS := idle workload
POWER_PLUSARGS = +test=$(1) +period_ns=0.64
POWER_MEASURE := python3 scripts/power_ratio.py measure
POWER_CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
POWER_NETLISTS := $(foreach level,$(POWER_LEVELS),$(BUILD)/$(level)/final.v)
POWER_MODELS = $(wildcard $(POWER_CELL_MODELS)/asap7sc7p5t_*.v) $(POWER_CELL_MODELS)/empty.v \
	$(POWER_DIR)/vt_models.v $(wildcard tb/models/*.sv)
POWER_BENCH := $(wildcard tb/*.sv tb/*.svh tb/models/*.sv)

# Dump depth: the bench's top, the bench and the design, then u_link0 in the partition's run
power_depth_suva_tdf := 3
power_depth_suva_link := 4

# Threshold twins of the cell models for both netlists
$(POWER_DIR)/vt_models.v: $(POWER_NETLISTS) tests/vt_models.py
	mkdir -p $(@D)
	python3 tests/vt_models.py $(POWER_CELL_MODELS) $@ $(POWER_NETLISTS)

# Build each level's run and dump both runs
# A level's run holds that level's netlist and the rest of the design as RTL.
define power_level_rules
$(POWER_DIR)/$(1)/files.f: $(BUILD)/$(1)/final.v $(POWER_DIR)/vt_models.v scripts/power_ratio.py \
		designs/suva_tdf.json designs/suva_link.json rtl/suva_tdf.sv
	python3 scripts/power_ratio.py sources $(1) --build $(BUILD) --out $$(@D) --models $$(POWER_MODELS)

$(POWER_DIR)/$(1)/build.usage: $(POWER_DIR)/$(1)/files.f $(BUILD)/$(1)/final.v $(POWER_DIR)/vt_models.v \
		$(suva_tdf_FILES) $(POWER_BENCH)
	$$(POWER_MEASURE) $$@ -- $$(call power_build,$$<,$(power_depth_$(1)),$$(@D))
endef

define power_run_rules
$(POWER_DIR)/$(1)/$(2).usage: $(POWER_DIR)/$(1)/build.usage
	$$(POWER_MEASURE) $$@ -- $$(call power_run,$$(@D),$(2),$$(call POWER_PLUSARGS,$(2)))
	grep "^FIGURE\|^BENCH" $$(@D)/$(2).log

$(POWER_DIR)/$(1)/$(2).window: $(POWER_DIR)/$(1)/$(2).usage scripts/power_ratio.py
	python3 scripts/power_ratio.py window $(1) $(2) $$(@D)/$(2).log > $$@.part
	cmp -s $$@.part $$@ && rm $$@.part || mv $$@.part $$@

$(POWER_DIR)/$(1)/$(2).clock: $(POWER_DIR)/$(1)/$(2).window
	python3 scripts/power_ratio.py clock $(1) $(2) $$(@D)/$(2).log $$(@D)/$(2).vcd $$@

$(POWER_DIR)/$(1)_$(2).usage: $(POWER_DIR)/$(1)/$(2).window $(BUILD)/$(1)/final.spef flow/power.tcl flow/common.tcl
	env $$$$(cat $$<) POWER_DUMP=$(POWER_DIR)/$(1)/$(2).vcd POWER_REPORT=$(POWER_DIR)/$(1)_$(2).rpt \
		$$(POWER_MEASURE) $$@ -- $$(call power_analysis,$(1),$(BUILD)/$(1),$(POWER_DIR)/$(1)_$(2).log)
	grep "^power:" $(POWER_DIR)/$(1)_$(2).log
endef

$(foreach level,$(POWER_LEVELS),$(eval $(call power_level_rules,$(level))))
$(foreach level,$(POWER_LEVELS),$(foreach run,$(POWER_RUNS),$(eval $(call power_run_rules,$(level),$(run)))))

POWER_RESULTS := $(foreach level,$(POWER_LEVELS),$(foreach run,$(POWER_RUNS),\
	$(POWER_DIR)/$(level)/$(run).clock $(POWER_DIR)/$(level)_$(run).usage))

# Standard-cell power of both levels in both runs, idle over full load at most 15%
power-ratio: $(POWER_RESULTS)
	python3 scripts/power_ratio.py check --dir $(POWER_DIR) --report $(POWER_DIR)/power_ratio.rpt

# The check must fail when the runs are swapped, which puts full load over idle, and when a report
# has lost its total row
POWER_CUT := $(POWER_DIR)/cut_total
power-ratio-negative: $(POWER_RESULTS)
	! python3 scripts/power_ratio.py check --dir $(POWER_DIR) --report $(POWER_DIR)/swapped.rpt --idle workload --full idle
	grep -q "of full-load power, over 15%" $(POWER_DIR)/swapped.rpt
	rm -rf $(POWER_CUT) && mkdir -p $(POWER_CUT)
	cp $(POWER_DIR)/*_idle.* $(POWER_DIR)/*_workload.* $(POWER_CUT)
	sed -i -f tests/cases/power_cut_total.sed $(POWER_CUT)/suva_link_idle.rpt
	! python3 scripts/power_ratio.py check --dir $(POWER_DIR) --reports $(POWER_CUT) --report $(POWER_CUT)/power_ratio.rpt
	grep -q "power row Total missing or unparsed" $(POWER_CUT)/power_ratio.rpt
	@echo "power-ratio-negative: the check fails as it should with the runs swapped and with a cut report"
