module sg13g2_nand2b_1 (
    output wire Y,
    input  wire A_N,
    input  wire B
);

    assign Y = ~(~A_N & B);

endmodule

module sg13g2_or2_2 (
    output wire X,
    input  wire A,
    input  wire B
);

    assign X = A | B;

endmodule

module sg13g2_inv_1 (
    output wire Y,
    input  wire A
);

    assign Y = ~A;

endmodule

module sg13g2_nand2_2 (
    output wire Y,
    input  wire A,
    input  wire B
);

    assign Y = ~(A & B);

endmodule

module sg13g2_dfrbpq_1 (
    output reg  Q,
    input  wire CLK,
    input  wire D,
    input  wire RESET_B
);

    always @(posedge CLK or negedge RESET_B)
        if (!RESET_B)
            Q <= 1'b0;
        else
            Q <= D;

endmodule
