module reference_conditioner (
    input  wire clock_in,
    output wire clock_out
);

    wire delayed_long;
    wire delayed;

    // The output is inverted: its rising edge, the core's active edge, follows
    // the pad's falling transition through one gate, and the delay chain only
    // moves the falling edge. That edge ends the phase which the pad's slow
    // fall shortens, so the stretch costs no insertion delay.
    sg13g2_dlygate4sd3_1 u_delay_long (
        .X (delayed_long),
        .A (clock_in)
    );

    // a buffer rather than a second delay cell centres the lag in the window
    // that both board edge limits leave at every corner
    sg13g2_buf_1 u_delay_short (
        .X (delayed),
        .A (delayed_long)
    );

    // rising edge from the direct input, falling edge from the delayed copy
    sg13g2_nand2_2 u_nand (
        .Y (clock_out),
        .A (clock_in),
        .B (delayed)
    );

endmodule
