# Global placement, scan stitching, repair and the placement timing report at SS in func mode.

source flow/common.tcl
read_db $build/2_floorplan.odb
source $build/outline.tcl
read_constraints $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Symbol-table pin faces
# Every signal pin of an ST0 faces the decode channel, and wires to them climb to M6 to cross
# the table columns, so global placement keeps a band beyond each halo at part density. The
# bands go before legalisation, since taps and end caps stand in them.
set face_bands {}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [macro_instances] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64" || [$inst getOrient] ne "R0"} continue
  set box [$inst getBBox]
  set face [expr {[$box xMin] / double($dbu) - $::env(MACRO_PIN_HALO)}]
  lappend face_bands [create_blockage -region [list [expr {$face - $::env(TABLE_FACE_BAND)}] \
    [expr {[$box yMin] / double($dbu)}] $face [expr {[$box yMax] / double($dbu)}]] \
    -max_density $::env(TABLE_FACE_DENSITY)]
}
puts "symbol-table face bands: [llength $face_bands]"

# First placement, then scan chains by location
global_placement -density $::env(PLACE_DENSITY)
source flow/scan_stitch.tcl

# A buffer at every port, so that the port's load and drive are the buffer's
buffer_ports -inputs -outputs

# Timing-driven placement of the stitched netlist
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY)
foreach band $face_bands {
  odb::dbBlockage_destroy $band
}
estimate_parasitics -placement

# Repair and legalisation
# Slew and load margins: the routed parasitics of long nets such as scan_en exceeded the
# placement estimate by half (runs/first_signoff.rst).
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement

# Every endpoint timed, in both modes
check_constrained
read_constraints $::env(SDC_SHIFT)
check_constrained
read_constraints $::env(SDC_FUNC)
estimate_parasitics -placement

# Reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $build/3_place_setup.txt
report_checks -path_delay min -group_path_count 5 > $build/3_place_hold.txt
set report [open $build/3_place_summary.txt w]
puts $report "wns_ps [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $report "tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]"
puts $report "hold_wns_ps [sta::format_time [sta::worst_slack_cmd min] 1]"
close $report
report_design_area
report_worst_slack -max
report_tns

set faults [check_macros $core_polygon]
if {$faults} {
  stage_fail "$faults illegal macro placements"
}
set faults [check_supplies]
if {$faults} {
  stage_fail "$faults unconnected supplies"
}

write_stage 3_place
