# Partition abstract

source flow/scripts/load.tcl
load_stage placed
load_constraints
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# write the macro view and the slow timing view for the top
# The timing view comes from the placement with ideal clocks, so the top's
# timing against it is an estimate until the partition is routed.
write_abstract_lef -bloat_occupied_layers $out/$top.lef.part
file rename -force $out/$top.lef.part $out/$top.lef
write_timing_model -library_name ${top}_slow -cell_name $top $out/$top.lib.part
file rename -force $out/$top.lib.part $out/$top.lib
puts "abstract: $out/$top.lef and $out/$top.lib written"
