# Macro placement: the role comes from the master, the lane and copy from the instance name.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$outline_side - $core_margin}]
set core_top [expr {$outline_side - $core_margin}]
set arm_top [expr {$outline_half - $core_margin}]
set pin_halo $::env(MACRO_PIN_HALO)

set roles [dict create \
  fakeregfile_128x64 input_buffer \
  fakeram_256x64 symbol_table \
  fakeram7_128x64 output_buffer]

set placed {}
set lanes 0
foreach inst [macro_instances] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $roles $master]} {
    stage_fail "macro $name of master $master has no place in the floorplan"
  }
  if {![regexp {g_lane\\?\[(\d+)\\?\]\.u_(ib|st|ob)(\d?)\.} $name -> lane unit copy]} {
    stage_fail "macro $name does not name its lane and copy"
  }
  dict set placed [dict get $roles $master] $lane [expr {$copy eq "" ? 0 : $copy}] $inst
  set lanes [expr {max($lanes, $lane + 1)}]
}

# Down onto the site grid of the core in x
proc snap_x {x} {
  global core_left site_width
  expr {$core_left + floor(($x - $core_left) / $site_width + 1e-6) * $site_width}
}
# Macro pins are horizontal M4 shapes, so each macro sits on the M4 track grid, found by query.
set m4_grid [$block findTrackGrid [[$block getTech] findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_step
set m4_origin [expr {$m4_origin / double($dbu)}]
set m4_step [expr {$m4_step / double($dbu)}]
# Up to the next height that puts the pins on M4 tracks, so that a macro on the core's bottom
# edge stays inside
proc snap_y {y centre} {
  global m4_origin m4_step
  expr {$m4_origin + ceil(($y + $centre - $m4_origin) / $m4_step - 1e-6) * $m4_step - $centre}
}

# Puts the lower left corner of the oriented macro at (x, y), fixed, with a halo on its pin face.
# Every macro has its pins on the west edge in R0, so MY turns them east.
proc place_at {inst x y orient} {
  global dbu pin_halo
  set x [snap_x $x]
  set y [snap_y $y [pin_centre [$inst getMaster]]]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  set box [$inst getBBox]
  $inst setLocation [expr {2 * round($x * $dbu) - [$box xMin]}] [expr {2 * round($y * $dbu) - [$box yMin]}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {$orient eq "R0"} {
    create_blockage -region [list [expr {$x0 - $pin_halo}] $y0 $x0 $y1]
  } else {
    create_blockage -region [list $x1 $y0 [expr {$x1 + $pin_halo}] $y1]
  }
  puts [format "macro %-32s %-2s at %8.3f %8.3f" [$inst getName] $orient $x0 $y0]
}

proc size_of {inst} {
  global dbu
  set master [$inst getMaster]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Lane bands of the west arm, lane 0 at the south edge
set band [expr {($core_top - $core_bottom) / $lanes}]

# Input buffers: west column, pins east into the decode channel
foreach {lane copies} [dict get $placed input_buffer] {
  set inst [dict get $copies 0]
  lassign [size_of $inst] width height
  place_at $inst $core_left [expr {$core_bottom + $lane * $band + ($band - $height) / 2}] MY
  set input_buffer_right [expr {$core_left + $width}]
}

# Symbol tables: ST0 faces the decode channel (R0), ST1 the back channel (MY), back to back.
# A level whose bands are taller than a table row can stand its rows on the band floors, which
# gathers the column's free space above each row, the last one under the north edge.
set table_align [expr {[info exists ::env(TABLE_ROW_ALIGN)] ? $::env(TABLE_ROW_ALIGN) : "centre"}]
set table_left [expr {$input_buffer_right + $::env(DECODE_CHANNEL)}]
foreach {lane copies} [dict get $placed symbol_table] {
  lassign [size_of [dict get $copies 0]] width height
  set y [expr {$core_bottom + $lane * $band + ($table_align eq "bottom" ? 0 : ($band - $height) / 2)}]
  place_at [dict get $copies 0] $table_left $y R0
  # The two tables stand a few sites apart: abutted at 20 nm their own M4 broke the spacing rule.
  set table_pitch [expr {ceil($width / $site_width - 1e-6) * $site_width + $::env(TABLE_GAP)}]
  place_at [dict get $copies 1] [expr {[snap_x $table_left] + $table_pitch}] $y MY
  set back_channel [expr {$outline_half - ([snap_x $table_left] + $table_pitch + $width)}]
}
if {$back_channel < $pin_halo} {
  stage_fail "the back channel is [format %.2f $back_channel] um wide, under the pin halo"
}
puts [format "decode channel %.2f um, back channel %.2f um" $::env(DECODE_CHANNEL) $back_channel]

# Output buffers: two rows of lane pairs in the east arm, row 0 on the south edge and row 1
# under the notch; each pair is MY, channel, R0, so that both pin faces open onto the channel.
# Lane pairs fill the rows in lane order unless OB_SLOTS maps each lane to a row and slot
# ("lane:row:slot ...", slot 0 to the west).
set half_arm [expr {($core_right - $outline_half) / 2}]
set ob_slots {}
if {[info exists ::env(OB_SLOTS)]} {
  foreach item $::env(OB_SLOTS) {
    lassign [split $item :] lane row slot
    dict set ob_slots $lane [list $row $slot]
  }
}
foreach {lane copies} [dict get $placed output_buffer] {
  lassign [size_of [dict get $copies 0]] width height
  if {[dict exists $ob_slots $lane]} {
    lassign [dict get $ob_slots $lane] row slot
  } elseif {[dict size $ob_slots]} {
    stage_fail "OB_SLOTS gives no row for lane $lane"
  } else {
    set row [expr {$lane / 2}]
    set slot [expr {$lane % 2}]
  }
  set pair_width [expr {2 * $width + $::env(OB_CHANNEL)}]
  if {$pair_width > $half_arm} {
    stage_fail "an output buffer pair needs [format %.2f $pair_width] um, the half arm has [format %.2f $half_arm]"
  }
  set x [expr {$outline_half + $slot * $half_arm + ($half_arm - $pair_width) / 2}]
  set y [expr {$row == 0 ? $core_bottom : $arm_top - $height - $m4_step}]
  place_at [dict get $copies 0] $x $y MY
  place_at [dict get $copies 1] [expr {[snap_x $x] + ceil($width / $site_width - 1e-6) * $site_width + $::env(OB_CHANNEL)}] $y R0
}
