module ring_bridge (
    input  wire        clk_ring,
    input  wire        rst_ring_n,
    input  wire        request,
    input  wire        request_write,
    input  wire [15:0] request_address,
    input  wire [63:0] request_wdata,
    output wire        busy,
    output reg         answer_valid,
    output reg  [63:0] answer_rdata,
    output reg         answer_error,
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire        rst_datapath_n,
    output reg         cfg_req,
    output wire        cfg_write,
    output wire [15:0] cfg_address,
    output wire [63:0] cfg_wdata,
    input  wire        cfg_ack,
    input  wire [63:0] cfg_rdata,
    input  wire        cfg_error
);

    reg        held_write;
    reg [15:0] held_address;
    reg [63:0] held_wdata;
    reg        request_toggle;
    reg        answer_seen;
    wire       answer_toggle_ring;
    wire       request_toggle_core;
    wire       datapath_ready;
    reg        request_seen;
    reg        waiting;
    reg        answer_toggle;
    reg [63:0] core_rdata;
    reg        core_error;

    // ring side, access held from request to answer
    always @(posedge clk_ring or negedge rst_ring_n) begin
        if (!rst_ring_n) begin
            held_write <= 1'b0;
            held_address <= 16'd0;
            held_wdata <= 64'd0;
            request_toggle <= 1'b0;
        end else if (request && !busy) begin
            held_write <= request_write;
            held_address <= request_address;
            held_wdata <= request_wdata;
            request_toggle <= ~request_toggle;
        end
    end

    synchronizer u_answer_sync (
        .clk      (clk_ring),
        .rst_n    (rst_ring_n),
        .data_in  (answer_toggle),
        .data_out (answer_toggle_ring)
    );

    assign busy = request_toggle != answer_seen;

    // answer registers load while the core copies are stable
    always @(posedge clk_ring or negedge rst_ring_n) begin
        if (!rst_ring_n) begin
            answer_seen <= 1'b0;
            answer_valid <= 1'b0;
            answer_rdata <= 64'd0;
            answer_error <= 1'b0;
        end else begin
            answer_valid <= 1'b0;
            if (answer_toggle_ring != answer_seen) begin
                answer_seen <= answer_toggle_ring;
                answer_valid <= 1'b1;
                answer_rdata <= core_rdata;
                answer_error <= core_error;
            end
        end
    end

    // core side
    synchronizer u_request_sync (
        .clk      (clk_core),
        .rst_n    (rst_core_n),
        .data_in  (request_toggle),
        .data_out (request_toggle_core)
    );

    synchronizer u_datapath_sync (
        .clk      (clk_core),
        .rst_n    (rst_core_n),
        .data_in  (rst_datapath_n),
        .data_out (datapath_ready)
    );

    assign cfg_write = held_write;
    assign cfg_address = held_address;
    assign cfg_wdata = held_wdata;

    // a reset core never answers, so the bridge answers with an error both
    // before the request and while one is outstanding.
    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            request_seen <= 1'b0;
            waiting <= 1'b0;
            cfg_req <= 1'b0;
            answer_toggle <= 1'b0;
            core_rdata <= 64'd0;
            core_error <= 1'b0;
        end else begin
            cfg_req <= 1'b0;
            if (waiting) begin
                if (cfg_ack) begin
                    waiting <= 1'b0;
                    core_rdata <= cfg_rdata;
                    core_error <= cfg_error;
                    answer_toggle <= ~answer_toggle;
                end else if (!datapath_ready) begin
                    waiting <= 1'b0;
                    core_rdata <= 64'd0;
                    core_error <= 1'b1;
                    answer_toggle <= ~answer_toggle;
                end
            end else if (request_toggle_core != request_seen) begin
                request_seen <= request_toggle_core;
                if (datapath_ready) begin
                    cfg_req <= 1'b1;
                    waiting <= 1'b1;
                end else begin
                    core_rdata <= 64'd0;
                    core_error <= 1'b1;
                    answer_toggle <= ~answer_toggle;
                end
            end
        end
    end

endmodule
