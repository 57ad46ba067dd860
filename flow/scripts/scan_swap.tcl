# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# find the scan enable net
set enable_port [$block findBTerm $scan_enable_port]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  $enable_port connect $enable_net
}

# collect plain flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match $flop_pattern [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

# replace each by the scan flop of its Vt
# SDFH has the pins of DFFHQN plus SE and SI, so the instance is rebuilt under
# its own name. SI stays open until the chains are stitched after placement.
foreach inst $flops {
  set name [$inst getName]
  regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> vt
  set scan_master [$db findMaster ${scan_flop}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $enable_net
}
puts "scan swap: [llength $flops] flops now $scan_flop"

# connect the test enable of clock gates that synthesis tied low
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_pin [$inst findITerm SE]
  set net [$test_pin getNet]
  if {$net eq "NULL"} {
    $test_pin connect $enable_net
    incr gates
    continue
  }
  set tied 0
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {$tied} {
    $test_pin disconnect
    $test_pin connect $enable_net
    incr gates
  }
}
puts "scan swap: $gates clock gates take $scan_enable_port"

# remove tie cells left without loads
set removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loads 0
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "scan swap: $removed unused tie cells removed"
