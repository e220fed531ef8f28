name,figure,value
ness_tf,bench_cycles,69835
ness_tf,bench_routed_hits_per_kcycle,499
ness_tf,cell_area_um2,8089.92
ness_tf,core_area_um2,194714
ness_tf,die_area_um2,196972
ness_tf,excepted_endpoints,380
ness_tf,exceptions,14
ness_tf,hold_slack_ns,0.014965
ness_tf,max_delays_ns,0.941
ness_tf,period_ns,0.941
ness_tf,power_mw,273.695
ness_tf,setup_slack_ns,0.046649
ness_tf,synth_cells,29606
ness_tf,timed_endpoints,53572
ness_tf,wire_length_um,934965
tf_tile,bench_cycles,69835
tf_tile,bench_routed_hits_per_kcycle,499
tf_tile,cell_area_um2,6686.78
tf_tile,core_area_um2,18539.7
tf_tile,die_area_um2,19132.6
tf_tile,excepted_endpoints,0
tf_tile,exceptions,2
tf_tile,hold_slack_ns,0.006815
tf_tile,period_ns,0.941
tf_tile,power_mw,33.3898
tf_tile,setup_slack_ns,0.016852
tf_tile,synth_cells,25264
tf_tile,timed_endpoints,44852
tf_tile,wire_length_um,362688
