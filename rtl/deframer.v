module deframer (
    input  wire        clk_rx,
    input  wire        rst_rx_n,
    input  wire        rx_hold,
    input  wire        rx_frame,
    input  wire [17:0] rx_data,
    input  wire        write_room,
    output reg         write_enable,
    output reg  [19:0] write_entry
);

    localparam WORDS = 18;
    localparam IDLE = 2'd0;
    localparam WRITE = 2'd1;
    localparam SKIP = 2'd2;

    reg        frame_sample;
    reg [17:0] data_sample;
    reg        frame_previous;
    reg [7:0]  sequence_count;
    reg [7:0]  frame_sequence;
    reg        armed;
    reg [1:0]  state;
    reg [4:0]  word_count;
    wire       frame_start;
    wire       accept;
    wire       frame_ok;

    // input registers at the pads
    always @(posedge clk_rx or negedge rst_rx_n) begin
        if (!rst_rx_n) begin
            frame_sample <= 1'b0;
        end else begin
            frame_sample <= rx_frame;
        end
    end

    always @(posedge clk_rx) begin
        data_sample <= rx_data;
    end

    // frame sequence counter, chip reset only
    assign frame_start = frame_sample & ~frame_previous;

    always @(posedge clk_rx or negedge rst_rx_n) begin
        if (!rst_rx_n) begin
            frame_previous <= 1'b0;
            sequence_count <= 8'd0;
        end else begin
            frame_previous <= frame_sample;
            if (frame_start) begin
                sequence_count <= sequence_count + 8'd1;
            end
        end
    end

    // frame check
    assign accept = (state == IDLE) && frame_start && armed && write_room;
    assign frame_ok = (word_count == WORDS) && !frame_sample;

    always @(*) begin
        write_enable = 1'b0;
        write_entry = {2'b00, data_sample};
        if (accept) begin
            write_enable = 1'b1;
            write_entry = {2'b10, data_sample};
        end else if (state == WRITE) begin
            write_enable = 1'b1;
            if (!frame_sample || word_count == WORDS) begin
                write_entry = {2'b01, frame_ok, 9'd0, frame_sequence};
            end
        end
    end

    // an accepted frame needs a low strobe after the reset is released, so a
    // frame already running at release is never taken up in its middle.
    always @(posedge clk_rx or negedge rst_rx_n) begin
        if (!rst_rx_n) begin
            armed <= 1'b0;
            state <= IDLE;
            word_count <= 5'd0;
            frame_sequence <= 8'd0;
        end else if (rx_hold) begin
            armed <= 1'b0;
            state <= IDLE;
            word_count <= 5'd0;
        end else begin
            if (!frame_sample) begin
                armed <= 1'b1;
            end
            case (state)
                IDLE: begin
                    if (accept) begin
                        state <= WRITE;
                        word_count <= 5'd1;
                        frame_sequence <= sequence_count;
                    end else if (frame_start && armed) begin
                        state <= SKIP;
                    end
                end
                WRITE: begin
                    if (frame_sample && word_count != WORDS) begin
                        word_count <= word_count + 5'd1;
                    end else if (frame_sample) begin
                        state <= SKIP;
                    end else begin
                        state <= IDLE;
                    end
                end
                default: begin
                    if (!frame_sample) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

endmodule
