# Clock tree balancing

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {um} {
  return [ord::microns_to_dbu $um]
}

# add a placed clock buffer
# The buffer is centered at x y (um), and the net that it drives is returned.
proc add_buffer {name master input x y} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $cell clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {[dbu $x] - [$cell getWidth] / 2}] [expr {[dbu $y] - [$cell getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $net
}

# sort a tree net's pins
# Buffers and gates lead further down. Registers, SRAM clock pins and the
# partitions' clock pins are the sinks to balance, lockup latches take
# whatever their net gets, and the tree builder's load cells, whose outputs
# stay open, are left out.
proc tree_children {net} {
  set nodes {}
  set sinks {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nodes $pin
      }
    } elseif {![string match DLL* $master]} {
      lappend sinks $pin
    }
  }
  return [list $nodes $sinks]
}

# list a subtree's nets
# Each net comes with its driver's input pin, and parents come ahead of
# their children.
proc tree_nets {pin net} {
  set nets [list [list $pin $net]]
  foreach node [lindex [tree_children $net] 0] {
    lappend nets {*}[tree_nets $node [[[$node getInst] getFirstOutput] getNet]]
  }
  return $nets
}

# read the arrivals at some pins
# Late arrivals come from the slow corner and early ones from the fast
# corner where both are loaded, in ps.
proc arrivals {pins} {
  set late {}
  set early {}
  foreach pin $pins {
    set sta_pin [sta::find_pin "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
    lappend late [get_property $sta_pin arrival_max_rise]
    lappend early [get_property $sta_pin arrival_min_rise]
  }
  return [list $late $early]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# add delay ahead of a pin
proc add_delay {pin cells} {
  if {[llength $cells] == 0} {
    return
  }
  lassign [$pin getAvgXY] found x y
  set net [$pin getNet]
  $pin disconnect
  foreach cell $cells {
    set net [add_buffer delay_[incr ::delay_count] $cell $net [um $x] [um $y]]
  }
  $pin connect $net
}
set delay_count 0

# remove delay ahead of a pin
proc remove_delay {pin} {
  set driver [[$pin getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match clkbuf_delay_* [[$driver getInst] getName]]} {
    set net [$pin getNet]
    set input [[[$driver getInst] findITerm A] getNet]
    $pin disconnect
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    $pin connect $input
    set driver [$input getFirstOutput]
  }
}

# remove a buffer from a tree
# Its loads move to its input net.
proc remove_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst getFirstOutput] getNet]
  set loads {}
  foreach pin [$output getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads $pin
    }
  }
  odb::dbInst_destroy $inst
  foreach pin $loads {
    $pin disconnect
    $pin connect $input
  }
  odb::dbNet_destroy $output
}

# measure the delay cells
# Each is measured in a chain of three ahead of a tree pin, which is then
# taken off again.
proc measure_delay_cells {pin cells} {
  global cell_delays coarse_cell fine_cell coarse_delay fine_delay
  set before [lindex [arrivals [list $pin]] 0 0]
  set cell_delays {}
  foreach cell $cells {
    add_delay $pin [lrepeat 3 $cell]
    estimate_parasitics -placement
    dict set cell_delays $cell [expr {([lindex [arrivals [list $pin]] 0 0] - $before) / 3}]
    remove_delay $pin
    puts [format "balance: %s adds %.1f ps" $cell [dict get $cell_delays $cell]]
  }
  lassign $cells coarse_cell fine_cell
  set coarse_delay [dict get $cell_delays $coarse_cell]
  set fine_delay [dict get $cell_delays $fine_cell]
}

# choose cells for a delay
proc delay_cells {delay} {
  global coarse_cell fine_cell coarse_delay fine_delay
  if {$delay <= 0} {
    return {}
  }
  set coarse [expr {int($delay / $coarse_delay)}]
  set fine [expr {int(round(($delay - $coarse * $coarse_delay) / $fine_delay))}]
  return [concat [lrepeat $coarse $coarse_cell] [lrepeat $fine $fine_cell]]
}

# find each sink net's mean arrival
# A partition's registers lie its mean insertion behind its clock pin.
proc leaf_arrivals {nets} {
  global partition_master insertion
  set leaves {}
  foreach entry $nets {
    lassign $entry pin net
    set sinks [lindex [tree_children $net] 1]
    if {[llength $sinks] == 0} continue
    set late {}
    foreach sink $sinks arrival [lindex [arrivals $sinks] 0] {
      if {[info exists partition_master] && [[[$sink getInst] getMaster] getName] eq $partition_master} {
        set arrival [expr {$arrival + $insertion}]
      }
      lappend late $arrival
    }
    dict set leaves $net [mean $late]
  }
  return $leaves
}

# estimate the tree's wires
# Placement estimates gave the partition's tree an even 26 ps spread, which
# global routing turned into 100 ps, since delay cells that legalizing moved
# away from their loads drive wires of two to three times the estimated
# capacitance. The tree is therefore balanced on a global route of the whole
# design, which the global route stage later repeats from scratch.
proc estimate_tree {} {
  global balance_on_routes
  if {[info exists balance_on_routes] && $balance_on_routes} {
    set_global_routing_layers
    foreach net [[ord::get_db_block] getNets] {
      set rule [$net getNonDefaultRule]
      if {$rule ne "NULL" && [$rule getName] ne "clock_trunk"} {
        $net setNonDefaultRule NULL
      }
    }
    global_route -congestion_iterations 5 -allow_congestion
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# delay every sink net of a tree to the latest one
# Each round measures the tree and then gives each net, from the root down,
# as much delay as its earliest subtree can take beyond what the nets above
# it already took. The first round sets the target, and the later ones make
# up for the delay that legalizing and the cells' own loads changed. The
# target is returned.
proc balance_tree {root rounds} {
  global cell_delays
  for {set round 0} {$round < $rounds} {incr round} {
    detailed_placement
    estimate_tree
    set nets [tree_nets "" $root]
    set leaves [leaf_arrivals $nets]
    if {$round == 0} {
      set target [tcl::mathfunc::max {*}[dict values $leaves]]
      puts [format "balance: %d sink nets from %.1f to %.1f ps" [dict size $leaves] \
        [tcl::mathfunc::min {*}[dict values $leaves]] $target]
    }

    # find each subtree's slack
    set slack {}
    foreach entry [lreverse $nets] {
      lassign $entry pin net
      set least 1e9
      if {[dict exists $leaves $net]} {
        set least [expr {$target - [dict get $leaves $net]}]
      }
      foreach node [lindex [tree_children $net] 0] {
        set least [expr {min($least, [dict get $slack [[[$node getInst] getFirstOutput] getNet]])}]
      }
      dict set slack $net $least
    }

    # delay the nets from the root down
    # Sinks that share a net with deeper buffers get the rest of their own
    # slack one by one.
    set given [dict create $root 0.0]
    set added 0
    foreach entry $nets {
      lassign $entry pin net
      lassign [tree_children $net] children sinks
      set above [dict get $given $net]
      set delay 0.0
      if {$pin ne "" && [dict get $slack $net] < 1e9} {
        set cells [delay_cells [expr {[dict get $slack $net] - $above}]]
        add_delay $pin $cells
        incr added [llength $cells]
        foreach cell $cells {
          set delay [expr {$delay + [dict get $cell_delays $cell]}]
        }
      }
      if {[llength $children] > 0 && [dict exists $leaves $net]} {
        set cells [delay_cells [expr {$target - [dict get $leaves $net] - $above - $delay}]]
        foreach sink $sinks {
          add_delay $sink $cells
          incr added [llength $cells]
        }
      }
      foreach node $children {
        dict set given [[[$node getInst] getFirstOutput] getNet] [expr {$above + $delay}]
      }
    }
    puts "balance: round $round added $added delay cells"
    if {$added == 0} break
  }
  detailed_placement
  return $target
}

# hold a tree's cells in place
# Hold repair after the tree adds buffers among the registers, and
# legalizing them moved delay cells and tree buffers away from their loads,
# which left the partition's north strip 90 ps behind the balanced arrival.
proc hold_tree {root} {
  set held 0
  foreach entry [tree_nets "" $root] {
    lassign $entry pin net
    if {$pin ne ""} {
      [$pin getInst] setPlacementStatus LOCKED
      incr held
    }
  }
  return $held
}
