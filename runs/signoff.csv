name,figure,value
colonia_qrd,bench_cycles_per_pixel,960
colonia_qrd,cell_area_um2,6315.92
colonia_qrd,core_area_um2,251201
colonia_qrd,die_area_um2,255506
colonia_qrd,excepted_endpoints,8294
colonia_qrd,exceptions,14
colonia_qrd,hold_slack_ns,0.00951
colonia_qrd,max_delays_ns,10.976
colonia_qrd,period_ns,0.976
colonia_qrd,power_mw,286.807
colonia_qrd,setup_slack_ns,0.014533
colonia_qrd,synth_cells,29591
colonia_qrd,timed_endpoints,30942
colonia_qrd,wire_length_um,768696
qrd_tile,bench_cycles_per_pixel,960
qrd_tile,cell_area_um2,14759.5
qrd_tile,core_area_um2,21237.2
qrd_tile,die_area_um2,21662.8
qrd_tile,excepted_endpoints,4
qrd_tile,exceptions,6
qrd_tile,hold_slack_ns,0.003034
qrd_tile,period_ns,0.976
qrd_tile,power_mw,23.879
qrd_tile,setup_slack_ns,0.010138
qrd_tile,synth_cells,88648
qrd_tile,timed_endpoints,47890
qrd_tile,wire_length_um,475683
