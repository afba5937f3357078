# Libraries, netlist access and checks used by every layout stage.

set build $::env(BUILD)

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach liberty $::env(SLOW_LIBERTY) {
  read_liberty $liberty
}

# Stop the stage with a message; make sees the exit code.
proc stage_fail {message} {
  puts "FAIL: $message"
  exit 1
}

source flow/macro_derate.tcl

proc write_stage {name} {
  global build
  write_db $build/$name.odb
  write_def $build/$name.def
}

proc macro_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# Height of the centre of the master's first signal pin above its origin. Every macro here
# has its pins on one pitch, so one pin on a track puts them all on tracks.
proc pin_centre {master} {
  global dbu
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        return [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      }
    }
  }
  stage_fail "macro master [$master getName] has no signal pin"
}

# Macros must lie inside the L, on the placement grid, in R0 or MY, without overlap.
proc check_macros {core_polygon} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site_width [expr {round(0.054 * $dbu)}]
  set row_height [expr {round(0.270 * $dbu)}]
  lassign [lrange $core_polygon 0 1] core_x core_y
  set core_x [expr {round($core_x * $dbu)}]
  set core_y [expr {round($core_y * $dbu)}]
  set faults 0
  set boxes {}
  foreach inst [macro_instances] {
    set name [$inst getName]
    set box [$inst getBBox]
    set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
    if {[$inst getOrient] ni {R0 MY}} {
      puts "FAIL macro $name is in orientation [$inst getOrient]"; incr faults
    }
    if {![$inst isFixed]} {
      puts "FAIL macro $name is not fixed"; incr faults
    }
    set m4_grid [$block findTrackGrid [[$block getTech] findLayer M4]]
    lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_step
    if {($x0 - $core_x) % $site_width || ($y0 + round([pin_centre [$inst getMaster]] * $dbu) - $m4_origin) % $m4_step} {
      puts "FAIL macro $name at ([expr {double($x0) / $dbu}], [expr {double($y0) / $dbu}]) is off the site grid or its pins off the M4 tracks"; incr faults
    }
    foreach {px py} [list $x0 $y0 $x1 $y0 $x1 $y1 $x0 $y1] {
      if {![point_in_polygon [expr {double($px) / $dbu}] [expr {double($py) / $dbu}] $core_polygon]} {
        puts "FAIL macro $name leaves the core at ([expr {double($px) / $dbu}], [expr {double($py) / $dbu}])"; incr faults
        break
      }
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        puts "FAIL macros $name and $other overlap"; incr faults
      }
    }
    lappend boxes $name $x0 $y0 $x1 $y1
  }
  return $faults
}

# Inclusive test against a rectilinear polygon given as a flat x y list.
proc point_in_polygon {x y polygon} {
  set inside 0
  set count [expr {[llength $polygon] / 2}]
  for {set i 0} {$i < $count} {incr i} {
    set j [expr {($i + 1) % $count}]
    lassign [lrange $polygon [expr {2 * $i}] [expr {2 * $i + 1}]] xi yi
    lassign [lrange $polygon [expr {2 * $j}] [expr {2 * $j + 1}]] xj yj
    if {abs(($xj - $xi) * ($y - $yi) - ($yj - $yi) * ($x - $xi)) < 1e-6
        && $x >= min($xi, $xj) - 1e-6 && $x <= max($xi, $xj) + 1e-6
        && $y >= min($yi, $yj) - 1e-6 && $y <= max($yi, $yj) + 1e-6} {
      return 1
    }
    if {($yi > $y) != ($yj > $y) && $x < ($xj - $xi) * ($y - $yi) / ($yj - $yi) + $xi} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

# Every supply pin of every instance must sit on VDD or VSS.
proc check_supplies {} {
  set faults 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        puts "FAIL [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
        incr faults
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      puts "FAIL power grid $net: $message"
      incr faults
    }
  }
  return $faults
}

# Reads an SDC and stops where a name matches nothing or a command is dropped.
# The macros' margin (flow/macro_derate.tcl) follows every read.
proc read_constraints {sdc} {
  with_output_to_variable messages {read_sdc $sdc}
  puts -nonewline $messages
  if {[regexp -line {^.*(not found|does nothing|matches nothing|Error).*$} $messages line]} {
    stage_fail "constraints $sdc: $line"
  }
  macro_view_derate
}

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

# Every endpoint must be timed in this mode.
proc check_constrained {} {
  with_output_to_variable report {check_setup -unconstrained_endpoints -verbose}
  puts -nonewline $report
  if {[regexp {There (is|are) (\d+) unconstrained endpoint} $report -> verb count] && $count > 0} {
    stage_fail "$count unconstrained endpoints"
  }
}
