# CLOCKS
set clk_period 1122
set ring_period 5000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# MODE
# Memory BIST runs the functional mode at speed. No pin selects it: the
# TAP starts it, and the BIST controller owns the macro pins through muxes
# that are timed in every mode, so this mode holds the functional values.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set scan_shift 0

source [file join [file dirname [file normalize [info script]]] dve_engine_common.tcl]
