# CLOCKS
set clk_period 1122
set ring_period 5000
set tck_period 40000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
create_clock -name tck -period $tck_period [get_ports tck]

# MODE
# Functional mode: scan and the reset bypass are off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set scan_shift 0

source [file join [file dirname [file normalize [info script]]] dve_common.tcl]
