# Command lines of the project's own checks that name a tool. scripts/checks.mk includes this file.

# Four-state reset simulation of the RTL: $(1) file list
xprop_sim_command = $(SIM_EXE) sim --timescale 1ns/1ps -f $(1) --top xprop_reset_tb --seed 1

# Scan shift of a gate netlist: $(1) file list, $(2) chain table
scan_sim_command = $(SIM_EXE) sim --timescale 1ns/1ps -nospecify -f $(1) --top scan_shift_tb --seed 1 \
  --threads 1 +chains=$(2)

# Clock-tree report at one corner: $(1) Tcl script, $(2) log
clock_tree_command = $(call layout_command,$(1),$(2))
