name,figure,value
fxe,bench_cycles_per_line,36.21
fxe,cell_area_um2,14298
fxe,core_area_um2,73484.4
fxe,die_area_um2,75845.2
fxe,excepted_endpoints,1350
fxe,exceptions,16
fxe,hold_slack_ns,0.002802
fxe,max_delays_ns,0.889
fxe,period_ns,0.889
fxe,power_mw,100.155
fxe,setup_slack_ns,0.004487
fxe,synth_cells,95883
fxe,timed_endpoints,56099
fxe,wire_length_um,829524
fxe_eco1,bench_cycles_per_line,36.21
fxe_eco1,cell_area_um2,14365.1
fxe_eco1,core_area_um2,73484.4
fxe_eco1,die_area_um2,75845.2
fxe_eco1,excepted_endpoints,1348
fxe_eco1,exceptions,16
fxe_eco1,hold_slack_ns,0.003795
fxe_eco1,max_delays_ns,0.889
fxe_eco1,period_ns,0.889
fxe_eco1,power_mw,100.238
fxe_eco1,setup_slack_ns,0.004949
fxe_eco1,synth_cells,96257
fxe_eco1,timed_endpoints,56095
fxe_eco1,wire_length_um,831397
