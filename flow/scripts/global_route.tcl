# Global route

set corners {slow fast}
source flow/scripts/load.tcl
load_stage cts
set ::clock_tree_built 1
load_constraints
source $platform_dir/setRC.tcl
set_global_routing_layers

# route the clock nets without the tree builder's double-spaced rule
# With the rule on its tree nets the top's route kept restarting to drop it
# net by net, and at the partition's bank corners those nets alone
# overflowed M4. The top's trunk keeps its own rule.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] ne "clock_trunk"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "global route: double-spaced rule taken off $cleared nets"

# route and count the overflow that remains
# A level that still overflows goes on to detailed routing, where the
# router's violations show what the overflow costs.
set reports $out/reports
global_route -congestion_iterations $congestion_iterations -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The design is not repaired here. An incremental route after a repair
# ran for over 45 minutes on one thread without ending, and a fresh route
# after it detoured around the moved cells and read -303 ps. The clock
# tree stage repairs setup with a margin for the routes instead, and the
# routed layout is repaired by an ECO stage.

# report
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/grt_setup.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/grt_hold.txt
foreach corner $corners {
  report_checks -scenes $corner -path_delay min_max -group_path_count 1 -format end -digits 1
}
report_design_area
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "global route: WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
save_stage grt
