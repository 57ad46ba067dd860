# Quad partition constraints

# Times are in ps and loads in fF, the units of the ASAP7 Liberty. Sign-off
# names the mode in SIGNOFF_MODE; the flow reads this file without one and
# then leaves the scan ports free, so that shift paths are repaired too. The
# flow's view mode writes the timing views for the top with both test ports
# free.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# core clock
set period 1250.0
if {$mode eq "shift"} {
  set period 10000.0
}
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks core_clk]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file has only a typical view, so it is derated by 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# mode
if {$mode eq "shift"} {
  # Scan shift selects the scan input of every flop.
  set_case_analysis 1 [get_ports scan_en]
  # Test mode is high during scan shift.
  set_case_analysis 1 [get_ports test_mode]
} elseif {$mode ne "view"} {
  # Test mode is low in functional operation, and the flow builds for that too.
  set_case_analysis 0 [get_ports test_mode]
  if {$mode eq "func"} {
    # Scan is off in functional operation.
    set_case_analysis 0 [get_ports scan_en]
  } else {
    # The flow leaves scan enable free, so that shift paths are repaired too.
    # It changes only between shift cycles of 10 ns, eight core periods.
    set_multicycle_path 8 -setup -from [get_ports scan_en]
    # The hold check of that multicycle stays on the launching edge.
    set_multicycle_path 7 -hold -from [get_ports scan_en]
  }
}

# drivers and loads
set clock_input [get_ports core_clk]
set data_inputs [get_ports {core_rst_n cfg_quad_id[*] op_valid op_data[*] attr_valid attr_data[*] exp_credit lod_credit}]
set data_outputs [get_ports {op_credit attr_credit exp_valid exp_slot[*] exp_target[*] exp_mask[*] exp_data[*] lod_valid lod_data[*] stat_busy stat_retired}]
set test_controls [get_ports {scan_en test_mode}]
set test_inputs [get_ports {scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
# The timing views for the top are written without a driver on the clock
# port, since write_timing_model counts it into every arc.
if {$mode ne "view"} {
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y $clock_input
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $test_controls
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $test_inputs
set_load 5 $data_outputs
set_load 5 $test_outputs

# boundary budgets
# Every transfer with the top is registered on both sides. The top's side of
# such a path crosses a 12 um channel to the farthest column, so it gets 60% of
# the period and the partition, whose boundary register sits at its pin, 40%.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set input_budget [expr {0.60 * $period}]
set output_budget [expr {0.60 * $period}]
set_input_delay {*}$outside -max $input_budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $output_budget $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# test ports
# Scan enable and test mode change only between shift and capture, so they
# have the whole period to spread. Scan data gets half the period on each side.
set test_budget [expr {0.50 * $period}]
set_input_delay {*}$outside -max 0 $test_controls
set_input_delay {*}$outside -min 0 $test_controls
set_input_delay {*}$outside -max $test_budget $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max $test_budget $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
