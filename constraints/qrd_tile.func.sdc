create_clock -name clk -period 976 [get_ports clk]

# Scan shift and test mode are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# test_mode forces the clock gates open, so it is held low to time the gated clocks as they run.
set_case_analysis 0 [get_ports test_mode]
