name,figure,value
qrd_tile,bench_cycles_per_pixel,960
qrd_tile,cell_area_um2,14154.7
qrd_tile,core_area_um2,21237.2
qrd_tile,die_area_um2,21662.8
qrd_tile,excepted_endpoints,4
qrd_tile,exceptions,6
qrd_tile,hold_slack_ns,-0.017496
qrd_tile,period_ns,0.976
qrd_tile,power_mw,23.2417
qrd_tile,setup_slack_ns,-0.071345
qrd_tile,synth_cells,88790
qrd_tile,timed_endpoints,47896
qrd_tile,wire_length_um,474038
