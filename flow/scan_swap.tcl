# Scan flops: each plain flop becomes the scan flop of the same drive and Vt.
# By the Liberty functions both invert (QN = !D), and SDFH gives QN = !SI in shift, so the
# functional path needs no inverter; a chain inverts at every stage, which the stitch records.
# The reset synchronizers' flops, the only ones with an asynchronous clear, stay as they are.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  stage_fail "no scan_en net"
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match "DFFASRHQN*" $master_name]} {
    incr kept
    continue
  }
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
    if {[string match "DFF*" $master_name]} {
      stage_fail "flop [$inst getName] of master $master_name has no scan twin"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  if {$scan_master eq "NULL"} {
    stage_fail "no scan master SDFHx${drive}_ASAP7_75t_${flavour}"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
# Clock gates open in shift: synthesis ties the test enable of the gates it infers low.
set opened 0
foreach inst [$block getInsts] {
  if {![string match "ICG*" [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  if {[$enable getNet] ne $scan_enable} {
    $enable disconnect
    $enable connect $scan_enable
    incr opened
  }
}
puts "scan swap: $swapped flops swapped, $kept asynchronous-clear flops kept, $opened clock gates opened by scan_en"
