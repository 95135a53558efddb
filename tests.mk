# Tests and continuous integration

CI_OUT := $(BUILD)/ci

.PHONY: test-model function-check check-slack check-slack-negative ci pictures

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

ci: test-model function-check place check-floorplan check-floorplan-negative check-slack check-slack-negative early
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
