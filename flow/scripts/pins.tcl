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

  # operations and attributes at the centre of the north edge
  set middle [expr {$die_width / 2}]
  set_io_pin_constraint -pin_names [ports_matching {op_* attr_*}] \
    -region top:[expr {$middle - $north_span / 2}]-[expr {$middle + $north_span / 2}]

  # export and LOD along the east edge
  set_io_pin_constraint -pin_names [ports_matching {exp_* lod_*}] -region right:*

  # AHB, fabric clock and reset, and test ports along the west edge
  set_io_pin_constraint -pin_names [ports_matching {ahb_* fab_clk fab_rst_n scan_* test_mode}] -region left:*
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance $pin_corner_avoidance -min_distance 2 -min_distance_in_tracks
