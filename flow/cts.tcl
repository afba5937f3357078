# Clock tree, timing repair at SS and FF, and legalisation.

source flow/backend.tcl
read_db $build/3_place.odb
read_constraints $::env(SDC_FUNC)
stage_settings
estimate_parasitics -placement

# SRAM clock pins off the tree
# The tree builder would put the macros on a tree of their own, apart from the registers, so their
# pins wait off the net and join the register tree once it is built.
set waiting {}
foreach iterm [macro_clock_pins] {
  dict lappend waiting [[$iterm getInst] getName] [list $iterm [$iterm getNet]]
  $iterm disconnect
}

# A level can widen the tree's double-spacing rule from the root nets to more of its levels
# (CTS_APPLY_NDR), to keep later wires off the trunks (runs/clock_coupling.rst).
set ndr_options {}
if {[info exists ::env(CTS_APPLY_NDR)] && $::env(CTS_APPLY_NDR) ne ""} {
  set ndr_options [list -apply_ndr $::env(CTS_APPLY_NDR)]
}
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW) {*}$ndr_options

# SRAM clock pins on the register tree
# Each macro gets a buffer of its own beside its clock pins, driven by the net that feeds the leaf
# buffer nearest to it, so that the macro sits at the depth of the registers around it.
proc is_buffer {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  expr {$cell ne "" && [get_property $cell is_buffer]}
}

# Leaf buffers below a clock net, with the nets that drive them, found through buffers only.
# A leaf drives flops; one that drives only clock gates sits higher in the tree.
proc leaf_buffers {root} {
  set flops {}
  foreach inst [all_registers -edge_triggered -cells] {
    dict set flops [get_full_name $inst] 1
  }
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_buffer $inst]} continue
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set leaf 0
        foreach load [[$output getNet] getITerms] {
          set load_inst [$load getInst]
          if {[$load isInputSignal] && ![[$load_inst getMaster] isBlock]
              && [dict exists $flops [get_full_name [sta::db_to_sta_inst $load_inst]]]} {
            set leaf 1
          }
        }
        if {$leaf} {
          lappend leaves $inst $net
        }
        lappend nets [$output getNet]
      }
    }
  }
  return $leaves
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set count 0
dict for {name pins} $waiting {
  lassign [lindex $pins 0] first_iterm root
  set location [$first_iterm getBBox]
  set pin_x [expr {([$location xMin] + [$location xMax]) / 2}]
  set pin_y [expr {([$location yMin] + [$location yMax]) / 2}]

  set best ""
  set best_distance 0
  foreach {buffer input_net} [leaf_buffers $root] {
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $input_net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    stage_fail "no leaf of the tree of [$root getName] for $name"
  }

  set load_pins {}
  foreach pair $pins {
    set iterm [lindex $pair 0]
    $iterm connect $best
    lappend load_pins [sta::db_to_sta_pin $iterm]
  }
  set here [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
  insert_buffer -buffer_cell $::env(CTS_MACRO_BUFFER) -load_pins $load_pins -location $here \
    -buffer_name clkbuf_macro_$count -net_name clknet_macro_$count
  puts "macro $name: clock from [$best getName], [expr {double($best_distance) / $dbu}] um to the leaf buffer"
  incr count
}

# Port budgets follow the tree
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
estimate_parasitics -placement
report_clock_skew -digits 1
clock_report $build/4_cts_clock_before_repair.txt

# Timing repair
with_test_controls_free {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
source flow/spare_padding.tcl
detailed_placement
check_placement
estimate_parasitics -placement

# Reports
set port_offset [clock_report $build/4_cts_clock.txt]
file delete $build/4_cts_summary.txt
timing_summary $build/4_cts_summary.txt func
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -corner slow > $build/4_cts_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -corner fast > $build/4_cts_hold.txt
report_design_area
puts [exec cat $build/4_cts_clock.txt]

set limit [expr {$::env(PORT_SKEW_PCT) / 100.0 * $::env(CORE_PERIOD)}]
if {$port_offset > $limit} {
  puts "WARNING: a port register is [format %.1f $port_offset] ps from the mean clock arrival, over $limit ps"
}

write_stage 4_cts
shift_summary $build/4_cts_summary.txt
set summary [open $build/4_cts_summary.txt a]
puts $summary [format "port_register_offset_ps %.1f" $port_offset]
close $summary
puts [exec cat $build/4_cts_summary.txt]
