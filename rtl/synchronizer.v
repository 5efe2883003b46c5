module synchronizer #(
    parameter RESET_VALUE = 1'b0
) (
    input  wire clk,
    input  wire rst_n,
    input  wire data_in,
    output wire data_out
);

    reg stage_1;
    reg stage_2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_1 <= RESET_VALUE;
            stage_2 <= RESET_VALUE;
        end else begin
            stage_1 <= data_in;
            stage_2 <= stage_1;
        end
    end

    assign data_out = stage_2;

endmodule
