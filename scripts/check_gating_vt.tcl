# Clock gating and Vt count

source flow/platform.tcl
set level $::env(LEVEL)
set source $::env(SOURCE)

# read the placed database, or the synthesized netlist with its views
if {[file extension $source] eq ".odb"} {
  read_db $source
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs [list $bank_lef] $::env(BLOCK_LEFS)] {
    read_lef $lef
  }
  read_verilog $source
  link_design $level
}
set block [ord::get_db_block]
puts "gating vt: read $level from $source"

# find the clock gate behind a clock pin, through buffers and inverters
# A gate whose enable is tied high gates nothing, so it does not count.
proc gate_behind {pin} {
  set net [$pin getNet]
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set enable [[$inst findITerm ENA] getNet]
      if {$enable eq "NULL"} {
        return "NULL"
      }
      foreach term [$enable getITerms] {
        if {[$term isOutputSignal] && [string match TIEHI* [[[$term getInst] getMaster] getName]]} {
          return "NULL"
        }
      }
      return $inst
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return "NULL"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "NULL"
}

# count cells, SLVT cells, flops and gated flops
set cells 0
set slvt 0
set flops 0
set gated 0
set gates {}
set partitions 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    if {$name eq $bank_master} {
      continue
    }
    incr partitions
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  if {[regexp {^(DFF|SDF)} $name]} {
    incr flops
    set gate [gate_behind [$inst findITerm CLK]]
    if {$gate ne "NULL"} {
      incr gated
      dict incr gates [$gate getName]
    }
  }
}
puts "gating vt: result cells $cells slvt $slvt flops $flops gated $gated gates [dict size $gates] partitions $partitions"
