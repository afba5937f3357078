# Metal stage, first session: the metal patch on the ECO revision's final database. Spares are
# rewired and nothing else changes; the changed nets lose their wire for the route session.

set build $::env(BUILD)
set start $::env(METAL_START)
read_db $start.odb
set block [ord::get_db_block]

proc stage_fail {message} {
  puts "FAIL: $message"
  exit 1
}

# Escaped Verilog names keep their brackets as \[ and \] in the database.
proc find_instance {name} {
  global block
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} { set inst [$block findInst $name] }
  if {$inst eq "NULL"} { stage_fail "no instance $name" }
  return $inst
}

proc find_net {name} {
  global block
  set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} { set net [$block findNet $name] }
  if {$net eq "NULL"} { stage_fail "no net $name" }
  return $net
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { stage_fail "[$inst getName] has no pin $pin" }
  return $iterm
}

# Start places and masters, to show afterwards that no cell was added, moved or resized
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

set lines [dict create]
set patch [open $::env(METAL_PATCH_FILE) r]
while {[gets $patch line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set words [split $line " "]
  if {[lindex $words 0] ni {use net connect rewire}} { stage_fail "unreadable patch line: $line" }
  dict lappend lines [lindex $words 0] $words
}
close $patch

set changed [dict create]
set used [open $build/metal_spares.txt w]

# Each spare used leaves its tie nets, and its dont_touch is lifted, the tie net's too.
foreach words [dict get $lines use] {
  lassign $words - name cell master
  set inst [find_instance $name]
  if {![string match $::env(SPARE_PREFIX)* $name]} { stage_fail "$name is no spare cell" }
  if {[[$inst getMaster] getName] ne $master} { stage_fail "$name is [[$inst getMaster] getName], not $master" }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      if {[[$iterm getMTerm] getName] ne "QN"} { stage_fail "spare $name drives [$net getName] already" }
      continue
    }
    if {[string match $::env(SPARE_PREFIX)*_low [$net getName]] || [string match $::env(SPARE_PREFIX)*_high [$net getName]]} {
      $net setDoNotTouch 0
      $iterm disconnect
      dict set changed [$net getName] 1
    }
  }
  puts $used "$name $master $cell"
}
close $used

foreach words [dict get $lines net] {
  if {[$block findNet [lindex $words 1]] ne "NULL"} { stage_fail "net [lindex $words 1] exists already" }
  odb::dbNet_create $block [lindex $words 1]
}
foreach words [dict get $lines connect] {
  lassign $words - name pin net_name
  set iterm [find_iterm [find_instance $name] $pin]
  set net [find_net $net_name]
  if {[$iterm getNet] eq $net} continue
  if {[$iterm getNet] ne "NULL"} { stage_fail "$name/$pin is on [[$iterm getNet] getName] still" }
  $iterm connect $net
  dict set changed [$net getName] 1
}
foreach words [dict get $lines rewire] {
  lassign $words - name pin old new
  set iterm [find_iterm [find_instance $name] $pin]
  if {[$iterm getNet] ne [find_net $old]} { stage_fail "$name/$pin is not on $old" }
  $iterm disconnect
  $iterm connect [find_net $new]
  dict set changed [[find_net $old] getName] 1
  dict set changed [[find_net $new] getName] 1
}

# Every changed net has one driver for its loads, and loses its wire.
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } elseif {[$iterm isInputSignal]} { incr loads }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
  }
  if {$loads && $drivers != 1} { stage_fail "net $name has $loads loads and $drivers drivers after the patch" }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# No cell added, moved or resized
set faults 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    puts "FAIL added $name"
    incr faults
  } elseif {[dict get $start_cells $name] ne [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    puts "FAIL moved or resized $name"
    incr faults
  }
}
if {$faults || [llength [$block getInsts]] != [dict size $start_cells]} { stage_fail "the patch changed cells" }

set list [open $build/metal_changed.txt w]
foreach name [lsort [dict keys $changed]] {
  puts $list $name
}
close $list
write_db $build/metal_patched.odb
write_def $build/metal_patched.def
puts "metal patch: [llength [dict get $lines use]] spares used, [dict size $changed] nets changed"
