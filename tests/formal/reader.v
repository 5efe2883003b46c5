// the bridge answers with zero data whenever it flags an error
`ifdef BRIDGE_ANSWER
`define ANSWER_DATA (bridge_answer_error ? 64'd0 : bridge_answer_rdata)
`else
`define ANSWER_DATA bridge_answer_rdata
`endif

module reader_original (
    input  wire        clk_ring,
    input  wire        rst_ring_n,
    input  wire        ring_in,
    input  wire        ring_frame_in,
    output wire        ring_out,
    output wire        ring_frame_out,
    output wire        core_soft_reset,
    output wire        deframer_soft_reset,
    input  wire        capture_done,
    input  wire        rst_datapath_n,
    output wire        bridge_request,
    output wire        bridge_write,
    output wire [15:0] bridge_address,
    output wire [63:0] bridge_wdata,
    input  wire        bridge_busy,
    input  wire        bridge_answer_valid,
    input  wire [63:0] bridge_answer_rdata,
    input  wire        bridge_answer_error,
    output wire        capture_read,
    output wire [7:0]  capture_address,
    input  wire [31:0] capture_data_0,
    input  wire [31:0] capture_data_1
);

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
        .rst_datapath_n      (rst_datapath_n),
        .bridge_request      (bridge_request),
        .bridge_write        (bridge_write),
        .bridge_address      (bridge_address),
        .bridge_wdata        (bridge_wdata),
        .bridge_busy         (bridge_busy),
        .bridge_answer_valid (bridge_answer_valid),
        .bridge_answer_rdata (`ANSWER_DATA),
        .bridge_answer_error (bridge_answer_error),
        .capture_read        (capture_read),
        .capture_address     (capture_address),
        .capture_data_0      (capture_data_0),
        .capture_data_1      (capture_data_1)
    );

endmodule

module reader_mutant (
    input  wire        clk_ring,
    input  wire        rst_ring_n,
    input  wire        ring_in,
    input  wire        ring_frame_in,
    output wire        ring_out,
    output wire        ring_frame_out,
    output wire        core_soft_reset,
    output wire        deframer_soft_reset,
    input  wire        capture_done,
    input  wire        rst_datapath_n,
    output wire        bridge_request,
    output wire        bridge_write,
    output wire [15:0] bridge_address,
    output wire [63:0] bridge_wdata,
    input  wire        bridge_busy,
    input  wire        bridge_answer_valid,
    input  wire [63:0] bridge_answer_rdata,
    input  wire        bridge_answer_error,
    output wire        capture_read,
    output wire [7:0]  capture_address,
    input  wire [31:0] capture_data_0,
    input  wire [31:0] capture_data_1
);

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
        .rst_datapath_n      (rst_datapath_n),
        .bridge_request      (bridge_request),
        .bridge_write        (bridge_write),
        .bridge_address      (bridge_address),
        .bridge_wdata        (bridge_wdata),
        .bridge_busy         (bridge_busy),
        .bridge_answer_valid (bridge_answer_valid),
        .bridge_answer_rdata (`ANSWER_DATA),
        .bridge_answer_error (1'b0),
        .capture_read        (capture_read),
        .capture_address     (capture_address),
        .capture_data_0      (capture_data_0),
        .capture_data_1      (capture_data_1)
    );

endmodule
