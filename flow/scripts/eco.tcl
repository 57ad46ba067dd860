# Routed repair

set corners {slow fast}
source flow/scripts/load.tcl
load_stage routed
set ::clock_tree_built 1
load_constraints
source $platform_dir/setRC.tcl
set_global_routing_layers
set block [ord::get_db_block]

# pass the layout on unchanged at a level without routed repair
if {!$eco_repair} {
  puts "eco: no routed repair at this level"
  save_stage eco
  exit
}

# time the extracted routes at each corner
# The routes are extracted in a session of their own, since extraction here
# would drop the router's patches from the layout that the ECO then routes
# (the first ECO route met 1,241,361 violations in its first pass).
proc annotate_extracted {} {
  global corners out
  set spef $out/eco_routed.spef
  exec env EXTRACT_ODB=$out/routed.odb EXTRACT_SPEF=$spef LEVEL=$::env(LEVEL) \
    openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/scripts/extract.tcl >@ stdout 2>@ stderr
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  file delete $spef
}
annotate_extracted
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# note each cell's place and master before the repair
proc cell_state {inst} {
  return [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# repair slew and capacitance, then hold, then setup
# The routed layout broke the libraries' slew limit on a few hundred pins
# at the slow corner (long scan-enable and writeback nets), which the
# repair of the placed design had met on estimated wires.
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0
set_dont_use $hold_cells
repair_timing -setup -setup_margin 0 -skip_pin_swap

# legalize the new and resized cells, holding the rest in place
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[dict get $before $name] eq [cell_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# drop the routes of every net on a new, moved or resized cell
# On the partition the router left about 3,500 violations after nine passes
# over the 701 nets of one repair, against a single one after a whole route
# of the same layout, so there every signal net is routed again.
set dropped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$eco_reroute ne "all" && [dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} continue
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr dropped
    }
  }
}
puts "eco: routes of $dropped nets dropped"

# route the changes
# The routed wires of every other net count as blockages in an incremental
# route, so it is let through with the overflow that they leave.
global_route -end_incremental -allow_congestion
if {$eco_reroute eq "all"} {
  global_route -congestion_iterations $congestion_iterations -allow_congestion
}
set reports $out/reports
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# route, dropping the wires of any pin that has lost its access point
# The router stops with DRT-1231 on an untouched pin that a moved neighbor
# now blocks. That net's wires are dropped, and the route is run again.
for {set attempt 1} {1} {incr attempt} {
  set failed [catch {tee -variable route_log [list detailed_route -output_drc $reports/eco_drc.rpt \
    -droute_end_iter $route_passes -verbose 1]} message]
  if {!$failed} break
  if {$attempt > 10 || ![regexp {Pin (\S+) does not have access point} $route_log match pin_name]} {
    error "eco: detailed route failed: $message"
  }
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "eco: no cell for $pin_name"
  }
  set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: routes of [$net getName] dropped for $pin_name, route attempt [expr {$attempt + 1}]"
}
set violations [detailed_route_num_drvs]
puts "eco: $violations violations"

save_stage eco

# time the result again
# The layout is saved first, since extraction drops the router's patches.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/eco_final.spef
foreach corner $corners {
  read_spef -corner $corner $out/eco_final.spef
}
file delete $out/eco_final.spef
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "eco: WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
