# Floorplan and scan check

source flow/platform.tcl
source flow/$::env(LEVEL).tcl
set out $::env(BUILD_DIR)
set stage placed
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
read_db $out/$stage.odb
set block [ord::get_db_block]
set failures 0

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc check {ok text} {
  global failures
  if {$ok} {
    puts "check_floorplan: pass  $text"
  } else {
    puts "check_floorplan: FAIL  $text"
    incr failures
  }
}

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

puts "check_floorplan: $top, $out/$stage.odb"

# flow settings
if {$level_kind eq "partition"} {
  check [near $utilization 0.54 1e-9] "utilization setting [expr {100 * $utilization}]% is 54%"
  check [expr {$scan_chains == 8}] "scan chain setting $scan_chains is 8"
  check [expr {[lindex $signal_layers end] eq "M6" && [lindex $clock_layers end] eq "M6"}] "routing layers end at M6 ($signal_layers, $clock_layers)"
  check [expr {$pdn_pin_layer eq "M6"}] "supply pins on $pdn_pin_layer"
} else {
  check [expr {$channel <= 12.0}] "channel setting $channel um is at most 12 um"
  check [near $column_gap 6.0 1e-9] "gap setting $column_gap um is 6 um"
  check [expr {$scan_chains == 16}] "scan chain setting $scan_chains is 16"
  check [expr {[lindex $signal_layers end] eq "M7" && [lindex $clock_layers end] eq "M7"}] "routing layers end at M7 ($signal_layers, $clock_layers)"
}

# outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
puts [format "check_floorplan: die %.3f x %.3f um" $die_width $die_height]
if {$level_kind eq "partition"} {
  # The top's die is 2:1 only if the partition keeps W = (4H + 42) / 3.
  set planned_width [expr {$width_per_height * $die_height + $width_offset}]
  check [near $die_width $planned_width 0.5] [format "die width %.3f um is within 0.5 um of the %.3f um that the top's plan needs" $die_width $planned_width]
} else {
  set ratio [expr {$die_width / $die_height}]
  check [near $ratio 2.0 0.04] [format "die aspect ratio %.3f is within 2%% of 2:1" $ratio]
}
set used 0.0
set macros {}
set placed_cells 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  incr placed_cells
}
if {$stage eq "placed"} {
  check [expr {$unplaced == 0}] "every instance placed ($unplaced of $placed_cells unplaced)"
}
set percent [expr {100.0 * $used / $core_area}]
if {$level_kind eq "partition" && $stage eq "placed"} {
  # The outline is sized for 54% with the scan flops in. Taps and the
  # placer's buffers add a few points, so up to 6 points above are accepted.
  check [expr {$percent >= 53.0 && $percent <= 60.0}] [format "utilization %.1f%% (cells, taps, macros) within 53%% to 60%%" $percent]
}

# macros: count, orientation, pin edges, place inside the core
check [expr {[llength $macros] == [llength $macro_sites]}] "[llength $macros] $macro_master macros for [llength $macro_sites] sites"
set core_x_min [um [$core xMin]]
set core_x_max [um [$core xMax]]
set core_y_min [um [$core yMin]]
set core_y_max [um [$core yMax]]
set core_middle_x [expr {($core_x_min + $core_x_max) / 2}]
set core_middle_y [expr {($core_y_min + $core_y_max) / 2}]
set die_middle_y [expr {$die_height / 2}]
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  set orient [$inst getOrient]
  set name [$inst getName]
  lappend boxes [list $name $x0 $y0 $x1 $y1]
  check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed ([$inst getPlacementStatus])"
  check [expr {$x0 >= $core_x_min - 1e-6 && $x1 <= $core_x_max + 1e-6 && $y0 >= $core_y_min - 1e-6 && $y1 <= $core_y_max + 1e-6}] "$name lies inside the core"
  if {$level_kind eq "partition"} {
    # pins face the collector column: east for the west column, west for the east one
    set west [expr {($x0 + $x1) / 2 < $core_middle_x}]
    set wanted [expr {$west ? "MY" : "R0"}]
    check [expr {$orient eq $wanted}] "$name is $orient, its pin edge facing the collector column needs $wanted"
  } else {
    set north [expr {($y0 + $y1) / 2 > $die_middle_y}]
    set wanted [expr {$north ? "R0" : "MX"}]
    check [expr {$orient eq $wanted}] "$name is $orient, row [expr {$north ? "N" : "S"}] needs $wanted"
  }
}

# macros overlap nothing, and their halos hold no cells
lassign $macro_halo halo_x halo_y
set overlaps 0
foreach first $boxes {
  foreach second $boxes {
    if {[lindex $first 0] >= [lindex $second 0]} continue
    lassign $first name_a ax0 ay0 ax1 ay1
    lassign $second name_b bx0 by0 bx1 by1
    if {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6} {
      puts "check_floorplan: $name_a overlaps $name_b"
      incr overlaps
    }
  }
}
check [expr {$overlaps == 0}] "no macro overlaps another, $overlaps found"
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  foreach macro $boxes {
    lassign $macro name mx0 my0 mx1 my1
    if {$x0 < $mx1 + $halo_x - 1e-6 && $x1 > $mx0 - $halo_x + 1e-6 && $y0 < $my1 + $halo_y - 1e-6 && $y1 > $my0 - $halo_y + 1e-6} {
      incr intruders
      if {$intruders <= 5} {
        puts "check_floorplan: [$inst getName] lies in the keep-out of $name"
      }
    }
  }
}
check [expr {$intruders == 0}] "no cell in the macro keep-outs ($halo_x um by $halo_y um), $intruders found"

# top: channels, gaps and strips
if {$level_kind eq "top"} {
  set north_bottom 1e9
  set north_top 0
  set south_bottom 1e9
  set south_top 0
  set lefts {}
  foreach macro $boxes {
    lassign $macro name x0 y0 x1 y1
    if {($y0 + $y1) / 2 > $die_middle_y} {
      set north_bottom [expr {min($north_bottom, $y0)}]
      set north_top [expr {max($north_top, $y1)}]
    } else {
      set south_bottom [expr {min($south_bottom, $y0)}]
      set south_top [expr {max($south_top, $y1)}]
    }
    lappend lefts [list $x0 $x1]
  }
  set north_channel [expr {$die_height - $north_top}]
  set center_channel [expr {$north_bottom - $south_top}]
  set south_channel $south_bottom
  foreach {name width} [list north $north_channel center $center_channel south $south_channel] {
    check [expr {$width <= 12.0 + 1e-6}] [format "%s channel %.3f um is at most 12 um" $name $width]
  }
  set spans [lsort -real -index 0 -unique $lefts]
  for {set i 1} {$i < [llength $spans]} {incr i} {
    set gap [expr {[lindex $spans $i 0] - [lindex $spans [expr {$i - 1}] 1]}]
    check [near $gap 6.0 0.05] [format "gap %d between partition columns %.3f um is 6 um" $i $gap]
  }
  set west_strip [lindex $spans 0 0]
  set east_strip [expr {$die_width - [lindex $spans end 1]}]
  check [expr {[near $west_strip 9.0 0.1] && [near $east_strip 9.0 0.1]}] [format "side strips %.3f and %.3f um are about 9 um" $west_strip $east_strip]
}

# pins by edge, and no pin above the top routing layer
proc pin_edge {port} {
  global die_width die_height
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  set distances [list \
    [list north [expr {$die_height - $y}]] \
    [list south $y] \
    [list west $x] \
    [list east [expr {$die_width - $x}]]]
  return [list [lindex [lsort -real -index 1 $distances] 0 0] $x $y [[$box getTechLayer] getName]]
}

set top_layer [lindex $signal_layers end]
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set wrong_edge 0
set wrong_layer 0
set counted 0
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  set name [$port getName]
  lassign [pin_edge $port] edge x y layer
  incr counted
  if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $top_level} {
    incr wrong_layer
    puts "check_floorplan: $name is on $layer"
  }
  if {$level_kind eq "partition"} {
    if {$name eq $clock_port} {
      set wanted south
    } elseif {[$port getIoType] eq "INPUT"} {
      set wanted north
    } else {
      set wanted south
    }
  } else {
    if {[string match {op_*} $name] || [string match {attr_*} $name]} {
      set wanted north
    } elseif {[string match {exp_*} $name] || [string match {lod_*} $name]} {
      set wanted east
    } elseif {$name in {core_clk core_rst_n}} {
      set wanted south-west
    } else {
      set wanted west
    }
  }
  if {$wanted eq "south-west"} {
    set ok [expr {$x <= $side_strip + 1e-6 && $y <= $channel}]
  } else {
    set ok [expr {$edge eq $wanted}]
  }
  if {!$ok} {
    incr wrong_edge
    if {$wrong_edge <= 5} {
      puts [format "check_floorplan: %s on the %s edge at %.3f %.3f, wanted %s" $name $edge $x $y $wanted]
    }
  }
}
check [expr {$wrong_edge == 0}] "$counted pins on their edges, $wrong_edge misplaced"
check [expr {$wrong_layer == 0}] "no pin above $top_layer, $wrong_layer found"
if {$level_kind eq "partition"} {
  lassign [pin_edge [$block findBTerm $clock_port]] edge x y
  check [expr {$edge eq "south" && abs($x - $core_middle_x) < 5.0}] [format "%s at %.3f um on the south edge, under the collector column" $clock_port $x]
}

# supply pins and grid layers
set grid_top 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set grid_top [expr {max($grid_top, [[$wire getTechLayer] getRoutingLevel])}]
    }
  }
}
if {$stage ne "floorplan"} {
  set grid_layer [[[ord::get_db_tech] findRoutingLayer $grid_top] getName]
  set wanted [expr {$level_kind eq "partition" ? "M6" : "M9"}]
  check [expr {$grid_layer eq $wanted}] "power grid ends on $grid_layer"
}

# scan chains: trace each from its scan input to its scan output
# Port and repair buffers may stand on a chain, so the trace follows them.
proc chain_step {net depth} {
  foreach pin [$net getITerms] {
    if {[[$pin getMTerm] getName] eq "SI"} {
      return [list flop [$pin getInst]]
    }
  }
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[$pin isInputSignal] && [string match BUF* [[$inst getMaster] getName]] && $depth < 20} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          return [chain_step [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  foreach port [$net getBTerms] {
    return [list port [$port getName]]
  }
  return {}
}

if {$stage eq "placed" && $level_kind eq "partition"} {
  set complete 0
  set lengths {}
  set limit [llength [$block getInsts]]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm $scan_in_port\[$chain\]] getNet]
    set length 0
    set end ""
    while {$net ne "NULL" && $length <= $limit} {
      lassign [chain_step $net 0] kind object
      if {$kind eq "flop"} {
        incr length
        set net [[$object findITerm QN] getNet]
      } else {
        if {$kind eq "port"} {
          set end $object
        }
        break
      }
    }
    lappend lengths $length
    if {$end eq "$scan_out_port\[$chain\]" && $length > 0} {
      incr complete
    }
  }
  puts "check_floorplan: chain lengths $lengths"
  # Timing repair may have resized scan flops, so every drive strength counts.
  regsub {x[0-9]+$} $scan_flop {} scan_family
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match ${scan_family}x*_ASAP7_* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  check [expr {$complete == $scan_chains}] "$complete of $scan_chains chains run from scan input to scan output"
  check [expr {[tcl::mathop::+ {*}$lengths] == $scan_flops}] "chains hold all $scan_flops scan flops"
}

if {$failures} {
  puts "check_floorplan: $failures checks FAILED"
  exit 1
}
puts "check_floorplan: all checks passed"
