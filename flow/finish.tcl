# Fill, final database and netlist, parasitics by corner, and the final timing at SS and FF.

source flow/backend.tcl
read_db $build/5_route.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
stage_settings

# Fill
# Plain fillers only, because decap cells placed after routing can break spacing to the wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Every supply pin on its net, and both grids whole
set faults 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $wanted} {
      puts "FAIL [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
      incr faults
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "FAIL power grid $net: $message"
    incr faults
  }
}
if {$faults} {
  stage_fail "$faults unconnected supplies"
}

# Final database, DEF and netlist
# The database goes out before extraction, which drops the router's patches.
write_stage 6_final
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $build/6_final.v

# Parasitics by corner
# The kit has one set of extraction rules, so the two files hold the same values.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/6_final_slow.spef
write_spef $build/6_final_fast.spef
read_spef -corner slow $build/6_final_slow.spef
read_spef -corner fast $build/6_final_fast.spef

# Final timing, clock and cell reports
set port_offset [clock_report $build/6_final_clock.txt]
file delete $build/6_final_summary.txt
timing_summary $build/6_final_summary.txt func
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -corner slow > $build/6_final_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -corner fast > $build/6_final_hold.txt
with_test_controls_free {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/6_final_electrical.txt
}

set counts [dict create cells 0 fill 0 taps 0 LVT 0 RVT 0 SLVT 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {$name in $::env(FILL_CELLS)} {
    dict incr counts fill
    continue
  }
  if {$name eq $::env(TAP_CELL)} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  switch -glob $name {
    *_ASAP7_75t_SL { dict incr counts SLVT }
    *_ASAP7_75t_L { dict incr counts LVT }
    *_ASAP7_75t_R { dict incr counts RVT }
  }
}
report_design_area
shift_summary $build/6_final_summary.txt

set summary [open $build/6_final_summary.txt a]
puts $summary [format "port_register_offset_ps %.1f" $port_offset]
dict for {key value} $counts {
  puts $summary "$key $value"
}
puts $summary [format "slvt_pct %.1f" [expr {100.0 * [dict get $counts SLVT] / max(1, [dict get $counts cells])}]]
close $summary
puts [exec cat $build/6_final_summary.txt]
