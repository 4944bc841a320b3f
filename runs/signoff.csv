name,figure,value
prbx,bench_fh_beats_per_kcycle,1000
prbx,bench_fh_prbs_dropped,0
prbx,bench_iq_prbs_per_kcycle,1000
prbx,cell_area_um2,11341.1
prbx,core_area_um2,66641.9
prbx,die_area_um2,68952.8
prbx,excepted_endpoints,4032
prbx,exceptions,23
prbx,hold_slack_ns,0.010188
prbx,max_delays_ns,7.97568
prbx,period_ns,0.941176
prbx,power_mw,44.8339
prbx,register_and_clock_power_mw,18.6789
prbx,setup_slack_ns,0.026717
prbx,synth_cells,51346
prbx,timed_endpoints,139920
prbx,wire_length_um,675692
prbx-eco,bench_fh_beats_per_kcycle,1000
prbx-eco,bench_fh_prbs_dropped,0
prbx-eco,bench_iq_prbs_per_kcycle,1000
prbx-eco,cell_area_um2,11291.6
prbx-eco,core_area_um2,66641.9
prbx-eco,die_area_um2,68952.8
prbx-eco,excepted_endpoints,4032
prbx-eco,exceptions,23
prbx-eco,hold_slack_ns,0.010444
prbx-eco,max_delays_ns,7.97568
prbx-eco,period_ns,0.941176
prbx-eco,power_mw,44.82
prbx-eco,register_and_clock_power_mw,18.8775
prbx-eco,setup_slack_ns,0.013583
prbx-eco,synth_cells,51318
prbx-eco,timed_endpoints,139864
prbx-eco,wire_length_um,680562
