module mac_lane (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        load,
    input  wire        row_valid,
    input  wire        row_first,
    input  wire        row_last,
    input  wire [17:0] operand_in,
    input  wire [15:0] coefficient_in,
    output reg  [15:0] coefficient,
    input  wire [17:0] chain_in_value,
    input  wire        chain_in_saturated,
    input  wire        chain_in_valid,
    output reg  [17:0] chain_value,
    output reg         chain_saturated,
    output reg         chain_valid
);

    // row flags, one register per pipeline stage
    reg valid_operand;
    reg valid_partial;
    reg valid_product;
    reg valid_sum;
    reg first_operand;
    reg first_partial;
    reg first_product;
    reg last_operand;
    reg last_partial;
    reg last_product;
    reg last_sum;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_operand <= 1'b0;
            valid_partial <= 1'b0;
            valid_product <= 1'b0;
            valid_sum <= 1'b0;
            first_operand <= 1'b0;
            first_partial <= 1'b0;
            first_product <= 1'b0;
            last_operand <= 1'b0;
            last_partial <= 1'b0;
            last_product <= 1'b0;
            last_sum <= 1'b0;
        end else begin
            valid_operand <= row_valid;
            valid_partial <= valid_operand;
            valid_product <= valid_partial;
            valid_sum <= valid_product;
            first_operand <= row_first;
            first_partial <= first_operand;
            first_product <= first_partial;
            last_operand <= row_last;
            last_partial <= last_operand;
            last_product <= last_partial;
            last_sum <= last_product;
        end
    end

    // gated clock of the multiplier, accumulator and coefficient
    // the gate stays open while any row of this lane is in these stages
    wire clk_gated;

    clock_gate u_gate (
        .enable(load | valid_operand | valid_partial | valid_product),
        .test_enable(test_mode),
        .clock_in(clk),
        .clock_out(clk_gated)
    );

    // operand and coefficient
    reg signed [17:0] operand;

    always @(posedge clk_gated) begin
        operand <= operand_in;
        coefficient <= coefficient_in;
    end

    // multiplier, two partial products of 16 x 9 bits then their sum
    reg signed [24:0] partial_low;
    reg signed [24:0] partial_high;
    reg signed [33:0] product;

    always @(posedge clk_gated) begin
        partial_low <= $signed(coefficient) * $signed({1'b0, operand[8:0]});
        partial_high <= $signed(coefficient) * $signed(operand[17:9]);
        product <= $signed({partial_high, 9'd0}) + $signed({{9{partial_low[24]}}, partial_low});
    end

    // accumulator
    reg signed [39:0] accumulator;

    always @(posedge clk_gated) begin
        if (first_product)
            accumulator <= {{6{product[33]}}, product};
        else
            accumulator <= accumulator + {{6{product[33]}}, product};
    end

    // rounding and saturation into the result chain
    wire [28:0] rounded = {accumulator[39], accumulator[39:12]} + {28'd0, accumulator[11]};
    wire over = !rounded[28] && (|rounded[27:17]);
    wire under = rounded[28] && !(&rounded[27:17]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chain_value <= 18'd0;
            chain_saturated <= 1'b0;
            chain_valid <= 1'b0;
        end else if (last_sum) begin
            if (over)
                chain_value <= 18'h1ffff;
            else if (under)
                chain_value <= 18'h20000;
            else
                chain_value <= rounded[17:0];
            chain_saturated <= (over | under) & valid_sum;
            chain_valid <= valid_sum;
        end else begin
            chain_value <= chain_in_value;
            chain_saturated <= chain_in_saturated;
            chain_valid <= chain_in_valid;
        end
    end

endmodule
