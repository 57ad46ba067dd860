# Pin placement

proc track_x {x} {
  return [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
}

proc ports_matching {patterns} {
  set names {}
  foreach port [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$port getName]]} {
        lappend names [$port getName]
        break
      }
    }
  }
  return $names
}

if {$level_kind eq "partition"} {
  # clock pin in the middle of the south edge, under the collector column
  set clock_x [track_x [expr {$core_x + $core_width / 2}]]
  place_pin -pin_name $clock_port -layer [lindex $pin_layer_vertical 0] \
    -location [list $clock_x 0] -pin_size {0.024 0.240} -force_to_die_boundary

  # inputs north, outputs south
  set_io_pin_constraint -direction input -region top:*
  set_io_pin_constraint -direction output -region bottom:*
} else {
  # clock and reset at the south-west corner, in the west strip
  set clock_x [track_x [expr {$side_strip / 2}]]
  place_pin -pin_name core_clk -layer [lindex $pin_layer_vertical 0] \
    -location [list $clock_x 0] -pin_size {0.024 0.240} -force_to_die_boundary
  place_pin -pin_name core_rst_n -layer [lindex $pin_layer_vertical 0] \
    -location [list [expr {$clock_x + 1.2}] 0] -pin_size {0.024 0.240} -force_to_die_boundary

  # operations and attributes along the whole north edge
  # The bits of the two words alternate along the edge, with the handshake
  # pins in the middle. The dispatch skids then spread over the north
  # channel, and each bit meets the six partitions' copies of the broadcast
  # register without crowding the channel's center, where 3,600 cells of a
  # 60 um pin span left 8,069 routing violations.
  set data_pins {}
  for {set bit 0} {$bit < 128} {incr bit} {
    if {$bit < 96} {
      lappend data_pins "op_data\[$bit\]"
    }
    lappend data_pins "attr_data\[$bit\]"
  }
  set half [expr {[llength $data_pins] / 2}]
  set north_pins [concat [lrange $data_pins 0 [expr {$half - 1}]] \
    {op_valid op_ready attr_valid attr_ready attr_quad[0] attr_quad[1] attr_quad[2]} \
    [lrange $data_pins $half end]]
  set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]
  set north_first [expr {$side_strip + $pin_corner_avoidance}]
  set north_step [expr {($die_width - 2 * $north_first) / ([llength $north_pins] - 1)}]
  foreach name $north_pins {
    set pin_x [track_x [expr {$north_first + [lsearch -exact $north_pins $name] * $north_step}]]
    place_pin -pin_name $name -layer [lindex $pin_layer_vertical 0] \
      -location [list $pin_x $die_height] -pin_size {0.024 0.240} -force_to_die_boundary
  }

  # export and LOD along the east edge
  set_io_pin_constraint -pin_names [ports_matching {exp_* lod_*}] -region right:*

  # AHB, fabric clock and reset, and test ports along the west edge
  set_io_pin_constraint -pin_names [ports_matching {ahb_* fab_clk fab_rst_n scan_* test_mode}] -region left:*
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance $pin_corner_avoidance -min_distance 2 -min_distance_in_tracks
