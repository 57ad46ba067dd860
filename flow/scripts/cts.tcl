# Clock tree

set corners {slow fast}
source flow/scripts/load.tcl
load_stage placed
load_constraints
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um, while the tree runs on M5 and
# M6 at about 19.
set_wire_rc -clock -layer M5

# take the SRAM clock pins off the clock net
# The tree builder gives macros a tree of their own, which clocks them well
# ahead of their registers, so they join a register leaf after the tree.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getName] ni $macro_clock_pins || [$pin getNet] eq "NULL"} continue
    lappend macro_clocks [list $pin [$pin getNet]]
    $pin disconnect
  }
}
puts "cts: [llength $macro_clocks] macro clock pins held off the tree"

# swap the clock gates for faster ones
# Synthesis maps every gate to the RTL's ICGx1 RVT, which takes about 90 ps
# at the slow corner against about 30 for the gate that the settings name.
# Nearly every sink net lies behind a gate, so the gate's delay adds to the
# whole partition's insertion.
set gate_master [[ord::get_db] findMaster $tree_gate_cell]
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_cell} {
    $inst swapMaster $gate_master
    incr swapped
  }
}
detailed_placement
puts "cts: $swapped clock gates swapped to $tree_gate_cell"

# build the tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets {*}$clock_tree_options

# give each SRAM a buffer beside the nearest register leaf of its clock
# A leaf is a net driven by a tree buffer that reaches the root through tree
# buffers alone. The SRAM's buffer takes the input of the leaf buffer's
# driver, one tree stage above those registers, and the balancing below
# then pads it to the registers' arrival. It is the largest tree buffer,
# since each SRAM clock pin loads 25 fF.
proc tree_leaves {net} {
  set leaves {}
  set has_flop 0
  foreach pin [$net getITerms] {
    if {[$pin getIoType] ne "INPUT"} continue
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {$master in [concat $::clock_root_buffer $::clock_buffers]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[tree_leaves [$output getNet]]
        }
      }
    } elseif {[string match SDF* $master]} {
      set has_flop 1
    }
  }
  if {$has_flop} {
    lappend leaves $net
  }
  return $leaves
}
set pins_by_macro {}
foreach entry $macro_clocks {
  lassign $entry pin root
  dict lappend pins_by_macro [[$pin getInst] getName] $entry
}
set buffer_master [[ord::get_db] findMaster [lindex $clock_buffers end]]
set added 0
dict for {name entries} $pins_by_macro {
  lassign [lindex $entries 0] pin root
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach leaf [tree_leaves $root] {
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [[$driver getInst] getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance < $best_distance} {
        set best [$driver getInst]
        set best_distance $distance
      }
    }
  }
  set input_net $root
  lassign [list [expr {int($x)}] [expr {int($y)}]] buffer_x buffer_y
  if {$best ne ""} {
    foreach input [$best getITerms] {
      if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL"} {
        set input_net [$input getNet]
      }
    }
    lassign [$best getLocation] buffer_x buffer_y
    set parent [$input_net getFirstOutput]
    if {$parent ne "NULL" && [[[$parent getInst] getMaster] getName] in [concat $clock_root_buffer $clock_buffers]} {
      foreach input [[$parent getInst] getITerms] {
        if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL"} {
          set input_net [$input getNet]
        }
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$added]
  set net [odb::dbNet_create $block clknet_macro_$added]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  foreach entry $entries {
    [lindex $entry 0] connect $net
  }
  puts [format "cts: %s clocked by clkbuf_macro_%d from %s, %.1f um away" $name $added \
    [$input_net getName] [ord::dbu_to_microns $best_distance]]
  incr added
}

# legalize the tree and the SRAM buffers
detailed_placement

# take out the tree builder's delay chains
# The builder matched the ungated registers to the gated branches with a
# chain of five buffers, which left them about 45 ps behind the rest. The
# tree is balanced from measured arrivals instead.
source flow/scripts/clock_balance.tcl
set removed 0
foreach inst [$block getInsts] {
  if {[string match *delaybuf_* [$inst getName]]} {
    remove_buffer $inst
    incr removed
  }
}
puts "cts: $removed delay buffers of the tree builder removed"

# balance every sink net to the latest one
# Gated branches, ungated registers and the SRAM clock pins all end within a
# delay cell of one arrival.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set clock_net [[$block findBTerm $clock_port] getNet]
set first_node [lindex [tree_children $clock_net] 0 0]
measure_delay_cells $first_node $clock_delay_cells
set target [balance_tree $clock_net 3]
puts [format "cts: sink nets balanced to %.1f ps" $target]
puts "cts: [hold_tree $clock_net] tree cells held in place"

# read the constraints again with the tree built
# The port budgets then count from the mean arrival at the registers.
set ::clock_tree_built 1
load_constraints
estimate_parasitics -placement

# report the tree
report_clock_skew -digits 1
report_clock_latency -digits 1 > $out/reports/cts_latency.txt

# repair setup and hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
set_dont_use $hold_cells

# legalize, then repair setup again where the hold buffers moved cells
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# report
set reports $out/reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/cts_hold.txt
report_checks -path_delay max -group_path_count 1 -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1
report_clock_skew -digits 1
report_design_area
foreach corner $corners {
  report_checks -scenes $corner -path_delay min_max -group_path_count 1 -format end -digits 1
}
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "cts: WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
save_stage cts
