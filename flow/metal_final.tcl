# Metal stage, last session: the spliced layout, read from its DEF, with the final database,
# netlist, parasitics, timing and the stage's counts against the start.

source flow/backend.tcl
read_def $build/6_final.def
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
stage_settings
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

# Spares that the patch left unused keep their dont_touch, and so do their tie nets.
set used [dict create]
set kinds [dict create]
set list [open $build/metal_spares.txt r]
while {[gets $list line] >= 0} {
  lassign $line name master
  dict set used $name 1
  dict incr kinds $master
}
close $list
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $::env(SPARE_PREFIX)* $name] || [dict exists $used $name]} continue
  if {[string match SDFH* [[$inst getMaster] getName]]} continue
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match $::env(SPARE_PREFIX)* [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
      $net setDoNotTouch 1
    }
  }
}

# Counts against the start DEF's components
set start_cells [dict create]
set section ""
set start [open $::env(METAL_START).def r]
while {[gets $start line] >= 0} {
  if {[regexp {^COMPONENTS } $line]} { set section components; continue }
  if {[regexp {^END COMPONENTS} $line]} break
  if {$section eq "components" && [regexp {^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $line -> name master x y orient]} {
    set orient [dict get {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90} $orient]
    dict set start_cells $name [list $master $x $y $orient]
  }
}
close $start
if {![dict size $start_cells]} { stage_fail "no components read from $::env(METAL_START).def" }
set counts [dict create cells_added 0 cells_removed 0 cells_resized 0 cells_moved 0]
set present [dict create]
foreach inst [$block getInsts] {
  set def_name [$inst getName]
  dict set present $def_name 1
  if {![dict exists $start_cells $def_name]} {
    dict incr counts cells_added
    continue
  }
  lassign [dict get $start_cells $def_name] master x y orient
  if {[[$inst getMaster] getName] ne $master} { dict incr counts cells_resized }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { dict incr counts cells_moved }
}
dict for {name place} $start_cells {
  if {![dict exists $present $name]} { dict incr counts cells_removed }
}
set changed [llength [split [string trim [exec cat $build/metal_changed.txt]] \n]]
dict set counts nets_rerouted $changed
dict for {master count} $kinds {
  dict set counts "spares_used $master" $count
}

set summary [open $build/metal_counts.txt w]
dict for {key value} $counts {
  puts $summary "$key $value"
}
close $summary
puts [exec cat $build/metal_counts.txt]
foreach key {cells_added cells_removed cells_resized cells_moved} {
  if {[dict get $counts $key]} { stage_fail "[dict get $counts $key] $key by a metal-only stage" }
}

check_placement
set antenna_violations [check_antennas -report_file $build/6_final_antenna.rpt]
if {$antenna_violations} {
  stage_fail "$antenna_violations antenna violations after the metal route"
}

# Final database, netlist and parasitics, as the other levels write them
write_db $build/6_final.odb
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $build/6_final.v
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/6_final_slow.spef
write_spef $build/6_final_fast.spef
read_spef -corner slow $build/6_final_slow.spef
read_spef -corner fast $build/6_final_fast.spef

set port_offset [clock_report $build/6_final_clock.txt]
file delete $build/6_final_summary.txt
timing_summary $build/6_final_summary.txt func
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -corner slow > $build/6_final_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -corner fast > $build/6_final_hold.txt
with_test_controls_free {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/6_final_electrical.txt
}
set summary [open $build/6_final_summary.txt a]
puts $summary [format "port_register_offset_ps %.1f" $port_offset]
close $summary
shift_summary $build/6_final_summary.txt
puts [exec cat $build/6_final_summary.txt]
