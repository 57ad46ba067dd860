# Placement

source flow/scripts/load.tcl
load_stage pdn
load_constraints
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# give each constant load a tie cell of its own
# Synthesis leaves one tie cell in a module, and a multiplier's compressor
# tree takes about 1,650 constant inputs from one, more than a router can
# carry on one net. The new cells are named under their loads' units, so
# they join the same placement guides.
foreach tie [list $tie_high $tie_low] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}

# guide each unit to its part of the floorplan
# The pipes flank the bank block, the queues sit in the north strip and the
# derivative network and buffers in the south strip, which also takes the
# lowest rows of the flanks because it holds more than the strip alone.
if {$level_kind eq "partition"} {
  set core [$block getCoreArea]
  set bank_x0 [$core xMax]
  set bank_y0 [$core yMax]
  set bank_x1 [$core xMin]
  set bank_y1 [$core yMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set box [$inst getBBox]
    set bank_x0 [expr {min($bank_x0, [$box xMin])}]
    set bank_y0 [expr {min($bank_y0, [$box yMin])}]
    set bank_x1 [expr {max($bank_x1, [$box xMax])}]
    set bank_y1 [expr {max($bank_y1, [$box yMax])}]
  }

  # sort the cells into parts and sum their area
  set members [dict create]
  set need [dict create]
  foreach {part patterns} $placement_regions {
    dict set members $part {}
    dict set need $part 0.0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    foreach {part patterns} $placement_regions {
      set found 0
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          set found 1
          break
        }
      }
      if {$found} {
        dict lappend members $part $inst
        dict set need $part [expr {[dict get $need $part] + \
          double([$master getWidth]) * [$master getHeight] / $region_density}]
        break
      }
    }
  }

  # size the strips and the flank slices
  # The strips above and below the bank block hold less than their parts
  # need, so each part also takes a slice of both flanks, tall enough for
  # the rest of its cells at the region density.
  set halo [ord::microns_to_dbu [lindex $macro_halo 0]]
  set flanks [expr {double($bank_x0 - $halo - [$core xMin]) + ([$core xMax] - $bank_x1 - $halo)}]
  set north_strip [expr {double([$core dx]) * ([$core yMax] - $bank_y1 - $halo)}]
  set south_strip [expr {double([$core dx]) * ($bank_y0 - $halo - [$core yMin])}]
  set north_slice [expr {max(0, int(ceil(([dict get $need north] - $north_strip) / $flanks)))}]
  set south_slice [expr {max(0, int(ceil(([dict get $need south] - $south_strip) / $flanks)))}]
  set flank_low [expr {$bank_y0 - $halo + $south_slice}]
  set flank_high [expr {$bank_y1 + $halo - $north_slice}]
  puts [format "place: north slice %.2f um, south slice %.2f um, flanks %.2f um tall" \
    [ord::dbu_to_microns $north_slice] [ord::dbu_to_microns $south_slice] [ord::dbu_to_microns [expr {$flank_high - $flank_low}]]]

  set middle [expr {($bank_x0 + $bank_x1) / 2}]
  set column [ord::microns_to_dbu [expr {$collector_width / 2}]]
  set west_x [expr {$bank_x0 - $halo}]
  set east_x [expr {$bank_x1 + $halo}]
  set parts [dict create \
    north [list \
      [list [$core xMin] [expr {$bank_y1 + $halo}] [$core xMax] [$core yMax]] \
      [list [$core xMin] $flank_high $west_x [expr {$bank_y1 + $halo}]] \
      [list $east_x $flank_high [$core xMax] [expr {$bank_y1 + $halo}]]] \
    south [list \
      [list [$core xMin] [$core yMin] [$core xMax] [expr {$bank_y0 - $halo}]] \
      [list [$core xMin] [expr {$bank_y0 - $halo}] $west_x $flank_low] \
      [list $east_x [expr {$bank_y0 - $halo}] [$core xMax] $flank_low]] \
    west [list [list [$core xMin] $flank_low $west_x $flank_high]] \
    east [list [list $east_x $flank_low [$core xMax] $flank_high]] \
    column [list [list [expr {$middle - $column + $halo}] [expr {$bank_y0 - $halo}] [expr {$middle + $column - $halo}] [expr {$bank_y1 + $halo}]]]]

  # guide each part, failing where its region is too small
  foreach {part patterns} $placement_regions {
    set region [odb::dbRegion_create $block $part]
    $region setRegionType INCLUSIVE
    set area 0.0
    foreach box [dict get $parts $part] {
      lassign $box x0 y0 x1 y1
      if {$x1 <= $x0 || $y1 <= $y0} continue
      odb::dbBox_create $region {*}$box
      set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
    }
    set group [odb::dbGroup_create $region $part]
    foreach inst [dict get $members $part] {
      $group addInst $inst
    }
    set fill [expr {100.0 * [dict get $need $part] * $region_density / $area}]
    puts [format "place: %d cells guided to the %s part, %.1f%% of its area" \
      [llength [dict get $members $part]] $part $fill]
    if {$fill > 100.0 * $region_density + 0.5} {
      error "place: the $part part's cells fill [format %.1f $fill]% of its region"
    }
  }
}

# keep the top's dispatch and broadcast copies in their channels
# Row N takes its words from the north channel and row S, mirrored, from the
# south one, so each row's copies stay beside the input edges that they
# drive and the shared words reach row S over the partitions on M7. The
# AHB slave, the crossings and the reset control keep to the center
# channel's west end, beside their pins, since left free the crossings
# drifted to the middle column, where the partitions' export pins meet the
# gather, and global routing overflowed 4,748 times there. A region also
# keeps every other cell out, so the west one ends well short of the first
# column's gather stages and gate controls.
if {$level_kind eq "top"} {
  set core [$block getCoreArea]
  set die_middle [expr {[[$block getDieArea] dy] / 2}]
  set north_bottom [$core yMax]
  set south_top [$core yMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set box [$inst getBBox]
    if {([$box yMin] + [$box yMax]) / 2 > $die_middle} {
      set north_bottom [expr {min($north_bottom, [$box yMin])}]
      set north_row_top [$box yMax]
    } else {
      set south_top [expr {max($south_top, [$box yMax])}]
      set south_row_bottom [$box yMin]
    }
  }
  set halo_y [ord::microns_to_dbu [lindex $macro_halo 1]]
  set west_end [expr {[$core xMin] + [ord::microns_to_dbu $west_channel_length]}]
  set channels [dict create \
    north [list [$core xMin] [expr {$north_row_top + $halo_y}] [$core xMax] [$core yMax]] \
    south [list [$core xMin] [$core yMin] [$core xMax] [expr {$south_row_bottom - $halo_y}]] \
    west [list [$core xMin] [expr {$south_top + $halo_y}] $west_end [expr {$north_bottom - $halo_y}]]]
  foreach {channel patterns} $placement_channels {
    set region [odb::dbRegion_create $block $channel]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[dict get $channels $channel]
    set group [odb::dbGroup_create $region $channel]
    set count 0
    set cell_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          $group addInst $inst
          incr count
          set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
          break
        }
      }
    }

    # fail where a channel's cells overfill it
    lassign [dict get $channels $channel] x0 y0 x1 y1
    set fill [expr {100.0 * $cell_area / (double($x1 - $x0) * ($y1 - $y0))}]
    puts [format "place: %d cells kept to the %s channel, %.1f%% of its area" $count $channel $fill]
    if {$fill > 100.0 * $place_density} {
      error "place: the $channel channel's cells fill [format %.1f $fill]% of it"
    }
  }
}

# thin the cells where the routes to the banks' ports crowd
# Each partial blockage {x0 y0 x1 y1 max_density} (um, %) holds global
# placement below its density and is removed before legalization, so that
# later stages see no blockage.
if {[info exists placement_blockages]} {
  foreach blockage $placement_blockages {
    lassign $blockage x0 y0 x1 y1 max_density
    set box [lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}]
    set partial [odb::dbBlockage_create $block {*}$box]
    $partial setMaxDensity $max_density
    puts "place: cells held below $max_density% in ($x0, $y0) to ($x1, $y1) um for global placement"
  }
}

# place cells with the pins still free
global_placement -skip_io -density $place_density

# stitch the scan chains from that placement
source flow/scripts/scan_stitch.tcl

# place pins by their cells, then the cells again
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
source flow/scripts/pins.tcl
global_placement -density $place_density {*}$placement_options

# drop the guides, so that port and repair buffers legalize where they stand
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# check that every endpoint is constrained
tee -variable messages -quiet { check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks }
puts $messages
if {[regexp -nocase {unconstrained|no clock|combinational loop} $messages]} {
  error "place: constraints leave paths out"
}

# buffer ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design

# repair the nets of ports that the constraints hold constant
# Neither buffer_ports nor repair_design touches a net under case analysis,
# and at the top the test_mode port's net reached the six partitions and
# their gate controls unbuffered, at 1.77 ns of slew. Each such port is
# freed for one more repair and then held at its value again.
if {[info exists held_ports] && [llength $held_ports]} {
  foreach {name value} $held_ports {
    unset_case_analysis [get_ports $name]
  }
  repair_design
  foreach {name value} $held_ports {
    set_case_analysis $value [get_ports $name]
  }
}

# repair setup
if {$repair_setup} {
  repair_timing -setup -setup_margin 0 -skip_pin_swap -verbose
}

# legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# report
set reports $out/reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/place_setup.txt
report_checks -path_delay max -group_path_count 1 -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_master} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "place: %d cells, SLVT share %.1f%%" $cells [expr {100.0 * $slvt / $cells}]]
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
puts [format "place: WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui $wns] [sta::time_sta_ui $tns]]
save_stage placed
