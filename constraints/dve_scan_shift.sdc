# CLOCKS
set clk_period 10000
set ring_period 10000
set tck_period 40000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
create_clock -name tck -period $tck_period [get_ports tck]

# MODE
# Scan shift: the tester pulses clk and ring_clk in phase, and every
# scan flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set scan_shift 1

source [file join [file dirname [file normalize [info script]]] dve_common.tcl]
