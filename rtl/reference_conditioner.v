module reference_conditioner #(
    parameter STAGES = 1
) (
    input  wire clock_in,
    output wire clock_out
);

    wire [STAGES:0] delayed;

    assign delayed[0] = clock_in;

    // one sg13g2_dlygate4sd3_1 gives 0.54 to 0.62 ns at the slow corner for
    // input slews of 0.02 to 0.17 ns into one gate load, which covers the
    // 0.55 ns by which the input pad's fall trails its rise
    genvar stage;
    generate
        for (stage = 0; stage < STAGES; stage = stage + 1) begin : g_delay
            sg13g2_dlygate4sd3_1 u_delay (
                .X (delayed[stage + 1]),
                .A (delayed[stage])
            );
        end
    endgenerate

    // rising edge follows the delayed copy, falling edge the direct one
    sg13g2_and2_2 u_and (
        .X (clock_out),
        .A (clock_in),
        .B (delayed[STAGES])
    );

endmodule
