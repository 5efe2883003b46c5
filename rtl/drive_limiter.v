module drive_limiter (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         drive_valid,
    input  wire [17:0]  drive_value,
    input  wire [323:0] limit_min,
    input  wire [323:0] limit_max,
    output wire [4:0]   drive_row,
    output wire         limited_valid,
    output wire [17:0]  limited_value,
    output wire         clipped
);

    // limits of the next row are selected a cycle ahead
    reg  [4:0]  row;
    reg  [17:0] minimum;
    reg  [17:0] maximum;

    wire [4:0] row_next = drive_valid ? ((row >= 5'd17) ? 5'd0 : row + 5'd1) : row;

    wire [4:0] limit_row = (row_next < 5'd18) ? row_next : 5'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row <= 5'd0;
            minimum <= 18'h20000;
            maximum <= 18'h1FFFF;
        end else begin
            row <= row_next;
            minimum <= limit_min[18*limit_row +: 18];
            maximum <= limit_max[18*limit_row +: 18];
        end
    end

    // maximum first, so a minimum above the maximum gives the maximum
    wire above = $signed(drive_value) > $signed(maximum);
    wire below = $signed(drive_value) < $signed(minimum);

    // compare stage
    reg        valid_compared;
    reg [4:0]  row_compared;
    reg [17:0] value_compared;
    reg [17:0] minimum_compared;
    reg [17:0] maximum_compared;
    reg        above_compared;
    reg        below_compared;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_compared <= 1'b0;
            row_compared <= 5'd0;
            value_compared <= 18'd0;
            minimum_compared <= 18'd0;
            maximum_compared <= 18'd0;
            above_compared <= 1'b0;
            below_compared <= 1'b0;
        end else begin
            valid_compared <= drive_valid;
            row_compared <= row;
            value_compared <= drive_value;
            minimum_compared <= minimum;
            maximum_compared <= maximum;
            above_compared <= above;
            below_compared <= below;
        end
    end

    assign drive_row = row_compared;
    assign limited_valid = valid_compared;
    assign limited_value = above_compared ? maximum_compared : (below_compared ? minimum_compared : value_compared);
    assign clipped = valid_compared & (above_compared | below_compared);

endmodule
