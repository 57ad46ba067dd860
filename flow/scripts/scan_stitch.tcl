# Scan chain stitch

set block [ord::get_db_block]
set db [ord::get_db]

# find or make the net of a port or instance pin
proc pin_net {pin name} {
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $pin connect $net
  }
  return $net
}

# remove a net's drivers that drive nothing else, and their tie cells
proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]] > 0} return
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} return
  }
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_drivers $input
    }
  }
  odb::dbNet_destroy $net
}

# order flops north to south in bands, alternating direction
proc snake {flops band} {
  set ranked {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {-($y / $band)}]
    lappend ranked [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  set ranked [lsort -integer -index 2 $ranked]
  set ranked [lsort -integer -index 1 $ranked]
  return [lmap entry $ranked {lindex $entry 0}]
}

# shift a flop's scan input from a net, and return the net of its output
proc shift_through {inst net} {
  set shift_in [$inst findITerm SI]
  if {[$shift_in getNet] ne "NULL"} {
    $shift_in disconnect
  }
  $shift_in connect $net
  return [pin_net [$inst findITerm QN] [$inst getName]_scan]
}

# end a chain on its scan output port
proc end_chain {name net} {
  set port [[ord::get_db_block] findBTerm $name]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    remove_dead_drivers $old
  }
  $port connect $net
}

# collect scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match ${scan_flop}_* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set report [open $out/reports/scan_chains.txt w]
set band [ord::microns_to_dbu $scan_band]

if {$level_kind eq "partition"} {
  # cut the flops into stripes of equal count, west to east
  # Each chain then snakes through its stripe from the north edge, where its
  # scan input enters, to the south edge, where its output leaves. SDFH has
  # only QN, so every stage inverts the shifted data.
  set count [llength $flops]
  set flops [lmap entry [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [$inst getLocation] 0]}]] {lindex $entry 0}]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    set members [snake [lrange $flops $first $last] $band]
    set net [pin_net [$block findBTerm $scan_in_port\[$chain\]] $scan_in_port\[$chain\]]
    foreach inst $members {
      set net [shift_through $inst $net]
    }
    end_chain $scan_out_port\[$chain\] $net
    set line [format "chain %d: %d flops, %s to %s" $chain [llength $members] \
      [[lindex $members 0] getName] [[lindex $members end] getName]]
    puts "scan stitch: $line"
    puts $report $line
  }
} else {
  # sort the top's flops by the clock port behind their gates
  proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
      if {[llength [$net getBTerms]] > 0} {
        return [[lindex [$net getBTerms] 0] getName]
      }
      set next "NULL"
      foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} continue
        set driver [$pin getInst]
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
            set next [$input getNet]
          }
        }
      }
      set net $next
    }
    return ""
  }
  set core_flops {}
  set fabric_flops {}
  foreach inst $flops {
    switch [clock_port $inst] {
      core_clk { lappend core_flops $inst }
      fab_clk { lappend fabric_flops $inst }
      default { error "scan stitch: no clock port behind [$inst getName]" }
    }
  }

  # keep each synchronizer's stages together, first stage ahead
  # A chain then never ends on a first stage, and a first stage feeds only
  # its own second stage.
  proc pair_stages {order} {
    foreach inst $order {
      regsub {\$.*$} [$inst getName] {} base
      set by_name($base) $inst
    }
    set result {}
    foreach inst $order {
      regsub {\$.*$} [$inst getName] {} base

      # Skip a later stage here, since it follows its first stage below.
      if {[regexp {^(.*)/(q|second)(.*)$} $base -> path stage bit] && [info exists by_name($path/first$bit)]} {
        continue
      }
      lappend result $inst
      if {[regexp {^(.*)/first(.*)$} $base -> path bit]} {
        foreach name [list $path/q$bit $path/second$bit] {
          if {[info exists by_name($name)]} {
            lappend result $by_name($name)
          }
        }
      }
    }
    return $result
  }

  # add a lockup latch that holds the data for half a cycle of its launching clock
  set latch_master [$db findMaster $lockup_latch]
  set latches 0
  proc lockup {net clock x y} {
    global block latch_master latches
    set latch [odb::dbInst_create $block $latch_master scan_lockup_$latches]
    incr latches
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect $clock
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    return [pin_net [$latch findITerm Q] scan_lockup_${latches}_q]
  }

  # find the partitions by master and number them by name
  set named {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
      lappend named [list [$inst getName] $inst]
    }
  }
  set partitions [lmap entry [lsort -dictionary -index 0 $named] {lindex $entry 1}]
  foreach inst $partitions site $macro_sites {
    lassign $site column row
    set partition_at($column,$row) $inst
  }

  # cut the top's core flops into stripes, one per chain, west to east
  # Chain k takes the top flops of its stripe, then chain k/2 of each of the
  # three partitions of row N for even k or row S for odd k, from the end of
  # the die nearer the stripe's last flop. A lockup latch on the launching
  # clock stands at every change of clock. The fabric flops follow chain 15
  # behind one more.
  set core_flops [lmap entry [lsort -integer -index 1 [lmap inst $core_flops {list $inst [lindex [$inst getLocation] 0]}]] {lindex $entry 0}]
  set count [llength $core_flops]
  set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    set members [pair_stages [snake [lrange $core_flops $first $last] $band]]
    set net [pin_net [$block findBTerm $scan_in_port\[$chain\]] $scan_in_port\[$chain\]]
    foreach inst $members {
      set net [shift_through $inst $net]
    }
    set clock [[[lindex $members end] findITerm CLK] getNet]
    set row [expr {$chain % 2 ? "south" : "north"}]
    set index [expr {$chain / 2}]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
      lappend order $column
    }
    if {[lindex [[lindex $members end] getLocation] 0] > $die_middle} {
      set order [lreverse $order]
    }
    set path [list [llength $members] top]
    foreach column $order {
      set partition $partition_at($column,$row)
      set shift_in [$partition findITerm $scan_in_port\[$index\]]
      lassign [$shift_in getAvgXY] found x y
      set net [lockup $net $clock $x $y]
      set old [$shift_in getNet]
      $shift_in disconnect
      if {$old ne "NULL"} {
        remove_dead_drivers $old
      }
      $shift_in connect $net
      set net [pin_net [$partition findITerm $scan_out_port\[$index\]] [$partition getName]_scan_out_$index]
      lappend path "[$partition getName] chain $index"
      set clock [[$partition findITerm $clock_port] getNet]
    }
    if {$chain == $scan_chains - 1 && [llength $fabric_flops]} {
      lassign [[lindex $fabric_flops 0] getLocation] x y
      set net [lockup $net $clock $x $y]
      set ordered [pair_stages [snake $fabric_flops $band]]
      foreach inst $ordered {
        set net [shift_through $inst $net]
      }
      lappend path "[llength $ordered] fabric flops"
    }
    end_chain $scan_out_port\[$chain\] $net
    set line "chain $chain: [join $path {, }]"
    puts "scan stitch: $line"
    puts $report $line
  }
  puts "scan stitch: $latches lockup latches"
}
close $report
