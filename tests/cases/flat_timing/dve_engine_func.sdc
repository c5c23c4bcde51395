# CLOCKS
# A 600 ps core clock, which the routed engine cannot meet.
set clk_period 600
set ring_period 5000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# MODE
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set scan_shift 0

source [file join [file dirname [file normalize [info script]]] .. .. .. constraints dve_engine_common.tcl]
