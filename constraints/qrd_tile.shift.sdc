create_clock -name clk -period 10000 [get_ports clk]

# Every flop takes its scan input while the chains shift.
set_case_analysis 1 [get_ports scan_en]
# scan_en also opens the clock gates. test_mode, which has no load here, is held high as the top drives it.
set_case_analysis 1 [get_ports test_mode]
