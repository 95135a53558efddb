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

# $(call scan_shift,FILE_LIST,LEVEL,PLUSARGS,LOG): shift every chain of a placed netlist
# Cell delays and timing checks are off, since sign-off times the shift mode.
SIMULATION_THREADS ?= 4
scan_shift = $(SIMULATOR) sim -f $(1) --top scan_shift_tb --seed 1 -nospecify \
	--threads $(SIMULATION_THREADS) --build-threads $(SIMULATION_THREADS) $(if $(filter suva_tdf,$(2)),-D SUVA_TDF) \
	$(3) > $(4) 2>&1
