# Top level settings

set top qlg_top
set level_kind top
set sdc_file constraints/qlg_top.sdc
set partition_master qlg_quad
# The flow builds against the partition's views from its clock tree stage,
# so that the top can be built while the partition is routed. The stages
# after the top's route, and the top's own final views, set partition_views
# to final and time the routed partition's views, as sign-off and flat
# timing do: at the fast corner those give 10 ps less clock-to-output at
# the export and LOD outputs and 18 ps more hold at the operation inputs
# than the clock tree stage's views.
set partition_dir [file dirname $::env(BUILD_DIR)]/qlg_quad
set macro_lefs [list $partition_dir/views/cts/qlg_quad.lef]
if {[info exists partition_views] && $partition_views eq "final"} {
  set macro_libs [list $partition_dir/views/final/qlg_quad_%corner%.lib]
} else {
  set macro_libs [list $partition_dir/views/cts/qlg_quad_%corner%.lib]
}
set macro_gds [list $partition_dir/final.gds]
set clock_port core_clk
set scan_enable_port scan_en

# synthesis
set synth_blackboxes [list $partition_master]
set synth_abstracts {}
set synth_parameters {}
set synth_flatten {}
set clock_gate_min_flops 4
set abc_delay_ps 1000
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.9
# The two-entry buffers' read pointers stay registers of their own, and the
# AHB state keeps its RTL encoding. Folded into the read ports, each pointer
# came back as a second, unnamed register, and with the recoded state these
# left 2,505 registers unproved in the comparison with the RTL.
set synth_options {-nordff -nofsm}
set slvt_max_share 0.28

# floorplan
# Two rows of three partitions, 6 um gaps between them, three 12 um channels
# and a 9 um strip at each end. Row N stands upright with its inputs north;
# row S is mirrored so that both rows turn their outputs and clock pins to the
# center channel. Half a gap of halo on each side keeps the gaps free of cells,
# and a thin one above and below leaves the channels their rows.
set columns 3
set column_gap 6.0
set channel 12.0
set side_strip 9.0
set core_margin 1.08
set macro_master $partition_master
set macro_halo {3.0 0.54}
# The first three M2 and M3 tracks along each partition's north and south
# edges stay empty, since M3 via pads on the halo's first M2 track broke
# the spacing to the partitions' own M3 blockage.
set partition_edge_band {0.1 {M2 M3}}
set macro_sites {
  {0 north R0}
  {1 north R0}
  {2 north R0}
  {0 south MX}
  {1 south MX}
  {2 south MX}
}

# pins
set pin_layer_horizontal {M4 M6}
set pin_layer_vertical {M5 M7}
set pin_corner_avoidance 9.0

# power grid
# Bumps stand on a 50 um grid from 25 um off the south-west corner. M9 and M8
# straps of the widest width that the rules allow come in VDD and VSS pairs
# every 5 um, so each bump's 20 um landing covers four straps of its own
# rail. Sign-off puts each partition's current on its M6 straps at the
# partition's middle, and most of the top's drop lies between those straps
# and M7 (top sign-off 8 read 2.03% on VSS with M7 pairs every 5.4 um).
# M7 pairs every 2.69 um, of 0.288 um straps 0.224 um apart, double the
# crossings and take 30% of M7, against 28% for pairs of 0.544 um straps
# every 5.4 um. Pairs of that width every 2.7 um took 57%, and the router
# then moved the feeds across the partitions off M7 (design review R7-1).
# The pitch divides the column pitch of 129.12 um, so one set of pairs runs
# unbroken over the partitions and the channels, with each partition's
# middle halfway between two pairs, so that every strap clears the
# partitions' side edges by 0.635 um. Pairs drawn over the partitions alone
# ended at their input edges, across the wires to the input pins (top grid
# 4); a pair centred on each middle put a strap astride each side edge,
# where the router shorted M6 wires to the partitions (clean build 3).
set m7_pitch 2.69
set m7_width 0.288
set m7_spacing 0.224
set mesh_width 2.0
set mesh_pitch 5.0
set mesh_spacing 0.5
set mesh_offset 4.2
set bump_pitch 50.0
set bump_offset 25.0
set bump_landing 20.0

# placement
set place_density 0.55
set placement_options {}
set placement_channels {
  north {u_op_dispatch/* u_attr_dispatch/* u_north_broadcast/*}
  south {u_south_broadcast/*}
  west {u_ahb_slave/* u_control_crossing/* u_reset_control/*}
}
# The west channel's 130 um2 of cells fill about a third of its first 36 um.
set west_channel_length 36.0
set repair_setup 1
# The flow holds test_mode low, so its net gets its buffers in a repair of
# its own.
set held_ports {test_mode 0}
set signal_layers {M2 M7}
# Keep the trunk and tap nets on M6 and M7, whose resistance is 35 to 40%
# below that of M4 and M5, where the router had put the trunk's long runs.
# The global router routes every net that ends on a register clock as a
# signal net.
set clock_layers {M6 M7}
set scan_chains 16
set scan_band 2.16
set scan_in_port scan_in
set scan_out_port scan_out
set lockup_latch DLLx1_ASAP7_75t_L

# clock tree
# Flat timing reads hold a few ps worse than the top alone, so hold is
# repaired with a margin.
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set hold_margin 10.0
set setup_margin 0.0
# Leaf clusters of the top's register tree spread over up to 51 by 93 um,
# and their nets reached 128 ps of slew against the clock slew limit of
# 60 ps at the typical corner.
set clock_tree_options {-sink_clustering_size 16 -sink_clustering_max_diameter 30}
# The tree builder leaves branches of 25 to 40 registers unclustered, so
# the top's registers are cut into clusters of the same size and span
# before it runs.
set register_cluster_size 16
set register_cluster_diameter 30.0
# The trunk runs from the south-west corner to the center channel and along
# it to the three column taps, with a buffer every 130 um.
set trunk_buffer BUFx16f_ASAP7_75t_SL
set partition_gate_cell ICGx3_ASAP7_75t_SL
set top_gate_cell ICGx2_ASAP7_75t_SL
set trunk_spacing 130.0
set clock_delay_cells {HB4xp67_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
# The tree is balanced on global routes, not on placement estimates.
set balance_on_routes 1

# routing
# With M7 as its top layer the global router counted M7 over the
# partitions as blocked and pushed the feeds across the partitions onto
# the blocked M3 and M4. It now sees M8 with no capacity above M7, which
# frees M7 over the partitions, and detailed routing keeps to M7. With the
# dispatch and broadcast copies spread along their channels, a 15%
# adjustment left 136 overflows in the center channel, where the export
# gather's links cross the middle column, and 8% with 20 iterations left
# none in under six minutes.
set grt_capacity_layer M8
set routing_adjustment 0.08
set congestion_iterations 20
# The twelfth pass (the router's stubborn-tile pass) grew to 49 GB at 92
# violations in top route 6 and was killed for memory, so the route stops
# after the eleventh and the routed repair takes what is left.
set route_passes 11
# The routed repair fixes hold, slew and setup on the extracted layout,
# then routes every net again, clock nets too. Its incremental routes of
# the changed cells' nets stopped in every run (top ECOs 5 to 7) on a pin
# without an access point (DRT-1231), each 25 to 30 minutes into the first
# pass, and a stopped attempt leaves its part-routed nets behind; the whole
# route of the same layout met no such pin. Since the clock wires move
# too, hold is repaired to 10 ps. The touch-up after it routes only the
# nets of the cells it changes, freeing the cells on new nets with their
# clock nets.
set eco_repair 1
set eco_reroute all
set eco_hold_margin 10.0
# The routing fix routes every signal net again (touchup_reroute all): on
# top grid 3 its incremental route of the 38 nets of seven drivers moved to
# their loads (the test_mode feeds and scan-enable repeaters of the north
# channel) stopped once on DRT-1231 and ended with 375 violations after 11
# passes, 322 of them in the north channel (y 180 to 200 um), against 1
# after the routed repair's whole route.
set touchup_reroute all
# The touch-up's incremental routes stopped on DRT-1231 as well: in top
# route 6 (21,009 and then 31,385 violations over four attempts) and on top
# grid 3, twice in 50 minutes on the scan-enable and scan-input pins of
# export gather registers that it had not moved, each attempt leaving its
# part-routed nets to the next (9,434 violations after the second attempt's
# first pass). The routed repair's whole route of top grid 3 read 1
# violation, setup -7.7 ps and hold +2.1 ps, so the top hands that layout
# to the routing fix, which moves only the cells at its violations and
# routes their nets, and to the Vt-swap stage, which changes only the wires
# of its delay cells.
set touchup_repair 0
set eco_slew_margin 10
# The routed repair first brings the partitions' clock entries together on
# the extracted route (flow/scripts/clock_eco.tcl): each balancer delay
# cell ahead of a partition more than 5 ps later than the earliest is tried
# as each of these buffers, timed on the wires that it keeps.
set eco_clock_balance 1
set eco_clock_tolerance 5.0
set eco_clock_cells {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
# The routing fix adds repeaters on wire-bound nets that it cannot mend by
# a move, and routes the nets of the violations left after its whole route
# again, for up to two rounds.
set fix_repeaters 1
set fix_repeater_cell BUFx8_ASAP7_75t_L
set fix_rounds 2
# Flat timing 7 read hold 6.6 ps worse than top sign-off 7 on the export
# paths from partition 1 (-3.8 against +2.8 ps at FF), so the Vt-swap stage
# keeps 10 ps of hold.
set vt_eco_hold_margin 10.0
# Hold misses that the swaps leave get delay cells, and their nets are
# routed again (top clock ECO 1 left one scan shift path at -40.2 ps).
set vt_eco_hold_cell HB4xp67_ASAP7_75t_R
# The routing fix puts those delay cells on every endpoint under 15 ps of
# hold ahead of its whole route, so that its route makes their nets; the
# Vt-swap stage then adds them only where hold is under 5 ps, and routes
# only their nets and their neighbors' (vt_eco_reroute changed). No stage
# after it repairs timing: in top grid 5 its whole route of every signal
# net for two delay cells took setup from +49.9 to -7.6 ps and hold from
# -2.0 to -28.6 ps, and left an M5 spacing at partition 3's south edge.
set fix_hold_cell HB4xp67_ASAP7_75t_R
set fix_hold_margin 15.0
set vt_eco_hold_cell_margin 5.0
set vt_eco_reroute changed
# Pins whose slew no swap mends get a stronger driver or, behind a port, a
# buffer halfway from the port (top sign-off 10: the test_mode buffer that
# the routing fix moved 151 um from its port, 331 ps against 320).
set vt_eco_slew_buffer BUFx8_ASAP7_75t_L
set fill_cells {FILLER_ASAP7_75t FILLERxp5_ASAP7_75t}
