# Tests and continuous integration

CI_OUT := $(BUILD)/ci

.PHONY: test-model function-check check-slack check-slack-negative check-connections check-connections-negative ci pictures four-state four-state-negative \
	check-nested-pins check-nested-pins-negative check-slvt check-slvt-negative

# Reference model and its cross-check
test-model:
	python3 -m pytest -q tests/test_model.py

# Lock, design files, testbench, mutants and coverage of both levels
# Coverage runs from the RTL freeze on.
function-check:
	signoff run signoff/suva_link.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/suva_link -D build=$(BUILD)
	signoff run signoff/suva_tdf.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/suva_tdf -D build=$(BUILD)

# Routed slack and router violations, where a miss must be on the open list
check-slack: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.gds)
	$(foreach level,$(LEVELS),python3 scripts/check_slack.py $(level) $(BUILD)/$(level)/reports/10_finish.timing.rpt \
		--hold $(BUILD)/$(level)/reports/10_finish.hold.rpt --drc $(BUILD)/$(level)/reports/9_1_eco.drc.rpt &&) true

# Every signal net routed and every supply pin connected in the finished layouts
check-connections: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.gds)
	$(foreach level,$(LEVELS),$(call layout,$(level),$(BUILD)/$(level),flow/check_connections.tcl,check_connections) && \
		grep "check_connections:" $(BUILD)/$(level)/check_connections.log &&) true

# The connection check must fail on the placed partition, which has no wires
check-connections-negative: $(BUILD)/suva_link/6_place.odb
	! CHECK_STAGE=6_place $(call layout,suva_link,$(BUILD)/suva_link,flow/check_connections.tcl,check_connections_placed)
	grep "check_connections: suva_link FAIL" $(BUILD)/suva_link/check_connections_placed.log

# The slack check must fail on negative slack and on a router violation that the open list lacks
check-slack-negative:
	mkdir -p $(CI_OUT)
	: > $(CI_OUT)/empty_pending
	! python3 scripts/check_slack.py suva_link tests/cases/placed_negative_slack.rpt --pending $(CI_OUT)/empty_pending
	! python3 scripts/check_slack.py suva_link tests/cases/routed_clean_slack.rpt \
		--drc tests/cases/router_violation.rpt --pending $(CI_OUT)/empty_pending

# SLVT share of each finished netlist, without fill, tap and decap cells
check-slvt: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.v)
	$(foreach level,$(LEVELS),python3 scripts/count_cells.py $(BUILD)/$(level)/final.v &&) true
	@echo "check-slvt: SLVT is at most 28% of the cells of both finished netlists"

# The count must fail on two SLVT cells of seven, which the physical cells beside them would bring
# under the limit if they were counted
check-slvt-negative:
	mkdir -p $(CI_OUT)
	python3 scripts/count_cells.py tests/cases/slvt_over_limit.v > $(CI_OUT)/slvt_over_limit.txt; \
		status=$$?; cat $(CI_OUT)/slvt_over_limit.txt; test $$status -eq 1
	grep -q "^SLVT share 28.6% of 7 cells .*: FAIL$$" $(CI_OUT)/slvt_over_limit.txt
	@echo "check-slvt-negative: the count fails as it should on 28.6% SLVT"

# SRAM pin markers of the top's rule check
# The top's run reads the partition's SRAMs as empty cells, not as their pins as the partition's
# run does, so via enclosures and pin access wires on those pins read as lone metal. Each such
# marker must lie on an SRAM pin of its own layer; any other stays the rule check's miss.
SRAMS := fakeram_256x128 fakeram_256x64 fakeregfile_64x64
nested_pins = python3 scripts/check_nested_pins.py --violations $(1) --top-def $(BUILD)/suva_tdf/final.def \
	--partition-def $(BUILD)/suva_link/final.def --lef $(BUILD)/suva_link/views/suva_link.lef \
	$(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) --sram $(SRAMS) --rules M4.W.3 M4.S.2

check-nested-pins:
	$(call nested_pins,$(SIGNOFF_OUT)/suva_tdf/drc/violations.txt)

# The check must fail on a marker in the spine
check-nested-pins-negative: $(BUILD)/suva_tdf/final.gds
	! $(call nested_pins,tests/cases/nested_pins_off_pin.txt)

ci: test-model function-check four-state four-state-negative finish check-floorplan check-floorplan-negative check-slack check-slack-negative check-slvt check-slvt-negative check-connections check-connections-negative check-nested-pins-negative scan-shift scan-shift-negative equivalence equivalence-negative early
	@echo "ci: all checks ran"

# Layout pictures of the finished levels, reduced for the README
PICTURE_WIDTH := 480
pictures: stage-pictures
	mkdir -p doc/images
	$(foreach level,$(LEVELS),convert $(BUILD)/$(level)/pictures/10_finish.png -resize $(PICTURE_WIDTH)x \
		doc/images/$(level)_routed.png &&) true

# Four-state reset simulation: no control output may be unknown after either reset
FOUR_STATE := $(BUILD)/four_state
SEQ_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
four_state_list = { echo "+incdir+$(CURDIR)/tb"; \
	python3 -c 'import json, sys; print("\n".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' \
	designs/suva_tdf.json $(1); ls $(CURDIR)/tb/models/*.sv; echo $(SEQ_MODEL); echo $(CURDIR)/tb/suva_tdf_tb.sv; }

four-state:
	mkdir -p $(FOUR_STATE)
	$(call four_state_list,$(CURDIR)) > $(FOUR_STATE)/files.f
	$(call four_state,$(FOUR_STATE)/files.f,+test=resets +period_ns=0.64,$(FOUR_STATE)/resets.log)
	tail -1 $(FOUR_STATE)/resets.log | grep -qx "BENCH PASS"
	@echo "four-state: resets run passes with every control output known"

# The four-state run must fail when drain_valid is left unknown by the core reset
four-state-negative:
	rm -rf $(FOUR_STATE)/bad && mkdir -p $(FOUR_STATE)/bad
	cp -r rtl $(FOUR_STATE)/bad/rtl
	sed -i -f tests/cases/drain_valid_unknown_in_reset.sed $(FOUR_STATE)/bad/rtl/spine_drain.sv
	$(call four_state_list,$(FOUR_STATE)/bad) > $(FOUR_STATE)/bad/files.f
	! $(call four_state,$(FOUR_STATE)/bad/files.f,+test=resets +period_ns=0.64,$(FOUR_STATE)/bad/resets.log)
	grep -q "unknown after the core reset" $(FOUR_STATE)/bad/resets.log
	@echo "four-state: the run fails as it should on an unknown drain_valid"

# Scan shift through every chain of both placed netlists, at 100 MHz from unknown flip-flops
.PHONY: scan-shift scan-shift-negative
SCAN_SHIFT := $(BUILD)/scan_shift
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
LINK_CHAINS := +link_chains=$(BUILD)/suva_link/scan_chains.tsv
SPINE_CHAINS := +spine_chains=$(BUILD)/suva_tdf/scan_chains.tsv
scan_shift_list = { ls $(CELL_MODELS)/asap7sc7p5t_*.v $(CELL_MODELS)/empty.v $(CURDIR)/tb/models/*.sv; \
	for file in $(abspath $(1)/vt_models.v $(2)) $(CURDIR)/tests/scan_shift_tb.sv; do echo $$file; done; }
scan_shift_summary = grep "^scan shift: chain [0-9]*," $(1)

$(BUILD)/%/6_place.v: $(BUILD)/%/6_place.odb flow/write_netlist.tcl
	$(call layout,$*,$(@D),flow/write_netlist.tcl,write_netlist)

scan-shift: $(BUILD)/suva_link/6_place.v $(BUILD)/suva_tdf/6_place.v
	mkdir -p $(SCAN_SHIFT)
	python3 tests/vt_models.py $(CELL_MODELS) $(SCAN_SHIFT)/vt_models.v $^
	$(call scan_shift_list,$(SCAN_SHIFT),$(BUILD)/suva_link/6_place.v) > $(SCAN_SHIFT)/suva_link.f
	$(call scan_shift,$(SCAN_SHIFT)/suva_link.f,suva_link,$(LINK_CHAINS),$(SCAN_SHIFT)/suva_link.log); \
		status=$$?; $(call scan_shift_summary,$(SCAN_SHIFT)/suva_link.log); exit $$status
	tail -1 $(SCAN_SHIFT)/suva_link.log | grep -qx "SCAN SHIFT PASS"
	$(call scan_shift_list,$(SCAN_SHIFT),$^) > $(SCAN_SHIFT)/suva_tdf.f
	$(call scan_shift,$(SCAN_SHIFT)/suva_tdf.f,suva_tdf,$(LINK_CHAINS) $(SPINE_CHAINS),$(SCAN_SHIFT)/suva_tdf.log); \
		status=$$?; $(call scan_shift_summary,$(SCAN_SHIFT)/suva_tdf.log); exit $$status
	tail -1 $(SCAN_SHIFT)/suva_tdf.log | grep -qx "SCAN SHIFT PASS"
	@echo "scan-shift: every chain of both levels shifts without a wrong bit"

# The shift must fail on chains 0 and 1 of the partition, and on no other, when their scan inputs are swapped
scan-shift-negative: $(BUILD)/suva_link/6_place.v
	rm -rf $(SCAN_SHIFT)/swapped && mkdir -p $(SCAN_SHIFT)/swapped
	sed -f tests/cases/scan_swapped_inputs.sed $< > $(SCAN_SHIFT)/swapped/6_place.v
	! cmp -s $< $(SCAN_SHIFT)/swapped/6_place.v
	python3 tests/vt_models.py $(CELL_MODELS) $(SCAN_SHIFT)/swapped/vt_models.v $(SCAN_SHIFT)/swapped/6_place.v
	$(call scan_shift_list,$(SCAN_SHIFT)/swapped,$(SCAN_SHIFT)/swapped/6_place.v) > $(SCAN_SHIFT)/swapped/suva_link.f
	! $(call scan_shift,$(SCAN_SHIFT)/swapped/suva_link.f,suva_link,$(LINK_CHAINS),$(SCAN_SHIFT)/swapped/suva_link.log)
	$(call scan_shift_summary,$(SCAN_SHIFT)/swapped/suva_link.log)
	grep -qx "SCAN SHIFT FAIL" $(SCAN_SHIFT)/swapped/suva_link.log
	$(call scan_shift_summary,$(SCAN_SHIFT)/swapped/suva_link.log) | grep -v ", 0 wrong$$" | cut -d, -f1 \
		> $(SCAN_SHIFT)/swapped/failing
	printf 'scan shift: chain 0\nscan shift: chain 1\n' | cmp - $(SCAN_SHIFT)/swapped/failing
	@echo "scan-shift: the run fails as it should on chains 0 and 1 alone"

# Equivalence of each finished netlist with its RTL, scan shift held off
.PHONY: equivalence equivalence-negative $(foreach level,$(LEVELS),$(level)-equivalence)
EQUIVALENCE_DIR := $(BUILD)/equivalence

define equivalence_rules
$(EQUIVALENCE_DIR)/$(1)/inputs/reference.v: $($(1)_FILES) designs/$(1).json tools/tools.mk
	mkdir -p $$(@D)
	$$(call equivalence_reference,$(1),$$@,$($(1)_FILES))

$(EQUIVALENCE_DIR)/$(1)/inputs/netlist.v: $(BUILD)/$(1)/final.gds tools/equivalence_netlist.py
	mkdir -p $$(@D)
	$$(call equivalence_netlist,$(BUILD)/$(1)/final.v,$$@)

$(1)-equivalence: $(EQUIVALENCE_DIR)/$(1)/inputs/reference.v $(EQUIVALENCE_DIR)/$(1)/inputs/netlist.v \
		$(BUILD)/$(1)/synth.v tools/equivalence_job.py
	$$(call equivalence_job,$(1),$(EQUIVALENCE_DIR)/$(1))
	@echo "$(1)-equivalence: checking, log in $(EQUIVALENCE_DIR)/$(1)/run.log"
	$$(call equivalence,$(EQUIVALENCE_DIR)/$(1))
	@echo "$(1)-equivalence: the finished netlist equals the RTL"
endef
$(foreach level,$(LEVELS),$(eval $(call equivalence_rules,$(level))))

equivalence: $(foreach level,$(LEVELS),$(level)-equivalence)

# The check must find a difference when one gate before the APB read data is inverted
FLIPPED_DIR := $(EQUIVALENCE_DIR)/suva_tdf_flipped
equivalence-negative: $(EQUIVALENCE_DIR)/suva_tdf/inputs/reference.v $(BUILD)/suva_tdf/final.gds $(BUILD)/suva_tdf/synth.v \
		tests/flip_gate.py
	rm -rf $(FLIPPED_DIR) && mkdir -p $(FLIPPED_DIR)/inputs
	python3 tests/flip_gate.py $(BUILD)/suva_tdf/final.v $(FLIPPED_DIR)/flipped.v 'u_apb.apb_prdata[3]'
	cp $< $(FLIPPED_DIR)/inputs/reference.v
	$(call equivalence_netlist,$(FLIPPED_DIR)/flipped.v,$(FLIPPED_DIR)/inputs/netlist.v)
	$(call equivalence_job,suva_tdf,$(FLIPPED_DIR))
	@echo "equivalence-negative: checking, log in $(FLIPPED_DIR)/run.log"
	$(call equivalence,$(FLIPPED_DIR)); test $$? -eq 1
	@echo "equivalence-negative: the check finds the inverted gate as it should"

# Sign-off: every level rebuilt to GDS, the command's whole run of each, then the project's own scripts
# The partition runs first, since the top's levels check reads its report, and the top runs whatever
# the partition's verdict. Run make -k signoff so that every step runs; each failure is the next work.
# Keep BUILD inside the project (the build link): a run given a folder outside it fingerprints no layout
# file, and the top's level check then finds no partition run that judged the GDS it places.
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_JOBS ?= 2
.PHONY: signoff signoff-levels
signoff-levels: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.gds) $(VIEW_FILES)
	signoff run signoff/suva_link.toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) --out $(SIGNOFF_OUT)/suva_link --record; \
		link=$$?; \
		signoff run signoff/suva_tdf.toml -j $(SIGNOFF_JOBS) -D build=$(BUILD) --out $(SIGNOFF_OUT)/suva_tdf --record; \
		top=$$?; \
		test $$link -eq 0 && test $$top -eq 0

signoff: signoff-levels check-nested-pins check-floorplan check-slack check-slvt check-connections scan-shift four-state flat-timing power-ratio equivalence
	@echo "signoff: every step ran; the verdicts are in $(SIGNOFF_OUT)"
