# Libraries by corner, and procedures of the clock tree, routing and finishing stages.

set build $::env(BUILD)

# Corners
# Both corners read the macros' typical views, the only ones that they have.
define_corners slow fast
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach liberty $::env(SLOW_LIBERTY) {
  read_liberty -corner slow $liberty
}
foreach liberty $::env(FAST_LIBERTY) {
  read_liberty -corner fast $liberty
}

proc stage_fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc write_stage {name} {
  global build
  write_db $build/$name.odb
  write_def $build/$name.def
}

source flow/macro_derate.tcl

# Reads an SDC and stops where a name matches nothing or a command is dropped.
# The macros' margin (flow/macro_derate.tcl) follows every read.
proc read_constraints {sdc} {
  with_output_to_variable messages {read_sdc $sdc}
  puts -nonewline $messages
  if {[regexp -line {^.*(not found|does nothing|matches nothing|Error).*$} $messages line]} {
    stage_fail "constraints $sdc: $line"
  }
  macro_view_derate
  macro_hold_derate
}

# Hold at the macro pins, once the clock tree is built
# The kit's flops need less hold at FF than at typical where their hold is large, so the macros'
# typical 50 ps stands. Their hold checks are scaled to cover the flow's optimism against sign-off
# at the macro pins, which reached 6.7 ps on the 1.0 layout (runs/sram_hold.rst).
# The layout tool gives a pin on a net that case analysis holds constant a short slew, not the
# one that its driver and wire give, so the scan enable and test mode trees went unrepaired and
# one SE pin reached 0.323 ns at SS against 0.32 in sign-off (runs/release_1_6.rst). Repairs and
# reports of slew and load therefore run with those two ports free. The stages time the func
# mode, so the ports go back to 0.
proc with_test_controls_free {script} {
  set controls [get_ports {scan_en test_mode}]
  unset_case_analysis $controls
  uplevel 1 $script
  set_case_analysis 0 $controls
}

proc macro_hold_derate {} {
  set cells {}
  foreach macro $::env(MACROS) {
    set cells [concat $cells [get_lib_cells -quiet */$macro]]
  }
  set_timing_derate -early -cell_check $::env(MACRO_HOLD_DERATE) $cells
  puts "macro hold check derate: [llength $cells] library cells, $::env(MACRO_HOLD_DERATE)"
}

# Wire values, cell choice and layers of the three stages
# The platform's clock wire has about 2.7 times the resistance of M5, where the trunks run.
# The HB delay cells, barred with the other xp cells, are freed for hold repair, because every
# fakeram input needs 50 ps of hold.
proc stage_settings {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  set_dont_use $::env(DONT_USE_CELLS)
  unset_dont_use $::env(HOLD_DELAY_CELLS)
  set_routing_layers -signal $::env(ROUTE_MIN_LAYER)-$::env(ROUTE_MAX_LAYER) \
    -clock $::env(ROUTE_CLOCK_MIN_LAYER)-$::env(ROUTE_MAX_LAYER)
}

# The clock pins of the SRAM macros, which the tree builder would otherwise put on a tree of their own.
proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
      lappend pins [sta::sta_to_db_pin $pin]
    }
  }
  return $pins
}

# Clock latency in ps at a pin, midway between early and late, for one corner and the rising edge.
proc clock_arrival {pin corner} {
  with_output_to_variable report {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\([^ ]+ \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# Registers whose data comes from a timed input port or goes to an output port, by instance name.
proc port_registers {} {
  set registers {}
  foreach inst [all_registers -cells] {
    dict set registers [get_full_name $inst] 1
  }
  set inputs {}
  foreach port [get_ports -filter "direction == input"] {
    if {[get_name $port] in $::env(STATIC_INPUTS) || [sta::is_clock_src [sta::get_port_pin $port]]} continue
    lappend inputs $port
  }
  set names {}
  set pins [concat [get_fanout -from $inputs -endpoints_only -flat] \
    [get_fanin -to [get_ports -filter "direction == output"] -startpoints_only -flat]]
  foreach pin $pins {
    if {[get_property $pin is_port]} continue
    set name [get_full_name [get_property $pin instance]]
    if {[dict exists $registers $name]} {
      dict set names $name 1
    }
  }
  return [dict keys $names]
}

# Skew, insertion delay and the spread of the port registers around the mean arrival, at each corner.
# Writes the table to a file and returns the worst port register offset in ps.
proc clock_report {file_name} {
  set report [open $file_name w]
  set port_cells [port_registers]
  set worst_port_offset 0.0
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set register_pins {}
    set macro_pins {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
      set inst [get_property $pin instance]
      if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
        lappend macro_pins $pin
      } else {
        lappend register_pins $pin
      }
    }
    set slew 0.0
    foreach pin [concat $register_pins $macro_pins] {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    puts $report [format "%-9s clock_pin_slew_max_ps %.1f (worst corner)" $clock_name $slew]

    foreach corner {slow fast} {
      set arrivals {}
      foreach pin $register_pins {
        set time [clock_arrival $pin $corner]
        if {$time ne ""} {
          dict set arrivals [get_full_name [get_property $pin instance]] $time
        }
      }
      if {![dict size $arrivals]} {
        puts $report "$clock_name $corner no_propagated_arrivals"
        continue
      }
      set times [dict values $arrivals]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set earliest [tcl::mathfunc::min {*}$times]
      set latest [tcl::mathfunc::max {*}$times]
      puts $report [format "%-9s %-5s registers %5d  insertion_min_ps %7.1f  mean_ps %7.1f  max_ps %7.1f  spread_ps %6.1f" \
        $clock_name $corner [llength $times] $earliest $mean $latest [expr {$latest - $earliest}]]

      foreach pin $macro_pins {
        set time [clock_arrival $pin $corner]
        if {$time ne ""} {
          puts $report [format "%-9s %-5s   macro %-40s arrival_ps %7.1f  from_mean_ps %+7.1f" \
            $clock_name $corner [get_full_name $pin] $time [expr {$time - $mean}]]
        }
      }

      set port_count 0
      set port_offset 0.0
      set port_worst ""
      foreach name $port_cells {
        if {![dict exists $arrivals $name]} continue
        incr port_count
        set offset [expr {abs([dict get $arrivals $name] - $mean)}]
        if {$offset > $port_offset} {
          set port_offset $offset
          set port_worst $name
        }
      }
      puts $report [format "%-9s %-5s   port_registers %d  worst_from_mean_ps %.1f  at %s" \
        $clock_name $corner $port_count $port_offset $port_worst]
      set worst_port_offset [expr {max($worst_port_offset, $port_offset)}]
    }
  }
  puts $report ""
  close $report
  with_output_to_variable skew {report_clock_skew -digits 1}
  set report [open $file_name a]
  puts $report $skew
  close $report
  return $worst_port_offset
}

# Setup and hold by corner, one line each, added to the stage summary under the mode's name.
proc timing_summary {file_name mode} {
  set report [open $file_name a]
  foreach corner {slow fast} {
    foreach {side label} {max setup min hold} {
      set scene [sta::find_scene $corner]
      set worst [sta::format_time [sta::worst_slack_scene $scene $side] 1]
      set total [sta::format_time [sta::total_negative_slack_scene_cmd $scene $side] 1]
      puts $report [format "%-5s %-4s %-5s wns_ps %8s  tns_ps %10s" $mode $corner $label $worst $total]
    }
  }
  close $report
}

# Shift mode replaces the functional constraints, so it comes last in a session.
proc shift_summary {file_name} {
  set_mode shift
  read_constraints $::env(SDC_SHIFT)
  timing_summary $file_name shift
}
