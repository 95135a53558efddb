# SUVA-TDF build

BUILD ?= build
include tools/tools.mk
include model/model.mk

# Open tools of the flow: the GDS merge and the pictures
PYTHON_EXE ?= python3
OPENROAD ?= openroad
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach sram,fakeram_256x128 fakeram_256x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(sram).lef)
KIT_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# $(call merge_gds,LEVEL,FOLDER)
# The kit has no layouts of its SRAMs, which stay empty cells as in its own flow.
merge_gds = $(PYTHON_EXE) flow/merge_gds.py --def $(2)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	--lef $(KIT_LEFS) $(if $(filter suva_tdf,$(1)),$(BUILD)/suva_link/views/suva_link.lef) \
	--gds $(KIT_GDS) $(if $(filter suva_tdf,$(1)),$(BUILD)/suva_link/final.gds) \
	--allow-empty 'fake(ram|regfile)_.*' --out $(2)/final.gds > $(2)/final_gds.log 2>&1

# $(call picture,LEVEL,DEF,PNG)
picture = mkdir -p $(dir $(3)) && QT_QPA_PLATFORM=offscreen LEVEL=$(1) DEF_FILE=$(2) PNG_FILE=$(3) \
	PARTITION_VIEWS=$(BUILD)/suva_link/views $(OPENROAD) -no_splash -exit scripts/layout_picture.tcl \
	> $(basename $(3)).log 2>&1

LEVELS := suva_link suva_tdf
STAGES := floorplan scan_swap power_grid global_place scan_stitch place cts global_route route eco finish
CORNERS := slow typical fast

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
suva_link_FILES ?= $(call design_files,suva_link)
suva_tdf_FILES ?= $(call design_files,suva_tdf)

# Content stamps
# Each stage depends on a stamp of every source it reads, rewritten only when the source's content
# changes, so that a checkout or a touch reruns nothing and an edit reruns the stages behind it.
stamps = $(patsubst %,$(BUILD)/stamps/%.sha256,$(1))
$(BUILD)/stamps/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@
FORCE:

.PHONY: all synth floorplan place cts global_route route finish views stage-pictures \
	check-floorplan check-floorplan-negative early clean-layout
all: finish

# Databases of each stage, in order
stage_db = $(BUILD)/$(1)/$(2).odb
floorplan_db = 1_floorplan
scan_swap_db = 2_scan_swap
power_grid_db = 3_power_grid
global_place_db = 4_global_place
scan_stitch_db = 5_scan_stitch
place_db = 6_place
cts_db = 7_cts
global_route_db = 8_global_route
route_db = 9_route
eco_db = 9_1_eco
finish_db = 10_finish

# Synthesis
# The top builds the spine around the partition's views, so the partition is placed first.
$(BUILD)/suva_link/synth.v: $(call stamps,$(suva_link_FILES) tools/synth.tcl constraints/suva_link_func.sdc \
		constraints/suva_link_ports.sdc constraints/suva_derates.sdc)
	mkdir -p $(@D)
	$(call synthesize,suva_link,$(@D),$(suva_link_FILES))
	python3 scripts/count_cells.py $@ > $(@D)/cell_counts.txt; status=$$?; cat $(@D)/cell_counts.txt; exit $$status

$(BUILD)/suva_tdf/synth.v: $(call stamps,$(suva_tdf_FILES) tools/synth.tcl constraints/suva_tdf_func.sdc \
		constraints/suva_tdf_ports.sdc constraints/suva_tdf_crossings.sdc constraints/suva_derates.sdc \
		$(BUILD)/suva_link/views/suva_link_slow.lib $(BUILD)/suva_link/views/suva_link.lef)
	mkdir -p $(@D)
	$(call synthesize,suva_tdf,$(@D),$(suva_tdf_FILES))
	python3 scripts/count_cells.py $@ > $(@D)/cell_counts.txt; status=$$?; cat $(@D)/cell_counts.txt; exit $$status

# Layout stages
define level_rules
$(BUILD)/$(1)/1_floorplan.odb: $(BUILD)/$(1)/synth.v $(call stamps,flow/$(1)_floorplan.tcl flow/common.tcl flow/$(1).tcl)
	$$(call layout,$(1),$$(@D),flow/$(1)_floorplan.tcl,1_floorplan)

$(BUILD)/$(1)/2_scan_swap.odb: $(BUILD)/$(1)/1_floorplan.odb $(call stamps,flow/scan_swap.tcl)
	$$(call layout,$(1),$$(@D),flow/scan_swap.tcl,2_scan_swap)

$(BUILD)/$(1)/3_power_grid.odb: $(BUILD)/$(1)/2_scan_swap.odb $(call stamps,flow/power_grid.tcl)
	$$(call layout,$(1),$$(@D),flow/power_grid.tcl,3_power_grid)

$(BUILD)/$(1)/4_global_place.odb: $(BUILD)/$(1)/3_power_grid.odb $(call stamps,flow/global_place.tcl)
	$$(call layout,$(1),$$(@D),flow/global_place.tcl,4_global_place)

$(BUILD)/$(1)/5_scan_stitch.odb: $(BUILD)/$(1)/4_global_place.odb $(call stamps,flow/scan_stitch.tcl)
	$$(call layout,$(1),$$(@D),flow/scan_stitch.tcl,5_scan_stitch)

$(BUILD)/$(1)/6_place.odb: $(BUILD)/$(1)/5_scan_stitch.odb $(call stamps,flow/place.tcl tools/hooks/place.tcl)
	$$(call layout,$(1),$$(@D),flow/place.tcl,6_place)

$(BUILD)/$(1)/7_cts.odb: $(BUILD)/$(1)/6_place.odb $(call stamps,flow/cts.tcl)
	$$(call layout,$(1),$$(@D),flow/cts.tcl,7_cts)

$(BUILD)/$(1)/8_global_route.odb: $(BUILD)/$(1)/7_cts.odb $(call stamps,flow/global_route.tcl)
	$$(call layout,$(1),$$(@D),flow/global_route.tcl,8_global_route)

$(BUILD)/$(1)/9_route.odb: $(BUILD)/$(1)/8_global_route.odb $(call stamps,flow/route.tcl tools/hooks/route.tcl)
	$$(call layout,$(1),$$(@D),flow/route.tcl,9_route)

# The ECO repairs what the route left, on the routed database
$(BUILD)/$(1)/9_1_eco.odb: $(BUILD)/$(1)/9_route.odb $(call stamps,flow/eco.tcl tools/hooks/eco.tcl)
	$$(call layout,$(1),$$(@D),flow/eco.tcl,9_1_eco)

$(BUILD)/$(1)/10_finish.odb: $(BUILD)/$(1)/9_1_eco.odb $(call stamps,flow/finish.tcl)
	$$(call layout,$(1),$$(@D),flow/finish.tcl,10_finish)

# The finish writes final.def, final.v and final.spef beside its database, and the GDS is merged from them
$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef: $(BUILD)/$(1)/10_finish.odb ;

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/10_finish.odb $(call stamps,flow/merge_gds.py)
	$$(call merge_gds,$(1),$$(@D))

# Pictures of the placed and routed layouts
$(BUILD)/$(1)/pictures/%.png: $(BUILD)/$(1)/%.odb $(call stamps,scripts/layout_picture.tcl)
	$$(call picture,$(1),$$(basename $$<).def,$$@)

.PHONY: $(1)-synth $(foreach stage,$(STAGES),$(1)-$(stage)) $(1)-gds $(1)-pictures
$(1)-synth: $(BUILD)/$(1)/synth.v
$(1)-gds: $(BUILD)/$(1)/final.gds
$(1)-pictures: $(BUILD)/$(1)/pictures/6_place.png $(BUILD)/$(1)/pictures/10_finish.png
$(foreach stage,$(STAGES),$(1)-$(stage): $(BUILD)/$(1)/$$($(stage)_db).odb
)
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Partition views for the top from the routed partition, one session a corner
$(BUILD)/suva_link/views/suva_link.lef: $(BUILD)/suva_link/10_finish.odb $(call stamps,flow/views.tcl)
	mkdir -p $(@D)
	$(call layout,suva_link,$(BUILD)/suva_link,flow/views.tcl,views_abstract)

$(BUILD)/suva_link/views/suva_link_%.lib: $(BUILD)/suva_link/10_finish.odb $(call stamps,flow/views.tcl)
	mkdir -p $(@D)
	VIEW_CORNER=$* $(call layout,suva_link,$(BUILD)/suva_link,flow/views.tcl,views_$*)

VIEW_FILES := $(BUILD)/suva_link/views/suva_link.lef $(foreach corner,$(CORNERS),$(BUILD)/suva_link/views/suva_link_$(corner).lib)
views: $(VIEW_FILES)
# The top follows the content of the partition's views, so a partition run that writes the same
# views again leaves the top as it is.
$(BUILD)/suva_tdf/1_floorplan.odb: $(call stamps,$(VIEW_FILES))
$(BUILD)/suva_tdf/final.gds: $(BUILD)/suva_link/final.gds

synth: $(foreach level,$(LEVELS),$(level)-synth)
floorplan: $(foreach level,$(LEVELS),$(level)-floorplan)
place: $(foreach level,$(LEVELS),$(level)-place)
cts: $(foreach level,$(LEVELS),$(level)-cts)
global_route: $(foreach level,$(LEVELS),$(level)-global_route)
route: $(foreach level,$(LEVELS),$(level)-route)
finish: $(foreach level,$(LEVELS),$(level)-gds)
stage-pictures: $(foreach level,$(LEVELS),$(level)-pictures)

# Top views for the hand-off, written like the partition's
$(BUILD)/suva_tdf/views/suva_tdf.lef: $(BUILD)/suva_tdf/10_finish.odb $(call stamps,flow/views.tcl)
	mkdir -p $(@D)
	$(call layout,suva_tdf,$(BUILD)/suva_tdf,flow/views.tcl,views_abstract)

$(BUILD)/suva_tdf/views/suva_tdf_%.lib: $(BUILD)/suva_tdf/10_finish.odb $(call stamps,flow/views.tcl)
	mkdir -p $(@D)
	VIEW_CORNER=$* $(call layout,suva_tdf,$(BUILD)/suva_tdf,flow/views.tcl,views_$*)

# Hand-off of the top: layout, views, netlists, parasitics and constraints
# The top's netlist instantiates the partition, so the partition's netlist and parasitics go with it.
HANDOFF := $(BUILD)/handoff
MODES := func shift
HANDOFF_VIEWS := $(HANDOFF)/suva_tdf.lef $(foreach corner,$(CORNERS),$(HANDOFF)/suva_tdf_$(corner).lib)
HANDOFF_NETLISTS := $(foreach level,$(LEVELS),$(HANDOFF)/$(level).v)
HANDOFF_PARASITICS := $(foreach level,$(LEVELS),$(HANDOFF)/$(level).spef)
HANDOFF_CONSTRAINTS := $(foreach mode,$(MODES),$(HANDOFF)/suva_tdf_$(mode).sdc)

.PHONY: handoff
handoff: $(HANDOFF)/suva_tdf.gds $(HANDOFF_VIEWS) $(HANDOFF_NETLISTS) $(HANDOFF_PARASITICS) $(HANDOFF_CONSTRAINTS)
	ls -l $^

$(HANDOFF)/suva_tdf.gds: $(BUILD)/suva_tdf/final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_VIEWS): $(HANDOFF)/%: $(BUILD)/suva_tdf/views/%
	mkdir -p $(@D)
	cp $< $@

# Copy the netlist and parasitics that the finish wrote beside each database
$(HANDOFF_NETLISTS): $(HANDOFF)/%.v: $(BUILD)/%/10_finish.odb
	mkdir -p $(@D)
	cp $(<D)/final.v $@

$(HANDOFF_PARASITICS): $(HANDOFF)/%.spef: $(BUILD)/%/10_finish.odb
	mkdir -p $(@D)
	cp $(<D)/final.spef $@

# Resolve each mode's constraints on the finished top, so that they source nothing
$(HANDOFF_CONSTRAINTS): $(HANDOFF)/suva_tdf_%.sdc: $(BUILD)/suva_tdf/10_finish.odb flow/handoff_sdc.tcl \
		constraints/suva_tdf_%.sdc constraints/suva_tdf_ports.sdc constraints/suva_tdf_crossings.sdc \
		constraints/suva_derates.sdc
	mkdir -p $(@D)
	SDC_MODE=$* SDC_FILE=$@ $(call layout,suva_tdf,$(BUILD)/suva_tdf,flow/handoff_sdc.tcl,handoff_$*)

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
include flat_timing.mk
include power.mk
