name,figure,value
spree_oc,bench_dispatch_ipc,0.7478
spree_oc,bench_uncontended_latency_cycles,6
spree_oc,cell_area_um2,8739.89
spree_oc,core_area_um2,41862.6
spree_oc,die_area_um2,42769.3
spree_oc,excepted_endpoints,322
spree_oc,exceptions,16
spree_oc,hold_slack_ns,0.009659
spree_oc,max_delays_ns,11.25
spree_oc,period_ns,1.25
spree_oc,power_mw,58.8671
spree_oc,setup_slack_ns,0.150732
spree_oc,synth_cells,50047
spree_oc,timed_endpoints,57864
spree_oc,wire_length_um,783766
spree_oc_938,bench_dispatch_ipc,0.7516
spree_oc_938,bench_uncontended_latency_cycles,6
spree_oc_938,cell_area_um2,8832.35
spree_oc_938,core_area_um2,41862.6
spree_oc_938,die_area_um2,42769.3
spree_oc_938,excepted_endpoints,322
spree_oc_938,exceptions,16
spree_oc_938,hold_slack_ns,0.010349
spree_oc_938,max_delays_ns,11.066
spree_oc_938,period_ns,1.066
spree_oc_938,power_mw,69.3773
spree_oc_938,setup_slack_ns,0.099436
spree_oc_938,synth_cells,50159
spree_oc_938,timed_endpoints,57864
spree_oc_938,wire_length_um,803034
spree_oc_938_at_800,bench_dispatch_ipc,0.7478
spree_oc_938_at_800,bench_uncontended_latency_cycles,6
spree_oc_938_at_800,cell_area_um2,8832.35
spree_oc_938_at_800,core_area_um2,41862.6
spree_oc_938_at_800,die_area_um2,42769.3
spree_oc_938_at_800,excepted_endpoints,322
spree_oc_938_at_800,exceptions,16
spree_oc_938_at_800,hold_slack_ns,0.010349
spree_oc_938_at_800,max_delays_ns,11.25
spree_oc_938_at_800,period_ns,1.25
spree_oc_938_at_800,power_mw,59.2604
spree_oc_938_at_800,setup_slack_ns,0.183436
spree_oc_938_at_800,synth_cells,50159
spree_oc_938_at_800,timed_endpoints,57864
spree_oc_938_at_800,wire_length_um,803034
spree_oc_compact,bench_dispatch_ipc,0.7516
spree_oc_compact,bench_uncontended_latency_cycles,6
spree_oc_compact,cell_area_um2,8761.18
spree_oc_compact,core_area_um2,30947
spree_oc_compact,die_area_um2,31722.4
spree_oc_compact,excepted_endpoints,322
spree_oc_compact,exceptions,16
spree_oc_compact,hold_slack_ns,0.010671
spree_oc_compact,max_delays_ns,11.066
spree_oc_compact,period_ns,1.066
spree_oc_compact,power_mw,68.7451
spree_oc_compact,setup_slack_ns,0.080105
spree_oc_compact,synth_cells,50159
spree_oc_compact,timed_endpoints,57864
spree_oc_compact,wire_length_um,728885
spree_oc_compact_at_800,bench_dispatch_ipc,0.7478
spree_oc_compact_at_800,bench_uncontended_latency_cycles,6
spree_oc_compact_at_800,cell_area_um2,8761.18
spree_oc_compact_at_800,core_area_um2,30947
spree_oc_compact_at_800,die_area_um2,31722.4
spree_oc_compact_at_800,excepted_endpoints,322
spree_oc_compact_at_800,exceptions,16
spree_oc_compact_at_800,hold_slack_ns,0.010671
spree_oc_compact_at_800,max_delays_ns,11.25
spree_oc_compact_at_800,period_ns,1.25
spree_oc_compact_at_800,power_mw,58.7222
spree_oc_compact_at_800,setup_slack_ns,0.175376
spree_oc_compact_at_800,synth_cells,50159
spree_oc_compact_at_800,timed_endpoints,57864
spree_oc_compact_at_800,wire_length_um,728885
spree_oc_eco,bench_dispatch_ipc,0.7478
spree_oc_eco,bench_uncontended_latency_cycles,6
spree_oc_eco,cell_area_um2,8739.89
spree_oc_eco,core_area_um2,41862.6
spree_oc_eco,die_area_um2,42769.3
spree_oc_eco,eco_changed_pct,0
spree_oc_eco,excepted_endpoints,322
spree_oc_eco,exceptions,16
spree_oc_eco,hold_slack_ns,0.010557
spree_oc_eco,max_delays_ns,11.25
spree_oc_eco,period_ns,1.25
spree_oc_eco,power_mw,59.2057
spree_oc_eco,setup_slack_ns,0.148055
spree_oc_eco,synth_cells,50047
spree_oc_eco,timed_endpoints,57864
spree_oc_eco,wire_length_um,783766
spree_oc_lp,bench_dispatch_ipc,0.7516
spree_oc_lp,bench_uncontended_latency_cycles,6
spree_oc_lp,cell_area_um2,8965.58
spree_oc_lp,core_area_um2,30947
spree_oc_lp,die_area_um2,31722.4
spree_oc_lp,excepted_endpoints,322
spree_oc_lp,exceptions,16
spree_oc_lp,hold_slack_ns,0.010471
spree_oc_lp,max_delays_ns,11.066
spree_oc_lp,period_ns,1.066
spree_oc_lp,power_mw,68.2719
spree_oc_lp,setup_slack_ns,0.092574
spree_oc_lp,standard_cell_power_mw,18.6367
spree_oc_lp,synth_cells,50850
spree_oc_lp,timed_endpoints,57948
spree_oc_lp,wire_length_um,740176
spree_oc_lp_at_800,bench_dispatch_ipc,0.7478
spree_oc_lp_at_800,bench_uncontended_latency_cycles,6
spree_oc_lp_at_800,cell_area_um2,8965.58
spree_oc_lp_at_800,core_area_um2,30947
spree_oc_lp_at_800,die_area_um2,31722.4
spree_oc_lp_at_800,excepted_endpoints,322
spree_oc_lp_at_800,exceptions,16
spree_oc_lp_at_800,hold_slack_ns,0.010471
spree_oc_lp_at_800,max_delays_ns,11.25
spree_oc_lp_at_800,period_ns,1.25
spree_oc_lp_at_800,power_mw,58.3235
spree_oc_lp_at_800,setup_slack_ns,0.176643
spree_oc_lp_at_800,standard_cell_power_mw,15.8581
spree_oc_lp_at_800,synth_cells,50850
spree_oc_lp_at_800,timed_endpoints,57948
spree_oc_lp_at_800,wire_length_um,740176
spree_oc_w32,bench_dispatch_ipc,0.7474
spree_oc_w32,bench_uncontended_latency_cycles,6
spree_oc_w32,cell_area_um2,8855.5
spree_oc_w32,core_area_um2,28811
spree_oc_w32,die_area_um2,29559.4
spree_oc_w32,excepted_endpoints,322
spree_oc_w32,exceptions,16
spree_oc_w32,hold_slack_ns,0.009388
spree_oc_w32,max_delays_ns,11.066
spree_oc_w32,period_ns,1.066
spree_oc_w32,power_mw,56.8055
spree_oc_w32,setup_slack_ns,0.06894
spree_oc_w32,synth_cells,49450
spree_oc_w32,timed_endpoints,55996
spree_oc_w32,wire_length_um,682221
spree_oc_w32_at_800,bench_dispatch_ipc,0.7508
spree_oc_w32_at_800,bench_uncontended_latency_cycles,6
spree_oc_w32_at_800,cell_area_um2,8855.5
spree_oc_w32_at_800,core_area_um2,28811
spree_oc_w32_at_800,die_area_um2,29559.4
spree_oc_w32_at_800,excepted_endpoints,322
spree_oc_w32_at_800,exceptions,16
spree_oc_w32_at_800,hold_slack_ns,0.009388
spree_oc_w32_at_800,max_delays_ns,11.25
spree_oc_w32_at_800,period_ns,1.25
spree_oc_w32_at_800,power_mw,48.5752
spree_oc_w32_at_800,setup_slack_ns,0.162921
spree_oc_w32_at_800,synth_cells,49450
spree_oc_w32_at_800,timed_endpoints,55996
spree_oc_w32_at_800,wire_length_um,682221
spree_oc_w32_rev1,bench_dispatch_ipc,0.7474
spree_oc_w32_rev1,bench_uncontended_latency_cycles,6
spree_oc_w32_rev1,cell_area_um2,8855.5
spree_oc_w32_rev1,core_area_um2,28811
spree_oc_w32_rev1,die_area_um2,29559.4
spree_oc_w32_rev1,excepted_endpoints,322
spree_oc_w32_rev1,exceptions,16
spree_oc_w32_rev1,hold_slack_ns,0.009388
spree_oc_w32_rev1,max_delays_ns,11.066
spree_oc_w32_rev1,period_ns,1.066
spree_oc_w32_rev1,power_mw,56.806
spree_oc_w32_rev1,setup_slack_ns,0.068947
spree_oc_w32_rev1,synth_cells,49328
spree_oc_w32_rev1,timed_endpoints,55996
spree_oc_w32_rev1,wire_length_um,682426
spree_oc_w32_rev1_at_800,bench_dispatch_ipc,0.7508
spree_oc_w32_rev1_at_800,bench_uncontended_latency_cycles,6
spree_oc_w32_rev1_at_800,cell_area_um2,8855.5
spree_oc_w32_rev1_at_800,core_area_um2,28811
spree_oc_w32_rev1_at_800,die_area_um2,29559.4
spree_oc_w32_rev1_at_800,excepted_endpoints,322
spree_oc_w32_rev1_at_800,exceptions,16
spree_oc_w32_rev1_at_800,hold_slack_ns,0.009388
spree_oc_w32_rev1_at_800,max_delays_ns,11.25
spree_oc_w32_rev1_at_800,period_ns,1.25
spree_oc_w32_rev1_at_800,power_mw,48.5756
spree_oc_w32_rev1_at_800,setup_slack_ns,0.163469
spree_oc_w32_rev1_at_800,synth_cells,49328
spree_oc_w32_rev1_at_800,timed_endpoints,55996
spree_oc_w32_rev1_at_800,wire_length_um,682426
