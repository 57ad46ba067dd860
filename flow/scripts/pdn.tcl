# Power grid

source flow/scripts/load.tcl
load_stage floorplan
set block [ord::get_db_block]

# connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level_kind eq "partition"} {
  # M1 rails, M5 and M6 straps, M6 straps as the supply pins
  define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing 0.072 -pitch $strap_pitch \
    -offset [expr {[lindex $strap_span 0] + $strap_width / 2}]
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513

  # a strap pair beside each edge of the bank column
  # The banks and their halos cut the core's M5 straps, so the rails of the
  # column between the banks are fed from one side only near each edge. In
  # sign-off 6 the last pair stood 4.2 um from the column's east edge, where
  # the drop peaked (0.43% on VSS against 0.4%, at the root clock buffer).
  # Where an edge lies more than half a pitch beyond the nearest pair, one
  # more pair stands half a pitch inside it.
  set core_x0 [ord::dbu_to_microns [[$block getCoreArea] xMin]]
  set column_x0 {}
  set column_x1 {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
      set edge [expr {[ord::dbu_to_microns [$box xMax]] + [lindex $macro_halo 0]}]
      if {$column_x0 eq "" || $edge > $column_x0} { set column_x0 $edge }
    } else {
      set edge [expr {[ord::dbu_to_microns [$box xMin]] - [lindex $macro_halo 0]}]
      if {$column_x1 eq "" || $edge < $column_x1} { set column_x1 $edge }
    }
  }
  set pair_width [expr {[lindex $strap_span 1] - [lindex $strap_span 0]}]
  set first_pair [expr {$core_x0 + [lindex $strap_span 0]}]
  set west [expr {$first_pair + ceil(($column_x0 - $first_pair) / $strap_pitch) * $strap_pitch}]
  set east [expr {$first_pair + floor(($column_x1 - $pair_width - $first_pair) / $strap_pitch) * $strap_pitch}]
  set edge_pairs {}
  if {$west - $column_x0 > $strap_pitch / 2} {
    lappend edge_pairs [expr {$west - $strap_pitch / 2}]
  }
  if {$column_x1 - ($east + $pair_width) > $strap_pitch / 2} {
    lappend edge_pairs [expr {$east + $strap_pitch / 2}]
  }
  foreach pair $edge_pairs {
    add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing 0.072 -pitch $strap_pitch \
      -offset [expr {$pair - $core_x0 + $strap_width / 2}] -number_of_straps 1
    puts [format "pdn: a strap pair at x = %.3f um beside the bank column (%.3f to %.3f um)" $pair $column_x0 $column_x1]
  }
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # banks: their own M5 straps on the M4 supply bars, the middle pair centred
  # pdngen cuts the core's M5 straps out of each bank and its halo, so these
  # straps alone feed the bars, and no strap can end up on a bar end. The
  # halo is left out above and below, because the north and south banks abut
  # and each one's halo cut the other's straps off its nearest three bars.
  set bank_width [ord::dbu_to_microns [[[ord::get_db] findMaster $macro_master] getWidth]]
  set bank_offset [expr {$bank_width / 2 - 0.036 - $strap_width / 2 - $bank_strap_pitch}]
  set bank_halo [list [lindex $macro_halo 0] 0 [lindex $macro_halo 0] 0]
  define_pdn_grid -name banks -voltage_domains CORE -macro -cells $macro_master -halo $bank_halo
  add_pdn_stripe -grid banks -layer M5 -width $strap_width -spacing 0.072 -pitch $bank_strap_pitch -offset $bank_offset
  add_pdn_connect -grid banks -layers {M4 M5}
  add_pdn_connect -grid banks -layers {M5 M6}
} else {
  # M1 rails in the channels, M7 straps over everything, M8 and M9 mesh
  define_pdn_grid -name core -voltage_domains CORE
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

  # M7 pairs across the whole core, the partitions' middles halfway between
  # two pairs. The pitch divides the column pitch, so every partition meets
  # the same pairs, and no strap ends at a partition's edge. The partitions'
  # side edges lie 0.31 um from a pair's centre when a pair is centred on
  # their middles, so that a strap stands astride each edge; half a pitch
  # further, every strap clears both side edges by 0.635 um.
  set core_x0 [ord::dbu_to_microns [[$block getCoreArea] xMin]]
  set pair_middle [expr {($m7_width + $m7_spacing) / 2}]
  set m7_offset ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set box [$inst getBBox]
    set middle [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2}]
    set offset [expr {round(1000 * fmod($middle + $m7_pitch / 2 - $core_x0 - $pair_middle, $m7_pitch)) / 1000.0}]
    if {$m7_offset eq ""} {
      set m7_offset $offset
    } elseif {abs($offset - $m7_offset) > 0.0005} {
      error "pdn: [$inst getName] would meet M7 pairs at offset $offset, the others at $m7_offset"
    }
  }
  puts [format "pdn: M7 pairs %.3f um wide every %.3f um from offset %.3f um" $m7_width $m7_pitch $m7_offset]
  add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
  add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
  add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
  add_pdn_connect -grid core -layers {M1 M2}
  # Wider cut pitches keep the via arrays within the deck's spacing rules.
  # The stacks from the rails to M7 broke the V6 spacing 17,633 times with
  # the default pitch.
  # Two cuts a stack keep each stack's M3 to M5 pads 0.11 um wide. With
  # seven, every rail under an M7 strap carried 0.5 um pads, and 83 of the
  # 84 routing violations of top route 6 lay on M3 under the straps. The
  # stack's single V5 cut limits its current either way.
  add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.078 0.078} -max_columns 2
  add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.114 0.114}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

  # partitions: their M6 straps meet the core's M7
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $macro_master -halo {0 0 0 0}
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
}
pdngen

# draw the banks' supply bars
# The SRAM has no layout of its own, so in the GDS each via from a bank's
# M5 straps stands on a bare M4 patch the strap's width by the bar's
# 0.096 um height, and the deck's M4.W.3 rule (a vertical width an even
# multiple of the minimum) marked 612 such patches in top sign-off 5. Each
# bar is drawn on its own net, exactly over the macro's pin shape, so the
# vias' patches merge into bars that run the macro's width.
if {$level_kind eq "partition"} {
  set bars 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
      error "pdn: [$inst getName] stands in $orient, and the bars are drawn for R0 and MY only"
    }
    foreach name {VDD VSS} {
      set iterm [$inst findITerm $name]
      set net [$iterm getNet]
      set wire [odb::dbSWire_create $net ROUTED]
      set x_low {}
      set x_high {}
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          set layer [$shape getTechLayer]
          if {$layer eq "NULL" || [$layer getName] ne "M4"} continue
          if {$orient eq "R0"} {
            set x0 [expr {[$box xMin] + [$shape xMin]}]
            set x1 [expr {[$box xMin] + [$shape xMax]}]
          } else {
            set x0 [expr {[$box xMax] - [$shape xMax]}]
            set x1 [expr {[$box xMax] - [$shape xMin]}]
          }
          set y0 [expr {[$box yMin] + [$shape yMin]}]
          set y1 [expr {[$box yMin] + [$shape yMax]}]
          odb::dbSBox_create $wire $layer $x0 $y0 $x1 $y1 STRIPE
          lappend x_low $x0
          lappend x_high $x1
          incr bars
        }
      }
      # the drawn bars must lie where the database puts the pin
      set pin [$iterm getBBox]
      if {[tcl::mathfunc::min {*}$x_low] != [$pin xMin] || [tcl::mathfunc::max {*}$x_high] != [$pin xMax]} {
        error "pdn: the bars drawn for [$inst getName]/$name miss its pin"
      }
    }
  }
  puts "pdn: $bars supply bars drawn over the banks"
}

# list the bump feed points for sign-off
# Bumps alternate VDD and VSS as a checkerboard. Each is fed along the M9
# straps of its own rail under its whole landing, one point a strap width,
# since a single point a strap left the current to spread through M9 at
# 0.4 ohm a square (6.0% of drop on VDD against 2.0%).
if {$level_kind eq "top"} {
  set die [$block getDieArea]
  set die_width [ord::dbu_to_microns [$die dx]]
  set die_height [ord::dbu_to_microns [$die dy]]
  set straps {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
        set strap_width [ord::dbu_to_microns [$wire getDX]]
        dict lappend straps $name [list \
          [expr {([ord::dbu_to_microns [$wire xMin]] + [ord::dbu_to_microns [$wire xMax]]) / 2}] \
          [ord::dbu_to_microns [$wire yMin]] [ord::dbu_to_microns [$wire yMax]]]
      }
    }
  }
  set points {VDD {} VSS {}}
  set bumps 0
  for {set row 0} {$bump_offset + $row * $bump_pitch < $die_height} {incr row} {
    set y [expr {$bump_offset + $row * $bump_pitch}]
    for {set column 0} {$bump_offset + $column * $bump_pitch < $die_width} {incr column} {
      set x [expr {$bump_offset + $column * $bump_pitch}]
      set name [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
      incr bumps
      foreach strap [dict get $straps $name] {
        lassign $strap strap_x low high
        if {abs($strap_x - $x) > $bump_landing / 2} continue
        set count [expr {int($bump_landing / $strap_width)}]
        for {set step 0} {$step <= $count} {incr step} {
          set point_y [expr {$y - $bump_landing / 2 + $step * $bump_landing / $count}]
          if {$point_y >= $low && $point_y <= $high} {
            dict lappend points $name [format {["M9", %.3f, %.3f]} $strap_x $point_y]
          }
        }
      }
    }
  }
  set handle [open $out/reports/power_sources.toml w]
  foreach name {VDD VSS} {
    puts $handle "sources.$name = \[[join [dict get $points $name] {, }]\]"
  }
  close $handle
  puts "pdn: $bumps bumps, [llength [dict get $points VDD]] VDD and [llength [dict get $points VSS]] VSS feed points"
}

# check that every supply pin is connected
set open 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      puts "pdn: [$inst getName]/[[$pin getMTerm] getName] is not connected"
      incr open
    }
  }
}
if {$open} {
  error "pdn: $open supply pins are not connected"
}
# The top has no supply pins, since its bumps feed it, so its grid is
# checked for connection alone.
set grid_options {}
if {$level_kind eq "top"} {
  set grid_options -dont_require_terminals
}
foreach net {VDD VSS} {
  check_power_grid -net $net {*}$grid_options
}
puts "pdn: every supply pin connected, grid checked"
save_stage pdn
