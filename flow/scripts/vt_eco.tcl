# Vt-swap ECO: the last setup, hold and slew misses of the routed layout

# Every stage that moves a cell routes wires again, and each such route
# moves slack and slew by a few picoseconds: partition sign-off 8 read
# setup -2.7 ps, hold -5.3 ps and slew over 0.32 ns on 51 pins at SS after
# the touch-up's whole reroute. This stage changes no wire and moves no
# cell. It swaps cells between their Vt flavors, whose layouts differ only
# in the implant layers (same outline, same pin shapes), so the routes stay
# valid and only the GDS changes:
#   setup  the cells of every path under the setup margin to SLVT;
#   slew   the drivers of every pin over the stage's slew target to SLVT;
#   hold   the launch register and combinational cells of every path
#          under the hold margin one flavor slower (SLVT to LVT, LVT to
#          RVT), each swap kept only where the cell's setup slack stays
#          above the setup margin and its output slew under the slew
#          target, and a register's own inputs keep their slack;
#   clock  for setup and hold left over, the tree cells above one end's
#          register one flavor faster or slower, each kept only where its
#          side improves and the other gets no worse over the whole level.
# Timing is read on the extracted routes of the routing fix's layout. A
# pin whose slew is set by its wire, not its driver, cannot be met here
# and is listed in reports/vt_eco_slew_left.txt.

set corners {slow fast}
# a top times the routed partition's views after its route
set partition_views final
source flow/scripts/load.tcl
source flow/scripts/eco_lib.tcl
source flow/scripts/slew_lib.tcl
load_stage fix
set ::clock_tree_built 1
load_constraints
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set reports $out/reports

# targets (ps): a margin on sign-off's limits, which read the same routes
# through their own extraction
if {![info exists vt_eco_setup_margin]} { set vt_eco_setup_margin 5.0 }
if {![info exists vt_eco_hold_margin]} { set vt_eco_hold_margin 5.0 }
if {![info exists vt_eco_max_slew]} { set vt_eco_max_slew 300.0 }
if {![info exists vt_eco_rounds]} { set vt_eco_rounds 10 }

annotate_extracted fix
set_slew_target $vt_eco_max_slew

# the worst slack of a check (max or min) over the level's paths, in ps
# After the swaps the session's worst-slack query (worst_slack_cmd) read
# -1342.3 ps on the partition, while its worst path, and a fresh session on
# the saved layout, read -12.3 ps; the stage therefore reads the worst path.
proc worst_path_slack {check} {
  set ends [find_timing_paths -path_delay $check -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return 1e9
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# the worst slack of a check at one endpoint pin, in ps
proc worst_pin_slack {pin_name check} {
  set ends [find_timing_paths -path_delay $check -to [sta::find_pin $pin_name] -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return 1e9
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

proc timing_summary {label} {
  set setup [worst_path_slack max]
  set hold [worst_path_slack min]
  set slew [dict size [slew_pins]]
  puts [format "vt_eco: %s: setup WNS %.1f ps, hold WNS %.1f ps, %d pins over the slew target" \
    $label $setup $hold $slew]
}

# a cell's master name split into stem and flavor, or {} for one that is
# not a standard cell of the three flavors
proc vt_split {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $name match stem tag]} {
    return [list $stem $tag]
  }
  return {}
}

# a cell that drives a clock net is the tree's, and stays
proc drives_clock {inst} {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$pin isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# a register or latch, whose own setup and hold times change with its
# flavor; the hold swaps leave them alone
proc clocked {inst} {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$pin isInputSignal] && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# a register's signal inputs other than its clock
proc data_input_pins {inst} {
  set pins {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$pin isInputSignal] && [$net getSigType] ne "CLOCK"} {
      lappend pins [sta::find_pin [$pin getName]]
    }
  }
  return $pins
}

proc swap_to {inst tag} {
  global db
  lassign [vt_split $inst] stem
  set twin [$db findMaster ${stem}$tag]
  if {$twin eq "NULL"} { return 0 }
  $inst swapMaster $twin
  return 1
}

proc output_pins {inst} {
  set pins {}
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      lappend pins [sta::find_pin [$pin getName]]
    }
  }
  return $pins
}

proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[vt_split $inst] eq {}} continue
    incr cells
    if {[lindex [vt_split $inst] 1] eq "SL"} { incr slvt }
  }
  return [expr {double($slvt) / $cells}]
}

timing_summary before
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/vt_eco_setup_before.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/vt_eco_hold_before.txt

# setup: the failing paths' cells to SLVT
set swapped_setup [swap_failing_paths $vt_eco_setup_margin $slvt_max_share $vt_eco_rounds]
timing_summary "after the setup swaps"

# slew: the drivers of the pins over the target to SLVT
set swapped_slew 0
set left {}
for {set round 1} {$round <= $vt_eco_rounds} {incr round} {
  set pins [slew_pins]
  set count 0
  set left {}
  foreach pin_name [dict keys $pins] {
    set drivers [slew_drivers $pin_name]
    set done 0
    foreach driver $drivers {
      set inst [sta::sta_to_db_inst [$driver instance]]
      if {$inst eq "NULL" || $inst eq "" || [drives_clock $inst]} continue
      set split [vt_split $inst]
      if {$split eq {} || [lindex $split 1] eq "SL"} continue
      if {[slvt_share] >= $slvt_max_share} {
        puts "vt_eco: SLVT share limit reached"
        break
      }
      swap_to $inst SL
      incr count
      set done 1
    }
    if {!$done} {
      lappend left [list $pin_name [dict get $pins $pin_name] [join [lmap d $drivers {get_full_name $d}]]]
    }
  }
  incr swapped_slew $count
  puts "vt_eco: slew round $round, [dict size $pins] pins over the target, $count drivers swapped to SLVT"
  if {$count == 0} break
}
set handle [open $reports/vt_eco_slew_left.txt w]
puts $handle "# pins over the slew target of $vt_eco_max_slew ps whose driver is already SLVT or is a clock tree cell"
foreach entry $left {
  puts $handle [join $entry "  "]
}
close $handle
timing_summary "after the slew swaps"

# hold: the failing paths' data cells one flavor slower, where setup and
# slew allow
# No cell goes to RVT whose RVT views at SS and FF disagree on their arcs
# (XOR2, XNOR2 and HAxp5, STA-1111 when the libraries are read).
set slower {SL L L R}
set no_rvt {XOR2* XNOR2* HAxp5*}
proc no_rvt_twin {stem} {
  global no_rvt
  foreach pattern $no_rvt {
    if {[string match $pattern $stem]} { return 1 }
  }
  return 0
}
set swapped_hold 0
set tried [dict create]
for {set round 1} {$round <= $vt_eco_rounds} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $vt_eco_hold_margin]
  if {[llength $ends] == 0} break
  # the candidates of every failing path, taken before any swap, since a
  # swap rebuilds the timing graph under the paths
  set candidates [dict create]
  foreach end $ends {
    foreach pin [[$end path] pins] {
      if {[get_property $pin direction] ne "output"} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || $inst eq "" || [drives_clock $inst]} continue
      if {[dict exists $tried $inst]} continue
      set split [vt_split $inst]
      if {$split eq {} || ![dict exists $slower [lindex $split 1]]} continue
      if {[dict get $slower [lindex $split 1]] eq "R" && [no_rvt_twin [lindex $split 0]]} continue
      dict set candidates $inst [lindex $split 1]
    }
  }
  set count 0
  dict for {inst from} $candidates {
    # a launch register's own data inputs keep their slack as capture
    # points: setup above the margin, hold no worse than the lower of
    # the margin and its value before
    set data_inputs {}
    if {[clocked $inst]} {
      set data_inputs [data_input_pins $inst]
    }
    set hold_before [dict create]
    foreach ipin $data_inputs {
      dict set hold_before $ipin [get_property $ipin slack_min]
    }
    swap_to $inst [dict get $slower $from]
    set keep 1
    foreach opin [output_pins $inst] {
      set slack [get_property $opin slack_max]
      set slew [get_property $opin slew_max]
      if {([string is double -strict $slack] && $slack < $vt_eco_setup_margin) ||
          ![string is double -strict $slew] || $slew > $vt_eco_max_slew} {
        set keep 0
      }
    }
    foreach ipin $data_inputs {
      set setup [get_property $ipin slack_max]
      set hold [get_property $ipin slack_min]
      set before [dict get $hold_before $ipin]
      if {([string is double -strict $setup] && $setup < $vt_eco_setup_margin) ||
          ([string is double -strict $hold] && [string is double -strict $before] &&
           $hold < min($before, $vt_eco_hold_margin))} {
        set keep 0
      }
    }
    if {$keep} {
      incr count
    } else {
      swap_to $inst $from
      dict set tried $inst 1
    }
  }
  incr swapped_hold $count
  puts [format "vt_eco: hold round %d, %d failing endpoints, %d cells swapped slower, hold WNS %.1f ps" \
    $round [llength $ends] $count [worst_path_slack min]]
  if {$count == 0} break
}

# setup and hold left on paths that the swaps above cannot mend: the
# clock of one end's register earlier or later, at the tree cells that
# drive its clock pin (the leaf and up to four levels above it). For setup
# the capture register's clock comes one flavor later or the launch
# register's one flavor earlier; for hold the launch register's later or
# the capture register's earlier. A swap stands only where the failing side
# improves and the other stays at or above the lower of its margin and its
# value before, over the whole level, and the tree cell's output slew
# stays within its clock slew budget.
proc clock_cells {register_pin depth} {
  set cells {}
  set inst [sta::sta_to_db_inst [$register_pin instance]]
  for {set level 0} {$level < $depth} {incr level} {
    if {$inst eq "NULL" || $inst eq ""} break
    set next NULL
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$pin isInputSignal] && [$net getSigType] eq "CLOCK"} {
        set drivers [get_pins -of_objects [get_nets [$net getName]] -filter "direction==output"]
        if {[llength $drivers] == 1} {
          set next [sta::sta_to_db_inst [[lindex $drivers 0] instance]]
        }
        break
      }
    }
    if {$next eq "NULL" || $next eq "" || [[$next getMaster] isBlock]} break
    lappend cells $next
    set inst $next
  }
  return $cells
}
if {![info exists vt_eco_clock_slew]} { set vt_eco_clock_slew 50.0 }
if {![info exists vt_eco_clock_depth]} { set vt_eco_clock_depth 5 }
set faster {L SL R L}
set swapped_clock 0
set tried_clock [dict create]
foreach {check margin other other_margin} [list max $vt_eco_setup_margin min $vt_eco_hold_margin \
                                                min $vt_eco_hold_margin max $vt_eco_setup_margin] {
  for {set round 1} {$round <= $vt_eco_rounds} {incr round} {
    set ends [find_timing_paths -path_delay $check -group_path_count 50 -endpoint_path_count 1 -slack_max $margin]
    if {[llength $ends] == 0} break
    # each candidate with the flavor that it would take
    set moves [dict create]
    foreach end $ends {
      set capture [[$end vertex] pin]
      set launch [lindex [[$end path] pins] 0]
      if {$check eq "max"} {
        set later $capture
        set earlier $launch
      } else {
        set later $launch
        set earlier $capture
      }
      foreach {register map} [list $later $slower $earlier $faster] {
        foreach cell [clock_cells $register $vt_eco_clock_depth] {
          if {[dict exists $tried_clock $cell] || [dict exists $moves $cell]} continue
          set split [vt_split $cell]
          if {$split eq {} || ![dict exists $map [lindex $split 1]]} continue
          dict set moves $cell [list [lindex $split 1] [dict get $map [lindex $split 1]]]
        }
      }
    }
    set count 0
    dict for {cell move} $moves {
      lassign $move from to
      dict set tried_clock $cell 1
      set failing_before [worst_path_slack $check]
      set other_before [worst_path_slack $other]
      if {![swap_to $cell $to]} continue
      set failing_after [worst_path_slack $check]
      set other_after [worst_path_slack $other]
      set slew 0.0
      foreach opin [output_pins $cell] {
        set slew [expr {max($slew, [get_property $opin slew_max])}]
      }
      if {$failing_after > $failing_before && $other_after >= min($other_before, $other_margin) &&
          $slew <= $vt_eco_clock_slew} {
        incr count
        puts [format "vt_eco: clock cell %s to %s for %s: %.1f to %.1f ps, other side %.1f to %.1f ps" \
          [$cell getName] [[$cell getMaster] getName] [expr {$check eq "max" ? "setup" : "hold"}] \
          $failing_before $failing_after $other_before $other_after]
      } else {
        swap_to $cell $from
      }
    }
    incr swapped_clock $count
    if {$count == 0} break
  }
}

puts "vt_eco: [llength $swapped_setup] cells to SLVT for setup, $swapped_slew for slew, $swapped_hold slower for hold, $swapped_clock clock tree cells"
puts [format "vt_eco: SLVT share %.1f%%" [expr {100.0 * [slvt_share]}]]
timing_summary after
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/vt_eco_setup.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/vt_eco_hold.txt

# delay cells on the hold misses that no swap mends
# The top's routed repair in top clock ECO 1 left one scan shift path at
# -40.2 ps of hold at SS: out_data[106] of the west column's export output
# skid, on the middle column's copy of the skid's clock gate, feeds the
# scan input of out_data[116] beside it, on the west column's copy, whose
# clock came 108 ps later. A swap moves such a path by a few picoseconds.
# With vt_eco_hold_cell set, each endpoint still under the hold margin
# gets delay cells ahead of its pin, one at a time while its hold slack is
# under the margin and its setup slack stays above the setup margin (at
# most four; a cell that breaks setup is taken out again). The delay
# cells are legalized alone and their nets and their neighbors' are routed
# again (every net, at a level that sets vt_eco_reroute all), so at a level
# that sets it this stage changes wires. The routing fix puts delay cells
# on the misses that it finds ahead of its own route (fix_hold_cell), and
# this stage then adds them only under vt_eco_hold_cell_margin.
set before_cells [cell_states]
set added 0

# slew that no swap mends: with vt_eco_slew_buffer set, each pin still over
# the target whose net a cell drives gets that cell's strongest twin (the
# same function and flavor, the widest drive of the name), and each pin
# whose net a port drives gets a buffer of that cell halfway along the
# straight line from the port. In top grid 5 the routing fix moved the
# test_mode buffer wire4850 to its loads, 151 um from the port, and
# sign-off read 331 ps at its input; an OR4x1 drove arriving[0] 84 um to
# the fix's repeater beside its loads (326 ps).
proc strongest_twin {inst} {
  global db
  set name [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+?)x[0-9p]+f?(_ASAP7_75t_(L|R|SL))$} $name match base tail]} {
    return NULL
  }
  set pins [lsort [lmap term [[$inst getMaster] getMTerms] {$term getName}]]
  set best NULL
  set best_width [[$inst getMaster] getWidth]
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      set other [$master getName]
      if {![regexp "^${base}x\[0-9p\]+f?${tail}\$" $other]} continue
      if {[lsort [lmap term [$master getMTerms] {$term getName}]] ne $pins} continue
      if {[$master getWidth] > $best_width} {
        set best $master
        set best_width [$master getWidth]
      }
    }
  }
  return $best
}
if {[info exists vt_eco_slew_buffer] && $vt_eco_slew_buffer ne ""} {
  unset_dont_use $vt_eco_slew_buffer
  set resized 0
  set buffered 0
  set done_nets [dict create]
  foreach pin_name [dict keys [slew_pins]] {
    set pin [sta::find_pin $pin_name]
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net eq "NULL" || [dict exists $done_nets [$net getName]]} continue
    dict set done_nets [$net getName] 1
    set drivers [slew_drivers $pin_name]
    if {[llength $drivers] == 1} {
      set inst [sta::sta_to_db_inst [[lindex $drivers 0] instance]]
      if {[drives_clock $inst]} continue
      set twin [strongest_twin $inst]
      if {$twin eq "NULL"} {
        puts "vt_eco: no stronger twin of [$inst getName] ([[$inst getMaster] getName]) for $pin_name"
        continue
      }
      puts "vt_eco: [$inst getName] from [[$inst getMaster] getName] to [$twin getName] for $pin_name"
      $inst swapMaster $twin
      incr resized
    } elseif {[llength $drivers] == 0 && [llength [$net getBTerms]] == 1} {
      set port [lindex [$net getBTerms] 0]
      set box [$port getBBox]
      set px [expr {([$box xMin] + [$box xMax]) / 2}]
      set py [expr {([$box yMin] + [$box yMax]) / 2}]
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set mx [ord::dbu_to_microns [expr {($px + $x) / 2}]]
      set my [ord::dbu_to_microns [expr {($py + $y) / 2}]]
      set new [sta::sta_to_db_inst [insert_buffer -buffer_cell $vt_eco_slew_buffer -net [sta::find_net [$net getName]] \
        -location [list $mx $my] -buffer_name vt_eco_slew]]
      if {$new eq "NULL" || $new eq ""} {
        error "vt_eco: no new buffer on [$net getName]"
      }
      puts [format "vt_eco: %s on %s at (%.2f, %.2f) um, halfway from port %s to %s" \
        [$new getName] [$net getName] $mx $my [$port getName] $pin_name]
      incr buffered
    }
  }
  puts "vt_eco: $resized drivers resized and $buffered port buffers added for slew"
  incr added [expr {$resized + $buffered}]
  timing_summary "after the slew repair"
}

if {[info exists vt_eco_hold_cell] && $vt_eco_hold_cell ne ""} {
  source flow/scripts/clock_balance.tcl
  if {![info exists vt_eco_hold_cell_margin]} {
    set vt_eco_hold_cell_margin $vt_eco_hold_margin
  }
  set cells [llength [add_hold_cells $vt_eco_hold_cell $vt_eco_hold_cell_margin $vt_eco_setup_margin vt_eco_hold]]
  puts "vt_eco: $cells delay cells added"
  incr added $cells
}
if {$added > 0} {
  # The new and resized cells' nets and their neighbors' are routed again
  # (vt_eco_reroute changed), or every signal net, keeping the clock
  # wires of the cells that did not change (all). Unset, it follows the
  # routing fix (touchup_reroute), and then routes only the changes.
  if {[info exists vt_eco_reroute]} {
    set reroute $vt_eco_reroute
  } elseif {[info exists touchup_reroute]} {
    set reroute $touchup_reroute
  } else {
    set reroute changed
  }
  if {$reroute ni {all changed}} {
    error "vt_eco: vt_eco_reroute is $reroute, not all or changed"
  }
  puts "vt_eco: routes again: $reroute"
  set_global_routing_layers
  global_route -start_incremental
  legalize_changes $before_cells 1
  set changed [changed_cells $before_cells]
  drop_routes $changed changed
  if {$reroute eq "all"} {
    foreach inst [$block getInsts] {
      drop_cell_routes $inst 0
    }
  }
  clear_access_points [concat $changed [cells_beside $changed]]
  global_route -end_incremental -allow_congestion
  if {$reroute eq "all"} {
    global_route -congestion_iterations $congestion_iterations -allow_congestion
  }
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set violations [route_changes $reports/vt_eco_drc.rpt $route_passes]
  puts "vt_eco: $violations violations after the route of its changes"
  timing_summary "after the route"
}

require_wires vt_eco
save_stage vt_eco
