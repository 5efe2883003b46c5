module controller #(
    parameter LANES = 16
) (
    input  wire        rx_clk,
    input  wire        rx_frame,
    input  wire [17:0] rx_data,
    output wire        tx_clk,
    output wire        tx_frame,
    output wire [17:0] tx_data,
    input  wire        ref_a,
    input  wire        ref_b,
    input  wire        ring_clk,
    input  wire        ring_in,
    input  wire        ring_frame_in,
    output wire        ring_out,
    output wire        ring_frame_out,
    input  wire        ref_sel,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_clk
);

    wire        ref_a_conditioned;
    wire        ref_b_conditioned;
    wire        clk_switched;
    wire        clk_core;
    wire        clk_rx;
    wire        clk_ring;
    wire        rst_core_hard_n;
    wire        rst_core_datapath_n;
    wire        rst_rx_n;
    wire        rst_ring_n;
    wire        buffer_core_hold;
    wire        buffer_rx_hold;
    wire        core_soft_reset;
    wire        deframer_soft_reset;
    wire        engine_idle;
    wire        write_enable;
    wire [19:0] write_entry;
    wire        write_room;
    wire [5:0]  eb_count;
    wire [4:0]  eb_peek_index;
    wire [19:0] eb_peek;
    wire        eb_pop;
    wire [4:0]  eb_pop_count;
    wire        bridge_request;
    wire        bridge_write;
    wire [15:0] bridge_address;
    wire [63:0] bridge_wdata;
    wire        bridge_busy;
    wire        bridge_answer_valid;
    wire [63:0] bridge_answer_rdata;
    wire        bridge_answer_error;
    wire        cfg_req;
    wire        cfg_write;
    wire [15:0] cfg_address;
    wire [63:0] cfg_wdata;
    wire        cfg_ack;
    wire [63:0] cfg_rdata;
    wire        cfg_error;
    wire [1:0]  capture_a_enable;
    wire [7:0]  capture_a_address;
    wire [63:0] capture_a_data;
    wire        capture_done;
    wire        capture_read;
    wire [7:0]  capture_address;
    wire [31:0] capture_data_0;
    wire [31:0] capture_data_1;

    // reference conditioning and switch
    reference_conditioner u_condition_a (
        .clock_in  (ref_a),
        .clock_out (ref_a_conditioned)
    );

    reference_conditioner u_condition_b (
        .clock_in  (ref_b),
        .clock_out (ref_b_conditioned)
    );

    clock_switch u_clock_switch (
        .ref_a     (ref_a_conditioned),
        .ref_b     (ref_b_conditioned),
        .ref_sel   (ref_sel),
        .rst_n     (rst_n),
        .clock_out (clk_switched)
    );

    // scan clock muxes at the domain roots
    clock_mux u_core_clock_mux (
        .clock_0   (clk_switched),
        .clock_1   (scan_clk),
        .select    (test_mode),
        .clock_out (clk_core)
    );

    clock_mux u_rx_clock_mux (
        .clock_0   (rx_clk),
        .clock_1   (scan_clk),
        .select    (test_mode),
        .clock_out (clk_rx)
    );

    clock_mux u_ring_clock_mux (
        .clock_0   (ring_clk),
        .clock_1   (scan_clk),
        .select    (test_mode),
        .clock_out (clk_ring)
    );

    // resets
    reset_control u_reset_control (
        .clk_core            (clk_core),
        .clk_rx              (clk_rx),
        .clk_ring            (clk_ring),
        .rst_n               (rst_n),
        .test_mode           (test_mode),
        .core_soft_reset     (core_soft_reset),
        .deframer_soft_reset (deframer_soft_reset),
        .engine_idle         (engine_idle),
        .rst_core_hard_n     (rst_core_hard_n),
        .rst_core_datapath_n (rst_core_datapath_n),
        .rst_rx_n            (rst_rx_n),
        .rst_ring_n          (rst_ring_n),
        .buffer_core_hold    (buffer_core_hold),
        .buffer_rx_hold      (buffer_rx_hold)
    );

    // measurement path
    deframer u_deframer (
        .clk_rx       (clk_rx),
        .rst_rx_n     (rst_rx_n),
        .rx_hold      (buffer_rx_hold),
        .rx_frame     (rx_frame),
        .rx_data      (rx_data),
        .write_room   (write_room),
        .write_enable (write_enable),
        .write_entry  (write_entry)
    );

    elastic_buffer u_elastic_buffer (
        .clk_rx        (clk_rx),
        .rst_rx_n      (rst_rx_n),
        .rx_hold       (buffer_rx_hold),
        .write_enable  (write_enable),
        .write_entry   (write_entry),
        .write_room    (write_room),
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_hard_n),
        .core_hold     (buffer_core_hold),
        .eb_count      (eb_count),
        .eb_peek_index (eb_peek_index),
        .eb_peek       (eb_peek),
        .eb_pop        (eb_pop),
        .eb_pop_count  (eb_pop_count)
    );

    // configuration ring
    ring_node u_ring_node (
        .clk_ring            (clk_ring),
        .rst_ring_n          (rst_ring_n),
        .ring_in             (ring_in),
        .ring_frame_in       (ring_frame_in),
        .ring_out            (ring_out),
        .ring_frame_out      (ring_frame_out),
        .core_soft_reset     (core_soft_reset),
        .deframer_soft_reset (deframer_soft_reset),
        .capture_done        (capture_done),
        .rst_datapath_n      (rst_core_datapath_n),
        .bridge_request      (bridge_request),
        .bridge_write        (bridge_write),
        .bridge_address      (bridge_address),
        .bridge_wdata        (bridge_wdata),
        .bridge_busy         (bridge_busy),
        .bridge_answer_valid (bridge_answer_valid),
        .bridge_answer_rdata (bridge_answer_rdata),
        .bridge_answer_error (bridge_answer_error),
        .capture_read        (capture_read),
        .capture_address     (capture_address),
        .capture_data_0      (capture_data_0),
        .capture_data_1      (capture_data_1)
    );

    ring_bridge u_ring_bridge (
        .clk_ring        (clk_ring),
        .rst_ring_n      (rst_ring_n),
        .request         (bridge_request),
        .request_write   (bridge_write),
        .request_address (bridge_address),
        .request_wdata   (bridge_wdata),
        .busy            (bridge_busy),
        .answer_valid    (bridge_answer_valid),
        .answer_rdata    (bridge_answer_rdata),
        .answer_error    (bridge_answer_error),
        .clk_core        (clk_core),
        .rst_core_n      (rst_core_hard_n),
        .rst_datapath_n  (rst_core_datapath_n),
        .cfg_req         (cfg_req),
        .cfg_write       (cfg_write),
        .cfg_address     (cfg_address),
        .cfg_wdata       (cfg_wdata),
        .cfg_ack         (cfg_ack),
        .cfg_rdata       (cfg_rdata),
        .cfg_error       (cfg_error)
    );

    // capture buffers
    sram_capture u_capture_0 (
        .a_clock   (clk_core),
        .a_write   (capture_a_enable[0]),
        .a_address (capture_a_address),
        .a_data    (capture_a_data[31:0]),
        .b_clock   (clk_ring),
        .b_read    (capture_read),
        .b_address (capture_address),
        .b_data    (capture_data_0)
    );

    sram_capture u_capture_1 (
        .a_clock   (clk_core),
        .a_write   (capture_a_enable[1]),
        .a_address (capture_a_address),
        .a_data    (capture_a_data[63:32]),
        .b_clock   (clk_ring),
        .b_read    (capture_read),
        .b_address (capture_address),
        .b_data    (capture_data_1)
    );

    // core
    update_engine #(
        .LANES (LANES)
    ) u_update_engine (
        .clk               (clk_core),
        .rst_hard_n        (rst_core_hard_n),
        .rst_datapath_n    (rst_core_datapath_n),
        .test_mode         (test_mode),
        .eb_count          (eb_count),
        .eb_peek_index     (eb_peek_index),
        .eb_peek           (eb_peek),
        .eb_pop            (eb_pop),
        .eb_pop_count      (eb_pop_count),
        .eb_reset_active   (buffer_core_hold),
        .engine_idle       (engine_idle),
        .cfg_req           (cfg_req),
        .cfg_write         (cfg_write),
        .cfg_address       (cfg_address),
        .cfg_wdata         (cfg_wdata),
        .cfg_ack           (cfg_ack),
        .cfg_rdata         (cfg_rdata),
        .cfg_error         (cfg_error),
        .capture_a_enable  (capture_a_enable),
        .capture_a_address (capture_a_address),
        .capture_a_data    (capture_a_data),
        .capture_done      (capture_done),
        .tx_clk_out        (tx_clk),
        .tx_frame          (tx_frame),
        .tx_data           (tx_data)
    );

endmodule
