module reference_conditioner (
    input  wire clock_in,
    output wire clock_out
);

    wire delayed_long;
    wire delayed;

    // The chain delays the rising edge by about 0.73 ns at the slow corner.
    // One sg13g2_dlygate4sd3_1 alone left a low phase of 3.32 ns at the core
    // root at the typical corner in the gate-level switch simulation, so a
    // shorter second cell follows it.
    sg13g2_dlygate4sd3_1 u_delay_long (
        .X (delayed_long),
        .A (clock_in)
    );

    sg13g2_dlygate4sd1_1 u_delay_short (
        .X (delayed),
        .A (delayed_long)
    );

    // rising edge follows the delayed copy, falling edge the direct one
    sg13g2_and2_2 u_and (
        .X (clock_out),
        .A (clock_in),
        .B (delayed)
    );

endmodule
