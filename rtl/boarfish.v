module boarfish #(
    parameter LANES = 16
) (
    input  wire        rx_clk,
    input  wire        rx_frame,
    input  wire [17:0] rx_data,
    output wire        tx_clk,
    output wire        tx_frame,
    output wire [17:0] tx_data,
    input  wire        ref_a,
    input  wire        ref_b,
    input  wire        ring_clk,
    input  wire        ring_in,
    input  wire        ring_frame_in,
    output wire        ring_out,
    output wire        ring_frame_out,
    input  wire        ref_sel,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire        scan_clk,
    input  wire [5:0]  scan_in,
    output wire [5:0]  scan_out
);

    wire        rx_clk_core;
    wire        rx_frame_core;
    wire [17:0] rx_data_core;
    wire        tx_clk_core;
    wire        tx_frame_core;
    wire [17:0] tx_data_core;
    wire        ref_a_core;
    wire        ref_b_core;
    wire        ring_clk_core;
    wire        ring_in_core;
    wire        ring_frame_in_core;
    wire        ring_out_core;
    wire        ring_frame_out_core;
    wire        ref_sel_core;
    wire        rst_n_core;
    wire        test_mode_core;
    (* keep *) wire        scan_en_core;
    wire        scan_clk_core;
    (* keep *) wire [5:0]  scan_in_core;
    wire [5:0]  scan_out_core;

    // west, measurement
    sg13g2_IOPadIn u_pad_rx_clk (.pad(rx_clk), .p2c(rx_clk_core));
    sg13g2_IOPadIn u_pad_rx_frame (.pad(rx_frame), .p2c(rx_frame_core));
    sg13g2_IOPadIn u_pad_rx_data_0 (.pad(rx_data[0]), .p2c(rx_data_core[0]));
    sg13g2_IOPadIn u_pad_rx_data_1 (.pad(rx_data[1]), .p2c(rx_data_core[1]));
    sg13g2_IOPadIn u_pad_rx_data_2 (.pad(rx_data[2]), .p2c(rx_data_core[2]));
    sg13g2_IOPadIn u_pad_rx_data_3 (.pad(rx_data[3]), .p2c(rx_data_core[3]));
    sg13g2_IOPadIn u_pad_rx_data_4 (.pad(rx_data[4]), .p2c(rx_data_core[4]));
    sg13g2_IOPadIn u_pad_rx_data_5 (.pad(rx_data[5]), .p2c(rx_data_core[5]));
    sg13g2_IOPadIn u_pad_rx_data_6 (.pad(rx_data[6]), .p2c(rx_data_core[6]));
    sg13g2_IOPadIn u_pad_rx_data_7 (.pad(rx_data[7]), .p2c(rx_data_core[7]));
    sg13g2_IOPadIn u_pad_rx_data_8 (.pad(rx_data[8]), .p2c(rx_data_core[8]));
    sg13g2_IOPadIn u_pad_rx_data_9 (.pad(rx_data[9]), .p2c(rx_data_core[9]));
    sg13g2_IOPadIn u_pad_rx_data_10 (.pad(rx_data[10]), .p2c(rx_data_core[10]));
    sg13g2_IOPadIn u_pad_rx_data_11 (.pad(rx_data[11]), .p2c(rx_data_core[11]));
    sg13g2_IOPadIn u_pad_rx_data_12 (.pad(rx_data[12]), .p2c(rx_data_core[12]));
    sg13g2_IOPadIn u_pad_rx_data_13 (.pad(rx_data[13]), .p2c(rx_data_core[13]));
    sg13g2_IOPadIn u_pad_rx_data_14 (.pad(rx_data[14]), .p2c(rx_data_core[14]));
    sg13g2_IOPadIn u_pad_rx_data_15 (.pad(rx_data[15]), .p2c(rx_data_core[15]));
    sg13g2_IOPadIn u_pad_rx_data_16 (.pad(rx_data[16]), .p2c(rx_data_core[16]));
    sg13g2_IOPadIn u_pad_rx_data_17 (.pad(rx_data[17]), .p2c(rx_data_core[17]));

    // east, drive
    sg13g2_IOPadOut30mA u_pad_tx_clk (.pad(tx_clk), .c2p(tx_clk_core));
    sg13g2_IOPadOut30mA u_pad_tx_frame (.pad(tx_frame), .c2p(tx_frame_core));
    sg13g2_IOPadOut30mA u_pad_tx_data_0 (.pad(tx_data[0]), .c2p(tx_data_core[0]));
    sg13g2_IOPadOut30mA u_pad_tx_data_1 (.pad(tx_data[1]), .c2p(tx_data_core[1]));
    sg13g2_IOPadOut30mA u_pad_tx_data_2 (.pad(tx_data[2]), .c2p(tx_data_core[2]));
    sg13g2_IOPadOut30mA u_pad_tx_data_3 (.pad(tx_data[3]), .c2p(tx_data_core[3]));
    sg13g2_IOPadOut30mA u_pad_tx_data_4 (.pad(tx_data[4]), .c2p(tx_data_core[4]));
    sg13g2_IOPadOut30mA u_pad_tx_data_5 (.pad(tx_data[5]), .c2p(tx_data_core[5]));
    sg13g2_IOPadOut30mA u_pad_tx_data_6 (.pad(tx_data[6]), .c2p(tx_data_core[6]));
    sg13g2_IOPadOut30mA u_pad_tx_data_7 (.pad(tx_data[7]), .c2p(tx_data_core[7]));
    sg13g2_IOPadOut30mA u_pad_tx_data_8 (.pad(tx_data[8]), .c2p(tx_data_core[8]));
    sg13g2_IOPadOut30mA u_pad_tx_data_9 (.pad(tx_data[9]), .c2p(tx_data_core[9]));
    sg13g2_IOPadOut30mA u_pad_tx_data_10 (.pad(tx_data[10]), .c2p(tx_data_core[10]));
    sg13g2_IOPadOut30mA u_pad_tx_data_11 (.pad(tx_data[11]), .c2p(tx_data_core[11]));
    sg13g2_IOPadOut30mA u_pad_tx_data_12 (.pad(tx_data[12]), .c2p(tx_data_core[12]));
    sg13g2_IOPadOut30mA u_pad_tx_data_13 (.pad(tx_data[13]), .c2p(tx_data_core[13]));
    sg13g2_IOPadOut30mA u_pad_tx_data_14 (.pad(tx_data[14]), .c2p(tx_data_core[14]));
    sg13g2_IOPadOut30mA u_pad_tx_data_15 (.pad(tx_data[15]), .c2p(tx_data_core[15]));
    sg13g2_IOPadOut30mA u_pad_tx_data_16 (.pad(tx_data[16]), .c2p(tx_data_core[16]));
    sg13g2_IOPadOut30mA u_pad_tx_data_17 (.pad(tx_data[17]), .c2p(tx_data_core[17]));

    // north, references and ring
    sg13g2_IOPadIn u_pad_ref_a (.pad(ref_a), .p2c(ref_a_core));
    sg13g2_IOPadIn u_pad_ref_b (.pad(ref_b), .p2c(ref_b_core));
    sg13g2_IOPadIn u_pad_ring_clk (.pad(ring_clk), .p2c(ring_clk_core));
    sg13g2_IOPadIn u_pad_ring_in (.pad(ring_in), .p2c(ring_in_core));
    sg13g2_IOPadIn u_pad_ring_frame_in (.pad(ring_frame_in), .p2c(ring_frame_in_core));
    sg13g2_IOPadOut30mA u_pad_ring_out (.pad(ring_out), .c2p(ring_out_core));
    sg13g2_IOPadOut30mA u_pad_ring_frame_out (.pad(ring_frame_out), .c2p(ring_frame_out_core));

    // south, strap, reset and test
    sg13g2_IOPadIn u_pad_ref_sel (.pad(ref_sel), .p2c(ref_sel_core));
    sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_core));
    sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
    sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_core));
    sg13g2_IOPadIn u_pad_scan_clk (.pad(scan_clk), .p2c(scan_clk_core));
    sg13g2_IOPadIn u_pad_scan_in_0 (.pad(scan_in[0]), .p2c(scan_in_core[0]));
    sg13g2_IOPadIn u_pad_scan_in_1 (.pad(scan_in[1]), .p2c(scan_in_core[1]));
    sg13g2_IOPadIn u_pad_scan_in_2 (.pad(scan_in[2]), .p2c(scan_in_core[2]));
    sg13g2_IOPadIn u_pad_scan_in_3 (.pad(scan_in[3]), .p2c(scan_in_core[3]));
    sg13g2_IOPadIn u_pad_scan_in_4 (.pad(scan_in[4]), .p2c(scan_in_core[4]));
    sg13g2_IOPadIn u_pad_scan_in_5 (.pad(scan_in[5]), .p2c(scan_in_core[5]));
    sg13g2_IOPadOut30mA u_pad_scan_out_0 (.pad(scan_out[0]), .c2p(scan_out_core[0]));
    sg13g2_IOPadOut30mA u_pad_scan_out_1 (.pad(scan_out[1]), .c2p(scan_out_core[1]));
    sg13g2_IOPadOut30mA u_pad_scan_out_2 (.pad(scan_out[2]), .c2p(scan_out_core[2]));
    sg13g2_IOPadOut30mA u_pad_scan_out_3 (.pad(scan_out[3]), .c2p(scan_out_core[3]));
    sg13g2_IOPadOut30mA u_pad_scan_out_4 (.pad(scan_out[4]), .c2p(scan_out_core[4]));
    sg13g2_IOPadOut30mA u_pad_scan_out_5 (.pad(scan_out[5]), .c2p(scan_out_core[5]));

    // scan chains are stitched in the layout. Until then the scan inputs
    // and scan_en stay unread but kept, and the scan outputs are tied low.
    assign scan_out_core = 6'd0;

    controller #(
        .LANES (LANES)
    ) u_controller (
        .rx_clk         (rx_clk_core),
        .rx_frame       (rx_frame_core),
        .rx_data        (rx_data_core),
        .tx_clk         (tx_clk_core),
        .tx_frame       (tx_frame_core),
        .tx_data        (tx_data_core),
        .ref_a          (ref_a_core),
        .ref_b          (ref_b_core),
        .ring_clk       (ring_clk_core),
        .ring_in        (ring_in_core),
        .ring_frame_in  (ring_frame_in_core),
        .ring_out       (ring_out_core),
        .ring_frame_out (ring_frame_out_core),
        .ref_sel        (ref_sel_core),
        .rst_n          (rst_n_core),
        .test_mode      (test_mode_core),
        .scan_clk       (scan_clk_core)
    );

endmodule
