# SUVA-TDF build

BUILD ?= build
include tools/tools.mk
include model/model.mk

LEVELS := suva_link suva_tdf
STAGES := floorplan scan_swap power_grid global_place scan_stitch place
CORNERS := slow typical fast

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
suva_link_FILES ?= $(call design_files,suva_link)
suva_tdf_FILES ?= $(call design_files,suva_tdf)

.PHONY: all synth floorplan place views check-floorplan check-floorplan-negative early clean-layout
all: place

# Databases of each stage, in order
stage_db = $(BUILD)/$(1)/$(2).odb
floorplan_db = 1_floorplan
scan_swap_db = 2_scan_swap
power_grid_db = 3_power_grid
global_place_db = 4_global_place
scan_stitch_db = 5_scan_stitch
place_db = 6_place

# Synthesis
# The top builds the spine around the partition's views, so the partition is placed first.
$(BUILD)/suva_link/synth.v: $(suva_link_FILES) tools/synth.tcl constraints/suva_link_func.sdc \
		constraints/suva_link_ports.sdc constraints/suva_derates.sdc
	mkdir -p $(@D)
	$(call synthesize,suva_link,$(@D),$(suva_link_FILES))
	python3 scripts/count_cells.py $@ | tee $(@D)/cell_counts.txt

$(BUILD)/suva_tdf/synth.v: $(suva_tdf_FILES) tools/synth.tcl constraints/suva_tdf_func.sdc \
		constraints/suva_tdf_ports.sdc constraints/suva_tdf_crossings.sdc constraints/suva_derates.sdc \
		$(BUILD)/suva_link/views/suva_link_slow.lib $(BUILD)/suva_link/views/suva_link.lef
	mkdir -p $(@D)
	$(call synthesize,suva_tdf,$(@D),$(suva_tdf_FILES))
	python3 scripts/count_cells.py $@ | tee $(@D)/cell_counts.txt

# Layout stages
define level_rules
$(BUILD)/$(1)/1_floorplan.odb: $(BUILD)/$(1)/synth.v flow/$(1)_floorplan.tcl flow/common.tcl flow/$(1).tcl
	$$(call layout,$(1),$$(@D),flow/$(1)_floorplan.tcl,1_floorplan)

$(BUILD)/$(1)/2_scan_swap.odb: $(BUILD)/$(1)/1_floorplan.odb flow/scan_swap.tcl
	$$(call layout,$(1),$$(@D),flow/scan_swap.tcl,2_scan_swap)

$(BUILD)/$(1)/3_power_grid.odb: $(BUILD)/$(1)/2_scan_swap.odb flow/power_grid.tcl
	$$(call layout,$(1),$$(@D),flow/power_grid.tcl,3_power_grid)

$(BUILD)/$(1)/4_global_place.odb: $(BUILD)/$(1)/3_power_grid.odb flow/global_place.tcl
	$$(call layout,$(1),$$(@D),flow/global_place.tcl,4_global_place)

$(BUILD)/$(1)/5_scan_stitch.odb: $(BUILD)/$(1)/4_global_place.odb flow/scan_stitch.tcl
	$$(call layout,$(1),$$(@D),flow/scan_stitch.tcl,5_scan_stitch)

$(BUILD)/$(1)/6_place.odb: $(BUILD)/$(1)/5_scan_stitch.odb flow/place.tcl
	$$(call layout,$(1),$$(@D),flow/place.tcl,6_place)

.PHONY: $(1)-synth $(foreach stage,$(STAGES),$(1)-$(stage))
$(1)-synth: $(BUILD)/$(1)/synth.v
$(foreach stage,$(STAGES),$(1)-$(stage): $(BUILD)/$(1)/$$($(stage)_db).odb
)
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Partition views for the top, one session a corner
$(BUILD)/suva_link/views/suva_link.lef: $(BUILD)/suva_link/6_place.odb flow/views.tcl
	mkdir -p $(@D)
	$(call layout,suva_link,$(BUILD)/suva_link,flow/views.tcl,views_abstract)

$(BUILD)/suva_link/views/suva_link_%.lib: $(BUILD)/suva_link/6_place.odb flow/views.tcl
	mkdir -p $(@D)
	VIEW_CORNER=$* $(call layout,suva_link,$(BUILD)/suva_link,flow/views.tcl,views_$*)

VIEW_FILES := $(BUILD)/suva_link/views/suva_link.lef $(foreach corner,$(CORNERS),$(BUILD)/suva_link/views/suva_link_$(corner).lib)
views: $(VIEW_FILES)
$(BUILD)/suva_tdf/1_floorplan.odb: $(VIEW_FILES)

synth: $(foreach level,$(LEVELS),$(level)-synth)
floorplan: $(foreach level,$(LEVELS),$(level)-floorplan)
place: $(foreach level,$(LEVELS),$(level)-place)

# Floorplan and scan targets of the placed levels
check-floorplan: $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_place.odb)
	$(foreach level,$(LEVELS),python3 scripts/check_floorplan.py $(level) $(BUILD)/$(level) &&) true

# The check must fail on a bank SRAM turned away from its channel
check-floorplan-negative: $(BUILD)/suva_link/6_place.odb
	sed -E -f tests/cases/floorplan_turned_bank.sed $(BUILD)/suva_link/6_place.def > $(BUILD)/suva_link/turned_bank.def
	! python3 scripts/check_floorplan.py suva_link $(BUILD)/suva_link --placed $(BUILD)/suva_link/turned_bank.def

# Sign-off's early run on each placed level: constraints, exceptions and taps
early: $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_place.odb)
	$(foreach level,$(LEVELS),signoff run signoff/$(level).toml --early $(BUILD)/$(level)/6_place.def -D build=$(BUILD) &&) true

clean-layout:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level))

include tests.mk
