# Command lines of the synthesis, layout, simulation and equivalence tools.
# The Makefile includes this file. Each recipe variable is called with $(call NAME,...).

SYNTH_EXE ?= gatesyn
LAYOUT_EXE ?= laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

# Synthesis: $(1) output folder. The script reads cells first and macros last.
synth_command = $(SYNTH_EXE) --run-record $(1)/synth.run.json tools/synth.tcl \
  $(TOP) $(LANES) $(THREADS) $(1)/rtl_files.f $(SDC_FUNC) $(1) $(SYNTH_LIBERTY) $(MACRO_LIBERTY)

# Layout stage: $(1) stage script, $(2) log file.
layout_command = $(LAYOUT_EXE) -no_init -no_splash -threads $(THREADS) -exit -log $(2) $(1)

# Repair options of the ECO stage. laypnr's repair moves placed cells, places a crowded die
# again and rebuilds cones of logic unless told not to, and every start cell must keep its place.
# OpenROAD's repair does none of these, so with openroad both lists are empty.
export ECO_SETUP_REPAIR_ARGS ?= -skip_cell_moves -skip_placing_again -skip_remap
export ECO_HOLD_REPAIR_ARGS ?= -skip_cell_moves -skip_placing_again -hold_missed_only

# Testbench build outside sign-off: $(1) build folder, $(2) defines, $(3) sources
bench_build_command = $(SIM_EXE) verilate --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
  --top-module dcmp_tb $(2) -Mdir $(1) -o dcmp_tb $(3)
BENCH_THREADS ?= 4

# Version lines for the tool table
tool_versions = $(SYNTH_EXE) --version; $(LAYOUT_EXE) --version; $(SIM_EXE) --version; $(EQUIV_EXE) --version

.PHONY: tool-versions
tool-versions:
	@$(tool_versions)
