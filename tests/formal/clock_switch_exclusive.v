module clock_switch_exclusive (
    input wire ref_a,
    input wire ref_b,
    input wire ref_sel,
    input wire rst_n
);

    wire enable_a;
    wire enable_b;
    wire clear_a_n;
    wire clear_b_n;
    wire sample_a;
    wire confirm_a;
    wire settle_a;
    wire sample_b;
    wire confirm_b;
    wire settle_b;

    clock_switch u_switch (
        .ref_a     (ref_a),
        .ref_b     (ref_b),
        .ref_sel   (ref_sel),
        .rst_n     (rst_n),
        .enable_a  (enable_a),
        .enable_b  (enable_b),
        .clear_a_n (clear_a_n),
        .clear_b_n (clear_b_n),
`ifdef HAND_OVER_CHAIN
        .sample_a  (sample_a),
        .confirm_a (confirm_a),
        .settle_a  (settle_a),
        .sample_b  (sample_b),
        .confirm_b (confirm_b),
        .settle_b  (settle_b),
`endif
        .clock_out ()
    );

    // previous step
    reg started = 1'b0;
    reg enable_a_past;
    reg enable_b_past;

    always @($global_clock) begin
        started       <= 1'b1;
        enable_a_past <= enable_a;
        enable_b_past <= enable_b;
    end

    // power-up in reset
    always @(*)
        if (!started)
            assume (!rst_n);

    // exclusive enables
    always @(*)
        assert (!(enable_a && enable_b));

    // enable changes
    always @(*) begin
        if (started && enable_a != enable_a_past)
            assert (!ref_a || (!clear_a_n && !enable_a));
        if (started && enable_b != enable_b_past)
            assert (!ref_b || (!clear_b_n && !enable_b));
    end

`ifdef HAND_OVER_CHAIN
    // at most one side past its sample
    always @(*)
        assert (!((confirm_a || settle_a || enable_a) && (confirm_b || settle_b || enable_b)));
`endif

endmodule
