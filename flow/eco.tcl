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

# Worst setup slack at SS of each lane's decode loop, from its pointer registers back to them
proc decode_loop_slack {} {
  set lines {}
  for {set lane 0} {[llength [get_cells -quiet "g_lane\\\[$lane\\\].u_lane.pointer*"]]} {incr lane} {
    set registers [get_cells "g_lane\\\[$lane\\\].u_lane.pointer*"]
    set path [lindex [find_timing_paths -from $registers -to $registers -path_delay max -corner slow -sort_by_slack] 0]
    if {$path eq ""} { stage_fail "no decode loop path in lane $lane" }
    lappend lines [format "decode_loop lane %d slow setup wns_ps %.1f" $lane [get_property $path slack]]
  }
  if {![llength $lines]} { stage_fail "no pointer registers found" }
  return [join $lines \n]
}

proc is_filler {inst} {
  expr {[[$inst getMaster] getName] in $::env(FILL_CELLS)}
}

# Base figures
file delete $build/eco_before.txt
timing_summary $build/eco_before.txt func
set report [open $build/eco_before.txt a]
puts $report [decode_loop_slack]
close $report

# Start places; the unchanged cells stay locked until the last legalisation is done.
set base_places [dict create]
set locked {}
foreach inst [$block getInsts] {
  if {[is_filler $inst]} continue
  dict set base_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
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

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

# Single-input buffers count 0 and inverters 1, by their Liberty function; other cells are "".
proc pass_kind {inst} {
  global pass_kinds
  set master [[$inst getMaster] getName]
  if {![info exists pass_kinds($master)]} {
    set pass_kinds($master) ""
    set cell [lindex [get_lib_cells -quiet $master] 0]
    if {$cell ne "" && [get_property $cell is_buffer]} { set pass_kinds($master) 0 }
    if {$cell ne "" && [get_property $cell is_inverter]} { set pass_kinds($master) 1 }
  }
  return $pass_kinds($master)
}

proc is_scan_flop {inst} {
  expr {[[$inst getMaster] findMTerm SI] ne "NULL" && [[$inst getMaster] findMTerm SE] ne "NULL"}
}

# Where a chain goes from a load pin: the scan flop or scan output behind it, through buffers and
# inverters, with the inversions on the way. Empty if the pin leads elsewhere.
proc chain_end {iterm depth} {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $inst]} { return [list $inst 0] }
  set kind [pass_kind $inst]
  if {$kind eq "" || $depth > 16} { return "" }
  set net [output_net $inst]
  if {$net eq "NULL"} { return "" }
  foreach bterm [$net getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} { return [list [$bterm getName] $kind] }
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set end [chain_end $load [expr {$depth + 1}]]
    if {$end ne ""} { return [list [lindex $end 0] [expr {[lindex $end 1] + $kind}]] }
  }
  return ""
}

# The chain's next step from a net: the load pin that carries it on, the flop or port reached, and
# the inversions between.
proc chain_successor {net} {
  foreach bterm [$net getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} { return [list "" [$bterm getName] 0] }
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set end [chain_end $iterm 0]
    if {$end ne ""} { lappend found [list $iterm {*}$end] }
  }
  if {[llength $found] > 1} { stage_fail "net [$net getName] carries [llength $found] scan paths" }
  return [lindex $found 0]
}

# The pin where a new flop cuts into a chain path that starts at a load pin. The chain can pass
# through buffers and inverters that also drive logic, so the cut goes after the last of them.
proc chain_break {iterm} {
  set path [list $iterm]
  while {!([[$iterm getMTerm] getName] eq "SI" && [is_scan_flop [$iterm getInst]])} {
    set net [output_net [$iterm getInst]]
    set next ""
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [chain_end $load 0] ne ""} { set next $load }
    }
    if {$next eq ""} { return [lindex $path 0] }
    set iterm $next
    lappend path $iterm
  }
  set cut [lindex $path end]
  for {set index [expr {[llength $path] - 2}]} {$index >= 0} {incr index -1} {
    set net [output_net [[lindex $path $index] getInst]]
    set loads [lmap load [$net getITerms] { if {[$load isInputSignal]} { set load } else continue }]
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} break
    set cut [lindex $path $index]
  }
  return $cut
}

proc touch_pins {inst} {
  global touched
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
  }
}

# Footprints left free by removed cells, for the placement below
proc release {inst} {
  global released
  lappend released [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax]
}

set new_cells {}
set new_flops {}
set touched [dict create]
set removed_flops {}
set released {}
set joins [open $build/eco_joins.txt w]

# Lines go by kind, so that every net exists before it is used and every rewire is made
# before a removed flop's chain is closed.
set lines [dict create]
set patch [open $::env(ECO_PATCH_FILE) r]
while {[gets $patch line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set words [split $line " "]
  set kind [lindex $words 0]
  if {$kind ni {net cell flop connect rewire unflop remove unnet}} {
    stage_fail "unreadable patch line: $line"
  }
  dict lappend lines $kind $words
}
close $patch
proc patch_lines {kind} {
  global lines
  expr {[dict exists $lines $kind] ? [dict get $lines $kind] : {}}
}

foreach words [patch_lines net] {
  if {[$block findNet [lindex $words 1]] ne "NULL"} { stage_fail "net [lindex $words 1] exists already" }
  odb::dbNet_create $block [lindex $words 1]
}
foreach words [patch_lines cell] {
  lassign $words - name master
  set master_cell [$db findMaster $master]
  if {$master_cell eq "NULL"} { stage_fail "no master $master" }
  set inst [odb::dbInst_create $block $master_cell [database_name $name]]
  if {$inst eq "NULL"} { stage_fail "could not create $name of $master" }
  lappend new_cells $inst
}
# A plain flop of the patch becomes the scan flop of the same drive and Vt, as in the scan swap.
foreach words [patch_lines flop] {
  lassign $words - name master data output
  regsub {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master {SDFHx\1_ASAP7_75t_\2} master
  set master_cell [$db findMaster $master]
  if {$master_cell eq "NULL"} { stage_fail "no master $master for flop $name" }
  set inst [odb::dbInst_create $block $master_cell [database_name $name]]
  if {$inst eq "NULL" || ![is_scan_flop $inst]} { stage_fail "flop $name of $master is no scan flop" }
  [find_iterm $inst D] connect [find_net $data]
  [find_iterm $inst QN] connect [find_net $output]
  lappend new_cells $inst
  lappend new_flops $inst
}
foreach words [patch_lines connect] {
  lassign $words - name pin net
  [find_iterm [find_instance $name] $pin] connect [find_net $net]
  dict set touched $net 1
}
foreach words [patch_lines rewire] {
  lassign $words - name pin old net
  set iterm [find_iterm [find_instance $name] $pin]
  if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $old} {
    stage_fail "$name/$pin is not on $old"
  }
  $iterm disconnect
  $iterm connect [find_net $net]
  dict set touched $old 1
  dict set touched $net 1
}

# A removed flop's chain successor moves to the flop's own scan input.
foreach words [patch_lines unflop] {
  set flop [find_instance [lindex $words 1]]
  if {![is_scan_flop $flop]} { stage_fail "[$flop getName] is no scan flop" }
  set chain_input [[find_iterm $flop SI] getNet]
  set successor [chain_successor [[find_iterm $flop QN] getNet]]
  if {$successor eq ""} { stage_fail "removed flop [$flop getName] has no chain successor" }
  set successor_pin [lindex $successor 0]
  if {$successor_pin eq ""} {
    # The flop drives the scan output port itself: the port moves to the chain input net.
    set port [$block findBTerm [lindex $successor 1]]
    $port disconnect
    $port connect $chain_input
  } else {
    $successor_pin disconnect
    $successor_pin connect $chain_input
  }
  dict set touched [$chain_input getName] 1
  touch_pins $flop
  set reached [lindex $successor 1]
  if {![string match "scan_out*" $reached]} { set reached [$reached getName] }
  puts $joins "unflop [$flop getName] chain from [$chain_input getName] to $reached"
  lappend removed_flops [$flop getName]
  release $flop
  odb::dbInst_destroy $flop
}
foreach words [patch_lines remove] {
  set inst [find_instance [lindex $words 1]]
  puts $joins "removed [$inst getName]"
  touch_pins $inst
  release $inst
  odb::dbInst_destroy $inst
}
foreach words [patch_lines unnet] {
  set net [$block findNet [lindex $words 1]]
  if {$net eq "NULL"} continue
  if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
    stage_fail "net [lindex $words 1] still has pins"
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
# Every touched net must still have a driver for its loads.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } elseif {[$iterm isInputSignal]} { incr loads }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { incr drivers }
  }
  if {$loads && $drivers != 1} { stage_fail "net $name has $loads loads and $drivers drivers after the patch" }
}
puts "patch: [llength $new_cells] cells created, [llength $new_flops] of them flops, [llength $removed_flops] flops removed"

# Free sites by row: those under fillers and under removed cells. Fillers are taken out only where
# a cell is placed, and fill comes back after routing.
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set fillers [dict create]
set spans [dict create]
foreach inst [$block getInsts] {
  if {![is_filler $inst]} continue
  set box [$inst getBBox]
  dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach {x y x_end} $released {
  dict lappend spans $y [list $x $x_end]
}

# Joins touching spans into free runs, sorted by x.
proc merge_spans {spans} {
  set runs {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x x_end
    if {[llength $runs] && $x <= [lindex $runs end 1]} {
      lset runs end 1 [expr {max([lindex $runs end 1], $x_end)}]
    } else {
      lappend runs [list $x $x_end]
    }
  }
  return $runs
}
set free [dict create]
dict for {y row_spans} $spans {
  dict set free $y [merge_spans $row_spans]
}
set row_ys [lsort -integer [dict keys $free]]

# Takes the free run nearest to (x, y) that holds the cell, removes the fillers there and places
# the cell on the row's site grid. Returns the distance moved in database units.
proc place_in_free {inst target_x target_y} {
  global free fillers rows row_ys fillers_removed
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach y $row_ys {
    set dy [expr {abs($y - $target_y)}]
    if {$best ne "" && $dy >= $best_cost} continue
    lassign [dict get $rows $y] row_x - - site
    set index 0
    foreach run [dict get $free $y] {
      lassign $run x x_end
      if {$x_end - $x >= $width} {
        set left [expr {$row_x + (($x - $row_x + $site - 1) / $site) * $site}]
        set right [expr {$row_x + (($x_end - $width - $row_x) / $site) * $site}]
        if {$left <= $right} {
          set place [expr {$row_x + (($target_x - $row_x) / $site) * $site}]
          set place [expr {min(max($place, $left), $right)}]
          set cost [expr {abs($place - $target_x) + $dy}]
          if {$best eq "" || $cost < $best_cost} {
            set best [list $y $index $place]
            set best_cost $cost
          }
        }
      }
      incr index
    }
  }
  if {$best eq ""} { stage_fail "no free site for [$inst getName]" }
  lassign $best y index place
  set place_end [expr {$place + $width}]
  lassign [lindex [dict get $free $y] $index] x x_end
  set pieces {}
  if {$place > $x} { lappend pieces [list $x $place] }
  if {$x_end > $place_end} { lappend pieces [list $place_end $x_end] }
  dict set free $y [lreplace [dict get $free $y] $index $index {*}$pieces]
  set kept {}
  foreach filler [expr {[dict exists $fillers $y] ? [dict get $fillers $y] : {}}] {
    lassign $filler filler_x filler_end filler_inst
    if {$filler_end > $place && $filler_x < $place_end} {
      odb::dbInst_destroy $filler_inst
      incr fillers_removed
    } else {
      lappend kept $filler
    }
  }
  dict set fillers $y $kept
  $inst setOrient [lindex [dict get $rows $y] 2]
  $inst setLocation $place $y
  $inst setPlacementStatus PLACED
  return $best_cost
}

# Each new cell goes to the mean place of the placed cells on its nets. Cells that meet only new
# cells follow in later rounds. Nets of over 40 pins count only in the last round, because their
# cells spread over the lane.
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

set fillers_removed 0
set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![is_filler $inst]} {
    dict set placed $inst [$inst getLocation]
  }
}
set waiting $new_cells
set worst_distance 0
for {set round 0} {$round < 8 && [llength $waiting]} {incr round} {
  set still {}
  set fanout [expr {$round < 7 ? 40 : 1000000}]
  foreach inst $waiting {
    set centre [neighbour_centre $inst $placed $fanout]
    if {$centre eq ""} {
      lappend still $inst
      continue
    }
    set distance [place_in_free $inst {*}$centre]
    set worst_distance [expr {max($worst_distance, $distance)}]
    dict set placed $inst [$inst getLocation]
  }
  set waiting $still
}
if {[llength $waiting]} {
  stage_fail "[llength $waiting] new cells meet no placed cell, such as [[lindex $waiting 0] getName]"
}
puts [format "placement: %d cells placed, %d fillers removed, %.2f um at most from the mean of their neighbours" \
  [llength $new_cells] $fillers_removed [expr {double($worst_distance) / $dbu}]]

# Clock: each new flop joins the nearest leaf of the clk tree that no clock gate feeds.
set clock_port [$block findBTerm clk]
set ungated {}
set pending [list [$clock_port getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr sinks
    } elseif {[pass_kind $inst] eq "0"} {
      set output [output_net $inst]
      if {$output ne "NULL"} { lappend pending $output }
    }
  }
  set driver [$net getFirstOutput]
  if {$sinks && $driver ne "NULL"} {
    lappend ungated $net [[$driver getInst] getLocation]
  }
}
if {![llength $ungated]} { stage_fail "no ungated leaf of the clk tree" }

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

# Scan: each new flop goes into the chain after the nearest scan flop on an ungated clk leaf, so
# that the shift path between them sees little skew, and takes that flop's scan enable net, so
# that the enable's buffer tree stays as it is.
proc clock_net_of {inst} {
  set net [[find_iterm $inst CLK] getNet]
  expr {$net eq "NULL" ? "" : [$net getName]}
}
set ungated_nets [dict create]
foreach {net location} $ungated {
  dict set ungated_nets $net 1
}
foreach flop $new_flops {
  lassign [$flop getLocation] flop_x flop_y
  set best ""
  foreach inst [$block getInsts] {
    if {$inst in $new_flops || ![is_scan_flop $inst]} continue
    if {![dict exists $ungated_nets [[find_iterm $inst CLK] getNet]]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set output [[find_iterm $best QN] getNet]
  set successor [chain_successor $output]
  if {$successor eq ""} { stage_fail "scan flop [$best getName] has no chain successor" }
  [find_iterm $flop SI] connect $output
  [find_iterm $flop SE] connect [[find_iterm $best SE] getNet]
  set successor_pin [lindex $successor 0]
  set reached [lindex $successor 1]
  if {$successor_pin ne ""} {
    set successor_pin [chain_break $successor_pin]
  }
  if {$successor_pin eq ""} {
    set port [$block findBTerm $reached]
    $port disconnect
    $port connect [[find_iterm $flop QN] getNet]
  } else {
    dict set touched [[$successor_pin getNet] getName] 1
    $successor_pin disconnect
    $successor_pin connect [[find_iterm $flop QN] getNet]
  }
  dict set touched [$output getName] 1
  dict set touched [[[find_iterm $best SE] getNet] getName] 1
  puts $joins [format "scan %s after %s %.1f" [$flop getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}
close $joins

# Chains walked from each scan input, for the scan check's chain table and the balance limit
set chain_file [open $build/scan_chains.txt w]
puts $chain_file "# chain clock length first_flop last_flop"
set lengths {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set inversions 0
  while {1} {
    set step [chain_successor $net]
    if {$step eq ""} {
      set where [expr {[llength $flops] ? "after [[lindex $flops end] getName]" : "at its scan input"}]
      stage_fail "scan chain $index stops $where"
    }
    lassign $step - end step_inversions
    incr inversions $step_inversions
    if {[string match "scan_out*" $end]} {
      if {$end ne "scan_out\[$index\]"} { stage_fail "scan chain $index comes out on $end" }
      break
    }
    lappend flops $end
    incr inversions
    if {[llength $flops] > 20000} { stage_fail "scan chain $index does not end" }
    set net [[find_iterm $end QN] getNet]
  }
  if {![llength $flops]} { stage_fail "scan chain $index holds no flop" }
  set clock [expr {[string match "*apb*" [clock_net_of [lindex $flops 0]]] ? "apb_pclk" : "clk"}]
  puts $chain_file "$index $clock [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
  puts "scan chain $index: $clock, [llength $flops] flops, $inversions inversions"
  if {$clock eq "clk"} { lappend lengths [llength $flops] }
}
close $chain_file
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {100.0 * ($longest - $shortest) / $longest > $::env(SCAN_BALANCE_PCT)} {
  stage_fail "clk chains range from $shortest to $longest flops"
}
puts "scan: clk chains $shortest to $longest flops"

# Legalisation moves only the cells that are not locked, and fillers stay put too.
proc legalise {} {
  global block
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [is_filler $inst]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement -max_displacement $::env(ECO_PLACE_DISPLACEMENT)
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
}
legalise

# The legaliser leaves placement estimates on every net, so the base's extracted wires are read
# again, from copies without the touched nets: their old wires no longer reach their pins, and
# they keep the estimates.
proc filter_spef {source target skipped} {
  set names [dict create]
  foreach name $skipped {
    dict set names [string map {\\ {}} $name] 1
  }
  set in [open $source r]
  set out [open $target w]
  set dropped [dict create]
  set section ""
  set skip 0
  while {[gets $in line] >= 0} {
    if {[string index $line 0] eq "*"} {
      set word [lindex [split $line " "] 0]
      switch -- $word {
        *NAME_MAP - *PORTS - *POWER_NETS - *GROUND_NETS { set section $word }
        *D_NET {
          set section ""
          set net [lindex [split $line " "] 1]
          set skip [expr {[dict exists $dropped $net] || [dict exists $names [string map {\\ {}} $net]]}]
        }
        *END {
          if {$skip} {
            set skip 0
            continue
          }
        }
        default {
          if {$section eq "*NAME_MAP" && [string is digit [string range $word 1 end]]} {
            set name [string map {\\ {}} [string range $line [string length $word]+1 end]]
            if {[dict exists $names $name]} { dict set dropped $word 1 }
          }
        }
      }
    }
    if {!$skip} { puts $out $line }
  }
  close $in
  close $out
}
foreach corner {slow fast} {
  filter_spef $base/6_final_$corner.spef $build/eco_base_$corner.spef [dict keys $touched]
  read_spef -corner $corner $build/eco_base_$corner.spef
}
file delete $build/eco_patched.txt
timing_summary $build/eco_patched.txt func
puts [exec cat $build/eco_patched.txt]
report_checks -path_delay max -corner slow -group_path_count 3 -fields {cap slew fanout} \
  > $build/eco_patched_setup.txt

# Repair at SS and FF as in the base flow, but only near the change: every cell and net more than
# two steps from a touched net is dont_touch for the repair. The repair moves no placed cell,
# takes out no buffer and leaves the clock tree, because every start cell must keep its place.
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

proc free_add {y x x_end} {
  global free row_ys
  set runs [expr {[dict exists $free $y] ? [dict get $free $y] : {}}]
  dict set free $y [merge_spans [concat $runs [list [list $x $x_end]]]]
  set row_ys [lsort -integer [dict keys $free]]
}

proc repair_near {} {
  global block db touched round_touched base_places repair_added repair_resized
  set near_nets $touched
  set frontier [dict keys $touched]
  set near_cells [dict create]
  for {set level 0} {$level < 2} {incr level} {
    set next {}
    foreach name $frontier {
      set net [$block findNet $name]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $near_cells $inst]} continue
        dict set near_cells $inst 1
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net eq "NULL" || [$other_net getSigType] in {POWER GROUND}} continue
          if {![dict exists $near_nets [$other_net getName]]} {
            dict set near_nets [$other_net getName] 1
            lappend next [$other_net getName]
          }
        }
      }
    }
    set frontier $next
  }

  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters $inst [[$inst getMaster] getName]
  }

  # Setup first, over the whole block: a path that the change slowed (a new load on a base net)
  # can start and end far from the change. Here the repair may only swap a cell for one of the
  # same footprint (another Vt), so that no start cell moves; locked cells are freed for it.
  set freed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
      lappend freed $inst
    }
  }
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -match_cell_footprint -skip_buffering \
    -skip_buffer_removal -skip_last_gasp -skip_pin_swap -skip_gate_cloning {*}$::env(ECO_SETUP_REPAIR_ARGS)
  foreach inst $freed {
    $inst setPlacementStatus LOCKED
  }

  set pins_before [dict create]
  set known [dict create]
  set held {}
  foreach net [$block getNets] {
    dict set known [$net getName] 1
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $near_nets [$net getName]]} {
      dict set pins_before [$net getName] [net_pins $net]
    } elseif {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  foreach inst [$block getInsts] {
    if {[dict exists $near_cells $inst] || [is_filler $inst] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held $inst
  }
  puts "repair: [dict size $near_cells] cells and [dict size $near_nets] nets near the change"

  # The patch's cells come from synthesis at small drive, and some take over nets with large
  # loads, so they are sized up first; buffers then go only where sizing falls short. Paths near
  # the change are repaired to ECO_SETUP_MARGIN, because the patch's new cones are placed at the
  # mean place of their nets and would otherwise keep their weakest cells wherever slack is positive.
  # Start cells are swapped only within their footprint, so that none of them has to move.
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
    -skip_pin_swap -skip_buffer_removal -skip_last_gasp -match_cell_footprint {*}$::env(ECO_SETUP_REPAIR_ARGS)
  with_test_controls_free {
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -match_cell_footprint
  }
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -skip_last_gasp \
    -skip_pin_swap -match_cell_footprint {*}$::env(ECO_SETUP_REPAIR_ARGS)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -match_cell_footprint {*}$::env(ECO_HOLD_REPAIR_ARGS)
  foreach object $held {
    $object setDoNotTouch 0
  }

  set added {}
  set resized {}
  foreach inst [$block getInsts] {
    if {![dict exists $masters $inst]} {
      lappend added $inst
    } elseif {[dict get $masters $inst] ne [[$inst getMaster] getName]} {
      lappend resized $inst
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} continue
    set new_net [expr {![dict exists $known $name]}]
    if {$new_net || ([dict exists $pins_before $name] && [dict get $pins_before $name] ne [net_pins $net])} {
      dict set touched $name 1
      dict set round_touched $name 1
    }
  }
  puts "repair: [llength $added] cells added, [llength $resized] resized"
  lappend repair_added {*}$added
  lappend repair_resized {*}$resized

  # A resized cell stays where it stood if the sites beside it are free, and a new buffer takes the
  # free sites nearest to where the repair put it.
  foreach inst $resized {
    if {[dict exists $base_places [$inst getName]]} {
      lassign [dict get $base_places [$inst getName]] x y orient master
    } else {
      lassign [$inst getLocation] x y
      set orient ""
      set master [dict get $masters $inst]
    }
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    free_add $y $x [expr {$x + [[$db findMaster $master] getWidth]}]
    place_in_free $inst $x $y
    # Placing takes the row's orientation, so a start cell that kept its place gets its own back.
    if {$orient ne "" && [$inst getLocation] eq [list $x $y]} {
      $inst setOrient $orient
    }
  }
  foreach inst $added {
    lassign [$inst getLocation] x y
    place_in_free $inst $x $y
  }
  legalise
  foreach inst [concat $added $resized] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
        dict set round_touched [$net getName] 1
      }
    }
  }
}

# Nets with pins to join and no wire
proc unrouted_nets {} {
  global block
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend names [$net getName] }
  }
  return $names
}

# Incremental route of the nets touched in the round, which ends the global router's session
proc route_round {round} {
  global block build rerouted
  foreach name [dict keys $::round_touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  foreach name [unrouted_nets] {
    dict set rerouted $name 1
  }

  detailed_route -output_drc $build/6_final_drc.rpt \
    -bottom_routing_layer $::env(ROUTE_MIN_LAYER) -top_routing_layer $::env(ROUTE_MAX_LAYER) -verbose 1
  set violations 0
  if {[file exists $build/6_final_drc.rpt]} {
    set violations [llength [regexp -all -inline -line {^violation type} [exec cat $build/6_final_drc.rpt]]]
  }
  set open_nets [unrouted_nets]
  if {[llength $open_nets]} {
    stage_fail "round $round: [llength $open_nets] nets have no wire after the route, such as [lindex $open_nets 0]"
  }
  return $violations
}

# Rounds of route and repair. The first round only routes, because the touched nets carry
# placement estimates until then, and a base net that gains one new load is estimated across its
# whole span (796 fF on the core reset's buffer tree), which sent repair after paths that are not
# there. Each later round repairs on the ECO's own extracted wires, and a round follows only while
# setup, hold or a slew, load or fanout limit fails.
set repair_added {}
set repair_resized {}
set rerouted [dict create]
set round_touched $touched
for {set round 1} {1} {incr round} {
  if {$round > 1} {
    repair_near
  }
  foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  set router_violations [route_round $round]

  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $build/eco_round.spef
  read_spef -corner slow $build/eco_round.spef
  read_spef -corner fast $build/eco_round.spef
  file delete $build/eco_round_$round.txt
  timing_summary $build/eco_round_$round.txt func
  with_test_controls_free {
    with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  }
  set setup [sta::worst_slack_scene [sta::find_scene slow] max]
  set hold [sta::worst_slack_scene [sta::find_scene fast] min]
  set limits_met [expr {![string match "*VIOLATED*" $limits]}]
  puts "round $round: [exec cat $build/eco_round_$round.txt]"
  puts "round $round: limits [expr {$limits_met ? "met" : "broken"}], $router_violations router violations"
  if {($setup >= 0 && $hold >= 0 && $limits_met) || $round == $::env(ECO_REPAIR_ROUNDS)} break

  set round_touched [dict create]
  foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  global_route -start_incremental
}

# The kit states no antenna rules, so any finding stops the stage, as in the base flow.
set antenna_violations [check_antennas -report_file $build/6_final_antenna.rpt]
if {$antenna_violations} {
  stage_fail "$antenna_violations antenna violations after the ECO route"
}

# Counts against the start
set counts [dict create cells_added 0 cells_removed 0 cells_resized 0 cells_moved 0]
set present [dict create]
set moved_cells {}
foreach inst [$block getInsts] {
  if {[is_filler $inst]} continue
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $base_places $name]} {
    dict incr counts cells_added
    continue
  }
  lassign [dict get $base_places $name] x y orient master
  if {[[$inst getMaster] getName] ne $master} { dict incr counts cells_resized }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    dict incr counts cells_moved
    lappend moved_cells $name
  }
}
set gone_cells {}
dict for {name place} $base_places {
  if {![dict exists $present $name]} {
    dict incr counts cells_removed
    lappend gone_cells $name
  }
}
dict set counts nets_rerouted [dict size $rerouted]
dict set counts repair_rounds $round
dict set counts repair_added [llength $repair_added]
dict set counts repair_resized [llength $repair_resized]
dict set counts fillers_removed $fillers_removed
dict set counts router_violations $router_violations
dict set counts antenna_violations $antenna_violations
set joins [open $build/eco_joins.txt a]
foreach name $moved_cells {
  puts $joins "moved $name"
}
# Every start cell missing from the final layout: the patch's removals and any of the repair's
foreach name $gone_cells {
  puts $joins "gone $name"
}
close $joins

# Fill the sites that the patch left free
filler_placement -prefix FILLER_ECO_ $::env(FILL_CELLS)
global_connect
check_placement
set faults 0
foreach inst [$block getInsts] {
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
if {$faults} {
  stage_fail "$faults unconnected supplies"
}

# Counts, and the limit on cells added or moved
set summary [open $build/eco_counts.txt w]
dict for {key value} $counts {
  puts $summary "$key $value"
}
close $summary
puts [exec cat $build/eco_counts.txt]
set changed [expr {[dict get $counts cells_added] + [dict get $counts cells_moved]}]
if {$changed > $::env(ECO_CELL_LIMIT)} {
  stage_fail "$changed cells added or moved, over the limit of $::env(ECO_CELL_LIMIT)"
}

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
with_test_controls_free {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/6_final_electrical.txt
}
set summary [open $build/6_final_summary.txt a]
puts $summary [decode_loop_slack]
puts $summary [format "port_register_offset_ps %.1f" $port_offset]
close $summary
shift_summary $build/6_final_summary.txt
puts [exec cat $build/6_final_summary.txt]
