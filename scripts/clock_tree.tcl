# Clock arrivals at every register, macro and port register of one corner, for scripts/clock_tree.py.
# One corner a session, so that no corner's delays leak into the other's.

set corner $::env(CLOCK_CORNER)
set out [open $::env(CLOCK_TABLE) w]

proc give_up {message} {
  global out
  puts $out "ERROR $message"
  close $out
  puts "ERROR $message"
  exit 1
}

# Libraries and layout
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach liberty $::env(CLOCK_LIBERTY) {
  read_liberty $liberty
}
read_def $::env(CLOCK_DEF)

# Constraints with the tree built, so that clocks propagate
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics: extracted after routing, estimated from placement before it
if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  puts $out "PARASITICS spef $::env(CLOCK_SPEF)"
} else {
  # The layer that the flow assumes for clock wires while it builds the tree
  if {[info exists ::env(CLOCK_WIRE_LAYER)] && $::env(CLOCK_WIRE_LAYER) ne ""} {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  }
  estimate_parasitics -placement
  puts $out "PARASITICS estimated"
}

# Early and late arrivals of the rising edge, averaged to take the 5% derates out
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($late) > 1e29 || abs($early) > 1e29} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# Port registers: data straight from a timed input or straight to an output
set static_inputs $::env(CLOCK_STATIC_INPUTS)
set inputs {}
foreach port [get_ports -filter "direction == input"] {
  set name [get_name $port]
  if {$name in $static_inputs || [llength [get_clocks -quiet $name]]} continue
  lappend inputs $port
}
set port_cells {}
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
    [get_fanin -to [get_ports -filter "direction == output"] -startpoints_only -flat]] {
  if {[get_property $pin is_port]} continue
  dict set port_cells [get_full_name [get_property $pin instance]] 1
}

foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set sinks 0
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set instance [get_property $pin instance]
    set cell [get_full_name $instance]
    set time [arrival $pin]
    if {$time eq ""} {
      give_up "no propagated arrival at [get_full_name $pin]"
    }
    set kind register
    if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
      set kind macro
    } elseif {[dict exists $port_cells $cell]} {
      set kind port
    }
    puts $out [format "SINK %s %s %s %.2f %s" $corner $clock_name $kind $time [get_full_name $pin]]
    incr sinks
  }
  if {!$sinks} {
    give_up "clock $clock_name reaches no register"
  }
}
puts $out "END $corner"
close $out
