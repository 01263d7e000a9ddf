create_clock -name clk -period 10000 [get_ports clk]

# Every flop takes its scan input while the chains shift.
set_case_analysis 1 [get_ports scan_en]
# Scan shifts with the clock gates forced open by test_mode.
set_case_analysis 1 [get_ports test_mode]
