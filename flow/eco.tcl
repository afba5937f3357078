# ECO stage on the base's routed database: patch, placement beside the changed cells, clock and
# scan joins, repair of what the change touched, incremental routing, fill and the final views.

source flow/backend.tcl
set base $::env(BASE_BUILD)
read_db $base/6_final.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
stage_settings
set_thread_count $::env(THREADS)
read_spef -corner slow $base/6_final_slow.spef
read_spef -corner fast $base/6_final_fast.spef

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Worst setup slack of the decode loop at SS, from the pointer and bit registers back to them
proc decode_loop_slack {} {
  set registers [get_cells -quiet {g_lane*.u_lane.bits* g_lane*.u_lane.pointer*}]
  if {![llength $registers]} { stage_fail "no decode loop registers found" }
  set path [lindex [find_timing_paths -from $registers -to $registers -path_delay max -corner slow -sort_by_slack] 0]
  if {$path eq ""} { stage_fail "no decode loop path found" }
  return [sta::format_time [get_property $path slack] 1]
}

proc is_filler {inst} {
  expr {[[$inst getMaster] getName] in $::env(FILL_CELLS)}
}

# Base figures
file delete $build/eco_before.txt
timing_summary $build/eco_before.txt func
set report [open $build/eco_before.txt a]
puts $report "decode_loop slow setup wns_ps [decode_loop_slack]"
close $report

set base_places [dict create]
foreach inst [$block getInsts] {
  if {[is_filler $inst]} continue
  dict set base_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

global_route -start_incremental

# Patch from the cone comparison
# Escaped Verilog names keep their brackets as \[ and \] in the database.
proc database_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_instance {name} {
  global block
  set inst [$block findInst [database_name $name]]
  if {$inst eq "NULL"} { set inst [$block findInst $name] }
  if {$inst eq "NULL"} { stage_fail "no instance $name" }
  return $inst
}

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} { stage_fail "no net $name" }
  return $net
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { stage_fail "[$inst getName] has no pin $pin" }
  return $iterm
}

# Where a chain passes a flop: the scan input or scan-out buffer that its output feeds
proc chain_successor {flop} {
  set output [[find_iterm $flop QN] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $flop || ![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
    set inst [$iterm getInst]
    if {[string match "BUF*" [[$inst getMaster] getName]]} {
      set out_net [[$inst findITerm Y] getNet]
      if {$out_net ne "NULL"} {
        foreach bterm [$out_net getBTerms] {
          if {[string match "scan_out*" [$bterm getName]]} { return $iterm }
        }
      }
    }
  }
  return ""
}

set scan_enable [find_net scan_en]
set new_cells {}
set new_flops {}
set touched [dict create]
set removed_sinks {}
set patch [open $build/eco_patch.txt r]
while {[gets $patch line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set words [split $line " "]
  switch -- [lindex $words 0] {
    net {
      odb::dbNet_create $block [lindex $words 1]
    }
    cell {
      lassign $words - name master
      set inst [odb::dbInst_create $block [$db findMaster $master] [database_name $name]]
      if {$inst eq "NULL"} { stage_fail "could not create $name of $master" }
      lappend new_cells $inst
    }
    flop {
      lassign $words - name master data output
      set inst [odb::dbInst_create $block [$db findMaster $master] [database_name $name]]
      if {$inst eq "NULL"} { stage_fail "could not create flop $name of $master" }
      [find_iterm $inst D] connect [find_net $data]
      [find_iterm $inst QN] connect [find_net $output]
      [find_iterm $inst SE] connect $scan_enable
      lappend new_cells $inst
      lappend new_flops $inst
    }
    connect {
      lassign $words - name pin net
      [find_iterm [find_instance $name] $pin] connect [find_net $net]
      dict set touched $net 1
    }
    rewire {
      lassign $words - name pin old net
      set iterm [find_iterm [find_instance $name] $pin]
      if {[[$iterm getNet] getName] ne $old} {
        stage_fail "$name/$pin is on [[$iterm getNet] getName], not on $old"
      }
      $iterm disconnect
      $iterm connect [find_net $net]
      dict set touched $old 1
      dict set touched $net 1
    }
    unflop {
      set flop [find_instance [lindex $words 1]]
      set successor [chain_successor $flop]
      set chain_input [[find_iterm $flop SI] getNet]
      if {$successor ne ""} {
        $successor disconnect
        $successor connect $chain_input
        dict set touched [$chain_input getName] 1
      }
      lappend removed_sinks [$flop getName]
      foreach iterm [$flop getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] 1 }
      }
      odb::dbInst_destroy $flop
    }
    remove {
      set inst [find_instance [lindex $words 1]]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] 1 }
      }
      odb::dbInst_destroy $inst
    }
    unnet {
      set net [$block findNet [lindex $words 1]]
      if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
      }
    }
    default {
      stage_fail "unreadable patch line: $line"
    }
  }
}
close $patch
global_connect
puts "patch: [llength $new_cells] cells created, [llength $new_flops] of them flops, [llength $removed_sinks] flops removed"

# Placement beside the connected cells
# Each new cell starts at the mean place of the placed cells on its nets; cells that meet only
# new cells follow in later rounds. Nets of over 40 pins count only in the last round, because
# their cells spread over the lane.
proc neighbour_centre {inst placed fanout} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > $fanout} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![dict exists $placed $other_inst]} continue
      lassign [dict get $placed $other_inst] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {!$count} { return "" }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

set is_new [dict create]
foreach inst $new_cells { dict set is_new $inst 1 }
set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![dict exists $is_new $inst] && ![is_filler $inst]} {
    dict set placed $inst [$inst getLocation]
  }
}
set waiting $new_cells
for {set round 0} {$round < 8 && [llength $waiting]} {incr round} {
  set still {}
  set fanout [expr {$round < 7 ? 40 : 1000000}]
  foreach inst $waiting {
    set centre [neighbour_centre $inst $placed $fanout]
    if {$centre eq ""} {
      lappend still $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
    dict set placed $inst $centre
  }
  set waiting $still
}
if {[llength $waiting]} {
  stage_fail "[llength $waiting] new cells meet no placed cell, such as [[lindex $waiting 0] getName]"
}

# Room for the new cells: the fillers near each one go, and return after routing.
proc clear_fillers {cells} {
  global block dbu
  set window [expr {round($::env(ECO_FILL_WINDOW) * $dbu)}]
  set bins [dict create]
  foreach cell $cells {
    lassign [$cell getLocation] x y
    dict lappend bins "[expr {$x / $window}] [expr {$y / $window}]" $x $y
  }
  set removed 0
  foreach inst [$block getInsts] {
    if {![is_filler $inst]} continue
    lassign [$inst getLocation] x y
    set bin_x [expr {$x / $window}]
    set bin_y [expr {$y / $window}]
    set near 0
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key "[expr {$bin_x + $dx}] [expr {$bin_y + $dy}]"
        if {![dict exists $bins $key]} continue
        foreach {cell_x cell_y} [dict get $bins $key] {
          if {abs($x - $cell_x) < $window && abs($y - $cell_y) < $window} { set near 1 }
        }
      }
    }
    if {$near} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}
set fillers_removed [clear_fillers $new_cells]

# Legalise only the given cells: the others are locked, then set free again.
proc legalise_new {new_cells} {
  global block
  set movable [dict create]
  foreach inst $new_cells { dict set movable $inst 1 }
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $movable $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement -max_displacement $::env(ECO_PLACE_DISPLACEMENT)
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalise_new $new_cells
puts "placement: $fillers_removed fillers cleared around the new cells"

# Clock: each new flop joins the nearest leaf net of the clk tree with no clock gate above it.
set clock_port [$block findBTerm clk]
set ungated {}
set pending [list [$clock_port getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set flops 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match "SDFH*" $master] || [string match "DFF*" $master]} {
      incr flops
    } elseif {[string match "BUF*" $master] || [string match "CKBUF*" $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend pending $output }
    }
  }
  if {$flops} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lappend ungated $net [[$driver getInst] getLocation]
    }
  }
}
if {![llength $ungated]} { stage_fail "no ungated leaf of the clk tree" }

set joins [open $build/eco_joins.txt w]
foreach flop $new_flops {
  lassign [$flop getLocation] flop_x flop_y
  set best ""
  foreach {net location} $ungated {
    lassign $location x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [find_iterm $flop CLK] connect $best
  dict set touched [$best getName] 1
  puts $joins [format "clock %s %s %.1f" [$flop getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}

# Scan: each new flop goes into the chain after the nearest scan flop on clk.
foreach flop $new_flops {
  lassign [$flop getLocation] flop_x flop_y
  set best ""
  foreach inst [$block getInsts] {
    if {$inst in $new_flops || ![string match "SDFH*" [[$inst getMaster] getName]]} continue
    set clock [[find_iterm $inst CLK] getNet]
    if {$clock eq "NULL" || [string match "*apb*" [$clock getName]]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set successor [chain_successor $best]
  if {$successor eq ""} { stage_fail "scan flop [$best getName] has no chain successor" }
  set output [[find_iterm $best QN] getNet]
  [find_iterm $flop SI] connect $output
  $successor disconnect
  $successor connect [[find_iterm $flop QN] getNet]
  dict set touched [$output getName] 1
  puts $joins [format "scan %s after %s %.1f" [$flop getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}
close $joins

# Chains walked from each scan input, for the chain file and the balance limit
set chain_file [open $build/scan_chains.txt w]
puts $chain_file "# chain clock length first_flop last_flop"
set lengths {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while {1} {
    set next ""
    set buffer ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst] }
      if {[$iterm isInputSignal] && [string match "BUF*" [[[$iterm getInst] getMaster] getName]]} { set buffer [$iterm getInst] }
    }
    # The scan inputs reach their first flop through the port buffer.
    if {$next eq "" && ![llength $flops] && $buffer ne ""} {
      set net [[$buffer findITerm Y] getNet]
      continue
    }
    if {$next eq ""} break
    lappend flops $next
    if {[llength $flops] > 20000} { stage_fail "scan chain $index does not end" }
    if {[llength $flops] == 0} { stage_fail "scan chain $index reaches no flop" }
    set net [[find_iterm $next QN] getNet]
  }
  set clock [expr {[string match "*apb*" [[[find_iterm [lindex $flops 0] CLK] getNet] getName]] ? "apb_pclk" : "clk"}]
  puts $chain_file "$index $clock [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
  if {$clock eq "clk"} { lappend lengths [llength $flops] }
}
close $chain_file
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {100.0 * ($longest - $shortest) / $longest > $::env(SCAN_BALANCE_PCT)} {
  stage_fail "clk chains range from $shortest to $longest flops"
}
puts "scan: clk chains $shortest to $longest flops"

# Repair where the change touched timing, at SS and FF as in the base flow
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set changed_cells {}
foreach inst [$block getInsts] {
  if {[is_filler $inst]} continue
  set name [$inst getName]
  if {![dict exists $base_places $name] || [lindex [dict get $base_places $name] 3] ne [[$inst getMaster] getName]} {
    lappend changed_cells $inst
  }
}
incr fillers_removed [clear_fillers $changed_cells]
legalise_new $changed_cells

# Nets to route again: those whose pins changed, and those of every new, moved or resized cell
set counts [dict create cells_added 0 cells_removed 0 cells_resized 0 cells_moved 0 nets_rerouted 0]
set present [dict create]
foreach inst [$block getInsts] {
  if {[is_filler $inst]} continue
  set name [$inst getName]
  dict set present $name 1
  set moved 0
  if {![dict exists $base_places $name]} {
    dict incr counts cells_added
    set moved 1
  } else {
    lassign [dict get $base_places $name] x y orient master
    if {[[$inst getMaster] getName] ne $master} {
      dict incr counts cells_resized
      set moved 1
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      dict incr counts cells_moved
      set moved 1
    }
  }
  if {$moved} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
    }
  }
}
dict for {name place} $base_places {
  if {![dict exists $present $name]} { dict incr counts cells_removed }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  dict incr counts nets_rerouted
}
global_route -end_incremental

detailed_route -output_drc $build/6_final_drc.rpt \
  -bottom_routing_layer $::env(ROUTE_MIN_LAYER) -top_routing_layer $::env(ROUTE_MAX_LAYER) -verbose 1
set router_violations 0
if {[file exists $build/6_final_drc.rpt]} {
  set router_violations [llength [regexp -all -inline -line {^violation type} [exec cat $build/6_final_drc.rpt]]]
}
set antenna_violations [check_antennas -report_file $build/6_final_antenna.rpt]

# Fill the sites that the patch left free
filler_placement -prefix FILLER_ECO_ $::env(FILL_CELLS)
global_connect
check_placement

# Counts
set summary [open $build/eco_counts.txt w]
dict for {key value} $counts {
  puts $summary "$key $value"
}
puts $summary "fillers_removed $fillers_removed"
puts $summary "router_violations $router_violations"
puts $summary "antenna_violations $antenna_violations"
close $summary
puts [exec cat $build/eco_counts.txt]

# Final database, DEF, netlist and parasitics, as the base flow writes them
write_stage 6_final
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
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/6_final_electrical.txt
set summary [open $build/6_final_summary.txt a]
puts $summary "decode_loop slow setup wns_ps [decode_loop_slack]"
puts $summary [format "port_register_offset_ps %.1f" $port_offset]
close $summary
shift_summary $build/6_final_summary.txt
puts [exec cat $build/6_final_summary.txt]

set changed [expr {[dict get $counts cells_added] + [dict get $counts cells_moved]}]
if {$changed > $::env(ECO_CELL_LIMIT)} {
  stage_fail "$changed cells added or moved, over the limit of $::env(ECO_CELL_LIMIT)"
}
