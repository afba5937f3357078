# Hold slack of every endpoint at FF and the decode loop's paths at SS, in the flow's own view of
# a finished layout, for comparison with sign-off and between revisions.

source flow/backend.tcl
set layout $::env(TABLE_BUILD)
read_db $layout/6_final.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
stage_settings
set_thread_count $::env(THREADS)
read_spef -corner slow $layout/6_final_slow.spef
read_spef -corner fast $layout/6_final_fast.spef

# Hold at FF, one line an endpoint
set out [open $layout/6_final_hold_endpoints.tsv w]
puts $out "slack_ps\tendpoint\tstartpoint\tmacro_pin"
foreach end [find_timing_paths -path_delay min -corner fast -group_path_count 10000000 -sort_by_slack] {
  set pin [get_property $end endpoint]
  set on_macro 0
  if {![$pin is_top_level_port]} {
    set on_macro [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
  }
  puts $out [format "%.2f\t%s\t%s\t%d" [get_property $end slack] [get_full_name $pin] \
    [get_full_name [get_property $end startpoint]] $on_macro]
}
close $out

# Decode loop at SS, lane by lane: the worst path into the pointer registers, and the loop itself
set out [open $layout/6_final_loop_paths.txt w]
for {set lane 0} {[llength [get_cells -quiet "g_lane\\\[$lane\\\].u_lane.pointer*"]]} {incr lane} {
  set registers [get_cells "g_lane\\\[$lane\\\].u_lane.pointer*"]
  set into [lindex [find_timing_paths -to $registers -path_delay max -corner slow -sort_by_slack] 0]
  set loop [lindex [find_timing_paths -from $registers -to $registers -path_delay max -corner slow -sort_by_slack] 0]
  puts $out [format "lane %d into_pointer_ps %.1f loop_ps %.1f" $lane \
    [get_property $into slack] [get_property $loop slack]]
}
for {set lane 0} {[llength [get_cells -quiet "g_lane\\\[$lane\\\].u_lane.pointer*"]]} {incr lane} {
  set registers [get_cells "g_lane\\\[$lane\\\].u_lane.pointer*"]
  with_output_to_variable report {
    report_checks -to $registers -path_delay max -corner slow -format full_clock_expanded \
      -fields {fanout cap slew input_pin net} -digits 1
  }
  puts $out "\nlane $lane\n$report"
}
close $out

# Worst setup slack of every driven net, for the ECO's patch step, with names as in the netlist
set out [open $layout/6_final_net_slack.tsv w]
puts $out "net\tslack_ps"
foreach net [[ord::get_db_block] getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND CLOCK}} continue
  set slack ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set value [get_property [sta::db_to_sta_pin $iterm] slack_max]
    if {$slack eq "" || $value < $slack} { set slack $value }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set value [get_property [get_ports [$bterm getName]] slack_max]
    if {$slack eq "" || $value < $slack} { set slack $value }
  }
  if {$slack eq ""} continue
  puts $out "[string map {\\\[ \[ \\\] \]} [$net getName]]\t[format %.1f $slack]"
}
close $out
