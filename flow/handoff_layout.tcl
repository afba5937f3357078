# Abstract, netlist and the constraints of both modes, from the final database at the slow corner.

source flow/handoff_common.tcl

# Abstract
# Every layer in use is blocked over the whole bounding box here. flow/notch_abstract.py then
# cuts the obstructions to the L and adds the outline.
write_abstract_lef -bloat_occupied_layers $handoff/${top}_box.lef

# Netlist without fill and taps
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $handoff/$top.v

# Constraints of each mode, as the block was signed off
# The port budgets count from a register near the mean clock arrival, so the parasitics are
# read first and the written files name that register's clock pin.
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
write_sdc -digits 4 $handoff/${top}_func.sdc

set_mode shift
read_constraints $::env(SDC_SHIFT)
write_sdc -digits 4 $handoff/${top}_shift.sdc
