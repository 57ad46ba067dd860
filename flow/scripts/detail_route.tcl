# Detailed route

source flow/scripts/load.tcl
load_stage grt
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# route and count the violations left
set reports $out/reports
detailed_route -output_drc $reports/route_drc.rpt -save_guide_updates -verbose 1
set violations [detailed_route_num_drvs]
puts "detail route: $violations violations"
if {$violations > 0} {
  error "detail route: $violations violations left, see $reports/route_drc.rpt"
}
save_stage routed
