// An OR of registers that switch on one clock edge can dip low for a moment
// when one input falls as another rises and none holds 1 across the edge.
// In such a step the solver may hand the reader a 0. The first step has no
// earlier value.
(* techmap_celltype = "$reduce_or" *)
module busy_dip #(
    parameter A_SIGNED = 0,
    parameter A_WIDTH = 1,
    parameter Y_WIDTH = 1
) (
    input  wire [A_WIDTH-1:0] A,
    output wire [Y_WIDTH-1:0] Y
);

    wire [A_WIDTH-1:0] previous;
    wire               dip;
    wire               first_step;

    \$ff #(.WIDTH(A_WIDTH)) u_previous (.D(A), .Q(previous));
    \$anyseq #(.WIDTH(1)) u_dip (.Y(dip));
    \$initstate u_first_step (.Y(first_step));

    wire hazard = !first_step && |(previous & ~A) && !(|(previous & A));

    assign Y = |A && !(hazard && dip);

endmodule
