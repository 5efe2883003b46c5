// A register that samples another domain takes its input from the step
// before its clock edge. Where that input changed one step earlier still,
// the solver may hand it the older value, which stands for a change inside
// the set-up window that resolves either way. The first step has no older
// value.
(* techmap_celltype = "$adff" *)
module metastable_capture #(
    parameter WIDTH = 1,
    parameter CLK_POLARITY = 1'b1,
    parameter ARST_POLARITY = 1'b1,
    parameter ARST_VALUE = 0
) (
    input  wire             CLK,
    input  wire             ARST,
    input  wire [WIDTH-1:0] D,
    output wire [WIDTH-1:0] Q
);

    wire [WIDTH-1:0] previous;
    wire [WIDTH-1:0] late;
    wire             first_step;

    \$ff #(.WIDTH(WIDTH)) u_previous (.D(D), .Q(previous));
    \$anyseq #(.WIDTH(WIDTH)) u_late (.Y(late));
    \$initstate u_first_step (.Y(first_step));

    wire [WIDTH-1:0] taken = first_step ? D : (late & previous) | (~late & D);

    \$adff #(
        .WIDTH         (WIDTH),
        .CLK_POLARITY  (CLK_POLARITY),
        .ARST_POLARITY (ARST_POLARITY),
        .ARST_VALUE    (ARST_VALUE)
    ) _TECHMAP_REPLACE_ (
        .CLK  (CLK),
        .ARST (ARST),
        .D    (taken),
        .Q    (Q)
    );

endmodule
