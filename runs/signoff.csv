name,figure,value
qlg_quad,bench_power_from_ns,389.625
qlg_quad,bench_power_to_ns,15389.6
qlg_quad,cell_area_um2,4651.44
qlg_quad,core_area_um2,9634.46
qlg_quad,die_area_um2,10072.4
qlg_quad,excepted_endpoints,0
qlg_quad,exceptions,4
qlg_quad,hold_slack_ns,0.004293
qlg_quad,period_ns,1.25
qlg_quad,power_mw,42.733
qlg_quad,setup_slack_ns,0.005196
qlg_quad,synth_cells,29304
qlg_quad,timed_endpoints,18164
qlg_quad,wire_length_um,209786
qlg_top,bench_fma_per_cycle,12
qlg_top,bench_power_from_ns,1154.62
qlg_top,bench_power_to_ns,4174.62
qlg_top,bench_quads,6
qlg_top,cell_area_um2,4258.73
qlg_top,core_area_um2,78389.4
qlg_top,die_area_um2,79720.2
qlg_top,excepted_endpoints,652
qlg_top,exceptions,11
qlg_top,fma_per_quad_cycle,2
qlg_top,hold_slack_ns,0.010178
qlg_top,max_delays_ns,11.25
qlg_top,period_ns,1.25
qlg_top,power_mw,262.418
qlg_top,setup_slack_ns,0.049883
qlg_top,synth_cells,14826
qlg_top,timed_endpoints,25893
qlg_top,wire_length_um,390236
