module transmit_framer (
    input  wire        clk,
    input  wire        rst_hard_n,
    input  wire        rst_n,
    input  wire        frame_ready,
    input  wire [17:0] drive_word,
    output wire [4:0]  word_index,
    output wire        tx_clk_out,
    output reg         tx_frame,
    output reg  [17:0] tx_data
);

    // tx clock divider, cleared by the hard reset alone so tx_clk keeps
    // running through a core soft reset
    reg tx_divider;

    always @(posedge clk or negedge rst_hard_n)
        if (!rst_hard_n)
            tx_divider <= 1'b0;
        else
            tx_divider <= ~tx_divider;

    sg13g2_buf_4 u_tx_clock_buffer (
        .A(tx_divider),
        .X(tx_clk_out)
    );

    // the tx phase is the core cycle with the divider high, so the port
    // registers change on the edge between two rising edges of tx_clk
    wire tx_phase = tx_divider;

    reg       pending;
    reg [4:0] count;

    assign word_index = count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
            count <= 5'd0;
            tx_frame <= 1'b0;
            tx_data <= 18'd0;
        end else begin
            if (frame_ready)
                pending <= 1'b1;
            if (tx_phase) begin
                if (tx_frame | pending) begin
                    if (count == 5'd18) begin
                        tx_frame <= 1'b0;
                        tx_data <= 18'd0;
                        count <= 5'd0;
                    end else begin
                        tx_frame <= 1'b1;
                        tx_data <= drive_word;
                        count <= count + 5'd1;
                        pending <= frame_ready;
                    end
                end
            end
        end
    end

`ifndef SYNTHESIS
    // port registers load in the tx phase only
    assert_tx_phase_load: assert property (@(posedge clk) disable iff (!rst_n) !tx_divider |=> $stable(tx_frame) && $stable(tx_data))
        else $error("transmit register changed outside the tx phase");
`endif

endmodule
