# Spare cells for metal-only changes, created after the first global placement: clusters at a
# regular pitch over the rows, and denser groups beside each table port's hold flop and the APB
# block, where the planned metal change lands.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set spare_vt $::env(SPARE_VT)

# Places that a spare may not take: macros with their halos, and the placement bands
set blocked {}
foreach inst [macro_instances] {
  set box [$inst getBBox]
  set halo $::env(MACRO_PIN_HALO)
  lappend blocked [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
    [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc spot_is_free {x0 y0 x1 y1} {
  global blocked core_polygon
  foreach {x y} [list $x0 $y0 $x1 $y0 $x0 $y1 $x1 $y1] {
    if {![point_in_polygon $x $y $core_polygon]} { return 0 }
  }
  foreach box $blocked {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 0 }
  }
  return 1
}

proc spare_master {kind} {
  global spare_vt
  set master [[ord::get_db] findMaster ${kind}_ASAP7_75t_$spare_vt]
  if {$master eq "NULL"} { stage_fail "no spare cell master ${kind}_ASAP7_75t_$spare_vt" }
  return $master
}

proc group_width {kinds} {
  set width [expr {2 * [[spare_master TIELOx1] getWidth]}]
  foreach kind $kinds {
    incr width [[spare_master $kind] getWidth]
  }
  expr {$width / double($::dbu)}
}

set clock_net [[$block findBTerm clk] getNet]
set scan_enable [$block findNet scan_en]
if {$clock_net eq "NULL" || $scan_enable eq "NULL"} { stage_fail "no clk or scan_en net for the spare flops" }

# One group in one row from (x, y): a tie-low cell whose net holds every input, a tie-high cell
# left open for a metal change that needs a 1, then the spares side by side. Gates and ties are
# dont_touch. Flops stay free of it, since the tree builder stops on a dont_touch sink; each one
# hangs on the ungated clk net, so that the tree gives it a leaf, and joins a scan chain with D low.
set spare_cells {}
set spare_groups {}

proc add_group {name site x y kinds} {
  global block dbu clock_net scan_enable spare_cells spare_groups
  set low [odb::dbNet_create $block ${name}_low]
  set cursor [expr {round($x * $dbu)}]
  set row [expr {round($y * $dbu)}]
  set index [dict create]
  foreach kind [concat TIELOx1 TIEHIx1 $kinds] {
    set label [string tolower [regsub {x[0-9p]+$} $kind ""]]
    dict incr index $label
    set inst [odb::dbInst_create $block [spare_master $kind] ${name}_${label}_[expr {[dict get $index $label] - 1}]]
    $inst setLocation $cursor $row
    $inst setPlacementStatus FIRM
    incr cursor [[$inst getMaster] getWidth]
    lappend spare_cells $inst

    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      if {$kind eq "TIELOx1" && $pin eq "L"} {
        $iterm connect $low
      } elseif {$label eq "sdfh"} {
        switch $pin {
          CLK { $iterm connect $clock_net }
          SE { $iterm connect $scan_enable }
          D { $iterm connect $low }
          QN { $iterm connect [odb::dbNet_create $block [$inst getName]_qn] }
        }
      } elseif {[$iterm getIoType] eq "INPUT"} {
        $iterm connect $low
      }
    }
    if {$label ne "sdfh"} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  lappend spare_groups [list $name $site $x $y [llength $kinds]]
  global blocked
  lappend blocked [list $x $y [expr {$cursor / double($dbu)}] [expr {$y + 0.27}]]
}

# Uniform clusters
set cluster [concat {*}[lmap {kind count} $::env(SPARE_CLUSTER) {lrepeat $count $kind}]]
set cluster_width [group_width $cluster]
set pitch $::env(SPARE_PITCH)
lassign [lsort -real [lmap {x y} $core_polygon {set x}]] core_x0
lassign [lsort -real -decreasing [lmap {x y} $core_polygon {set x}]] core_x1
lassign [lsort -real [lmap {x y} $core_polygon {set y}]] core_y0
lassign [lsort -real -decreasing [lmap {x y} $core_polygon {set y}]] core_y1
set number 0
for {set y [expr {$core_y0 + $pitch / 2.0}]} {$y < $core_y1} {set y [expr {$y + $pitch}]} {
  for {set x [expr {$core_x0 + $pitch / 2.0}]} {$x < $core_x1} {set x [expr {$x + $pitch}]} {
    # A point on a macro or band moves along its column, by whole rows, at most a quarter pitch.
    set found 0
    foreach step {0 1 -1 2 -2 3 -3 4 -4 6 -6 8 -8 10 -10 12 -12 16 -16 20 -20 24 -24} {
      set row_y [expr {$core_y0 + round(($y - $core_y0) / $row_height + $step) * $row_height}]
      if {abs($row_y - $y) > $pitch / 4.0} continue
      if {[spot_is_free $x $row_y [expr {$x + $cluster_width}] [expr {$row_y + $row_height}]]} {
        set found 1
        break
      }
    }
    if {$found} {
      add_group [format "spare_u%02d" $number] uniform $x $row_y $cluster
      incr number
    }
  }
}
puts "spare pool: $number uniform clusters of [llength $cluster] cells at a pitch of $pitch um"

# Dense groups, each of at most SPARE_GROUP_SIZE cells with the kinds interleaved, in free
# slots nearest to the site's anchor
proc add_site {site anchor_x anchor_y kinds} {
  global core_y0 row_height
  set pending [lmap {kind count} $kinds {list $kind $count}]
  set mixed {}
  while {[llength $pending]} {
    set next {}
    foreach item $pending {
      lassign $item kind count
      lappend mixed $kind
      if {$count > 1} { lappend next [list $kind [expr {$count - 1}]] }
    }
    set pending $next
  }
  set size $::env(SPARE_GROUP_SIZE)
  set groups {}
  for {set first 0} {$first < [llength $mixed]} {incr first $size} {
    lappend groups [lrange $mixed $first [expr {$first + $size - 1}]]
  }

  # Candidate places every 1.08 um across and every third row, nearest first. A group keeps a site
  # clear of the groups before it, which block its place once it is taken.
  set slots {}
  for {set i -28} {$i <= 28} {incr i} {
    for {set j -30} {$j <= 30} {incr j} {
      set x [expr {$anchor_x + $i * 1.08}]
      set y [expr {$core_y0 + round(($anchor_y - $core_y0) / $row_height + 3 * $j) * $row_height}]
      lappend slots [list [expr {abs($i * 1.08) + abs($y - $anchor_y)}] $x $y]
    }
  }
  set slots [lsort -real -index 0 $slots]
  set index 0
  foreach kinds_here $groups {
    set width [group_width $kinds_here]
    set found 0
    foreach slot $slots {
      lassign $slot distance centre y
      set x [expr {$centre - $width / 2.0}]
      if {[spot_is_free [expr {$x - 0.27}] $y [expr {$x + $width + 0.27}] [expr {$y + $row_height}]]} {
        set found 1
        break
      }
    }
    if {!$found} break
    add_group "spare_${site}_g$index" $site $x $y $kinds_here
    incr index
  }
  if {$index < [llength $groups]} {
    stage_fail "spare site $site: only $index of [llength $groups] groups found a free slot"
  }
  puts "spare pool: site $site, [llength $mixed] cells in $index groups about ([format %.1f $anchor_x], [format %.1f $anchor_y])"
}

# Mean place of the instances that match any of the patterns, names read without escapes
proc anchor_of {patterns} {
  global block dbu
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set matched 1 }
    }
    if {!$matched} continue
    lassign [$inst getLocation] x y
    lappend xs [expr {$x / double($dbu)}]
    lappend ys [expr {$y / double($dbu)}]
  }
  if {![llength $xs]} { stage_fail "no instance matches $patterns for a spare site" }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Each lane's table port: the hold flop, whose input the change gates
for {set lane 0} {$lane < $::env(LANES)} {incr lane} {
  add_site table_port$lane {*}[anchor_of [list "g_lane\\\[$lane\\\].u_table_port.hold*"]] $::env(SPARE_TABLE_PORT)
}

# The APB block: its core-side read and write registers and its transfer state
add_site apb {*}[anchor_of $::env(SPARE_APB_ANCHOR)] $::env(SPARE_APB)

global_connect

set report [open $build/spare_pool.txt w]
puts $report "# group site x_um y_um spares"
foreach group $spare_groups {
  puts $report [format "%s %s %.3f %.3f %d" {*}$group]
}
close $report
puts "spare pool: [llength $spare_cells] cells, ties included, in [llength $spare_groups] groups"
