# clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "other"
from = ["ref_sel", "rst_n"]
to = ["u_controller.u_clock_switch.sample_a", "u_controller.u_clock_switch.confirm_a", "u_controller.u_clock_switch.settle_a", "u_controller.u_clock_switch.u_enable_a", "u_controller.u_clock_switch.sample_b", "u_controller.u_clock_switch.confirm_b", "u_controller.u_clock_switch.settle_b", "u_controller.u_clock_switch.u_enable_b"]
reason = "the strap enters each side's sample register of the clock switch, and the strap and rst_n clear the unselected side's hand-over registers; the sample is the first stage of the side's chain, but it also holds itself and feeds the other side's busy signal, which no synchroniser scheme describes. The switch's formal proof (both references as independent clocks, ref_sel and rst_n free, first stages resolving either way) and its routed ref_sel pulse sweep cover these crossings"

[[crossing]]
scheme = "other"
from = ["u_controller.u_clock_switch.sample_a", "u_controller.u_clock_switch.confirm_a", "u_controller.u_clock_switch.settle_a", "u_controller.u_clock_switch.u_enable_a", "u_controller.u_clock_switch.sample_b", "u_controller.u_clock_switch.confirm_b", "u_controller.u_clock_switch.settle_b", "u_controller.u_clock_switch.u_enable_b"]
to = ["u_controller.u_clock_switch.sample_a", "u_controller.u_clock_switch.confirm_a", "u_controller.u_clock_switch.sample_b", "u_controller.u_clock_switch.confirm_b"]
reason = "each side's hand-over registers form its busy signal, which the other side's sample and confirm registers take as the first stages of that side's chain; the busy signal is an OR of registers of which one holds across every edge of a hand-over, so it cannot glitch. The switch's formal proof (both references as independent clocks, ref_sel and rst_n free, first stages resolving either way) shows that the two enables are never set together, and the routed ref_sel pulse sweep measures the core clock's phases"

[[crossing]]
scheme = "synchroniser"
from = ["u_controller.u_elastic_buffer.free_gray", "u_controller.u_elastic_buffer.write_gray", "u_controller.u_reset_control.buffer_core_hold", "u_controller.u_reset_control.buffer_rx_settled", "u_controller.u_reset_control.soft_request", "u_controller.u_ring_node.control[0]", "u_controller.u_deframer.sequence_epoch", "u_controller.u_ring_bridge.answer_toggle", "u_controller.u_ring_bridge.request_toggle", "u_controller.u_update_engine.u_capture.done"]
reason = "Gray pointers of the elastic buffer, the buffer reset handshake, the soft-reset request, the core soft-reset bit, the Gray-coded top bits of the deframer's frame count, the bridge's request and answer toggles and the capture done flag, each into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_controller.u_reset_control.u_core_datapath.stage_2"]
gated_by = ["u_controller.u_reset_control.u_soft_core.stage_2"]
reason = "rst_n asserts resets asynchronously and releases through reset synchronizers; the core datapath reset asserts and releases on a core clock edge, from the soft-reset bit's synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_controller.u_elastic_buffer.storage"]
reason = "buffer entries are read only below the synchronized write pointer, and stay unchanged until the synchronized read pointer frees them"

[[crossing]]
scheme = "qualified"
from = ["u_controller.u_ring_bridge.held_write", "u_controller.u_ring_bridge.held_wdata", "u_controller.u_ring_bridge.held_address"]
reason = "the ring holds the access from its request toggle until the answer toggle returns; the core copies it one cycle after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_controller.u_ring_bridge.core_rdata", "u_controller.u_ring_bridge.core_error"]
reason = "the core holds the answer from its answer toggle until the next request; the ring loads it after the synchronized toggle"
