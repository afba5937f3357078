# Synthesis of dcmp: netlist, timing summary and cell counts.
# Words: top lanes threads rtl_list sdc out_dir, then the Liberty files (cells first, macros last).

lassign $argv top lanes threads rtl_list sdc_file out_dir
set liberty_files [lrange $argv 6 end]

set_thread_count $threads

# Libraries
foreach liberty $liberty_files {
  read_liberty $liberty
}

# Cells kept out of the netlist: the kit's tiny cells (routing), scan flops (swapped in after
# the floorplan), the Q-output flop that has no scan twin, and every clock gate but the one we infer.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# The trial synthesis of a metal change maps onto the spare pool's kinds alone.
if {[info exists ::env(SYNTH_EXTRA_DONT_USE)]} {
  lappend dont_use {*}$::env(SYNTH_EXTRA_DONT_USE)
}
set_dont_use $dont_use

# Sources
set sources {}
set channel [open $rtl_list r]
while {[gets $channel line] >= 0} {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend sources $line
  }
}
close $channel
read_rtl -top $top -parameter LANES=$lanes {*}$sources


# Registers and clock gates
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8

# Constraints
read_sdc -read_dir /opt/signoff $sdc_file

# The reset synchronizers' test bypass is one instantiated cell, kept as written
set_dont_touch [get_cells -hierarchical *u_bypass]

synthesize -effort medium -stages $out_dir/synth_stages
write_hints $out_dir/synth_hints

# Results
write_netlist $out_dir/1_synth.v
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_timing.txt
report_wns > $out_dir/synth_wns.txt
report_tns > $out_dir/synth_tns.txt
