module table_index (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       step,
    input  wire [7:0] sequence_number,
    input  wire [7:0] length_minus_one,
    input  wire       write,
    input  wire [7:0] write_value,
    output wire       busy,
    output reg  [7:0] index,
    output reg  [7:0] entry,
    output reg        lost_valid,
    output reg  [7:0] lost_count
);

    reg [7:0] last_sequence;
    reg       have_previous;
    reg [3:0] round;
    reg       running;
    reg [9:0] dividend;
    reg [8:0] remainder;
    reg [8:0] length;

    // a write in the cycle of a step counts as landing just before it
    wire       previous = have_previous & ~write;
    wire [7:0] base = write ? write_value : index;
    wire [7:0] delta = previous ? sequence_number - last_sequence : 8'd0;

    // one restoring step a cycle over a ten-bit dividend
    wire [9:0] shifted = {remainder, dividend[9]};
    wire [8:0] reduced = shifted[8:0] - length;
    wire [8:0] partial = (shifted >= {1'b0, length}) ? reduced[8:0] : shifted[8:0];

    assign busy = running;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_sequence <= 8'd0;
            have_previous <= 1'b0;
            index <= 8'd0;
            entry <= 8'd0;
            round <= 4'd0;
            running <= 1'b0;
            dividend <= 10'd0;
            remainder <= 9'd0;
            length <= 9'd256;
            lost_valid <= 1'b0;
            lost_count <= 8'd0;
        end else begin
            lost_valid <= 1'b0;
            if (step) begin
                dividend <= {2'b00, base} + {2'b00, delta};
                remainder <= 9'd0;
                length <= {1'b0, length_minus_one} + 9'd1;
                round <= 4'd0;
                running <= 1'b1;
                last_sequence <= sequence_number;
                have_previous <= 1'b1;
                lost_valid <= previous & (delta != 8'd0);
                lost_count <= delta - 8'd1;
            end else if (running) begin
                dividend <= {dividend[8:0], 1'b0};
                remainder <= partial;
                round <= round + 4'd1;
                if (round == 4'd9) begin
                    running <= 1'b0;
                    index <= partial[7:0];
                    entry <= partial[7:0];
                end
            end else if (write) begin
                index <= write_value;
                have_previous <= 1'b0;
            end
        end
    end

endmodule
