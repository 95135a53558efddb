# Tool commands of the flow

SYNTHESIS := gatesyn
LAYOUT := laypnr
THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR THREADS

# $(call synthesize,LEVEL,FOLDER,FILES)
synthesize = PARTITION_VIEWS=$(BUILD)/suva_link/views \
	$(SYNTHESIS) tools/synth.tcl $(1) $(2) $(3) > $(2)/synth.log 2>&1

# $(call layout,LEVEL,FOLDER,SCRIPT,LOG)
layout = LEVEL=$(1) BUILD_DIR=$(2) HOOK_DIR=tools/hooks PARTITION_VIEWS=$(BUILD)/suva_link/views \
	$(LAYOUT) -threads $(THREADS) -no_splash -exit $(3) > $(2)/$(4).log 2>&1

# $(call four_state,FILE_LIST,PLUSARGS,LOG): the testbench in four states
SIMULATOR := poppy
four_state = $(SIMULATOR) sim -f $(1) --top suva_tdf_tb --seed 1 $(2) > $(3) 2>&1
