# Scan shift netlist

read_db $::env(ODB)
set block [ord::get_db_block]
puts "scan shift: read [$block getName] with [llength [$block getInsts]] instances"

# write the stitched netlist
write_verilog $::env(NETLIST)
puts "scan shift: wrote $::env(NETLIST)"

# list the signal pins of macros and partitions
set handle [open $::env(PINS) w]
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] in $masters} continue
  lappend masters [$master getName]
  foreach pin [$master getMTerms] {
    if {[$pin getSigType] in {POWER GROUND}} continue
    puts $handle "[$master getName] [$pin getName] [$pin getIoType]"
  }
}
close $handle
puts "scan shift: [llength $masters] block masters: [join $masters { }]"
