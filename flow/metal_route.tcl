# Metal stage, scratch session: every net outside the change list becomes special wiring, clock
# nets first, so that the routers treat its shapes as fixed; then the changed nets are routed.
# The router otherwise moves neighbouring wires and clock trunks to make way, whatever their wire
# type. The session reads the DEF, because making nets special on a read database stopped it.

set build $::env(BUILD)
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $build/metal_patched.def
set block [ord::get_db_block]
set_thread_count $::env(THREADS)

proc stage_fail {message} {
  puts "FAIL: $message"
  exit 1
}

set changed [dict create]
set list [open $build/metal_changed.txt r]
while {[gets $list name] >= 0} {
  if {[$block findNet $name] eq "NULL"} { stage_fail "no net $name" }
  dict set changed $name 1
}
close $list

# Held nets, clock nets first
set clock_nets {}
set other_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $net
  } else {
    lappend other_nets $net
  }
}

# A wire's shapes become special boxes of one routed special wire: segments as rectangles with their
# ends as drawn, vias at their places.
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
foreach net $clock_nets {
  hold_net $net
}
foreach net $other_nets {
  hold_net $net
}
puts "held: [llength $clock_nets] clock nets and [llength $other_nets] other nets, $shapes shapes"

# Route of the changed nets alone. The session reads no Liberty, so the router adds no repeater,
# and the last session counts cells against the start. A call that ends with violations leaves
# its wires, and the next goes on from them.
set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER)
global_route -verbose
for {set call 1} {$call <= $::env(METAL_ROUTE_CALLS)} {incr call} {
  file delete $build/metal_route_drc.rpt
  detailed_route -output_drc $build/metal_route_drc.rpt \
    -bottom_routing_layer $::env(ROUTE_MIN_LAYER) -top_routing_layer $::env(ROUTE_MAX_LAYER) -verbose 1
  set violations 0
  if {[file exists $build/metal_route_drc.rpt]} {
    set violations [llength [regexp -all -inline -line {^violation type} [exec cat $build/metal_route_drc.rpt]]]
  }
  puts "route call $call: $violations violations"
  if {!$violations} break
}
if {$violations} { stage_fail "$violations router violations after $::env(METAL_ROUTE_CALLS) calls" }

set open_nets {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open_nets $name
  }
}
if {[llength $open_nets]} { stage_fail "[llength $open_nets] changed nets have no wire, such as [lindex $open_nets 0]" }
write_def $build/metal_routed.def
