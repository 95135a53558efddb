# Tool commands of the power runs

POWER_SIMULATOR := poppy
POWER_LAYOUT := laypnr
POWER_THREADS ?= 4

# $(call power_build,FILE_LIST,DEPTH,FOLDER): the testbench with an activity dump, in FOLDER/obj
# The netlists' nets have names that begin with an underscore, which the dump leaves out unless told.
# DEPTH stops the dump at the level's own nets, above the cell models.
power_build = $(POWER_SIMULATOR) verilate --binary --timing -Wno-fatal --trace --trace-underscore \
	--trace-depth $(2) --build-jobs $(POWER_THREADS) -j $(POWER_THREADS) -Mdir $(3)/obj -f $(1) \
	--top power_trace > $(3)/build.log 2>&1

# $(call power_run,FOLDER,RUN,PLUSARGS): one run, dumped to FOLDER/RUN.vcd
power_run = $(1)/obj/Vpower_trace $(3) +activity_file=$(1)/$(2).vcd > $(1)/$(2).log 2>&1

# $(call power_analysis,LEVEL,FOLDER,LOG): the power script on a level's finished netlist in FOLDER
power_analysis = env LEVEL=$(1) BUILD_DIR=$(2) HOOK_DIR=tools/hooks PARTITION_VIEWS=$(BUILD)/suva_link/views \
	THREADS=$(POWER_THREADS) $(POWER_LAYOUT) -threads $(POWER_THREADS) -no_splash -exit flow/power.tcl > $(3) 2>&1
