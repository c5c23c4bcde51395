# CLOCKS
# ring_clk is left out, so its registers carry no clock.
create_clock -name clk -period 1122 [get_ports clk]

# MODE
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
