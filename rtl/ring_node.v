module ring_node (
    input  wire        clk_ring,
    input  wire        rst_ring_n,
    input  wire        ring_in,
    input  wire        ring_frame_in,
    output reg         ring_out,
    output reg         ring_frame_out,
    output wire        core_soft_reset,
    output wire        deframer_soft_reset,
    input  wire        capture_done,
    input  wire        rst_datapath_n,
    output reg         bridge_request,
    output reg         bridge_write,
    output reg  [15:0] bridge_address,
    output reg  [63:0] bridge_wdata,
    input  wire        bridge_busy,
    input  wire        bridge_answer_valid,
    input  wire [63:0] bridge_answer_rdata,
    input  wire        bridge_answer_error,
    output reg         capture_read,
    output reg  [7:0]  capture_address,
    input  wire [31:0] capture_data_0,
    input  wire [31:0] capture_data_1
);

    localparam OP_WRITE = 2'd1;
    localparam OP_READ = 2'd2;
    localparam OP_RESERVED = 2'd3;
    localparam CONTROL_ADDRESS = 16'h3000;

    // address map of the ring accesses, checked before an access is sent
    function access_fails;
        input [15:0] address;
        input        write;
        input        core_down;
        input        captured;
        reg          core_target;
        reg          mapped;
        reg          allowed;
        begin
            core_target = 1'b1;
            mapped = 1'b1;
            allowed = 1'b1;
            if (address <= 16'h07FF) begin
                allowed = 1'b1;
            end else if (address[15:8] == 8'h08) begin
                allowed = write;
            end else if (address >= 16'h1000 && address <= 16'h17FF) begin
                allowed = 1'b1;
            end else if (address >= 16'h2000 && address <= 16'h21FF) begin
                core_target = 1'b0;
                allowed = !write && captured;
            end else if (address == CONTROL_ADDRESS) begin
                core_target = 1'b0;
            end else if (address == 16'h3001) begin
                allowed = !write;
            end else if (address >= 16'h3002 && address <= 16'h3006) begin
                allowed = 1'b1;
            end else if (address >= 16'h3008 && address <= 16'h300D) begin
                allowed = 1'b1;
            end else if (address >= 16'h3020 && address <= 16'h3031) begin
                allowed = 1'b1;
            end else if (address >= 16'h3040 && address <= 16'h3051) begin
                allowed = 1'b1;
            end else if (address >= 16'h3060 && address <= 16'h307F) begin
                allowed = !write;
            end else if (address >= 16'h3080 && address <= 16'h3091) begin
                allowed = !write;
            end else if (address == 16'h30FF) begin
                allowed = !write;
            end else begin
                mapped = 1'b0;
            end
            access_fails = !mapped || !allowed || (core_target && core_down);
        end
    endfunction

    reg  [30:0] data_chain;
    reg  [30:0] frame_chain;
    reg         in_header_done;
    reg  [5:0]  in_bit;
    reg  [15:0] in_word;
    reg  [62:0] in_shift;
    reg         out_header_done;
    reg  [5:0]  out_bit;
    reg         context_execute;
    reg  [1:0]  context_op;
    reg  [15:0] context_base;
    reg  [7:0]  context_hop;
    reg         context_error;
    reg  [1:0]  control;
    reg         access_valid;
    reg         access_write;
    reg  [15:0] access_address;
    reg  [63:0] access_wdata;
    reg         bridge_read;
    reg         capture_select;
    reg         capture_wait;
    reg  [63:0] read_buffer;
    reg  [63:0] read_shift;
    reg         out_value;
    wire        datapath_ready;
    wire        captured;
    wire        core_down;
    wire        header_complete;
    wire [7:0]  header_hop;
    wire [1:0]  header_op;
    wire        header_done;
    wire [15:0] header_address;
    wire        header_execute;
    wire [7:0]  header_new_hop;
    wire        header_error;
    wire        out_start;
    wire        out_word_start;
    wire        word_start;
    wire        word_end;
    wire        access_fail;
    wire        access_control;
    wire        access_capture;

    // status from the core
    synchronizer u_datapath_sync (
        .clk      (clk_ring),
        .rst_n    (rst_ring_n),
        .data_in  (rst_datapath_n),
        .data_out (datapath_ready)
    );

    synchronizer u_capture_sync (
        .clk      (clk_ring),
        .rst_n    (rst_ring_n),
        .data_in  (capture_done),
        .data_out (captured)
    );

    assign core_down = control[0] | ~datapath_ready;
    assign core_soft_reset = control[0];
    assign deframer_soft_reset = control[1];

    // forwarding delay
    // data_chain[0] and frame_chain[0] are the input registers at the pads,
    // and with the output register the path holds 32 registers, so a bit
    // leaves 32 cycles after it arrives.
    always @(posedge clk_ring or negedge rst_ring_n) begin
        if (!rst_ring_n) begin
            data_chain <= 31'd0;
            frame_chain <= 31'd0;
        end else begin
            data_chain <= {data_chain[29:0], ring_in};
            frame_chain <= {frame_chain[29:0], ring_frame_in};
        end
    end

    // input side position
    always @(posedge clk_ring or negedge rst_ring_n) begin
        if (!rst_ring_n) begin
            in_header_done <= 1'b0;
            in_bit <= 6'd0;
            in_word <= 16'd0;
        end else if (!frame_chain[0]) begin
            in_header_done <= 1'b0;
            in_bit <= 6'd0;
            in_word <= 16'd0;
        end else if (!in_header_done) begin
            in_bit <= in_bit + 6'd1;
            if (in_bit == 6'd31) begin
                in_header_done <= 1'b1;
                in_bit <= 6'd0;
            end
        end else begin
            in_bit <= in_bit + 6'd1;
            if (in_bit == 6'd63) begin
                in_word <= in_word + 16'd1;
            end
        end
    end

    always @(posedge clk_ring) begin
        in_shift <= {in_shift[61:0], data_chain[0]};
    end

    // output side position
    always @(posedge clk_ring or negedge rst_ring_n) begin
        if (!rst_ring_n) begin
            out_header_done <= 1'b0;
            out_bit <= 6'd0;
        end else if (!frame_chain[30]) begin
            out_header_done <= 1'b0;
            out_bit <= 6'd0;
        end else begin
            out_bit <= out_bit + 6'd1;
            if (!out_header_done && out_bit == 6'd31) begin
                out_header_done <= 1'b1;
                out_bit <= 6'd0;
            end
        end
    end

    // header decode
    // the first header bit leaves one cycle before the last one arrives, so
    // hop and done are decoded from the chain as the frame starts to leave
    // and op and address one cycle later. The error bit leaves before any
    // data word arrives and reports the check of the base address only.
    assign out_start = frame_chain[30] && !out_header_done && out_bit == 6'd0;
    assign header_hop = data_chain[30:23];
    assign header_done = data_chain[20];
    assign header_execute = (&frame_chain) && header_hop == 8'd0 && !header_done;
    assign header_new_hop = header_execute ? 8'hFF : header_hop - 8'd1;
    assign header_complete = frame_chain[0] && !in_header_done && in_bit == 6'd31;
    assign header_op = data_chain[23:22];
    assign header_address = data_chain[15:0];
    assign header_error = (header_op == OP_RESERVED) || ((header_op == OP_WRITE || header_op == OP_READ) && access_fails(header_address, header_op == OP_WRITE, core_down, captured));

    always @(posedge clk_ring or negedge rst_ring_n) begin
        if (!rst_ring_n) begin
            context_execute <= 1'b0;
            context_hop <= 8'd0;
            context_op <= 2'd0;
            context_base <= 16'd0;
            context_error <= 1'b0;
        end else if (out_start) begin
            context_execute <= header_execute;
            context_hop <= header_new_hop;
            context_op <= 2'd0;
            context_error <= 1'b0;
        end else if (header_complete) begin
            context_op <= header_op;
            context_base <= header_address;
            context_error <= header_error;
        end
    end

    // header rewrite and read data on the way out
    assign out_word_start = frame_chain[30] && out_header_done && out_bit == 6'd0;

    always @(*) begin
        out_value = data_chain[30];
        if (frame_chain[30] && !out_header_done) begin
            if (out_bit == 6'd0) begin
                out_value = header_new_hop[7];
            end else if (out_bit < 6'd8) begin
                out_value = context_hop[3'd7 - out_bit[2:0]];
            end else if (out_bit == 6'd10 && context_execute) begin
                out_value = 1'b1;
            end else if (out_bit == 6'd11 && context_execute) begin
                out_value = context_error;
            end
        end else if (frame_chain[30] && context_execute && context_op == OP_READ) begin
            out_value = out_word_start ? read_buffer[63] : read_shift[63];
        end
    end

    always @(posedge clk_ring) begin
        if (out_word_start) begin
            read_shift <= {read_buffer[62:0], 1'b0};
        end else begin
            read_shift <= {read_shift[62:0], 1'b0};
        end
    end

    always @(posedge clk_ring or negedge rst_ring_n) begin
        if (!rst_ring_n) begin
            ring_out <= 1'b0;
            ring_frame_out <= 1'b0;
        end else begin
            ring_out <= out_value;
            ring_frame_out <= frame_chain[30];
        end
    end

    // accesses of an executed frame
    // a read is sent as its word starts to arrive and must be back 30 cycles
    // later, when the word starts to leave. A write is sent once its last bit
    // has arrived, so a partial word is never written.
    assign word_start = frame_chain[0] && in_header_done && in_bit == 6'd0;
    assign word_end = frame_chain[0] && in_header_done && in_bit == 6'd63;

    always @(posedge clk_ring or negedge rst_ring_n) begin
        if (!rst_ring_n) begin
            access_valid <= 1'b0;
            access_write <= 1'b0;
            access_address <= 16'd0;
            access_wdata <= 64'd0;
        end else begin
            access_valid <= 1'b0;
            if (context_execute && context_op == OP_READ && word_start) begin
                access_valid <= 1'b1;
                access_write <= 1'b0;
                access_address <= context_base + in_word;
            end else if (context_execute && context_op == OP_WRITE && word_end) begin
                access_valid <= 1'b1;
                access_write <= 1'b1;
                access_address <= context_base + in_word;
                access_wdata <= {in_shift, data_chain[0]};
            end
        end
    end

    // dispatch to the control register, capture buffers or bridge
    assign access_fail = access_fails(access_address, access_write, core_down, captured);
    assign access_control = access_address == CONTROL_ADDRESS;
    assign access_capture = access_address[15:9] == 7'b0010000;

    always @(posedge clk_ring or negedge rst_ring_n) begin
        if (!rst_ring_n) begin
            control <= 2'b00;
            bridge_request <= 1'b0;
            bridge_write <= 1'b0;
            bridge_address <= 16'd0;
            bridge_wdata <= 64'd0;
            bridge_read <= 1'b0;
            capture_read <= 1'b0;
            capture_address <= 8'd0;
            capture_select <= 1'b0;
            capture_wait <= 1'b0;
            read_buffer <= 64'd0;
        end else begin
            bridge_request <= 1'b0;
            capture_read <= 1'b0;
            capture_wait <= capture_read;
            if (access_valid && !access_write) begin
                read_buffer <= 64'd0;
            end
            if (access_valid && !access_fail) begin
                if (access_control) begin
                    if (access_write) begin
                        control <= access_wdata[1:0];
                    end else begin
                        read_buffer <= {62'd0, control};
                    end
                end else if (access_capture) begin
                    capture_read <= 1'b1;
                    capture_address <= access_address[7:0];
                    capture_select <= access_address[8];
                end else if (!bridge_busy) begin
                    bridge_request <= 1'b1;
                    bridge_write <= access_write;
                    bridge_address <= access_address;
                    bridge_wdata <= access_wdata;
                    bridge_read <= !access_write;
                end
            end
            if (capture_wait) begin
                read_buffer <= {32'd0, capture_select ? capture_data_1 : capture_data_0};
            end
            if (bridge_answer_valid && bridge_read) begin
                read_buffer <= bridge_answer_error ? 64'd0 : bridge_answer_rdata;
            end
        end
    end

endmodule
