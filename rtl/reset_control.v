module reset_control (
    input  wire clk_core,
    input  wire clk_rx,
    input  wire clk_ring,
    input  wire rst_n,
    input  wire test_mode,
    input  wire core_soft_reset,
    input  wire deframer_soft_reset,
    input  wire engine_idle,
    output wire rst_core_hard_n,
    output wire rst_core_datapath_n,
    output wire rst_rx_n,
    output wire rst_ring_n,
    output reg  buffer_core_hold,
    output wire buffer_rx_hold
);

    wire datapath_source_n;
    wire buffer_request_core;
    wire buffer_rx_held_core;
    reg  soft_request;
    reg  buffer_rx_cleared;
    reg  buffer_rx_settled;

    // chip reset, one synchronizer a domain
    reset_synchronizer u_core_hard (
        .clk       (clk_core),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (rst_core_hard_n)
    );

    reset_synchronizer u_rx_hard (
        .clk       (clk_rx),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (rst_rx_n)
    );

    reset_synchronizer u_ring_hard (
        .clk       (clk_ring),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (rst_ring_n)
    );

    // core datapath reset
    // the soft reset bit is masked in test mode so that shifting the ring
    // registers cannot reset the core.
    assign datapath_source_n = rst_n & ~(core_soft_reset & ~test_mode);

    reset_synchronizer u_core_datapath (
        .clk       (clk_core),
        .rst_in_n  (datapath_source_n),
        .test_mode (test_mode),
        .rst_out_n (rst_core_datapath_n)
    );

    // elastic buffer request, one ring register for the synchronizer
    always @(posedge clk_ring or negedge rst_ring_n) begin
        if (!rst_ring_n) begin
            soft_request <= 1'b0;
        end else begin
            soft_request <= core_soft_reset | deframer_soft_reset;
        end
    end

    synchronizer u_request_core (
        .clk      (clk_core),
        .rst_n    (rst_core_hard_n),
        .data_in  (soft_request),
        .data_out (buffer_request_core)
    );

    // core side holds first and releases first
    // a new hold waits until the rx side has acknowledged the last release,
    // so the four-phase handshake never sees a stale acknowledge.
    always @(posedge clk_core or negedge rst_core_hard_n) begin
        if (!rst_core_hard_n) begin
            buffer_core_hold <= 1'b1;
        end else if (buffer_request_core && !buffer_rx_held_core) begin
            buffer_core_hold <= 1'b1;
        end else if (!buffer_request_core && buffer_rx_held_core && engine_idle) begin
            buffer_core_hold <= 1'b0;
        end
    end

    // rx side follows the core side
    synchronizer #(
        .RESET_VALUE (1'b1)
    ) u_hold_rx (
        .clk      (clk_rx),
        .rst_n    (rst_rx_n),
        .data_in  (buffer_core_hold),
        .data_out (buffer_rx_hold)
    );

    // the acknowledge trails the cleared write pointer by one rx cycle, so
    // the core side synchronizers have seen the zero pointer before it.
    always @(posedge clk_rx or negedge rst_rx_n) begin
        if (!rst_rx_n) begin
            buffer_rx_cleared <= 1'b1;
            buffer_rx_settled <= 1'b1;
        end else begin
            buffer_rx_cleared <= buffer_rx_hold;
            buffer_rx_settled <= buffer_rx_cleared;
        end
    end

    synchronizer u_ready_core (
        .clk      (clk_core),
        .rst_n    (rst_core_hard_n),
        .data_in  (buffer_rx_settled),
        .data_out (buffer_rx_held_core)
    );

endmodule
