# clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["ref_sel"]
reason = "the reference strap may change at any time; each reference's request synchronizer takes it"

[[crossing]]
scheme = "synchroniser"
from = ["u_controller.u_elastic_buffer.free_gray", "u_controller.u_elastic_buffer.write_gray", "u_controller.u_reset_control.buffer_core_hold", "u_controller.u_reset_control.buffer_rx_settled", "u_controller.u_reset_control.soft_request", "u_controller.u_ring_bridge.answer_toggle", "u_controller.u_ring_bridge.request_toggle", "u_controller.u_update_engine.u_capture.done"]
reason = "Gray pointers of the elastic buffer, the buffer reset handshake, the soft-reset request, the bridge's request and answer toggles and the capture done flag, each into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["ref_sel", "rst_n", "u_controller.u_reset_control.u_core_datapath.stage_2", "u_controller.u_ring_node.control[0]"]
reason = "rst_n and the strap clear the clock switch's unselected side; rst_n, the core datapath reset and the ring's soft-reset bit assert resets asynchronously and release through reset synchronizers"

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
