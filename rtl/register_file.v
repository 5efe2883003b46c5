module register_file #(
    parameter LANES = 32
) (
    input  wire         clk,
    input  wire         rst_hard_n,
    input  wire         rst_n,
    input  wire         cfg_req,
    input  wire         cfg_write,
    input  wire [15:0]  cfg_address,
    input  wire [17:0]  write_data,
    output reg          cfg_ack,
    output reg  [63:0]  cfg_rdata,
    output reg          cfg_error,
    input  wire         access_window,
    input  wire         select_free,
    input  wire         table_busy,
    input  wire         swap_point,
    input  wire         commit,
    input  wire         abandon,
    input  wire         aged,
    input  wire         lost_valid,
    input  wire [7:0]   lost_count,
    input  wire         clip,
    input  wire         saturation,
    input  wire         capture_armed,
    input  wire         capture_triggered,
    input  wire         capture_done,
    input  wire [7:0]   table_index_value,
    input  wire [17:0]  spine_value,
    input  wire         config_rvalid,
    input  wire [63:0]  config_rdata,
    input  wire [255:0] horizon_data,
    input  wire [3:0]   horizon_done,
    output reg          gain_set,
    output reg  [7:0]   table_length,
    output wire         table_write,
    output wire [13:0]  capture_select,
    output wire         capture_arm,
    output wire         capture_trigger,
    output wire [323:0] limit_min,
    output wire [323:0] limit_max,
    output wire [2:0]   read_class,
    output wire [4:0]   read_index,
    output wire         config_enable,
    output wire         config_write,
    output wire [7:0]   config_bank_mask,
    output wire [7:0]   config_word,
    output wire [3:0]   horizon_read,
    output wire [3:0]   horizon_write,
    output wire [8:0]   horizon_address,
    output wire [13:0]  update_count
);

    localparam [7:0] LANE_CODE = LANES[7:0];

    localparam WAIT_NONE = 2'd0;
    localparam WAIT_ARRAY = 2'd1;
    localparam WAIT_HORIZON = 2'd2;
    localparam WAIT_SPINE = 2'd3;

    // address decode
    wire [15:0] a = cfg_address;
    wire coefficient_hit = (a[15:11] == 5'b00000);
    wire broadcast_hit = (a[15:8] == 8'h08);
    wire horizon_hit = (a[15:11] == 5'b00010);
    wire register_hit = (a[15:8] == 8'h30);
    wire limit_min_hit = register_hit & (a[7:5] == 3'b001) & (a[4:0] < 5'd18);
    wire limit_max_hit = register_hit & (a[7:5] == 3'b010) & (a[4:0] < 5'd18);
    wire state_hit = register_hit & (a[7:5] == 3'b011);
    wire drive_hit = register_hit & (a[7:5] == 3'b100) & (a[4:0] < 5'd18);
    wire spine_hit = state_hit | drive_hit;
    wire [4:0] limit_row = (a[4:0] < 5'd18) ? a[4:0] : 5'd0;

    reg        pending;
    reg [1:0]  waiting;
    reg [1:0]  horizon_bank;
    reg        swap_pending;
    reg [13:0] select_codes;
    reg [17:0] minimum [0:17];
    reg [17:0] maximum [0:17];
    reg [15:0] updates_total;
    reg [31:0] abandoned_count;
    reg [31:0] aged_count;
    reg [31:0] lost_total;
    reg [31:0] clip_count;
    reg [31:0] saturation_count;

    // an access starts in a window between updates, away from a table step
    wire start = pending & (waiting == WAIT_NONE) & ~cfg_ack & access_window & ~table_busy & (select_free | ~spine_hit);
    wire do_write = start & cfg_write;

    assign config_enable = start & (coefficient_hit | (broadcast_hit & cfg_write));
    assign config_write = cfg_write;
    assign config_bank_mask = broadcast_hit ? 8'hFF : (8'd1 << a[10:8]);
    assign config_word = a[7:0];

    assign horizon_read = {4{start & horizon_hit & ~cfg_write}} & (4'd1 << a[10:9]);
    assign horizon_write = {4{start & horizon_hit & cfg_write}} & (4'd1 << a[10:9]);
    assign horizon_address = a[8:0];

    // spine read select
    // The address is held from the cycle after the request, and an access
    // starts one cycle later at the earliest, so the decoded select can be
    // registered to keep the decode out of the operand multiplexer's path.
    reg [2:0] read_class_held;
    reg [4:0] read_index_held;

    always @(posedge clk) begin
        read_class_held <= drive_hit ? 3'd2 : 3'd0;
        read_index_held <= a[4:0];
    end

    assign read_class = read_class_held;
    assign read_index = read_index_held;

    wire register_write = do_write & register_hit;
    assign table_write = register_write & (a[7:0] == 8'h04);
    assign capture_arm = register_write & (a[7:0] == 8'h05) & write_data[0];
    assign capture_trigger = register_write & (a[7:0] == 8'h05) & write_data[1];
    assign capture_select = select_codes;

    genvar d;
    generate
        for (d = 0; d < 18; d = d + 1) begin : limit
            assign limit_min[18*d +: 18] = minimum[d];
            assign limit_max[18*d +: 18] = maximum[d];
        end
    endgenerate

    assign update_count = updates_total[13:0];

    // read data and errors of accesses that end at once
    reg [63:0] register_data;
    reg        register_error;

    always @(*) begin
        register_data = 64'd0;
        register_error = 1'b0;
        if (limit_min_hit)
            register_data = {{46{minimum[limit_row][17]}}, minimum[limit_row]};
        else if (limit_max_hit)
            register_data = {{46{maximum[limit_row][17]}}, maximum[limit_row]};
        else if (register_hit) begin
            case (a[7:0])
                8'h01: begin
                    register_data[4:0] = {capture_done, capture_triggered, capture_armed, swap_pending, gain_set};
                    register_error = cfg_write;
                end
                8'h02, 8'h05:
                    register_data = 64'd0;
                8'h03:
                    register_data[7:0] = table_length;
                8'h04:
                    register_data[7:0] = table_index_value;
                8'h06: begin
                    register_data[6:0] = select_codes[6:0];
                    register_data[14:8] = select_codes[13:7];
                end
                8'h08:
                    register_data[15:0] = updates_total;
                8'h09:
                    register_data[31:0] = abandoned_count;
                8'h0A:
                    register_data[31:0] = aged_count;
                8'h0B:
                    register_data[31:0] = lost_total;
                8'h0C:
                    register_data[31:0] = clip_count;
                8'h0D:
                    register_data[31:0] = saturation_count;
                8'hFF: begin
                    register_data = {32'd0, 24'hB0F100, LANE_CODE};
                    register_error = cfg_write;
                end
                default:
                    register_error = 1'b1;
            endcase
        end else
            register_error = 1'b1;
    end

    // access sequencing
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
            waiting <= WAIT_NONE;
            horizon_bank <= 2'd0;
            cfg_ack <= 1'b0;
            cfg_rdata <= 64'd0;
            cfg_error <= 1'b0;
        end else begin
            cfg_ack <= 1'b0;
            if (cfg_req)
                pending <= 1'b1;
            if (start) begin
                pending <= 1'b0;
                if (coefficient_hit) begin
                    if (cfg_write) begin
                        cfg_ack <= 1'b1;
                        cfg_error <= 1'b0;
                    end else
                        waiting <= WAIT_ARRAY;
                end else if (broadcast_hit) begin
                    cfg_ack <= 1'b1;
                    cfg_error <= ~cfg_write;
                    cfg_rdata <= 64'd0;
                end else if (horizon_hit) begin
                    waiting <= WAIT_HORIZON;
                    horizon_bank <= a[10:9];
                end else if (spine_hit & ~cfg_write) begin
                    waiting <= WAIT_SPINE;
                end else begin
                    cfg_ack <= 1'b1;
                    cfg_error <= register_error | spine_hit;
                    cfg_rdata <= cfg_write ? 64'd0 : register_data;
                end
            end
            case (waiting)
                WAIT_ARRAY:
                    if (config_rvalid) begin
                        waiting <= WAIT_NONE;
                        cfg_ack <= 1'b1;
                        cfg_error <= 1'b0;
                        cfg_rdata <= config_rdata;
                    end
                WAIT_HORIZON:
                    if (cfg_write | horizon_done[horizon_bank]) begin
                        waiting <= WAIT_NONE;
                        cfg_ack <= 1'b1;
                        cfg_error <= 1'b0;
                        cfg_rdata <= cfg_write ? 64'd0 : horizon_data[64*horizon_bank +: 64];
                    end
                WAIT_SPINE: begin
                    waiting <= WAIT_NONE;
                    cfg_ack <= 1'b1;
                    cfg_error <= 1'b0;
                    cfg_rdata <= {{46{spine_value[17]}}, spine_value};
                end
                default: ;
            endcase
        end
    end

    // configuration, kept through a core soft reset
    integer k;

    always @(posedge clk or negedge rst_hard_n) begin
        if (!rst_hard_n) begin
            gain_set <= 1'b0;
            swap_pending <= 1'b0;
            table_length <= 8'd255;
            select_codes <= 14'd0;
            for (k = 0; k < 18; k = k + 1) begin
                minimum[k] <= 18'h20000;
                maximum[k] <= 18'h1FFFF;
            end
        end else begin
            if (swap_point & swap_pending) begin
                gain_set <= ~gain_set;
                swap_pending <= 1'b0;
            end
            if (register_write) begin
                if (a[7:0] == 8'h02 && write_data[0])
                    swap_pending <= 1'b1;
                if (a[7:0] == 8'h03)
                    table_length <= write_data[7:0];
                if (a[7:0] == 8'h06)
                    select_codes <= {write_data[14:8], write_data[6:0]};
                if (limit_min_hit)
                    minimum[limit_row] <= write_data[17:0];
                if (limit_max_hit)
                    maximum[limit_row] <= write_data[17:0];
            end
        end
    end

    // counters, cleared by any write and by the hard reset only
    wire clear_updates = register_write & (a[7:0] == 8'h08);
    wire clear_abandoned = register_write & (a[7:0] == 8'h09);
    wire clear_aged = register_write & (a[7:0] == 8'h0A);
    wire clear_lost = register_write & (a[7:0] == 8'h0B);
    wire clear_clips = register_write & (a[7:0] == 8'h0C);
    wire clear_saturations = register_write & (a[7:0] == 8'h0D);

    // the event counters stop at their maximum rather than wrap
    wire [32:0] abandoned_sum = {1'b0, clear_abandoned ? 32'd0 : abandoned_count} + {32'd0, abandon};
    wire [32:0] aged_sum = {1'b0, clear_aged ? 32'd0 : aged_count} + {32'd0, aged};
    wire [32:0] lost_sum = {1'b0, clear_lost ? 32'd0 : lost_total} + (lost_valid ? {25'd0, lost_count} : 33'd0);
    wire [32:0] clip_sum = {1'b0, clear_clips ? 32'd0 : clip_count} + {32'd0, clip};
    wire [32:0] saturation_sum = {1'b0, clear_saturations ? 32'd0 : saturation_count} + {32'd0, saturation};

    always @(posedge clk or negedge rst_hard_n) begin
        if (!rst_hard_n) begin
            updates_total <= 16'd0;
            abandoned_count <= 32'd0;
            aged_count <= 32'd0;
            lost_total <= 32'd0;
            clip_count <= 32'd0;
            saturation_count <= 32'd0;
        end else begin
            updates_total <= (clear_updates ? 16'd0 : updates_total) + {15'd0, commit};
            abandoned_count <= abandoned_sum[32] ? 32'hFFFF_FFFF : abandoned_sum[31:0];
            aged_count <= aged_sum[32] ? 32'hFFFF_FFFF : aged_sum[31:0];
            lost_total <= lost_sum[32] ? 32'hFFFF_FFFF : lost_sum[31:0];
            clip_count <= clip_sum[32] ? 32'hFFFF_FFFF : clip_sum[31:0];
            saturation_count <= saturation_sum[32] ? 32'hFFFF_FFFF : saturation_sum[31:0];
        end
    end

endmodule
