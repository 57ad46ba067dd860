# Top level constraints

# Times are in ps and loads in fF, the units of the ASAP7 Liberty. Sign-off
# names the mode in SIGNOFF_MODE; the flow reads this file without one and
# then leaves the scan ports free, so that shift paths are repaired too.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clocks
# In scan shift both clocks run at 10 ns and in phase, so the fabric
# registers at the end of chain 15 shift with the core chains.
set core_period 1250.0
set fab_period 2500.0
if {$mode eq "shift"} {
  set core_period 10000.0
  set fab_period 10000.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
if {$mode eq "shift"} {
  # Scan shift selects the scan input of every flop.
  set_case_analysis 1 [get_ports scan_en]
  # Test mode is high during scan shift.
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Test mode is low in functional operation, so the reset synchronizers are
  # in use, and the flow builds for that too.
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
set clock_ports [get_ports {core_clk fab_clk}]
set reset_ports [get_ports {core_rst_n fab_rst_n}]
set op_inputs [get_ports {op_valid op_data[*]}]
set op_outputs [get_ports op_ready]
set attr_inputs [get_ports {attr_valid attr_quad[*] attr_data[*]}]
set attr_outputs [get_ports attr_ready]
set exp_inputs [get_ports exp_ready]
set exp_outputs [get_ports {exp_valid exp_quad[*] exp_slot[*] exp_target[*] exp_mask[*] exp_data[*]}]
set lod_inputs [get_ports lod_ready]
set lod_outputs [get_ports {lod_valid lod_data[*]}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set test_controls [get_ports {scan_en test_mode}]
set test_inputs [get_ports {scan_in[*]}]
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set fab_test_outputs [get_ports {scan_out[15]}]
# The timing views for the chip are written without a driver on the clock
# ports, since write_timing_model counts it into every arc.
if {$mode ne "view"} {
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y $clock_ports
}
foreach ports [list $reset_ports $op_inputs $attr_inputs $exp_inputs $lod_inputs $ahb_inputs $test_controls $test_inputs] {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $ports
}
foreach ports [list $op_outputs $attr_outputs $exp_outputs $lod_outputs $ahb_outputs $test_outputs $fab_test_outputs] {
  set_load 5 $ports
}

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# operations
set_input_delay {*}$core_outside -max 500 $op_inputs
set_input_delay {*}$core_outside -min 0 $op_inputs
set_output_delay {*}$core_outside -max 500 $op_outputs
set_output_delay {*}$core_outside -min 0 $op_outputs

# attributes
set_input_delay {*}$core_outside -max 550 $attr_inputs
set_input_delay {*}$core_outside -min 0 $attr_inputs
set_output_delay {*}$core_outside -max 550 $attr_outputs
set_output_delay {*}$core_outside -min 0 $attr_outputs

# export
set_input_delay {*}$core_outside -max 600 $exp_inputs
set_input_delay {*}$core_outside -min 0 $exp_inputs
set_output_delay {*}$core_outside -max 600 $exp_outputs
set_output_delay {*}$core_outside -min 0 $exp_outputs

# LOD
set_input_delay {*}$core_outside -max 625 $lod_inputs
set_input_delay {*}$core_outside -min 0 $lod_inputs
set_output_delay {*}$core_outside -max 625 $lod_outputs
set_output_delay {*}$core_outside -min 0 $lod_outputs

# AHB-Lite on the fabric clock
set_input_delay {*}$fab_outside -max 1000 $ahb_inputs
set_input_delay {*}$fab_outside -min 0 $ahb_inputs
set_output_delay {*}$fab_outside -max 1000 $ahb_outputs
set_output_delay {*}$fab_outside -min 0 $ahb_outputs

# test ports
# Scan enable and test mode change only between shift and capture, so they
# have the whole period to spread. Scan data gets half the period on each side.
set test_budget [expr {0.50 * $core_period}]
set_input_delay {*}$core_outside -max 0 $test_controls
set_input_delay {*}$core_outside -min 0 $test_controls
set_input_delay {*}$core_outside -max $test_budget $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max $test_budget $test_outputs
set_output_delay {*}$core_outside -min 0 $test_outputs

# chain 15 ends on the fabric registers
set fab_test_budget [expr {0.50 * $fab_period}]
set_output_delay {*}$fab_outside -max $fab_test_budget $fab_test_outputs
set_output_delay {*}$fab_outside -min 0 $fab_test_outputs

# resets
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$fab_outside 0 [get_ports fab_rst_n]

# The reset pins are asynchronous and enter through two-flop synchronizers, so
# the path to the first stage is bounded to one core period. In shift, test
# mode bypasses the synchronizers and the pins reach every register directly,
# so the bound there is one shift period.
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
# The reset pins have no hold relation to either clock.
set_false_path -hold -from $reset_ports

# crossings between core_clk and fab_clk
# Every crossing is a handshake through a two-flop synchronizer, or data held
# stable behind one. In shift mode the clocks are in phase, and core to fabric
# paths are timed together for the lockup latch of chain 15.
if {$mode ne "shift"} {
  # Core to fabric crossings are bounded to one core period.
  set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
  # Fabric to core crossings are bounded to one core period.
  set_max_delay 1250 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
  # Core to fabric crossings have no hold relation, the clocks being asynchronous.
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
  # Fabric to core crossings have no hold relation, the clocks being asynchronous.
  set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
} else {
  # Every chain runs from core to fabric registers and never back, so in shift
  # a fabric register reaches core registers only at D pins and clock gate
  # enables, which scan enable deselects.
  set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
}
