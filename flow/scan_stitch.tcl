# Scan chains, stitched by location after the first global placement: chains 0 to 14 on clk,
# balanced by length, and chain 15 on apb_pclk. Every SDFH stage inverts (QN = !SI), so the
# chain file gives each chain's length, which sets the parity of what comes out.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains $::env(SCAN_CHAINS_CORE)
set first_stage_pattern $::env(SCAN_SYNC_FIRST_STAGE)

# The port that clocks a pin, through clock gates and buffers.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "ICG*" $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[string match "BUF*" $master] || [string match "CKINV*" $master] || [string match "INV*" $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { stage_fail "no net on port $name" }
  return [$bterm getNet]
}

# Serpentine order over bands of rows, so that neighbours in a chain are neighbours on the die.
proc by_location {insts} {
  global dbu
  set band [expr {round(5.4 * $dbu)}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

set domains [dict create clk {} apb_pclk {}]
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} continue
  set source [clock_source [$inst findITerm CLK]]
  if {![dict exists $domains $source]} {
    stage_fail "scan flop [$inst getName] is clocked from '$source', not from clk or apb_pclk"
  }
  dict lappend domains $source $inst
}

# Cut the ordered flops into chains of equal length, one flop apart at most.
set chains {}
set ordered [by_location [dict get $domains clk]]
set count [llength $ordered]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [list clk [lrange $ordered $first $last]]
}
lappend chains [list apb_pclk [by_location [dict get $domains apb_pclk]]]

set chain_file [open $build/scan_chains.txt w]
puts $chain_file "# chain clock length first_flop last_flop"
set lengths {}
set index 0
foreach item $chains {
  lassign $item clock flops
  if {![llength $flops]} { stage_fail "scan chain $index on $clock is empty" }

  # No chain may end on a synchronizer's first stage: swap it one place up.
  if {[string match $first_stage_pattern [[lindex $flops end] getName]]} {
    set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
  }
  if {[string match $first_stage_pattern [[lindex $flops end] getName]]} {
    stage_fail "scan chain $index ends on synchronizer stage [[lindex $flops end] getName]"
  }

  set previous [port_net "scan_in\[$index\]"]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # The scan output reuses the port's buffer, which held it low until now.
  set out_net [port_net "scan_out\[$index\]"]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver ne "" && [string match "BUF*" [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $previous
  } else {
    if {$driver ne ""} { $driver disconnect }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
  }

  puts $chain_file "$index $clock [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
  if {$clock eq "clk"} { lappend lengths [llength $flops] }
  incr index
}
close $chain_file

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {100.0 * ($longest - $shortest) / $longest > $::env(SCAN_BALANCE_PCT)} {
  stage_fail "clk chains range from $shortest to $longest flops"
}
puts "scan stitch: [llength $chains] chains, clk chains $shortest to $longest flops, apb_pclk chain [llength [lindex $chains end 1]]"

# Tie cells left without loads once the scan outputs are driven
foreach inst [$block getInsts] {
  if {![string match "TIE*" [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}
