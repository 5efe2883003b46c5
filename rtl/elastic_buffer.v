module elastic_buffer (
    input  wire        clk_rx,
    input  wire        rst_rx_n,
    input  wire        rx_hold,
    input  wire        write_enable,
    input  wire [19:0] write_entry,
    output wire        write_room,
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire        core_hold,
    output wire [5:0]  eb_count,
    input  wire [4:0]  eb_peek_index,
    output wire [19:0] eb_peek,
    input  wire        eb_pop,
    input  wire [4:0]  eb_pop_count
);

    localparam ROOM_NEEDED = 19;

    function [5:0] to_gray;
        input [5:0] binary;
        begin
            to_gray = binary ^ (binary >> 1);
        end
    endfunction

    function [5:0] from_gray;
        input [5:0] gray;
        integer bit_index;
        begin
            from_gray[5] = gray[5];
            for (bit_index = 4; bit_index >= 0; bit_index = bit_index - 1) begin
                from_gray[bit_index] = from_gray[bit_index + 1] ^ gray[bit_index];
            end
        end
    endfunction

    reg  [19:0] storage [0:31];
    reg  [5:0]  write_pointer;
    reg  [5:0]  write_gray;
    wire [5:0]  write_gray_core;
    wire [5:0]  write_pointer_core;
    reg  [5:0]  head_pointer;
    reg  [5:0]  free_pointer;
    reg  [5:0]  free_gray;
    wire [5:0]  free_gray_rx;
    wire [5:0]  free_pointer_rx;
    wire [5:0]  used_rx;
    wire [5:0]  readable;
    wire [4:0]  peek_address;

    // storage on the rx clock, no reset
    always @(posedge clk_rx) begin
        if (write_enable) begin
            storage[write_pointer[4:0]] <= write_entry;
        end
    end

    // write pointer
    always @(posedge clk_rx or negedge rst_rx_n) begin
        if (!rst_rx_n) begin
            write_pointer <= 6'd0;
            write_gray <= 6'd0;
        end else if (rx_hold) begin
            write_pointer <= 6'd0;
            write_gray <= 6'd0;
        end else if (write_enable) begin
            write_pointer <= write_pointer + 6'd1;
            write_gray <= to_gray(write_pointer + 6'd1);
        end
    end

    // room check against the freed pointer
    genvar bit_number;
    generate
        for (bit_number = 0; bit_number < 6; bit_number = bit_number + 1) begin : g_free_sync
            synchronizer u_sync (
                .clk      (clk_rx),
                .rst_n    (rst_rx_n),
                .data_in  (free_gray[bit_number]),
                .data_out (free_gray_rx[bit_number])
            );
        end
    endgenerate

    assign free_pointer_rx = from_gray(free_gray_rx);
    assign used_rx = write_pointer - free_pointer_rx;
    assign write_room = used_rx <= 6'd32 - ROOM_NEEDED;

    // write pointer into the core domain
    generate
        for (bit_number = 0; bit_number < 6; bit_number = bit_number + 1) begin : g_write_sync
            synchronizer u_sync (
                .clk      (clk_core),
                .rst_n    (rst_core_n),
                .data_in  (write_gray[bit_number]),
                .data_out (write_gray_core[bit_number])
            );
        end
    endgenerate

    assign write_pointer_core = from_gray(write_gray_core);
    assign readable = write_pointer_core - head_pointer;
    assign eb_count = core_hold ? 6'd0 : readable;

    // entries below the synchronized write pointer are stable in storage
    assign peek_address = head_pointer[4:0] + eb_peek_index;
    assign eb_peek = storage[peek_address];

    // head moves by the popped count
    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            head_pointer <= 6'd0;
        end else if (core_hold) begin
            head_pointer <= 6'd0;
        end else if (eb_pop) begin
            head_pointer <= head_pointer + {1'b0, eb_pop_count};
        end
    end

    // the freed pointer follows the head one entry a cycle, so its Gray code
    // changes one bit at a time for the rx side synchronizers.
    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            free_pointer <= 6'd0;
            free_gray <= 6'd0;
        end else if (core_hold) begin
            free_pointer <= 6'd0;
            free_gray <= 6'd0;
        end else if (free_pointer != head_pointer) begin
            free_pointer <= free_pointer + 6'd1;
            free_gray <= to_gray(free_pointer + 6'd1);
        end
    end

endmodule
