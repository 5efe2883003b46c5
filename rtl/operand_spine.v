module operand_spine (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [2:0]   select_class,
    input  wire [4:0]   select_index,
    input  wire         commit,
    input  wire         state_write,
    input  wire [4:0]   state_row,
    input  wire [17:0]  state_value,
    input  wire         drive_write,
    input  wire [4:0]   drive_row,
    input  wire [17:0]  drive_value,
    input  wire [17:0]  measurement,
    input  wire         horizon_load_low,
    input  wire         horizon_load_high,
    input  wire [255:0] horizon_data,
    input  wire [4:0]   transmit_index,
    output wire [17:0]  transmit_word,
    output reg  [17:0]  operand
);

    localparam CLASS_STATE = 3'd0;
    localparam CLASS_NEXT_STATE = 3'd1;
    localparam CLASS_DRIVE = 3'd2;
    localparam CLASS_MEASUREMENT = 3'd3;
    localparam CLASS_HORIZON = 3'd4;

    // two state banks, the committed one selected by state_bank
    reg        state_bank;
    reg [17:0] state [0:63];
    reg [17:0] drive [0:17];
    reg [17:0] horizon [0:23];

    integer m;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_bank <= 1'b0;
            for (m = 0; m < 64; m = m + 1)
                state[m] <= 18'd0;
            for (m = 0; m < 18; m = m + 1)
                drive[m] <= 18'd0;
        end else begin
            if (commit)
                state_bank <= ~state_bank;
            if (state_write)
                state[{~state_bank, state_row}] <= state_value;
            if (drive_write)
                drive[drive_row] <= drive_value;
        end
    end

    // horizon operands, r[6h .. 6h+2] from word 2i and r[6h+3 .. 6h+5] from word 2i+1 of bank h
    integer h;

    always @(posedge clk)
        for (h = 0; h < 4; h = h + 1) begin
            if (horizon_load_low) begin
                horizon[6*h + 0] <= horizon_data[64*h + 0 +: 18];
                horizon[6*h + 1] <= horizon_data[64*h + 18 +: 18];
                horizon[6*h + 2] <= horizon_data[64*h + 36 +: 18];
            end
            if (horizon_load_high) begin
                horizon[6*h + 3] <= horizon_data[64*h + 0 +: 18];
                horizon[6*h + 4] <= horizon_data[64*h + 18 +: 18];
                horizon[6*h + 5] <= horizon_data[64*h + 36 +: 18];
            end
        end

    // operand select, registered at the array's issue port
    reg [17:0] selected;

    always @(*) begin
        case (select_class)
            CLASS_STATE:
                selected = state[{state_bank, select_index}];
            CLASS_NEXT_STATE:
                selected = state[{~state_bank, select_index}];
            CLASS_DRIVE:
                selected = (select_index < 5'd18) ? drive[select_index] : 18'd0;
            CLASS_MEASUREMENT:
                selected = measurement;
            CLASS_HORIZON:
                selected = (select_index < 5'd24) ? horizon[select_index] : 18'd0;
            default:
                selected = 18'd0;
        endcase
    end

    always @(posedge clk)
        operand <= selected;

    assign transmit_word = (transmit_index < 5'd18) ? drive[transmit_index] : 18'd0;

endmodule
