# Global route, repair on its wires, antenna check, detailed route, and timing on extracted parasitics.

source flow/backend.tcl
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
stage_settings
set_thread_count $::env(THREADS)

# Global route on the signal layers, below the M8 and M9 supply mesh
set layers $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER)
set_global_routing_layer_adjustment $layers $::env(ROUTE_LAYER_ADJUSTMENT)
# The router writes its congestion report only where there is congestion, so an old one goes first.
file delete -force $build/5_route_congestion.rpt
global_route -congestion_report_file $build/5_route_congestion.rpt -verbose

# Usage and capacity by gcell, summed over the routing layers, for the congestion picture.
# Returns the number of gcells over capacity on some layer.
proc write_usage {file_name} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set tech [$block getTech]
  set layers {}
  set inside 0
  foreach layer [$tech getLayers] {
    if {[$layer getName] eq $::env(ROUTE_MIN_LAYER)} { set inside 1 }
    if {$inside && [$layer getType] eq "ROUTING"} { lappend layers $layer }
    if {[$layer getName] eq $::env(ROUTE_MAX_LAYER)} { set inside 0 }
  }
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set overflow 0
  set out [open $file_name w]
  puts $out "# die [join [join [[$block getDieAreaPolygon] getPoints]]]"
  puts $out "# gcell column row x y usage capacity, x and y in database units"
  for {set i 0} {$i < [llength $xs]} {incr i} {
    for {set j 0} {$j < [llength $ys]} {incr j} {
      set usage 0
      set capacity 0
      set over 0
      foreach layer $layers {
        set layer_usage [$grid getUsage $layer $i $j]
        set layer_capacity [$grid getCapacity $layer $i $j]
        set usage [expr {$usage + $layer_usage}]
        set capacity [expr {$capacity + $layer_capacity}]
        set over [expr {$over || $layer_usage > $layer_capacity}]
      }
      puts $out "$i $j [lindex $xs $i] [lindex $ys $j] $usage $capacity"
      incr overflow $over
    }
  }
  close $out
  return $overflow
}
set overflow_gcells [write_usage $build/5_route_usage.txt]

# Repair on global routes
estimate_parasitics -global_routing
global_route -start_incremental
with_test_controls_free {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# A hold buffer on an SRAM write pin can drive both tables of a pair over a long wire, so
# where the level asks, slew and load are repaired again. The repair sizes those buffers and
# gives back some hold, which a second hold repair takes up without the smallest delay cell,
# so that it adds no such wire again.
if {$::env(HOLD_SLEW_REPAIR)} {
  with_test_controls_free {
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  }
  set_dont_use HB1xp67_ASAP7_75t_*
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  unset_dont_use HB1xp67_ASAP7_75t_*
}
source flow/spare_padding.tcl
detailed_placement
global_route -end_incremental
check_placement
estimate_parasitics -global_routing
file delete $build/5_route_global_summary.txt
timing_summary $build/5_route_global_summary.txt func
puts [exec cat $build/5_route_global_summary.txt]

# Antennas
# The kit's technology LEF states no antenna rules and the library has no diode, so the check must
# find nothing, and any finding stops the stage.
set antenna_violations [check_antennas -report_file $build/5_route_antenna.rpt]
if {$antenna_violations} {
  stage_fail "$antenna_violations antenna violations after global route"
}

# Detailed route
detailed_route -output_drc $build/5_route_drc.rpt \
  -bottom_routing_layer $::env(ROUTE_MIN_LAYER) -top_routing_layer $::env(ROUTE_MAX_LAYER) -verbose 1
set router_violations 0
if {[file exists $build/5_route_drc.rpt]} {
  set router_violations [llength [regexp -all -inline -line {^violation type} [exec cat $build/5_route_drc.rpt]]]
}
set antenna_violations [check_antennas -report_file $build/5_route_antenna.rpt]

# The database goes out before extraction, which drops the router's patches.
write_stage 5_route

# Timing at SS and FF on extracted parasitics
# The kit has one set of extraction rules, so both corners read the same SPEF.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/5_route.spef
read_spef $build/5_route.spef
set port_offset [clock_report $build/5_route_clock.txt]
file delete $build/5_route_summary.txt
timing_summary $build/5_route_summary.txt func
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -corner slow > $build/5_route_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -corner fast > $build/5_route_hold.txt
report_design_area
shift_summary $build/5_route_summary.txt

set summary [open $build/5_route_summary.txt a]
puts $summary "global_route_overflow_gcells $overflow_gcells"
puts $summary "router_violations $router_violations"
puts $summary "antenna_violations $antenna_violations"
puts $summary [format "port_register_offset_ps %.1f" $port_offset]
close $summary
puts [exec cat $build/5_route_summary.txt]
