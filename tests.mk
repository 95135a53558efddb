# Tests and continuous integration

CI_OUT := $(BUILD)/ci

.PHONY: test-model function-check check-slack check-slack-negative ci pictures four-state four-state-negative

# Reference model and its cross-check
test-model:
	python3 -m pytest -q tests/test_model.py

# Lock, design files and testbench of both levels
function-check:
	signoff run signoff/suva_link.toml --only lock,design,bench --out $(CI_OUT)/suva_link -D build=$(BUILD)
	signoff run signoff/suva_tdf.toml --only lock,design,bench --out $(CI_OUT)/suva_tdf -D build=$(BUILD)

# Placed slack, where a miss must be on the open list
check-slack: $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_place.odb)
	$(foreach level,$(LEVELS),python3 scripts/check_slack.py $(level) $(BUILD)/$(level)/reports/6_place.timing.rpt &&) true

# The slack check must fail when the open list is empty
check-slack-negative:
	mkdir -p $(CI_OUT)
	: > $(CI_OUT)/empty_pending
	! python3 scripts/check_slack.py suva_link tests/cases/placed_negative_slack.rpt --pending $(CI_OUT)/empty_pending

ci: test-model function-check four-state four-state-negative place check-floorplan check-floorplan-negative check-slack check-slack-negative early
	@echo "ci: all checks ran"

# Layout pictures of the placed levels, reduced for the README
PICTURE_WIDTH := 480
pictures: $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_place.odb)
	mkdir -p $(BUILD)/pictures doc/images
	$(foreach level,$(LEVELS),LEVEL=$(level) DEF_FILE=$(BUILD)/$(level)/6_place.def \
		PNG_FILE=$(BUILD)/pictures/$(level)_placed.png PARTITION_VIEWS=$(BUILD)/suva_link/views \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl \
		> $(BUILD)/pictures/$(level).log 2>&1 && \
		convert $(BUILD)/pictures/$(level)_placed.png -resize $(PICTURE_WIDTH)x \
		doc/images/$(level)_placed.png &&) true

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
