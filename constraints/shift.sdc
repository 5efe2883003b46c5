# references, clocking the switch alone
create_clock -name ref_a -period 7.692 [get_ports ref_a]
set_clock_uncertainty -setup 0.231 [get_clocks ref_a]
create_clock -name ref_b -period 8.518 [get_ports ref_b]
set_clock_uncertainty -setup 0.256 [get_clocks ref_b]

# scan clock on every scanned register through the domain muxes
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]

# scan shift, every domain mux on scan_clk and the chains shifting
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds rst_n high for the whole shift, as the Boarfish-LLRF
# Integration notes state (section Test), so it carries no edge to time
# against scan_clk.
set_case_analysis 1 [get_ports rst_n]

# The timer's check of clocks at registers does not see the case analysis
# on the muxes. Combinational copies of scan_clk at the core and ring roots
# give those registers one clock each.
create_generated_clock -name core_clk -combinational -source [get_ports scan_clk] \
    [get_pins -hierarchical *u_core_clock_mux.u_mux/Y]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]

# ring_clk is the ring domain's copy of scan_clk in this mode. The sign-off
# limits list ring_clk in shift, where the design's description had left it
# undefined, and the ring clock pin itself reaches no register here.
create_generated_clock -name ring_clk -combinational -source [get_ports scan_clk] \
    [get_pins -hierarchical *u_ring_clock_mux.u_mux/Y]
set_clock_uncertainty -setup 3.0 [get_clocks ring_clk]

# tester timing
set tester_inputs [get_ports {rx_clk ring_clk rx_frame rx_data[*] ring_in ring_frame_in test_mode scan_en scan_in[*]}]
set_input_delay -clock scan_clk -max 10.0 $tester_inputs
set_input_delay -clock scan_clk -min 0.0 $tester_inputs
set_output_delay -clock scan_clk -max 10.0 [all_outputs]
set_output_delay -clock scan_clk -min 0.0 [all_outputs]

# clock switch crossings
# The switch keeps its own registers on the references, and ref_sel is free.
# Each enable enters the other reference's request synchronizer, and the
# strap and the chip reset reach the switch's synchronizers and clears. They
# are bounded by one ref_a period beyond the tester's 10 ns, with no hold
# check, because neither reference has a fixed phase to the other or to
# scan_clk.
set switch_enables [get_cells -hierarchical *u_clock_switch.u_enable_*]
set_max_delay 7.692 -ignore_clock_latency -from $switch_enables -to [get_clocks {ref_a ref_b}]
set_false_path -hold -from $switch_enables -to [get_clocks {ref_a ref_b}]

# strap into the switch
set_input_delay -clock scan_clk -max 10.0 [get_ports ref_sel]
set_input_delay -clock scan_clk -min 0.0 [get_ports ref_sel]
set switch_inputs [get_ports ref_sel]
set_max_delay 17.692 -ignore_clock_latency -from $switch_inputs -to [get_clocks {ref_a ref_b}]
set_false_path -hold -from $switch_inputs -to [get_clocks {ref_a ref_b}]

source [file join [file dirname [info script]] common.tcl]
