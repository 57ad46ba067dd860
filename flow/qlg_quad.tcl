# Quad partition settings

set top qlg_quad
set level_kind partition
set sdc_file constraints/qlg_quad.sdc
set macro_lefs [list $bank_lef]
set macro_libs [list $bank_lib]
set macro_gds {}
set clock_port core_clk
set scan_enable_port scan_en

# synthesis
set synth_blackboxes {}
set synth_abstracts {}
set synth_parameters {}
set synth_flatten {qlg_fma_pipe* qlg_fp_sub*}
set clock_gate_min_flops 4
set abc_delay_ps 1000
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.9
set slvt_max_share 0.28

# floorplan
# The top sets three partitions of width W in a row between two 6 um gaps and
# two 9 um strips, against two rows of height H and three 12 um channels, so
# its die is 2:1 when W = (4H + 42) / 3.
set utilization 0.54
set width_per_height [expr {4.0 / 3.0}]
set width_offset 14.0
set core_margin 1.08

# A width on a 0.432 um grid holds whole sites and whole M5 tracks, so every
# copy at the top keeps its pins on tracks.
set width_grid 0.432

# bank block: a 2x2 block with the pin edges facing the collector column
# The macros' pins lie on their left edge in R0, so the west column is
# mirrored. A y grid of 2.16 um puts their edges on rows and their M4 pins on
# tracks.
set macro_master $bank_master
# The column carries the banks' read and write ports as well as the
# collector. At 13.3 um wide its vertical tracks overflowed in global routing.
set collector_width 19.872
set macro_y_grid 2.16
set macro_halo {1.08 1.08}

# The macros' M4 supply bars end 0.048 um inside their edges, and an M5 strap
# pair, which covers 0.24 to 0.744 um of each pitch from the core edge, gets
# no via where it meets only the end of a bar. The block moves by sites until
# no bar ends under a strap.
set bar_inset 0.048
set strap_span {0.24 0.744}
set macro_sites {
  {west north MY}
  {east north R0}
  {west south MY}
  {east south R0}
}

# pins
set pin_corner_avoidance 2.0

# power grid
set pdn_pin_layer M6
set strap_pitch 5.4
set strap_width 0.216
# Each bank gets three strap pairs of its own, the middle one over the centre
# of its bars, so that no point of a bar lies more than 1.5 um from a strap.
set bank_strap_pitch 2.7

# placement
set place_density 0.62
set placement_options {}
set repair_setup 1
# Each part is held to the placement density within its region. The
# strips above and below the banks hold less than the queues and the
# derivative network need, so those parts also take slices of the flanks.
set region_density $place_density
set placement_regions {
  north {u_op_queue/* u_attr_fifo/* u_issue/* u_helper_mask/*}
  west {u_fma_0/*}
  east {u_fma_1/*}
  column {u_collector/* u_bank_*}
  south {u_deriv/* u_writeback/* u_tag_pipe/* u_export_buffer/* u_lod_buffer/* u_status/*}
}
# The writeback drives the write ports of all four banks and sits at the
# south end of the column, beside the pin edge of the south-east bank, where
# the last routing violations of every route lay (quad route 4: 18, at x 60.7
# to 66.4 um, y 10.5 to 17.0 um). Padding and a narrower column region
# spread it by a few percent; a partial blockage held below 40% for global
# placement took the corner's 6 x 9 um window from 75% to 39% of its area.
set placement_blockages {{58.0 6.48 70.35 17.5 40}}
set signal_layers {M2 M6}
set clock_layers {M4 M6}
set scan_chains 8
set scan_band 2.16
set scan_in_port scan_in
set scan_out_port scan_out

# clock tree
# Each SRAM gets a buffer one stage above the register leaf nearest to it
# after the tree is built. The tree is built of SLVT buffers to keep the
# insertion delay within its budget. Flat timing reads hold inside a
# partition 4 to 6 ps worse than the partition alone, so hold is repaired
# with that margin.
set macro_clock_pins {rclk wclk}
set clock_root_buffer BUFx12_ASAP7_75t_SL
set tree_gate_cell ICGx3_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set hold_margin 6.0
# Setup is repaired with a margin at the clock tree stage, since the global
# routes read about 120 ps worse than the placement's estimate and the
# design is not repaired again before detailed routing.
set setup_margin 60.0
# The tree's nets take no double-spaced rule, since around the bank block's
# corners those nets alone overflowed M4 in global routing. Larger leaf
# clusters halve the count of leaf buffers.
set clock_tree_options {-apply_ndr none -sink_clustering_size 30}
# Delay cells pad each sink net of the tree to the latest one.
set clock_delay_cells {HB4xp67_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
# The tree is balanced on global routes, not on placement estimates.
set balance_on_routes 1

# routing
set routing_adjustment 0.25
set route_passes 24
set eco_hold_margin 5.0
# With a margin of 10% the routed repair left slew over 0.32 ns on 13
# pins at SS in sign-off 6 (0.363 ns at worst), after the routing fix had
# moved cells and rerouted every net.
set eco_slew_margin 20
# The routed layout is repaired by the ECO stage: slew, hold (-16.5 ps at
# FF on the first route) and setup (-35.7 ps at SS), and the router then
# reroutes the changed nets and the two violations left by detailed routing.
set eco_repair 1
set eco_reroute all
set congestion_iterations 50
# Fill cells are placed in every Vt flavor, since each row needs fill of the
# flavor beside it.
set fill_cells {FILLER_ASAP7_75t FILLERxp5_ASAP7_75t}
