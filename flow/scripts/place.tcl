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
  set halo [ord::microns_to_dbu [lindex $macro_halo 0]]
  set slice [ord::microns_to_dbu $south_slice]
  set middle [expr {($bank_x0 + $bank_x1) / 2}]
  set column [ord::microns_to_dbu [expr {$collector_width / 2}]]
  set parts [dict create \
    north [list [list [$core xMin] [expr {$bank_y1 + $halo}] [$core xMax] [$core yMax]]] \
    south [list \
      [list [$core xMin] [$core yMin] [$core xMax] [expr {$bank_y0 - $halo}]] \
      [list [$core xMin] [expr {$bank_y0 - $halo}] [expr {$bank_x0 - $halo}] [expr {$bank_y0 + $slice}]] \
      [list [expr {$bank_x1 + $halo}] [expr {$bank_y0 - $halo}] [$core xMax] [expr {$bank_y0 + $slice}]]] \
    west [list [list [$core xMin] [expr {$bank_y0 + $slice}] [expr {$bank_x0 - $halo}] [expr {$bank_y1 + $halo}]]] \
    east [list [list [expr {$bank_x1 + $halo}] [expr {$bank_y0 + $slice}] [$core xMax] [expr {$bank_y1 + $halo}]]] \
    column [list [list [expr {$middle - $column + $halo}] [expr {$bank_y0 - $halo}] [expr {$middle + $column - $halo}] [expr {$bank_y1 + $halo}]]]]
  foreach {part patterns} $placement_regions {
    set region [odb::dbRegion_create $block $part]
    $region setRegionType INCLUSIVE
    foreach box [dict get $parts $part] {
      odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region $part]
    set members 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          $group addInst $inst
          incr members
          break
        }
      }
    }
    puts "place: $members cells guided to the $part part"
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
