set reference ref_a
set rx_period 15.385
set half_rate_uncertainty 0.462

# references
create_clock -name ref_a -period 7.692 [get_ports ref_a]
set_clock_uncertainty -setup 0.231 [get_clocks ref_a]
create_clock -name ref_b -period 8.518 [get_ports ref_b]
set_clock_uncertainty -setup 0.256 [get_clocks ref_b]

# ref_a owns the core clock. The switch's enables are held at their settled
# values, so only ref_a reaches the core root and ref_b stops at its gate.
set_case_analysis 1 [get_pins -hierarchical *u_clock_switch.u_enable_a/Q]
set_case_analysis 0 [get_pins -hierarchical *u_clock_switch.u_enable_b/Q]

# functional operation, scan muxes on the functional clocks
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# core clock at the scan mux output
# The timer's check of clocks at registers does not see the switch's case
# analysis and finds both references there. A combinational copy of the
# selected reference at the root gives the core one clock. It is inverted,
# because the conditioning stage inverts: the core rises with the pad's fall.
create_generated_clock -name core_clk -combinational -invert -source [get_ports ref_a] \
    [get_pins -hierarchical *u_core_clock_mux.u_mux/Y]
set_clock_uncertainty -setup 0.231 [get_clocks core_clk]

source [file join [file dirname [info script]] functional.tcl]
source [file join [file dirname [info script]] common.tcl]
