`timescale 1ns/1ps

module reset_x_tb;

    localparam real REF_A_PERIOD = 7.692;
    localparam real REF_B_PERIOD = 8.518;
    localparam real RX_PERIOD = 15.385;
    localparam real RING_PERIOD = 100.0;
    localparam real POWER_UP = 200.0;
    localparam real RESET_LOW = 2000.0;
    localparam int  SETTLE_CYCLES = 2;
    localparam real WINDOW = 10000.0;

    // pins
    logic        ref_a = 1'b0;
    logic        ref_b = 1'b0;
    logic        rx_clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic        rst_n = 1'b1;
    wire         tx_clk;
    wire         tx_frame;
    wire  [17:0] tx_data;
    wire         ring_out;
    wire         ring_frame_out;
    wire  [5:0]  scan_out;

    boarfish dut (
        .rx_clk         (rx_clk),
        .rx_frame       (1'b0),
        .rx_data        (18'd0),
        .tx_clk         (tx_clk),
        .tx_frame       (tx_frame),
        .tx_data        (tx_data),
        .ref_a          (ref_a),
        .ref_b          (ref_b),
        .ring_clk       (ring_clk),
        .ring_in        (1'b0),
        .ring_frame_in  (1'b0),
        .ring_out       (ring_out),
        .ring_frame_out (ring_frame_out),
        .ref_sel        (1'b0),
        .rst_n          (rst_n),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_clk       (1'b0),
        .scan_in        (6'd0),
        .scan_out       (scan_out)
    );

    int errors = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20)
            $display("RESET X FAIL %0.3f ns: %s", $realtime, message);
    endtask

    // clocks, all running from power-up
    initial begin
        #0.7;
        forever begin
            ref_a = 1'b1;
            #(REF_A_PERIOD / 2.0);
            ref_a = 1'b0;
            #(REF_A_PERIOD / 2.0);
        end
    end

    initial begin
        #2.3;
        forever begin
            ref_b = 1'b1;
            #(REF_B_PERIOD / 2.0);
            ref_b = 1'b0;
            #(REF_B_PERIOD / 2.0);
        end
    end

    initial begin
        #4.1;
        forever begin
            rx_clk = 1'b1;
            #(RX_PERIOD / 2.0);
            rx_clk = 1'b0;
            #(RX_PERIOD / 2.0);
        end
    end

    initial begin
        #11.0;
        forever begin
            ring_clk = 1'b1;
            #(RING_PERIOD / 2.0);
            ring_clk = 1'b0;
            #(RING_PERIOD / 2.0);
        end
    end

    // control outputs
    // tx_data is 0 outside drive frames, so it is defined after reset too.
    wire [27:0] outputs = {tx_clk, tx_frame, tx_data, ring_out, ring_frame_out, scan_out};
    bit         judging = 1'b0;
    real        known_since = -1.0;
    int         tx_rises = 0;

    function automatic logic [27:0] unknown_mask();
        logic [27:0] mask;
        for (int bit_index = 0; bit_index < 28; bit_index++)
            mask[bit_index] = $isunknown(outputs[bit_index]);
        return mask;
    endfunction

    function automatic string port_names(input logic [27:0] mask);
        string names = "";
        if (mask[27]) names = {names, " tx_clk"};
        if (mask[26]) names = {names, " tx_frame"};
        if (mask[25:8] == '1)
            names = {names, " tx_data"};
        else
            for (int bit_index = 0; bit_index < 18; bit_index++)
                if (mask[8 + bit_index]) names = {names, $sformatf(" tx_data[%0d]", bit_index)};
        if (mask[7]) names = {names, " ring_out"};
        if (mask[6]) names = {names, " ring_frame_out"};
        for (int bit_index = 0; bit_index < 6; bit_index++)
            if (mask[bit_index]) names = {names, $sformatf(" scan_out[%0d]", bit_index)};
        return names;
    endfunction

    // every bit that is unknown at some time in the window
    logic [27:0] seen_unknown = '0;

    // one failure for each bit that turns unknown
    task automatic note_unknown();
        logic [27:0] fresh;
        fresh = unknown_mask() & ~seen_unknown;
        if (fresh != '0)
            fail($sformatf("unknown at%s", port_names(fresh)));
        seen_unknown = seen_unknown | fresh;
    endtask

    always @(outputs) begin
        if ($isunknown(outputs)) begin
            known_since = -1.0;
            if (judging)
                note_unknown();
        end else if (known_since < 0.0) begin
            known_since = $realtime;
        end
    end

    always @(posedge tx_clk)
        if (judging)
            tx_rises++;

    // no frame arrives, so the frame outputs stay low
    always @(posedge tx_clk)
        if (judging && (tx_frame !== 1'b0 || tx_data !== 18'd0))
            fail($sformatf("tx_frame %b tx_data %05x with no frame", tx_frame, tx_data));

    always @(negedge ring_clk)
        if (judging && (ring_out !== 1'b0 || ring_frame_out !== 1'b0))
            fail($sformatf("ring outputs %b %b with no ring frame", ring_out, ring_frame_out));

`ifdef INJECT_X
    // checks the check: one register is made unknown for a core cycle after the reset
    initial begin
        wait (judging);
        #100.0;
        force `INJECT_X = 1'bx;
        #(REF_A_PERIOD);
        release `INJECT_X;
        $display("forced a register to x for one core cycle at %0.1f ns", $realtime - REF_A_PERIOD);
    end
`endif

    initial begin
        real release_time;
        string power_up_unknown;

        // power-up from unknown state, then the shortest chip reset
        #(POWER_UP);
        power_up_unknown = port_names(unknown_mask());
        if (power_up_unknown == "")
            fail("no output is unknown before the reset, so the run did not start from x");
        else
            $display("unknown before the reset:%s", power_up_unknown);
        rst_n = 1'b0;
        #(RESET_LOW);
        rst_n = 1'b1;
        release_time = $realtime;
        $display("rst_n low for %0.1f ns, released at %0.1f ns", RESET_LOW, release_time);

        // judged from the second ring_clk edge after release, the slowest domain
        repeat (SETTLE_CYCLES) @(posedge ring_clk);
        if (known_since >= 0.0)
            $display("outputs known from %0.3f ns, %0.3f ns after release", known_since, known_since - release_time);
        judging = 1'b1;
        if ($isunknown(outputs))
            note_unknown();
        #(WINDOW);
        judging = 1'b0;

        if (seen_unknown != '0)
            $display("unknown in the window:%s", port_names(seen_unknown));
        if (tx_rises < int'(WINDOW / (2.0 * REF_A_PERIOD)) - 2)
            fail($sformatf("tx_clk rose %0d times in the window", tx_rises));
        $display("judged from %0d ring_clk cycles after release for %0.1f us: %0d tx_clk periods", SETTLE_CYCLES,
                 WINDOW / 1000.0, tx_rises);
        if (errors == 0) begin
            $display("RESET X PASS");
        end else begin
            $display("RESET X FAIL (%0d errors)", errors);
            $fatal(1, "reset x check failed");
        end
        $finish;
    end

endmodule
