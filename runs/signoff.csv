name,figure,value
darter,aspect_ratio,2
darter,bench_update_rate_ppm,937500
darter,cell_area_um2,1083.91
darter,core_area_um2,72672
darter,die_area_um2,72672
darter,excepted_endpoints,38
darter,exceptions,10
darter,hold_slack_ns,0.005464
darter,max_delays_ns,1
darter,period_ns,1
darter,power_mw,191.528
darter,setup_slack_ns,0.054671
darter,synth_cells,3541
darter,timed_endpoints,9366
darter,wire_length_um,121794
darter-a1,aspect_ratio,2
darter-a1,bench_update_rate_ppm,937500
darter-a1,cell_area_um2,1083.91
darter-a1,core_area_um2,72672
darter-a1,die_area_um2,72672
darter-a1,excepted_endpoints,38
darter-a1,exceptions,10
darter-a1,hold_slack_ns,0.005464
darter-a1,max_delays_ns,1
darter-a1,period_ns,1
darter-a1,power_mw,191.528
darter-a1,setup_slack_ns,0.054671
darter-a1,synth_cells,3541
darter-a1,timed_endpoints,9366
darter-a1,wire_length_um,121794
rec,bench_update_rate_ppm,937500
rec,cell_area_um2,4347.44
rec,core_area_um2,17531
rec,die_area_um2,18135.2
rec,excepted_endpoints,0
rec,exceptions,4
rec,hold_slack_ns,0.000857
rec,period_ns,1
rec,power_mw,32.7461
rec,setup_slack_ns,0.008754
rec,synth_cells,22801
rec,timed_endpoints,20086
rec,wire_length_um,258853
rec-a1,bench_update_rate_ppm,937500
rec-a1,cell_area_um2,4347.44
rec-a1,core_area_um2,17531
rec-a1,die_area_um2,18135.2
rec-a1,excepted_endpoints,0
rec-a1,exceptions,4
rec-a1,hold_slack_ns,0.000274
rec-a1,period_ns,1
rec-a1,power_mw,32.7451
rec-a1,setup_slack_ns,0.011199
rec-a1,synth_cells,22815
rec-a1,timed_endpoints,20088
rec-a1,wire_length_um,258886
slc,bench_update_rate_ppm,937500
slc,cell_area_um2,4973.68
slc,core_area_um2,11085.5
slc,die_area_um2,11551.3
slc,excepted_endpoints,0
slc,exceptions,4
slc,hold_slack_ns,0.007474
slc,period_ns,1
slc,power_mw,38.1744
slc,setup_slack_ns,0.018428
slc,synth_cells,23459
slc,timed_endpoints,29385
slc,wire_length_um,234461
slc-a1,bench_update_rate_ppm,937500
slc-a1,cell_area_um2,4973.68
slc-a1,core_area_um2,11085.5
slc-a1,die_area_um2,11551.3
slc-a1,excepted_endpoints,0
slc-a1,exceptions,4
slc-a1,hold_slack_ns,0.007474
slc-a1,period_ns,1
slc-a1,power_mw,38.1747
slc-a1,setup_slack_ns,0.018423
slc-a1,synth_cells,23463
slc-a1,timed_endpoints,29385
slc-a1,wire_length_um,234477
