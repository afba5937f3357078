# Pin-access trial of the spare pool, in a scratch session on a finished layout. Every signal pin
# of every spare gate gets a trial net of its own to the same pin of a spare of the same kind in
# the nearest other group, so that each pin needs its own way out, as in a metal change. Tie inputs
# are cut, every other net is held as special wiring, clock nets first, and the trial nets are
# routed. A spare with a pin that the router cannot reach, or with a router violation at its
# place, is one that a metal change must avoid. Nothing is written back to the level's database.

set out $::env(SPARE_ACCESS_OUT)
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(SPARE_ACCESS_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_thread_count $::env(THREADS)

proc stage_fail {message} {
  puts "FAIL: $message"
  exit 1
}

# Spare gates by kind. Spare flops stay as they are: their clock and scan pins are in use.
set skipped [dict create]
if {[file exists $out/no_access.txt]} {
  set list [open $out/no_access.txt r]
  while {[gets $list name] >= 0} { dict set skipped $name 1 }
  close $list
}
set spares [dict create]
set result [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match "$::env(SPARE_PREFIX)*" $name]} continue
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master] || [string match SDF* $master]} continue
  if {[dict exists $skipped $name]} {
    dict set result $name no_access_point
  } else {
    dict lappend spares $master $inst
  }
}
if {![dict size $spares]} { stage_fail "no spare gate named $::env(SPARE_PREFIX)* to try" }

# Partners: the nearest unpaired spare of the kind in another group (the name up to the kind);
# an odd one out joins the last pair of its kind.
proc group_of {inst} {
  regsub {_[a-z0-9]+_[0-9]+$} [$inst getName] "" group
  return $group
}
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}
set pairs {}
foreach master [dict keys $spares] {
  set left [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $spares $master]]
  set kind_pairs {}
  while {[llength $left] > 1} {
    set first [lindex $left 0]
    set left [lrange $left 1 end]
    set best -1
    foreach other_group {1 0} {
      set index 0
      foreach candidate $left {
        if {!$other_group || [group_of $candidate] ne [group_of $first]} {
          if {$best < 0 || [distance $first $candidate] < [distance $first [lindex $left $best]]} { set best $index }
        }
        incr index
      }
      if {$best >= 0} break
    }
    lappend kind_pairs [list $first [lindex $left $best]]
    set left [lreplace $left $best $best]
  }
  if {[llength $left]} {
    if {![llength $kind_pairs]} { stage_fail "one spare of $master only, [[lindex $left 0] getName], and no partner" }
    lset kind_pairs end [concat [lindex $kind_pairs end] $left]
  }
  set pairs [concat $pairs $kind_pairs]
}

# Trial nets, one a pin name and pair
set trial [dict create]
foreach pair $pairs {
  foreach mterm [[[lindex $pair 0] getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set pin [$mterm getName]
    set net [odb::dbNet_create $block "access_[[lindex $pair 0] getName]_$pin"]
    foreach inst $pair {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
      $iterm connect $net
    }
    dict set trial [$net getName] [lmap inst $pair {$inst getName}]
  }
}
puts "trial nets: [dict size $trial] on [llength $pairs] groups of spares"

# Tie nets of the pool are rerouted, as a metal change reroutes those of the spares that it uses:
# their held wires would still lie on the cut gate inputs.
set tie_nets [dict create]
foreach inst [$block getInsts] {
  if {![string match "$::env(SPARE_PREFIX)*" [$inst getName]]} continue
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    dict set tie_nets [$net getName] 1
  }
}
puts "tie nets rerouted: [dict size $tie_nets]"

# Held nets, clock nets first
set clock_nets {}
set other_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $trial [$net getName]] || [dict exists $tie_nets [$net getName]]} continue
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $net
  } else {
    lappend other_nets $net
  }
}
set shape [odb::dbShape]
set shapes 0
proc hold_net {net} {
  global shape shapes
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        if {[$shape getTechVia] ne "NULL"} {
          odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getVia] $x $y NONE
        }
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}
foreach net [concat $clock_nets $other_nets] {
  hold_net $net
}
puts "held: [llength $clock_nets] clock nets and [llength $other_nets] other nets, $shapes shapes"

# Trial route, with the metal stage's layers and number of calls
# The router stops when a pin has no access point, and names such pins in its log only. The
# session then ends with status 3, and the next session leaves those spares out.
set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER)
global_route -verbose
set report $out/spare_access_drc.rpt
for {set call 1} {$call <= $::env(METAL_ROUTE_CALLS)} {incr call} {
  file delete $report
  if {[catch {detailed_route -output_drc $report \
        -bottom_routing_layer $::env(ROUTE_MIN_LAYER) -top_routing_layer $::env(ROUTE_MAX_LAYER) -verbose 1} message]} {
    puts "route stopped: $message"
    exit 3
  }
  set violations 0
  if {[file exists $report]} {
    set violations [llength [regexp -all -inline -line {^violation type} [exec cat $report]]]
  }
  puts "route call $call: $violations violations"
  if {!$violations} break
}

# Spares that the trial could not reach: a violation counts against the spare of its net whose
# outline it touches, or against every spare of the net if it lies on none.
proc inst_box {name} {
  global block dbu
  set box [[$block findInst $name] getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}
}
set violations_listed 0
if {[file exists $report]} {
  set nets {}
  foreach line [split [exec cat $report] \n] {
    if {[regexp {^\s*srcs:} $line]} {
      set nets [regexp -all -inline {access_[^\s,]+} $line]
      set nets [lmap word $nets {string range $word [string length "access_"] end}]
      set nets [lmap word $nets {expr {[dict exists $trial "access_$word"] ? "access_$word" : [continue]}}]
    } elseif {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x0 y0 x1 y1]} {
      incr violations_listed
      set owners {}
      foreach net $nets {
        foreach name [dict get $trial $net] {
          lassign [inst_box $name] bx0 by0 bx1 by1
          if {$x1 >= $bx0 && $x0 <= $bx1 && $y1 >= $by0 && $y0 <= $by1} { lappend owners $name }
        }
      }
      if {![llength $owners]} {
        foreach net $nets { set owners [concat $owners [dict get $trial $net]] }
      }
      foreach name $owners {
        if {![dict exists $result $name]} { dict set result $name violation }
      }
      set nets {}
    }
  }
}
foreach {net names} $trial {
  if {[[$block findNet $net] getWire] eq "NULL"} {
    foreach name $names {
      if {![dict exists $result $name]} { dict set result $name open }
    }
  }
}
set table [open $out/spare_access.txt w]
puts $table "# spare master x_um y_um result"
set reached 0
foreach pair $pairs {
  foreach inst $pair {
    set name [$inst getName]
    if {![dict exists $result $name]} {
      dict set result $name reached
      incr reached
    }
  }
}
foreach name [lsort [dict keys $result]] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $table [format "%s %s %.3f %.3f %s" $name [[$inst getMaster] getName] [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] [dict get $result $name]]
}
close $table
puts "spare access: [dict size $result] spare gates, [expr {[dict size $result] - $reached}] not reached, $violations violations in the last route"
