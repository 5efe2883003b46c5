[tasks]
holds
survivor

[options]
mode prove
multiclock on
timeout 600
holds: expect pass
survivor: expect fail

[engines]
abc pdr

[script]
read_liberty -ignore_miss_func sg13g2_stdcell_typ_1p20V_25C.lib
read_slang --top reset_control --ignore-assertions reset_control.v reset_synchronizer.v synchronizer.v
read_verilog -formal release.v
hierarchy -top release
proc
opt_clean

# survivor 16, the bypass select of the core datapath synchronizer is inverted,
# which for a two-input multiplexer is the same as swapping its data inputs
cd reset_control
survivor: connect -assert -port u_core_datapath.u_bypass A0 u_core_datapath.stage_2
survivor: connect -assert -port u_core_datapath.u_bypass A1 u_core_datapath.rst_in_n
survivor: connect -port u_core_datapath.u_bypass A0 u_core_datapath.rst_in_n
survivor: connect -port u_core_datapath.u_bypass A1 u_core_datapath.stage_2
cd ..
flatten

[file release.v]
module release (
    input wire clk_core,
    input wire clk_rx,
    input wire clk_ring,
    input wire rst_n,
    input wire test_mode,
    input wire core_soft_reset,
    input wire deframer_soft_reset,
    input wire engine_idle
);

    wire rst_core_hard_n;
    wire rst_core_datapath_n;
    wire rst_rx_n;
    wire rst_ring_n;

    reset_control u_reset_control (
        .clk_core            (clk_core),
        .clk_rx              (clk_rx),
        .clk_ring            (clk_ring),
        .rst_n               (rst_n),
        .test_mode           (test_mode),
        .core_soft_reset     (core_soft_reset),
        .deframer_soft_reset (deframer_soft_reset),
        .engine_idle         (engine_idle),
        .rst_core_hard_n     (rst_core_hard_n),
        .rst_core_datapath_n (rst_core_datapath_n),
        .rst_rx_n            (rst_rx_n),
        .rst_ring_n          (rst_ring_n),
        .buffer_core_hold    (),
        .buffer_rx_hold      ()
    );

    // each reset asserts with its source and releases on the second rising
    // edge of its own clock after the source rises, or passes the source in
    // test mode
    wire datapath_source_n = rst_n & ~(core_soft_reset & ~test_mode);
    reg [1:0] core_edges;
    reg [1:0] datapath_edges;
    reg [1:0] rx_edges;
    reg [1:0] ring_edges;

    always @(posedge clk_core or negedge rst_n)
        if (!rst_n)
            core_edges <= 2'b00;
        else
            core_edges <= {core_edges[0], 1'b1};

    always @(posedge clk_core or negedge datapath_source_n)
        if (!datapath_source_n)
            datapath_edges <= 2'b00;
        else
            datapath_edges <= {datapath_edges[0], 1'b1};

    always @(posedge clk_rx or negedge rst_n)
        if (!rst_n)
            rx_edges <= 2'b00;
        else
            rx_edges <= {rx_edges[0], 1'b1};

    always @(posedge clk_ring or negedge rst_n)
        if (!rst_n)
            ring_edges <= 2'b00;
        else
            ring_edges <= {ring_edges[0], 1'b1};

    always @(*) begin
        if ($initstate)
            assume (!rst_n);
        assert (rst_core_hard_n == (test_mode ? rst_n : core_edges[1]));
        assert (rst_core_datapath_n == (test_mode ? datapath_source_n : datapath_edges[1]));
        assert (rst_rx_n == (test_mode ? rst_n : rx_edges[1]));
        assert (rst_ring_n == (test_mode ? rst_n : ring_edges[1]));
    end

endmodule

[files]
../../rtl/reset_control.v
../../rtl/reset_synchronizer.v
../../rtl/synchronizer.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
