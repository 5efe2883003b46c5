module clock_switch (
    input  wire ref_a,
    input  wire ref_b,
    input  wire ref_sel,
    input  wire rst_n,
    output wire clock_out
);

    wire clear_a_n;
    wire clear_b_n;
    wire request_a;
    wire request_b;
    wire synced_a;
    wire synced_b;
    wire ref_a_n;
    wire ref_b_n;
    wire enable_a;
    wire enable_b;
    wire gated_a_n;
    wire gated_b_n;

    // unselected side held off during chip reset
    // the selected side is never reset, so the core clock runs through the
    // whole reset and starts even when the other reference is static.
    sg13g2_nand2b_1 u_clear_a (
        .Y   (clear_a_n),
        .A_N (rst_n),
        .B   (ref_sel)
    );

    sg13g2_or2_2 u_clear_b (
        .X (clear_b_n),
        .A (rst_n),
        .B (ref_sel)
    );

    // cross-coupled requests
    assign request_a = ~ref_sel & ~enable_b;
    assign request_b = ref_sel & ~enable_a;

    synchronizer u_sync_a (
        .clk      (ref_a),
        .rst_n    (clear_a_n),
        .data_in  (request_a),
        .data_out (synced_a)
    );

    synchronizer u_sync_b (
        .clk      (ref_b),
        .rst_n    (clear_b_n),
        .data_in  (request_b),
        .data_out (synced_b)
    );

    // enables change only while their own reference is low
    sg13g2_inv_1 u_invert_a (
        .Y (ref_a_n),
        .A (ref_a)
    );

    sg13g2_inv_1 u_invert_b (
        .Y (ref_b_n),
        .A (ref_b)
    );

    sg13g2_dfrbpq_1 u_enable_a (
        .Q       (enable_a),
        .CLK     (ref_a_n),
        .D       (synced_a),
        .RESET_B (clear_a_n)
    );

    sg13g2_dfrbpq_1 u_enable_b (
        .Q       (enable_b),
        .CLK     (ref_b_n),
        .D       (synced_b),
        .RESET_B (clear_b_n)
    );

    // gate and merge, an AND-OR in two inverting stages
    sg13g2_nand2_2 u_gate_a (
        .Y (gated_a_n),
        .A (ref_a),
        .B (enable_a)
    );

    sg13g2_nand2_2 u_gate_b (
        .Y (gated_b_n),
        .A (ref_b),
        .B (enable_b)
    );

    sg13g2_nand2_2 u_merge (
        .Y (clock_out),
        .A (gated_a_n),
        .B (gated_b_n)
    );

endmodule
