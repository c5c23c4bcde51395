# CLOCKS
# tck shifts with the other clocks, because the BIST done synchronizers in
# tck sit on a top chain.
set clk_period 10000
set ring_period 10000
set tck_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
create_clock -name tck -period $tck_period [get_ports tck]

# MODE
# Scan shift: the tester pulses clk, ring_clk and tck in phase and holds
# trst_n low, and every scan flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set scan_shift 1

source [file join [file dirname [file normalize [info script]]] dve_common.tcl]
