# Worst setup slack by path group, in the flow's own view of one stage's database.

set layout $::env(GROUP_BUILD)
set stage $::env(GROUP_STAGE)
set table_file $::env(GROUP_OUT)/${stage}_path_groups.tsv
file delete -force $table_file

if {$stage ni {3_place 5_route 6_final}} {
  puts "FAIL: stage $stage is not one of 3_place 5_route 6_final"
  exit 1
}
set inputs(3_place) [list $layout/3_place.odb]
set inputs(5_route) [list $layout/5_route.odb $layout/5_route.spef]
set inputs(6_final) [list $layout/6_final.odb $layout/6_final_slow.spef $layout/6_final_fast.spef]
foreach file $inputs($stage) {
  if {![file exists $file]} {
    puts "FAIL: $file is missing"
    exit 1
  }
}

# Timing view of the stage
# Placement times one corner, the slow libraries, on ideal clocks and placement parasitics, so its
# hold figure is at SS. The later stages time SS and FF on propagated clocks.
switch $stage {
  3_place {
    source flow/common.tcl
    read_db $layout/3_place.odb
    read_constraints $::env(SDC_FUNC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    estimate_parasitics -placement
    set setup_scene {}
    set hold_scene {}
    set hold_corner SS
  }
  5_route {
    source flow/backend.tcl
    read_db $layout/5_route.odb
    set ::clock_tree_built 1
    read_constraints $::env(SDC_FUNC)
    stage_settings
    read_spef $layout/5_route.spef
    set setup_scene {-corner slow}
    set hold_scene {-corner fast}
    set hold_corner FF
  }
  6_final {
    source flow/backend.tcl
    read_db $layout/6_final.odb
    set ::clock_tree_built 1
    read_constraints $::env(SDC_FUNC)
    stage_settings
    read_spef -corner slow $layout/6_final_slow.spef
    read_spef -corner fast $layout/6_final_fast.spef
    set setup_scene {-corner slow}
    set hold_scene {-corner fast}
    set hold_corner FF
  }
}
set_thread_count $::env(THREADS)

set table [open $table_file.part w]
puts $table "group\tslack_ps\tendpoint\tstartpoint\tcorner"

# Writes the worst path that the options select, and stops the run where there is none.
# An empty -from, -through or -to list would select every path, so it stops the run too.
proc write_worst {group delay options} {
  global table setup_scene hold_scene hold_corner
  foreach {option objects} $options {
    if {![llength $objects]} {
      stage_fail "group $group: $option matches nothing"
    }
  }
  if {$delay eq "max"} {
    set scene $setup_scene
    set corner SS
  } else {
    set scene $hold_scene
    set corner $hold_corner
  }
  set ends [find_timing_paths -path_delay $delay {*}$scene -sort_by_slack -group_path_count 1 {*}$options]
  if {![llength $ends]} {
    stage_fail "group $group has no timed path"
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  puts $table [format "%s\t%.2f\t%s\t%s\t%s" $group $slack [get_full_name [get_property $end endpoint]] \
    [get_full_name [get_property $end startpoint]] $corner]
  puts [format "%-22s %8.1f ps  %s" $group $slack [get_full_name [get_property $end endpoint]]]
}

# Register cells whose names match a pattern
set register_names {}
foreach cell [all_registers -cells] {
  dict set register_names [get_full_name $cell] 1
}
proc registers {pattern} {
  global register_names
  set found {}
  foreach cell [get_cells -quiet $pattern] {
    if {[dict exists $register_names [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

# Data pins of registers, leaving out the scan inputs, whose chain can run from one register of a
# group to the next.
proc data_pins {cells} {
  set pins {}
  foreach cell $cells {
    set iterm [[sta::sta_to_db_inst $cell] findITerm D]
    if {$iterm eq "NULL"} {
      stage_fail "register [get_full_name $cell] has no D pin"
    }
    lappend pins [sta::db_to_sta_pin $iterm]
  }
  return $pins
}

# Overall
write_worst worst_setup max {}
write_worst worst_hold min {}

# Decode loop, lane by lane
for {set lane 0} {[llength [registers "g_lane\\\[$lane\\\].u_lane.pointer*"]]} {incr lane} {
  set pointers [registers "g_lane\\\[$lane\\\].u_lane.pointer*"]
  write_worst lane${lane}_into_pointer max [list -to [data_pins $pointers]]
  write_worst lane${lane}_pointer_loop max [list -from $pointers -to [data_pins $pointers]]
}
if {$lane == 0} {
  stage_fail "no pointer registers under g_lane\[0\].u_lane"
}
if {$lane != $::env(LANES)} {
  stage_fail "pointer registers in $lane lanes, but the level has LANES = $::env(LANES)"
}
set lanes $lane

# SRAM macros
# Every path through a macro output pin starts at that macro's clock.
set macro_outputs {}
set macro_inputs {}
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macro_count
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend macro_outputs [sta::db_to_sta_pin $iterm]
    } elseif {[$iterm isInputSignal] && ![get_property [sta::db_to_sta_pin $iterm] is_clock]} {
      lappend macro_inputs [sta::db_to_sta_pin $iterm]
    }
  }
}
puts "macros: $macro_count, output pins [llength $macro_outputs], input pins [llength $macro_inputs]"
write_worst sram_launched max [list -through $macro_outputs]
write_worst sram_captured max [list -to $macro_inputs]

# Expander close decision
# The group takes every register that the close_now branch of the expander loads, decided and
# write_count among them, in every lane.
set decision {}
foreach name {closed* decided* write_count*} {
  set decision [concat $decision [registers "g_lane*.u_expander.$name"]]
}
write_worst close_decision max [list -to [data_pins $decision]]

# Clock-gate enables of the table halves
set gate_enables {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {![string match *u_table_port.g_half*.u_clock_gate.* [$inst getName]]} continue
  lappend gate_enables [sta::db_to_sta_pin [$inst findITerm ENA]]
}
puts "table half clock gates: [llength $gate_enables]"
write_worst table_gate_enable max [list -to $gate_enables]

# m_axis_tready into the egress output register and skid entry
# Synthesis moves their load enables onto clock gates, so the gates that clock these registers,
# found back along their clock pins, are endpoints of the group too.
# The clock gate that drives a clock pin through buffers and inverters, or an empty string
proc driving_clock_gate {clock_pin} {
  set iterm [sta::sta_to_db_pin $clock_pin]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return $inst }
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} { return "" }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} break
    }
  }
}
set egress_registers [concat [registers u_egress.out_*] [registers u_egress.skid_*]]
set egress_gates {}
foreach clock_pin [get_pins -of_objects $egress_registers -filter "is_clock==1"] {
  set gate [driving_clock_gate $clock_pin]
  if {$gate ne ""} {
    dict set egress_gates [$gate getName] [sta::db_to_sta_pin [$gate findITerm ENA]]
  }
}
set egress_gates [dict values $egress_gates]
puts "egress registers: [llength $egress_registers], clock gates: [llength $egress_gates]"
write_worst tready_fanout max [list -from [get_ports m_axis_tready] -to [concat [data_pins $egress_registers] $egress_gates]]

# Egress rotation into the data of the output register and skid entry
set turn [registers u_egress.turn*]
set beat_registers {}
foreach name {out_data* skid_data*} {
  set beat_registers [concat $beat_registers [registers u_egress.$name]]
}
puts "egress turn registers: [llength $turn], beat registers: [llength $beat_registers]"
write_worst egress_rotation max [list -from $turn -to [data_pins $beat_registers]]

# Header divider
# The divider is built only where LANES is not a power of two (at four lanes the share is a
# shift), so there its groups get a row that says so. Where it should be built, a missing
# register stops the run rather than hiding the group.
set divider [concat [registers u_ingress.g_divider.*] [registers u_ingress.remainder*]]
if {[llength $divider]} {
  set ingress_state [registers u_ingress.state*]
  puts "divider registers: [llength $divider], ingress state registers: [llength $ingress_state]"
  write_worst divider_registers max [list -to [data_pins $divider]]
  write_worst divider_to_state max [list -from $divider -to [data_pins $ingress_state]]
} elseif {($lanes & ($lanes - 1)) == 0} {
  foreach group {divider_registers divider_to_state} {
    puts $table [format "%s\tabsent\tno divider at %d lanes\t-\t-" $group $lanes]
    puts [format "%-22s   absent     no divider at %d lanes" $group $lanes]
  }
} else {
  stage_fail "no divider registers under u_ingress at $lanes lanes"
}

# Ports by interface
# apb_presetn has its own bound to the reset synchronizer rather than the APB budget.
proc interface_ports {direction patterns} {
  set found {}
  foreach port [get_ports -quiet $patterns -filter "direction==$direction"] {
    if {[get_name $port] eq "apb_presetn" || [sta::is_clock_src [sta::get_port_pin $port]]} continue
    lappend found $port
  }
  return $found
}
foreach {interface patterns} {ingress s_axis_* egress m_axis_* apb {apb_* irq}} {
  write_worst input_$interface max [list -from [interface_ports input $patterns]]
  write_worst output_$interface max [list -to [interface_ports output $patterns]]
}

close $table
file rename -force $table_file.part $table_file
