# Tool command of the flat timing

LAYOUT ?= laypnr
FLAT_TIMING_THREADS ?= 4

# $(call flat_timing,MODE,CORNER,REPORT): both levels flat in one laypnr session, one mode and corner
flat_timing = FLAT_BUILD=$(BUILD) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORT=$(3) THREADS=$(FLAT_TIMING_THREADS) \
	$(LAYOUT) -threads $(FLAT_TIMING_THREADS) -no_splash -exit flow/flat_timing.tcl > $(basename $(3)).log 2>&1
