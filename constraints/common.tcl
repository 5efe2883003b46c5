# reference conditioning
# The conditioning gate's output rises when its direct input falls, before
# the delayed input follows, so the arc from the delayed input only ever
# ends the high phase. The timer would take that arc for the rising edge
# too and add the chain's delay to the insertion. With the arc disabled the
# timer places the falling edge early by the chain's delay: its high phase
# is short and its low phase long by that much, and the switch's enable
# registers, clocked on that edge, are timed early too. The library's
# pulse-width limits are under 0.9 ns and the enables keep over 3 ns of
# setup and hold. The routed switch simulation with delays measures both
# phases at the core root at three corners and both board edge limits.
set_disable_timing -from B -to Y [get_cells -hierarchical {*u_condition_a.u_nand *u_condition_b.u_nand}]

# hold uncertainty, setup is set with each clock
set_clock_uncertainty -hold 0.05 [all_clocks]

# board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
