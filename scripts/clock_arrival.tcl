# Clock arrivals at every pin of the clock nets of a finished layout, one corner a session.

set corner $::env(ARRIVAL_CORNER)
set out [open $::env(ARRIVAL_TABLE) w]

proc give_up {message} {
  global out
  puts $out "ERROR\t$message"
  close $out
  puts "ERROR $message"
  exit 1
}

# Libraries and layout
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach liberty $::env(ARRIVAL_LIBERTY) {
  read_liberty $liberty
}

# The control run reads the DEF and extracts it here, as the metal stage's last session does. The
# flow's stages set the platform's layer and via resistances before they extract, and the vias
# come out with other resistances without them.
set extract [expr {[info exists ::env(ARRIVAL_DEF)] && $::env(ARRIVAL_DEF) ne ""}]
if {$extract} {
  read_def $::env(ARRIVAL_DEF)
  set layout $::env(ARRIVAL_DEF)
  source $::env(PLATFORM_DIR)/setRC.tcl
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ARRIVAL_SPEF)
} else {
  read_db $::env(ARRIVAL_DB)
  set layout $::env(ARRIVAL_DB)
}

# Parasitics before the constraints, because the port budgets count from the register nearest the
# mean clock arrival, which the constraints pick when they are read.
with_output_to_variable messages {read_spef $::env(ARRIVAL_SPEF)}
if {[regexp -line {^.*(Error|not found).*$} $messages line]} {
  give_up "parasitics: $line"
}
set ::clock_tree_built 1
with_output_to_variable messages {read_sdc $::env(SDC_FUNC)}
if {[regexp -line {^.*(not found|matches nothing|Error).*$} $messages line]} {
  give_up "constraints: $line"
}
puts $out "corner\t$corner"
puts $out "database\t$layout"
puts $out "parasitics\t$::env(ARRIVAL_SPEF)"

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Register clock pins, macros among them
set registers [dict create]
foreach pin [all_registers -clock_pins] {
  dict set registers [get_full_name $pin] 1
}

# Nets of the clock network: the database's clock nets, and the net of every register clock pin
set nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set nets [$net getName] $net
  }
}
set untyped 0
foreach name [dict keys $registers] {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  if {![dict exists $nets [$net getName]]} {
    dict set nets [$net getName] $net
    incr untyped
  }
}
puts $out "clock_nets\t[dict size $nets]\t$untyped"

# Early and late arrival of the rising edge, in ps
proc arrivals {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($early) > 1e29 || abs($late) > 1e29} {
    return {- -}
  }
  list [format %.4f $early] [format %.4f $late]
}

# One line a pin: clock, pin, kind, master, net, x and y in um, early and late arrival
foreach name [lsort [dict keys $nets]] {
  set net [dict get $nets $name]
  foreach bterm [$net getBTerms] {
    set port [get_ports [$bterm getName]]
    set clocks [join [lmap clock [get_property $port clocks] {get_name $clock}] ,]
    lassign [arrivals $port] early late
    puts $out [join [list pin [expr {$clocks eq "" ? "-" : $clocks}] [$bterm getName] port - $name - - $early $late] \t]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [sta::db_to_sta_pin $iterm]
    set pin_name [get_full_name $pin]
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isOutputSignal]} {
      set kind driver
    } elseif {[$master isBlock]} {
      set kind macro
    } elseif {[dict exists $registers $pin_name]} {
      set kind register
    } else {
      set cell [get_property [get_cells [get_full_name [$pin instance]]] liberty_cell]
      set kind [expr {[$cell is_buffer] || [$cell is_inverter] ? "tree" : "gate"}]
    }
    set clocks [join [lmap clock [get_property $pin clocks] {get_name $clock}] ,]
    set box [$inst getBBox]
    set x [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]]
    set y [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
    lassign [arrivals $pin] early late
    puts $out [join [list pin [expr {$clocks eq "" ? "-" : $clocks}] $pin_name $kind [$master getName] $name $x $y $early $late] \t]
  }
}

# The egress ready path, whose setup slack is the worst of the layout
with_output_to_variable report {
  report_checks -from [get_ports m_axis_tready] -path_delay max -format full_clock_expanded -digits 2
}
foreach line [split $report \n] {
  puts $out "report\t$line"
}
puts $out "end\t$corner"
close $out
