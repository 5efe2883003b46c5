[tasks]
holds
broken

[options]
mode prove
multiclock on
timeout 600
holds: expect pass
broken: expect fail

[engines]
abc pdr

[script]
read_slang --top ring_bridge --ignore-assertions ring_bridge.v synchronizer.v
read_verilog -formal answer.v
hierarchy -top answer
proc
flatten
opt_dff -nodffe -nosdff

# core_error is set by every answer
broken: select -assert-count 1 w:u_ring_bridge.core_error %ci1 t:$adff %i
broken: connect -port $flatten\u_ring_bridge.$driver$core_error D 1'1

[file answer.v]
module answer (
    input wire        clk_ring,
    input wire        rst_ring_n,
    input wire        request,
    input wire        request_write,
    input wire [15:0] request_address,
    input wire [63:0] request_wdata,
    input wire        clk_core,
    input wire        rst_core_n,
    input wire        rst_datapath_n,
    input wire        cfg_ack,
    input wire [63:0] cfg_rdata,
    input wire        cfg_error
);

    wire        answer_valid;
    wire [63:0] answer_rdata;
    wire        answer_error;

    // the core answers a refused access with zero data
    ring_bridge u_ring_bridge (
        .clk_ring        (clk_ring),
        .rst_ring_n      (rst_ring_n),
        .request         (request),
        .request_write   (request_write),
        .request_address (request_address),
        .request_wdata   (request_wdata),
        .busy            (),
        .answer_valid    (answer_valid),
        .answer_rdata    (answer_rdata),
        .answer_error    (answer_error),
        .clk_core        (clk_core),
        .rst_core_n      (rst_core_n),
        .rst_datapath_n  (rst_datapath_n),
        .cfg_req         (),
        .cfg_write       (),
        .cfg_address     (),
        .cfg_wdata       (),
        .cfg_ack         (cfg_ack),
        .cfg_rdata       (cfg_error ? 64'd0 : cfg_rdata),
        .cfg_error       (cfg_error)
    );

    // both resets low at power-up
    always @(*) begin
        if ($initstate)
            assume (!rst_ring_n && !rst_core_n);
        assert (!answer_error || answer_rdata == 64'd0);
    end

endmodule

[files]
../../rtl/ring_bridge.v
../../rtl/synchronizer.v
