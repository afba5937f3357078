# Global placement, scan stitching, repair and the placement timing report at SS in func mode.

source flow/common.tcl
read_db $build/2_floorplan.odb
source $build/outline.tcl
read_constraints $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Symbol-table pin faces
# Every signal pin of a symbol table faces a channel: ST0's the decode channel to the west, ST1's,
# mirrored, the back channel to the east. Wires to them climb to M6 to cross the table columns,
# so global placement keeps a band beyond each halo at part density. The bands go before
# legalisation, since taps and end caps stand in them.
set face_bands {}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [macro_instances] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0 {
      set face [expr {[$box xMin] / double($dbu) - $::env(MACRO_PIN_HALO)}]
      set x0 [expr {$face - $::env(TABLE_FACE_BAND)}]
      set x1 $face
    }
    MY {
      set face [expr {[$box xMax] / double($dbu) + $::env(MACRO_PIN_HALO)}]
      set x0 $face
      set x1 [expr {$face + $::env(TABLE_FACE_BAND)}]
    }
    default {
      stage_fail "symbol table [$inst getName] has orientation [$inst getOrient], not R0 or MY"
    }
  }
  lappend face_bands [create_blockage -region [list $x0 [expr {[$box yMin] / double($dbu)}] \
    $x1 [expr {[$box yMax] / double($dbu)}]] -max_density $::env(TABLE_FACE_DENSITY)]
}
puts "symbol-table face bands: [llength $face_bands]"

# Gaps between the table rows
# Between two rows of the symbol-table columns lies the only stretch where M2 and M4 cross a
# column. Global placement keeps those gaps at TABLE_ROW_GAP_DENSITY, so that their wires stay
# low and do not climb to M6 at the table edges. Removed with the bands.
set tables {}
foreach inst [macro_instances] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend tables [$inst getBBox]
  }
}
set column_x0 [expr {[tcl::mathfunc::min {*}[lmap box $tables {$box xMin}]] / double($dbu) - $::env(MACRO_PIN_HALO)}]
set column_x1 [expr {[tcl::mathfunc::max {*}[lmap box $tables {$box xMax}]] / double($dbu) + $::env(MACRO_PIN_HALO)}]
set row_edges [lsort -unique -real [lmap box $tables {expr {[$box yMin] / double($dbu)}}]]
set row_tops [lsort -unique -real [lmap box $tables {expr {[$box yMax] / double($dbu)}}]]
foreach top [lrange $row_tops 0 end-1] bottom [lrange $row_edges 1 end] {
  lappend face_bands [create_blockage -region [list $column_x0 $top $column_x1 $bottom] \
    -max_density $::env(TABLE_ROW_GAP_DENSITY)]
}
puts "symbol-table bands and gaps: [llength $face_bands]"

# First placement, then spare cells and scan chains by location
global_placement -density $::env(PLACE_DENSITY)
set spare_cells {}
if {$::env(SPARE_POOL)} {
  source flow/spare_pool.tcl
}
source flow/scan_stitch.tcl

# A buffer at every port, so that the port's load and drive are the buffer's
buffer_ports -inputs -outputs

# Timing-driven placement of the stitched netlist
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY)
foreach band $face_bands {
  odb::dbBlockage_destroy $band
}

# The spares stood fixed while the rest moved, and are legalised with it.
foreach inst $spare_cells {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement

# Repair and legalisation
# Slew and load margins: the routed parasitics of long nets such as scan_en exceeded the
# placement estimate by half (runs/first_signoff.rst).
with_test_controls_free {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
}
source flow/spare_padding.tcl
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
