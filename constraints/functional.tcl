# measurement interface
create_clock -name rx_clk -period $rx_period [get_ports rx_clk]
set_clock_uncertainty -setup $half_rate_uncertainty [get_clocks rx_clk]
set rx_inputs [get_ports {rx_frame rx_data[*]}]
set_input_delay -clock rx_clk -max 7.0 $rx_inputs
set_input_delay -clock rx_clk -min 1.0 $rx_inputs

# drive interface
# tx_div sits on the kit buffer behind the divider register, because the
# tree builder fails on a generated clock at a register output. Its source
# is the core root, since the timer's search for the latency up to the
# divider's own clock pin does not finish.
set divider_output [get_pins -hierarchical *u_transmit.u_tx_clock_buffer/X]
create_generated_clock -name tx_div -divide_by 2 -master_clock core_clk \
    -source [get_pins -hierarchical *u_core_clock_mux.u_mux/Y] $divider_output
set_clock_uncertainty -setup $half_rate_uncertainty [get_clocks tx_div]

# forwarded clock, data timed against it at the pin
create_generated_clock -name tx_clk -divide_by 1 \
    -source $divider_output \
    [get_ports tx_clk]
set_clock_uncertainty -setup $half_rate_uncertainty [get_clocks tx_clk]
set tx_outputs [get_ports {tx_frame tx_data[*]}]
set_output_delay -clock tx_clk -max 6.0 $tx_outputs
set_output_delay -clock tx_clk -min -1.5 $tx_outputs

# The transmit registers load only in the core cycle in which tx_div is
# high, so their data is launched one core cycle before the next tx_clk
# rising edge and never on the edge that coincides with one. The hold check
# moves back by one core cycle to that real edge. The transmit framer's
# assertion assert_tx_phase_load (the port registers change only in the tx
# phase) covers it in every testbench run.
set_multicycle_path -hold -start 1 -from [get_clocks core_clk] -to $tx_outputs

# configuration ring
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]
set_clock_uncertainty -setup 3.0 [get_clocks ring_clk]
set ring_inputs [get_ports {ring_in ring_frame_in}]
set ring_outputs [get_ports {ring_out ring_frame_out}]
set_input_delay -clock ring_clk -max 45.0 $ring_inputs
set_input_delay -clock ring_clk -min 0.0 $ring_inputs
set_output_delay -clock ring_clk -max 45.0 $ring_outputs
set_output_delay -clock ring_clk -min 0.0 $ring_outputs

# horizon banks
# A horizon read holds its address for two cycles and the bank is idle in
# the second, so the capture register samples the macro output two edges
# after the access. The horizon bank's assertions assert_idle_after_access
# and assert_capture_second_cycle cover this two-cycle path in every
# testbench run.
set horizon_macros [get_cells -hierarchical -filter {ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist}]
set horizon_capture [get_cells -hierarchical *u_bank.read_data*]
set_multicycle_path -setup 2 -from $horizon_macros -to $horizon_capture
set_multicycle_path -hold 1 -from $horizon_macros -to $horizon_capture

# clock domain crossings
# rx_clk, ring_clk and the core reference have no fixed phase. Every path
# between them ends at the first stage of a two-stage synchronizer or at
# storage that a synchronized Gray pointer or toggle qualifies. Each is
# bounded by one core period of plain delay, so that the data has settled
# before the synchronized qualifier can select it, and has no hold check.
set core_period [get_property [get_clocks $reference] period]

# elastic buffer, write pointer and entries into the core
set buffer_write [get_cells -hierarchical {*u_elastic_buffer.write_gray* *u_elastic_buffer.storage*}]
set_max_delay $core_period -ignore_clock_latency -from $buffer_write -to [get_clocks core_clk]
set_false_path -hold -from $buffer_write -to [get_clocks core_clk]

# elastic buffer, freed pointer back to the rx side
set buffer_free [get_cells -hierarchical *u_elastic_buffer.free_gray*]
set_max_delay $core_period -ignore_clock_latency -from $buffer_free -to [get_clocks rx_clk]
set_false_path -hold -from $buffer_free -to [get_clocks rx_clk]

# elastic buffer reset handshake, hold into rx and acknowledge into the core
set hold_request [get_cells -hierarchical *u_reset_control.buffer_core_hold*]
set_max_delay $core_period -ignore_clock_latency -from $hold_request -to [get_clocks rx_clk]
set_false_path -hold -from $hold_request -to [get_clocks rx_clk]
set hold_acknowledge [get_cells -hierarchical *u_reset_control.buffer_rx_settled*]
set_max_delay $core_period -ignore_clock_latency -from $hold_acknowledge -to [get_clocks core_clk]
set_false_path -hold -from $hold_acknowledge -to [get_clocks core_clk]

# ring bridge, request toggle and the access that it qualifies
set bridge_request [get_cells -hierarchical {*u_ring_bridge.request_toggle* *u_ring_bridge.held_*}]
set_max_delay $core_period -ignore_clock_latency -from $bridge_request -to [get_clocks core_clk]
set_false_path -hold -from $bridge_request -to [get_clocks core_clk]

# ring bridge, answer toggle and the read data that it qualifies
set bridge_answer [get_cells -hierarchical {*u_ring_bridge.answer_toggle* *u_ring_bridge.core_rdata* *u_ring_bridge.core_error*}]
set_max_delay $core_period -ignore_clock_latency -from $bridge_answer -to [get_clocks ring_clk]
set_false_path -hold -from $bridge_answer -to [get_clocks ring_clk]

# capture buffers, done flag into the ring
# The buffers' two ports have no timing arc between them, so this flag is
# the only path that crosses with them.
set capture_done [get_cells -hierarchical *u_update_engine.u_capture.done*]
set_max_delay $core_period -ignore_clock_latency -from $capture_done -to [get_clocks ring_clk]
set_false_path -hold -from $capture_done -to [get_clocks ring_clk]

# soft resets from the ring CONTROL register into the core
# They assert the core's reset synchronizers asynchronously and request the
# buffer reset through a synchronizer. The bound also covers the gates that
# merge the scan bypass of those synchronizers, which test_mode blocks.
set soft_reset [get_cells -hierarchical {*u_ring_node.control* *u_reset_control.soft_request*}]
set_max_delay $core_period -ignore_clock_latency -from $soft_reset -to [get_clocks core_clk]
set_false_path -hold -from $soft_reset -to [get_clocks core_clk]

# core datapath reset state into the ring
set datapath_reset [get_cells -hierarchical *u_reset_control.u_core_datapath.stage_2*]
set_max_delay $core_period -ignore_clock_latency -from $datapath_reset -to [get_clocks ring_clk]
set_false_path -hold -from $datapath_reset -to [get_clocks ring_clk]

# asynchronous inputs
# rst_n asserts every reset synchronizer and the clock switch's clears
# without a clock, and ref_sel is a strap that may change at any time and
# enters the switch through its synchronizers and clears.
set asynchronous_inputs [get_ports {rst_n ref_sel}]
set_input_delay -clock $reference 0.0 $asynchronous_inputs
set_max_delay $core_period -ignore_clock_latency -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs

# scan inputs
# scan_in has no budget outside shift and reaches only the scan data pins
# of the chain heads, which scan_en holds off. Its bound is the scan clock's
# period rather than the core's, because shift hold against the tester's
# zero-delay inputs needs several nanoseconds of delay on these paths.
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay -clock $reference 0.0 $scan_inputs
set_max_delay 40.0 -ignore_clock_latency -from $scan_inputs
set_false_path -hold -from $scan_inputs

# scan lockup latches
# Where a chain passes from one clock domain to the next, the layout puts a
# lockup latch between them. In the functional modes scan_en is 0, so the
# register after a lockup latch never loads from it. The path still crosses
# clocks, so it keeps the crossing bound of one core period and no hold
# check. The latches exist only after scan stitching.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches] > 0} {
    set_max_delay $core_period -ignore_clock_latency -from $lockup_latches
    set_false_path -hold -from $lockup_latches
}

# scan outputs
# The layout gates each scan output with test_mode, which these modes hold
# at 0, so no path reaches scan_out and it needs no exception.
