name,figure,value
qrd_tile,bench_cycles_per_pixel,960
qrd_tile,cell_area_um2,14149.1
qrd_tile,core_area_um2,21237.2
qrd_tile,die_area_um2,21662.8
qrd_tile,excepted_endpoints,4
qrd_tile,exceptions,6
qrd_tile,hold_slack_ns,-0.011831
qrd_tile,period_ns,0.976
qrd_tile,power_mw,23.2408
qrd_tile,setup_slack_ns,-0.059472
qrd_tile,synth_cells,88790
qrd_tile,timed_endpoints,47896
qrd_tile,wire_length_um,474253
