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

# Equivalence of a placed netlist with its RTL
# The checker refuses a path through a link and inputs in its working folder, so each job runs in
# the real path of its folder with the inputs in inputs/ below it.
EQUIVALENCE := eqcheck
EQUIVALENCE_THREADS ?= 8
EQUIVALENCE_WALL_S ?= 420
EQUIVALENCE_LIBRARIES = $(foreach vt,LVT RVT SLVT,$(foreach family,INVBUF SIMPLE AO OA SEQ,\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_SS_nldm_2*.lib*))) \
	$(foreach sram,fakeram_256x128 fakeram_256x64 fakeregfile_64x64,$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)

# $(call equivalence_reference,LEVEL,FILE,SOURCES): the RTL flat, without its scan outputs
# The top's reference leaves the partition a black box, compared at its pins.
equivalence_reference = $(SYNTHESIS) ref --top $(1) $(if $(filter suva_tdf,$(1)),--blackbox suva_link) \
	$(addprefix --lib ,$(EQUIVALENCE_LIBRARIES)) --remove-port scan_out --threads $(EQUIVALENCE_THREADS) \
	--findings $(2:.v=_findings.txt) -o $(2) $(3) > $(2:.v=.log) 2>&1

# $(call equivalence_netlist,NETLIST,FILE): a copy without scan outputs, taps or fillers
equivalence_netlist = python3 tools/equivalence_netlist.py $(1) $(2) --remove-port scan_out

# $(call equivalence_job,LEVEL,FOLDER)
# The top reads the partition's timing view, which makes each copy a box with the partition's pins.
equivalence_job = python3 tools/equivalence_job.py $(1) --stages $(BUILD)/$(1)/synth_stages \
	$(addprefix --library ,$(EQUIVALENCE_LIBRARIES) $(if $(filter suva_tdf,$(1)),$(BUILD)/suva_link/views/suva_link_slow.lib)) \
	--threads $(EQUIVALENCE_THREADS) --wall $(EQUIVALENCE_WALL_S) > $(2)/job.yaml

# $(call equivalence,FOLDER): the checker's exit status, of which only 0 is a pass and 1 a difference
equivalence = ( (cd "$$(realpath $(1))" && $(EQUIVALENCE) --config job.yaml > run.log 2>&1); \
	status=$$?; grep -o "Verdict: [A-Z-]* (exit [0-9])" $(1)/run.log | tail -1; exit $$status )
