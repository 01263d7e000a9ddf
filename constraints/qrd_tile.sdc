set period [get_property [get_clocks clk] period]

# clock margins
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every tile port is registered next to its pin, so the inside of the tile needs only a wire. The top's
# register and its wire along the spine get 60% of the period on either side of the boundary.
set spine_budget [expr {0.60 * $period}]

# The broadcast register drives all eight tiles across the block, so its input gets 70%.
set broadcast_budget [expr {0.70 * $period}]

# reset and tile index
set_input_delay {*}$outside -max $spine_budget [get_ports {rst_n tile_id[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n tile_id[*]}]

# scheduler commands
set_input_delay {*}$outside -max $spine_budget [get_ports cmd_*]
set_input_delay {*}$outside -min 0 [get_ports cmd_*]

# operand channel
set_input_delay {*}$outside -max $spine_budget [get_ports opi_*]
set_input_delay {*}$outside -min 0 [get_ports opi_*]

# rotation broadcast
set_input_delay {*}$outside -max $broadcast_budget [get_ports bci_*]
set_input_delay {*}$outside -min 0 [get_ports bci_*]
set_output_delay {*}$outside -max $spine_budget [get_ports bco_*]
set_output_delay {*}$outside -min 0 [get_ports bco_*]

# factor bank
set_output_delay {*}$outside -max $spine_budget [get_ports {bank_ce bank_we bank_addr[*] bank_wdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {bank_ce bank_we bank_addr[*] bank_wdata[*]}]
set_input_delay {*}$outside -max $spine_budget [get_ports bank_rdata[*]]
set_input_delay {*}$outside -min 0 [get_ports bank_rdata[*]]

# reduction tree
set_output_delay {*}$outside -max $spine_budget [get_ports {red_* fault}]
set_output_delay {*}$outside -min 0 [get_ports {red_* fault}]

# scan chains
set_input_delay {*}$outside -max $spine_budget [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max $spine_budget [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
