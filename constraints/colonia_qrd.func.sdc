create_clock -name clk -period 976 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

# Scan shift and test mode are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# test_mode takes the resets from their pins, so it is held low to time the synchronized resets as
# they run. The clock gates open on scan_en.
set_case_analysis 0 [get_ports test_mode]

# The chains carry data only while scan_en is high, which is the shift mode, so their ports have no
# setup requirement here. Hold stays checked.
set_false_path -setup -from [get_ports scan_in[*]]
# As for the chain inputs.
set_false_path -setup -to [get_ports scan_out[*]]
