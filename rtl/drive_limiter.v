module drive_limiter (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         drive_valid,
    input  wire [17:0]  drive_value,
    input  wire [323:0] limit_min,
    input  wire [323:0] limit_max,
    output wire [4:0]   drive_row,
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

    assign drive_row = row;
    assign limited_value = above ? maximum : (below ? minimum : drive_value);
    assign clipped = drive_valid & (above | below);

endmodule
