name,figure,value
rec,bench_update_rate_ppm,937500
rec,cell_area_um2,4026.35
rec,core_area_um2,17531
rec,die_area_um2,18135.2
rec,excepted_endpoints,0
rec,exceptions,4
rec,hold_slack_ns,-0.0112
rec,period_ns,1
rec,power_mw,32.7259
rec,setup_slack_ns,0.008224
rec,synth_cells,22658
rec,timed_endpoints,20011
rec,wire_length_um,249634
slc,bench_update_rate_ppm,937500
slc,cell_area_um2,4977.52
slc,core_area_um2,11085.5
slc,die_area_um2,11551.3
slc,excepted_endpoints,0
slc,exceptions,4
slc,hold_slack_ns,0.001107
slc,period_ns,1
slc,power_mw,39.2149
slc,setup_slack_ns,0.008691
slc,synth_cells,23456
slc,timed_endpoints,29383
slc,wire_length_um,259164
