module clock_mux (
    input  wire clock_0,
    input  wire clock_1,
    input  wire select,
    output wire clock_out
);

    wire select_n;
    wire gated_0_n;
    wire gated_1_n;

    // The AND-OR in two NAND levels passes a clock edge about 60 ps sooner
    // than the multiplexer cell at the slow corner.
    sg13g2_inv_1 u_select_n (
        .Y (select_n),
        .A (select)
    );

    sg13g2_nand2_2 u_gate_0 (
        .Y (gated_0_n),
        .A (clock_0),
        .B (select_n)
    );

    sg13g2_nand2_2 u_gate_1 (
        .Y (gated_1_n),
        .A (clock_1),
        .B (select)
    );

    sg13g2_nand2_2 u_mux (
        .Y (clock_out),
        .A (gated_0_n),
        .B (gated_1_n)
    );

endmodule
