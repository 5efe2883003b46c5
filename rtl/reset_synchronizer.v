module reset_synchronizer (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_out_n
);

    reg stage_1;
    reg stage_2;

    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage_1 <= 1'b0;
            stage_2 <= 1'b0;
        end else begin
            stage_1 <= 1'b1;
            stage_2 <= stage_1;
        end
    end

    // scan controls every reset directly from the pin
    // the bypass is one kit cell so that no gate-level choice can pulse the
    // reset when test_mode changes.
    sg13g2_mux2_1 u_bypass (
        .X  (rst_out_n),
        .A0 (stage_2),
        .A1 (rst_in_n),
        .S  (test_mode)
    );

endmodule
