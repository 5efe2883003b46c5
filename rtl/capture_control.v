module capture_control (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        arm,
    input  wire        trigger,
    input  wire        commit,
    input  wire [13:0] update_count,
    input  wire [13:0] capture_select,
    input  wire        state_write,
    input  wire [4:0]  state_row,
    input  wire [17:0] state_value,
    input  wire        drive_write,
    input  wire [4:0]  drive_row,
    input  wire [17:0] drive_value,
    input  wire        measurement_valid,
    input  wire [4:0]  measurement_index,
    input  wire [17:0] measurement_value,
    output reg  [1:0]  capture_a_enable,
    output reg  [7:0]  capture_a_address,
    output reg  [63:0] capture_a_data,
    output reg         armed,
    output reg         triggered,
    output reg         done
);

    reg        pending;
    reg        write_next;
    reg [13:0] count;
    reg [7:0]  address;
    reg [35:0] value;

    // selected value of each buffer, caught as it passes
    genvar c;
    generate
        for (c = 0; c < 2; c = c + 1) begin : buffer
            wire [6:0] code = capture_select[7*c +: 7];
            wire [6:0] drive_code = code - 7'd32;
            wire [6:0] measurement_code = code - 7'd50;
            wire state_hit = state_write & (code < 7'd32) & (state_row == code[4:0]);
            wire drive_hit = drive_write & (code >= 7'd32) & (code < 7'd50) & ({2'b00, drive_row} == drive_code);
            wire measurement_hit = measurement_valid & (code >= 7'd50) & (code < 7'd68) & ({2'b00, measurement_index} == measurement_code);

            always @(posedge clk or negedge rst_n)
                if (!rst_n)
                    value[18*c +: 18] <= 18'd0;
                else if (commit & (code >= 7'd68))
                    value[18*c +: 18] <= 18'd0;
                else if (state_hit)
                    value[18*c +: 18] <= state_value;
                else if (drive_hit)
                    value[18*c +: 18] <= drive_value;
                else if (measurement_hit)
                    value[18*c +: 18] <= measurement_value;
        end
    endgenerate

    // one word per committed update, written after its last drive value
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b0;
            triggered <= 1'b0;
            done <= 1'b0;
            pending <= 1'b0;
            write_next <= 1'b0;
            count <= 14'd0;
            address <= 8'd0;
            capture_a_enable <= 2'b00;
            capture_a_address <= 8'd0;
            capture_a_data <= 64'd0;
        end else begin
            write_next <= pending & drive_write & (drive_row == 5'd17);
            capture_a_enable <= 2'b00;
            if (commit) begin
                pending <= armed & triggered & ~done;
                count <= update_count + 14'd1;
            end
            if (write_next) begin
                pending <= 1'b0;
                capture_a_enable <= 2'b11;
                capture_a_address <= address;
                capture_a_data <= {count, value[35:18], count, value[17:0]};
                address <= address + 8'd1;
                if (address == 8'd255)
                    done <= 1'b1;
            end
            if (arm) begin
                armed <= 1'b1;
                triggered <= 1'b0;
                done <= 1'b0;
                pending <= 1'b0;
                write_next <= 1'b0;
                address <= 8'd0;
            end
            if (trigger & (armed | arm))
                triggered <= 1'b1;
        end
    end

endmodule
