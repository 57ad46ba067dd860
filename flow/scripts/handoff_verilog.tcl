# Hand-off netlists

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
read_db $::env(BUILD_DIR)/final.odb
set folder $::env(HANDOFF_DIR)
file mkdir $folder

# find the cells without signal pins
# Fill and tap cells connect only to the supplies, so both netlists leave
# them out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach pin [$master getMTerms] {
      if {[$pin getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
puts "handoff: [llength $physical] masters without signal pins left out"

# give each supply net a pin
# The top's supplies end on its bump landings and have no pins in the
# database, while its abstract has VDD and VSS pins, so the netlist with
# supply pins needs them as ports too.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} && [llength [$net getBTerms]] == 0} {
    set pin [odb::dbBTerm_create $net [$net getName]]
    $pin setSigType [$net getSigType]
    $pin setIoType INOUT
    puts "handoff: pin added for supply net [$net getName]"
  }
}

# write the netlist without and with supply pins
write_verilog -remove_cells $physical $folder/$top.v.part
file rename -force $folder/$top.v.part $folder/$top.v
puts "handoff: $folder/$top.v written"
write_verilog -include_pwr_gnd -remove_cells $physical $folder/${top}_pg.v.part
file rename -force $folder/${top}_pg.v.part $folder/${top}_pg.v
puts "handoff: $folder/${top}_pg.v written"
