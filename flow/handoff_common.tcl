# Libraries of one corner and the final database of one revision, for the hand-off sessions.

set handoff $::env(HANDOFF_DIR)
set top $::env(TOP)

proc stage_fail {message} {
  puts "FAIL: $message"
  exit 1
}

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach liberty $::env(VIEW_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(LAYOUT_ODB)

# Reads an SDC and stops where a name matches nothing or a command is dropped.
proc read_constraints {sdc} {
  with_output_to_variable messages {read_sdc $sdc}
  puts -nonewline $messages
  if {[regexp -line {^.*(not found|does nothing|matches nothing|Error).*$} $messages line]} {
    stage_fail "constraints $sdc: $line"
  }
}
