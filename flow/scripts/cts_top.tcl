# Top clock tree

set corners {slow fast}
source flow/scripts/load.tcl
load_stage placed
load_constraints
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um, while the tree runs on M5 and
# M6 at about 19. The trunk will run on M7 at 13, so its estimate is slow.
set_wire_rc -clock -layer M5

source flow/scripts/clock_balance.tcl

# find the partitions and their gates
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions [list [$inst getName] $inst]
  }
}
set partitions [lmap entry [lsort -dictionary -index 0 $partitions] {lindex $entry 1}]
set partition_pins {}
set partition_gates {}
foreach partition $partitions {
  set pin [$partition findITerm $clock_port]
  set gate [[[$pin getNet] getFirstOutput] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    error "[$partition getName] is clocked by [$gate getName], not by a clock gate"
  }
  lappend partition_pins $pin
  lappend partition_gates $gate
}
puts "cts: [llength $partitions] partitions behind their own clock gates"

# find the channel and the columns
# The rows turn their clock pins to the channel between them, so the pins'
# mean height is the middle of the channel.
set channel_y 0.0
set column_xs {}
foreach pin $partition_pins {
  lassign [$pin getAvgXY] found x y
  set channel_y [expr {$channel_y + [um $y] / [llength $partition_pins]}]
  lappend column_xs [format %.1f [um $x]]
}
set column_xs [lsort -real -unique $column_xs]
set center_x [expr {([lindex $column_xs 0] + [lindex $column_xs end]) / 2}]
puts [format "cts: channel at y %.2f um, %d columns, center at x %.2f um" $channel_y [llength $column_xs] $center_x]

# take the sinks off the clock net
set clock_net [$block findNet $clock_port]
set free_sinks {}
set top_gates {}
foreach pin [$clock_net getITerms] {
  if {![$pin isInputSignal]} continue
  set inst [$pin getInst]
  if {$inst in $partition_gates} {
    $pin disconnect
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    lappend top_gates $pin
  } else {
    lappend free_sinks $pin
  }
}
foreach pin [concat $top_gates $free_sinks] {
  $pin disconnect
}
puts "cts: [llength $free_sinks] registers and [llength $top_gates] clock gates of the top on $clock_port"

# run the trunk to the center
# It runs from the clock pin straight to the channel, then along it, with
# its buffers evenly spaced.
set core [$block getCoreArea]
set box [[$block findBTerm $clock_port] getBBox]
set start_x [expr {min(max([um [$box xCenter]], [um [$core xMin]]), [um [$core xMax]])}]
set start_y [expr {min(max([um [$box yCenter]], [um [$core yMin]]), [um [$core yMax]])}]
set rise [expr {$channel_y - $start_y}]
set run [expr {$center_x - $start_x}]
set length [expr {abs($rise) + abs($run)}]
set stages [expr {max(1, int(ceil($length / $trunk_spacing)))}]
set net $clock_net
for {set stage 0} {$stage <= $stages} {incr stage} {
  set along [expr {$length * $stage / $stages}]
  if {$along <= abs($rise)} {
    set x $start_x
    set y [expr {$start_y + ($rise < 0 ? -$along : $along)}]
  } else {
    set x [expr {$start_x + ($run < 0 ? -1 : 1) * ($along - abs($rise))}]
    set y $channel_y
  }
  set net [add_buffer trunk_$stage $trunk_buffer $net $x $y]
}
set center_net $net
puts [format "cts: trunk of %.1f um with %d buffers" $length [expr {$stages + 1}]]

# branch to the column taps
# Every branch has the same number of buffers, spread evenly over its length,
# so the taps differ only by their wires.
set reach 0.0
foreach column_x $column_xs {
  set reach [expr {max($reach, abs($column_x - $center_x))}]
}
set stages [expr {max(1, int(ceil($reach / $trunk_spacing)))}]
set taps {}
foreach column_x $column_xs {
  set net $center_net
  set column [lsearch $column_xs $column_x]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$center_x + ($column_x - $center_x) * $stage / $stages}]
    set net [add_buffer tap_${column}_$stage $trunk_buffer $net $x $channel_y]
  }
  lappend taps $net
}
puts "cts: [llength $taps] taps of $stages buffers each"

# place the gates at their pins
# Each gate stands just outside the halo on the side of its partition's
# clock pin. It drives the partition's clock pin and the lockup latches of
# its chains, which took the RTL's ICGx1 140 ps at the slow corner, so it
# becomes the stronger gate that the settings name.
lassign $macro_halo halo_x halo_y
foreach partition $partitions pin $partition_pins gate $partition_gates {
  $gate swapMaster [[ord::get_db] findMaster $partition_gate_cell]
  lassign [$pin getAvgXY] found x y
  set box [$partition getBBox]
  set master [$gate getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set edges [list \
    [expr {$y - [$box yMin]}] [list [expr {$x - $width / 2}] [expr {[$box yMin] - [dbu $halo_y] - $height}]] \
    [expr {[$box yMax] - $y}] [list [expr {$x - $width / 2}] [expr {[$box yMax] + [dbu $halo_y]}]] \
    [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - [dbu $halo_x] - $width}] [expr {$y - $height / 2}]] \
    [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + [dbu $halo_x]}] [expr {$y - $height / 2}]]]
  lassign [lindex [lsort -integer -stride 2 -index 0 $edges] 1] gate_x gate_y
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED
  set column [lsearch $column_xs [format %.1f [um $x]]]
  [$gate findITerm CLK] connect [lindex $taps $column]
  puts [format "cts: %s beside %s at %.2f %.2f um" [$gate getName] [$partition getName] [um $gate_x] [um $gate_y]]
}

# hang the top's sinks on their column's branch
# Each register and gate of the top joins a branch beside the nearest
# column, fed from the center like the taps, with one net for registers
# and one for gates, so that no gated branch runs along the channel from
# the center. Hung below the tap instead, every sink came one tap stage
# later, and the balancer moved the whole tree 45 ps later with it.
set gate_nets {}
set top_nets {}
foreach column_x $column_xs tap $taps {
  set column [lsearch $column_xs $column_x]
  set net [add_buffer top_$column $trunk_buffer $center_net $column_x $channel_y]
  lappend top_nets $net
  lappend gate_nets [add_buffer top_gates_$column $trunk_buffer $net $column_x $channel_y]
}

# split the top's registers by channel as well
# The registers of a column lie in the north, center and south channels,
# and with one tree for them all, leaf nets of five to eleven registers
# joined two channels 85 to 95 um apart, at 128 ps of clock slew at TT in
# top sign-off 5. Each channel's registers of a column get a branch of
# their own, whose buffer stands at their mean height.
set north_row_bottom [$core yMax]
set south_row_top [$core yMin]
foreach partition $partitions {
  set box [$partition getBBox]
  if {[um [expr {([$box yMin] + [$box yMax]) / 2}]] > $channel_y} {
    set north_row_bottom [expr {min($north_row_bottom, [$box yMin])}]
  } else {
    set south_row_top [expr {max($south_row_top, [$box yMax])}]
  }
}
proc sink_band {pin} {
  global north_row_bottom south_row_top
  lassign [$pin getAvgXY] found x y
  if {$y >= $north_row_bottom} {
    return north
  } elseif {$y <= $south_row_top} {
    return south
  }
  return center
}
proc nearest_column {pin} {
  global column_xs
  lassign [$pin getAvgXY] found x y
  set best 0
  foreach column_x $column_xs {
    if {abs([um $x] - $column_x) < abs([um $x] - [lindex $column_xs $best])} {
      set best [lsearch $column_xs $column_x]
    }
  }
  return $best
}

# split the top's gates by column
# A gate whose sinks lie beside more than one column gets a copy for each
# further column, which takes that column's sinks. The operation and
# attribute skids follow their pins along the whole north edge, and under
# one gate each skid entry's tree spanned all three columns and came 70 ps
# after every other branch, which the balancer then gave to the whole tree.
set copies {}
foreach pin $top_gates {
  set gate [$pin getInst]
  set output [[$gate findITerm GCLK] getNet]
  set groups {}
  foreach sink [$output getITerms] {
    if {[$sink isInputSignal]} {
      dict lappend groups [nearest_column $sink] $sink
    }
  }
  foreach column [lrange [lsort -integer [dict keys $groups]] 1 end] {
    set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_column_$column]
    set net [odb::dbNet_create $block [$output getName]_column_$column]
    $net setSigType CLOCK
    foreach name {ENA SE} {
      set input [[$gate findITerm $name] getNet]
      if {$input ne "NULL"} {
        [$copy findITerm $name] connect $input
      }
    }
    [$copy findITerm GCLK] connect $net
    set sum_x 0.0
    set sum_y 0.0
    set sinks [dict get $groups $column]
    foreach sink $sinks {
      lassign [$sink getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      $sink disconnect
      $sink connect $net
    }
    $copy setLocation [expr {int($sum_x / [llength $sinks])}] [expr {int($sum_y / [llength $sinks])}]
    $copy setPlacementStatus PLACED
    lappend copies [$copy findITerm CLK]
  }
}
set top_gates [concat $top_gates $copies]
puts "cts: [llength $copies] copies of the top's gates for their further columns"

# strengthen the top's gates
# The trees behind the dispatch and broadcast gates in the north channel
# came latest of all, so every other sink net was padded to them.
foreach pin $top_gates {
  [$pin getInst] swapMaster [[ord::get_db] findMaster $top_gate_cell]
}

# cluster each channel's registers of a column by distance
# The tree builder does not cluster nets as small as these branches (25 to
# 40 registers), and in top route 5 its leaves still joined registers up to
# 106 by 70 um apart. The registers of a branch are taken in order of x and
# cut into clusters of at most register_cluster_size that span at most
# register_cluster_diameter um each way, and each cluster gets a branch
# buffer of its own at its centroid, at the same depth as before.
set branches {}
foreach pin $free_sinks {
  dict lappend branches "[nearest_column $pin] [sink_band $pin]" $pin
}
proc pin_xy {pin} {
  lassign [$pin getAvgXY] found x y
  return [list [um $x] [um $y]]
}
set clusters {}
foreach key [lsort [dict keys $branches]] {
  set placed {}
  foreach pin [dict get $branches $key] {
    lappend placed [concat [pin_xy $pin] [list $pin]]
  }
  set cluster {}
  set index 0
  foreach entry [lsort -real -index 0 $placed] {
    lassign $entry x y pin
    if {[llength $cluster]} {
      set xs [concat [lmap member $cluster {lindex $member 0}] $x]
      set ys [concat [lmap member $cluster {lindex $member 1}] $y]
      set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
      if {[llength $cluster] >= $register_cluster_size || $span > $register_cluster_diameter} {
        dict set clusters "$key $index" $cluster
        incr index
        set cluster {}
      }
    }
    lappend cluster $entry
  }
  dict set clusters "$key $index" $cluster
}
set register_nets {}
set widest 0.0
foreach key [dict keys $clusters] {
  lassign $key column band index
  set members [dict get $clusters $key]
  set xs [lmap member $members {lindex $member 0}]
  set ys [lmap member $members {lindex $member 1}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set widest [expr {max($widest, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set net [add_buffer top_registers_${column}_${band}_$index $trunk_buffer [lindex $top_nets $column] $x $y]
  lappend register_nets $net
  foreach member $members {
    [lindex $member 2] connect $net
  }
}
puts [format "cts: %d registers of the top in %d clusters of at most %d, the widest %.1f um across" \
  [llength $free_sinks] [dict size $clusters] $register_cluster_size $widest]
foreach pin $top_gates {
  $pin connect [lindex $gate_nets [nearest_column $pin]]
}

# legalize the trunk, the taps and the gates, then hold them in place
# The tree's buffers and the delay cells gather at the same points later,
# and legalizing them all at once pushed a partition's gate 84 um into the
# far channel, which put 170 ps of wire behind it.
detailed_placement
set held 0
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_(trunk|tap|top)_} [$inst getName]] || $inst in $partition_gates} {
    $inst setPlacementStatus LOCKED
    incr held
  }
}
puts "cts: $held trunk buffers and gates held in place"

# list the nets to build
# The tree builder rebuffers every net of a listed clock, trunk included, so
# only the top's roots and the nets behind the gates are named. A partition's
# gate also drives the lockup latches at its chains' ends, and alone it gave
# its clock pin about 200 ps of slew at the slow corner. The other clocks get
# their trees the same way from their ports.
proc gated_nets {net} {
  set nets {}
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[$pin isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
      lappend nets [[$inst getFirstOutput] getNet]
    }
  }
  return $nets
}
set roots [concat $register_nets $gate_nets]
foreach net $gate_nets {
  lappend roots {*}[gated_nets $net]
}
foreach pin $partition_pins {
  lappend roots [$pin getNet]
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port eq "NULL" || [$port getNet] eq $clock_net} continue
    lappend roots [$port getNet] {*}[gated_nets [$port getNet]]
  }
}
set root_names [lmap net $roots {$net getName}]
puts "cts: trees for [llength $root_names] nets"

# build the trees
# The latency balancer warns for each register below the named nets
# (CTS-0179) until the message limit, which only fills the log.
suppress_message CTS 179
clock_tree_synthesis -clk_nets [join $root_names] -root_buf $clock_root_buffer \
  -buf_list $clock_buffers -sink_clustering_enable -repair_clock_nets {*}$clock_tree_options

# time the trees
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# read the partitions' insertion
# The clock tree arcs give the earliest and latest register of each corner.
# A setting can stand in for the slow corner's, where the view has no tree.
set insertions {}
foreach corner $corners {
  set view [lindex [corner_macro_libs $corner] 0]
  set file [open $view]
  set text [read $file]
  close $file
  set pair {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $kind]
    if {![regexp $pattern $text match delay]} {
      error "no $kind clock tree path in $view"
    }
    lappend pair $delay
  }
  dict set insertions $corner $pair
}
if {[info exists partition_insertion]} {
  dict set insertions slow $partition_insertion
}
dict for {corner pair} $insertions {
  puts [format "cts: partition insertion at the %s corner %.1f to %.1f ps" $corner {*}$pair]
}
set insertion [expr {[tcl::mathop::+ {*}[dict get $insertions slow]] / 2}]

# delay every sink net to the latest one
set branch_pin [[$block findInst clkbuf_top_0] findITerm A]
measure_delay_cells $branch_pin $clock_delay_cells
set target [balance_tree $center_net 3]
puts [format "cts: sink nets balanced to %.1f ps" $target]
puts "cts: [hold_tree $center_net] tree cells held in place"

# keep the trunk apart from signal wires
# The trunk and the column branches take twice the spacing. On the last
# route they ran through the crowded channels, and routing added about
# 80 ps to the tree. M6 and M7 allow no width between 0.032 and 0.16 um,
# so the rule keeps the width.
create_ndr -name clock_trunk -spacing {M4:0.048 M5:0.048 M6:0.064 M7:0.064} \
  -width {M4:0.024 M5:0.024 M6:0.032 M7:0.032}
set trunk_nets 0
foreach net [$block getNets] {
  if {[regexp {^clknet_(trunk|tap|top)_} [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "cts: $trunk_nets trunk nets on the double-spaced rule"

# read the constraints again with the tree built
# The port budgets then count from the mean arrival at the registers.
set ::clock_tree_built 1
load_constraints
estimate_parasitics -placement

# repair setup and hold at both corners
repair_design
repair_timing -setup -setup_margin 0 -skip_pin_swap
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
set_dont_use $hold_cells

# legalize, then repair setup again where the hold buffers moved cells
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -skip_pin_swap
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# report insertion and skew on the same estimate as the balancing
# A partition's registers lie between its clock pin's arrival plus its
# earliest insertion and the pin's arrival plus its latest.
estimate_tree
proc range {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [format "%.1f to %.1f ps, skew %.1f ps" $low $high [expr {$high - $low}]]
}
set top_sinks {}
foreach top_net $top_nets {
  foreach entry [tree_nets "" $top_net] {
    lappend top_sinks {*}[lindex [tree_children [lindex $entry 1]] 1]
  }
}
foreach corner $corners pins [arrivals $partition_pins] registers [arrivals $top_sinks] {
  lassign [dict get $insertions $corner] insertion_min insertion_max
  set inside [list [expr {[tcl::mathfunc::min {*}$pins] + $insertion_min}] [expr {[tcl::mathfunc::max {*}$pins] + $insertion_max}]]
  puts "cts: $corner corner, partition clock pins [range $pins]"
  puts "cts: $corner corner, partition registers [range $inside]"
  puts "cts: $corner corner, [llength $registers] top registers [range $registers]"
  puts "cts: $corner corner, registers of both levels [range [concat $inside $registers]]"
}
set delays 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_delay_* [$inst getName]]} {
    incr delays
  }
}
puts "cts: $delays delay cells"
set reports $out/reports
foreach corner $corners {
  report_clock_latency -scenes $corner -include_internal_latency -digits 1 > $reports/cts_latency_$corner.txt
  report_clock_skew -scenes $corner -digits 1
}

# report timing
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/cts_hold.txt
report_checks -path_delay max -group_path_count 1 -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1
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
