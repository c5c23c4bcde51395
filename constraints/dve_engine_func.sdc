# CLOCKS
set clk_period 1122
set ring_period 5000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# MODE
# Functional mode: scan and the reset bypass are off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set scan_shift 0

source [file join [file dirname [file normalize [info script]]] dve_engine_common.tcl]
