create_clock -name clk -period 10000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

# Every flop takes its scan input while the chains shift.
set_case_analysis 1 [get_ports scan_en]
# Scan shifts with the clock gates opened by scan_en and the resets taken from their pins by test_mode.
set_case_analysis 1 [get_ports test_mode]
