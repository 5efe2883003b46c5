module clock_gate (
    input  wire enable,
    input  wire test_enable,
    input  wire clock_in,
    output wire clock_out
);

    sg13g2_slgcp_1 u_cell (
        .GATE(enable),
        .SCE(test_enable),
        .CLK(clock_in),
        .GCLK(clock_out)
    );

endmodule
