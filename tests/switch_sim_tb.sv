`timescale 1ns/1ps

module switch_sim_tb;

    parameter int LANES = 16;

    localparam real REF_A_PERIOD = 7.692;
    localparam real REF_B_PERIOD = 8.518;
    localparam real RX_PERIOD = 15.385;
    localparam real RING_PERIOD = 100.0;
    localparam real RESET_LOW = 2000.0;
    localparam real CLOCK_SETTLED = 100.0;
    localparam real FRAME_SPACING = 2400.0;
    localparam real TX_SETUP = 6.0;
    localparam real TX_HOLD = 1.5;
    localparam int  FRAMES = 6;
    localparam int  TABLE_LENGTH = 5;

    // pins
    logic        ref_a = 1'b0;
    logic        ref_b = 1'b0;
    logic        rx_clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic        rx_frame = 1'b0;
    logic [17:0] rx_data = '0;
    logic        ref_sel = 1'b0;
    logic        rst_n = 1'b0;
    wire         tx_clk;
    wire         tx_frame;
    wire  [17:0] tx_data;
    wire         ring_out;
    wire         ring_frame_out;
    wire  [5:0]  scan_out;

    boarfish dut (
        .rx_clk         (rx_clk),
        .rx_frame       (rx_frame),
        .rx_data        (rx_data),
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
        .ref_sel        (ref_sel),
        .rst_n          (rst_n),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_clk       (1'b0),
        .scan_in        (6'd0),
        .scan_out       (scan_out)
    );

`ifdef NETLIST
    wire clock_root = dut.\u_controller.u_core_clock_mux.u_mux .X;
`else
    wire clock_root = dut.u_controller.u_core_clock_mux.u_mux.X;
`endif

    int  errors = 0;
    real min_phase = 3.4;

    task automatic fail(input string message);
        errors++;
        if (errors <= 30)
            $display("SWITCH FAIL %0.3f ns: %s", $realtime, message);
    endtask

    // clocks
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

    // memory images, the testbench's workload tables
    // The horizon table repeats its five entries over all 256, so that the
    // table length left at its reset value gives the entries of the
    // workload run, and the expected drive words are those of that run.
    logic [63:0] coefficient_base [0:247];
    logic [63:0] coefficient_bank [0:95];
    logic [7:0]  coefficient_words [0:5];
    logic [63:0] horizon_image [0:8 * TABLE_LENGTH - 1];
    logic [17:0] workload_frames [0:24 * 18 - 1];
    logic [17:0] workload_drive [0:24 * 18 - 1];
    logic [63:0] coefficient_image [0:7][0:255];
    logic [63:0] horizon_memory [0:3][0:511];

    task automatic build_images();
        string suffix;
        suffix = $sformatf("_%0d.hex", LANES);
        $readmemh({"tests/cases/coefficient_base", suffix}, coefficient_base);
        $readmemh({"tests/cases/coefficient_bank", suffix}, coefficient_bank);
        $readmemh({"tests/cases/workload_drive", suffix}, workload_drive);
        $readmemh("tests/cases/coefficient_words.hex", coefficient_words);
        $readmemh("tests/cases/horizon.hex", horizon_image);
        $readmemh("tests/cases/workload_frames.hex", workload_frames);

        for (int bank = 0; bank < 8; bank++) begin
            for (int set = 0; set < 2; set++) begin
                for (int word = 0; word < 128; word++)
                    coefficient_image[bank][128 * set + word] = word < 124 ? coefficient_base[124 * set + word] : 64'd0;
                for (int index = 0; index < 6; index++)
                    coefficient_image[bank][128 * set + coefficient_words[index]] = coefficient_bank[48 * set + 6 * bank + index];
            end
        end
        for (int bank = 0; bank < 4; bank++)
            for (int word = 0; word < 512; word++)
                horizon_memory[bank][word] = horizon_image[2 * TABLE_LENGTH * bank + 2 * ((word / 2) % TABLE_LENGTH) + word % 2];

        for (int index = 0; index < FRAMES * 18; index++)
            if ($isunknown(workload_frames[index]) || $isunknown(workload_drive[index]))
                fail($sformatf("case word %0d is unreadable", index));
    endtask

    // SRAM contents survive resets, so the tables are placed before the run
    // rather than loaded over the ring, which would take 300 us
`define LOAD_COEFFICIENTS(macro, bank) \
    for (int word = 0; word < 256; word++) macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = coefficient_image[bank][word];
`define LOAD_HORIZON(macro, bank) \
    for (int word = 0; word < 512; word++) macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = horizon_memory[bank][word];

    task automatic load_memories();
`ifdef NETLIST
        `LOAD_COEFFICIENTS(dut.\u_controller.u_update_engine.u_array.bank[0].u_sram.u_macro , 0)
        `LOAD_COEFFICIENTS(dut.\u_controller.u_update_engine.u_array.bank[1].u_sram.u_macro , 1)
        `LOAD_COEFFICIENTS(dut.\u_controller.u_update_engine.u_array.bank[2].u_sram.u_macro , 2)
        `LOAD_COEFFICIENTS(dut.\u_controller.u_update_engine.u_array.bank[3].u_sram.u_macro , 3)
        `LOAD_COEFFICIENTS(dut.\u_controller.u_update_engine.u_array.bank[4].u_sram.u_macro , 4)
        `LOAD_COEFFICIENTS(dut.\u_controller.u_update_engine.u_array.bank[5].u_sram.u_macro , 5)
        `LOAD_COEFFICIENTS(dut.\u_controller.u_update_engine.u_array.bank[6].u_sram.u_macro , 6)
        `LOAD_COEFFICIENTS(dut.\u_controller.u_update_engine.u_array.bank[7].u_sram.u_macro , 7)
        `LOAD_HORIZON(dut.\u_controller.u_update_engine.horizon[0].u_bank.u_sram.u_macro , 0)
        `LOAD_HORIZON(dut.\u_controller.u_update_engine.horizon[1].u_bank.u_sram.u_macro , 1)
        `LOAD_HORIZON(dut.\u_controller.u_update_engine.horizon[2].u_bank.u_sram.u_macro , 2)
        `LOAD_HORIZON(dut.\u_controller.u_update_engine.horizon[3].u_bank.u_sram.u_macro , 3)
`else
        `LOAD_COEFFICIENTS(dut.u_controller.u_update_engine.u_array.bank[0].u_sram.u_macro, 0)
        `LOAD_COEFFICIENTS(dut.u_controller.u_update_engine.u_array.bank[1].u_sram.u_macro, 1)
        `LOAD_COEFFICIENTS(dut.u_controller.u_update_engine.u_array.bank[2].u_sram.u_macro, 2)
        `LOAD_COEFFICIENTS(dut.u_controller.u_update_engine.u_array.bank[3].u_sram.u_macro, 3)
        `LOAD_COEFFICIENTS(dut.u_controller.u_update_engine.u_array.bank[4].u_sram.u_macro, 4)
        `LOAD_COEFFICIENTS(dut.u_controller.u_update_engine.u_array.bank[5].u_sram.u_macro, 5)
        `LOAD_COEFFICIENTS(dut.u_controller.u_update_engine.u_array.bank[6].u_sram.u_macro, 6)
        `LOAD_COEFFICIENTS(dut.u_controller.u_update_engine.u_array.bank[7].u_sram.u_macro, 7)
        `LOAD_HORIZON(dut.u_controller.u_update_engine.horizon[0].u_bank.u_sram.u_macro, 0)
        `LOAD_HORIZON(dut.u_controller.u_update_engine.horizon[1].u_bank.u_sram.u_macro, 1)
        `LOAD_HORIZON(dut.u_controller.u_update_engine.horizon[2].u_bank.u_sram.u_macro, 2)
        `LOAD_HORIZON(dut.u_controller.u_update_engine.horizon[3].u_bank.u_sram.u_macro, 3)
`endif
    endtask

    // core clock root, every phase from shortly after power-up
    real  root_edge = -1.0;
    real  root_rise = -1.0;
    real  root_period = 0.0;
    real  shortest_high = 1.0e9;
    real  shortest_low = 1.0e9;
    int   high_phases = 0;
    int   low_phases = 0;
    int   short_phases = 0;
    int   unknown_root = 0;
    logic root_level = 1'bx;

    always @(clock_root) begin
        if ($realtime >= CLOCK_SETTLED) begin
            if ($isunknown(clock_root)) begin
                unknown_root++;
                if (unknown_root <= 10)
                    fail($sformatf("core clock root is %b", clock_root));
            end else if (root_edge >= 0.0 && !$isunknown(root_level)) begin
                real phase;
                phase = $realtime - root_edge;
                if (root_level) begin
                    high_phases++;
                    if (phase < shortest_high)
                        shortest_high = phase;
                end else begin
                    low_phases++;
                    if (phase < shortest_low)
                        shortest_low = phase;
                end
                if (phase < min_phase) begin
                    short_phases++;
                    if (short_phases <= 10)
                        fail($sformatf("core clock %s phase of %0.3f ns", root_level ? "high" : "low", phase));
                end
            end
            if (clock_root === 1'b1) begin
                if (root_rise >= 0.0)
                    root_period = $realtime - root_rise;
                root_rise = $realtime;
            end
        end
        root_edge = $realtime;
        root_level = clock_root;
    end

    task automatic expect_period(input real period, input string what);
        #500.0;
        if (root_period < period - 0.05 || root_period > period + 0.05)
            fail($sformatf("%s: core clock period %0.3f ns, expected %0.3f ns", what, root_period, period));
        else
            $display("%s: core clock period %0.3f ns at %0.1f ns", what, root_period, $realtime);
    endtask

    // drive frames at the tx pins, sampled on rising tx_clk as the board does
    bit          judging = 1'b0;
    bit          tx_active = 1'b0;
    int          tx_count = 0;
    int          drive_count = 0;
    int          drive_matches = 0;
    logic [17:0] tx_words [0:17];
    real         tx_change = -1.0;
    real         tx_rise = -1.0;
    real         worst_setup = 1.0e9;
    real         worst_hold = 1.0e9;

    always @(tx_frame or tx_data) begin
        tx_change = $realtime;
        if (judging && tx_rise >= 0.0 && $realtime - tx_rise < worst_hold)
            worst_hold = $realtime - tx_rise;
    end

    always @(posedge tx_clk) begin
        tx_rise = $realtime;
        if (judging) begin
            if ($isunknown({tx_frame, tx_data}))
                fail($sformatf("tx_frame %b tx_data %b at rising tx_clk", tx_frame, tx_data));
            if ($realtime - tx_change < worst_setup)
                worst_setup = $realtime - tx_change;
            if (tx_frame === 1'b1) begin
                if (!tx_active) begin
                    tx_active = 1'b1;
                    tx_count = 0;
                end
                if (tx_count < 18)
                    tx_words[tx_count] = tx_data;
                tx_count++;
            end else begin
                if (tx_data !== 18'd0)
                    fail($sformatf("tx_data %05x outside a drive frame", tx_data));
                if (tx_active) begin
                    tx_active = 1'b0;
                    check_drive();
                end
            end
        end
    end

    task automatic check_drive();
        int mismatches;
        if (tx_count != 18) begin
            fail($sformatf("drive frame %0d has %0d words", drive_count, tx_count));
        end else if (drive_count >= FRAMES) begin
            fail($sformatf("drive frame %0d without a measurement frame", drive_count));
        end else begin
            mismatches = 0;
            for (int word = 0; word < 18; word++)
                if (tx_words[word] !== workload_drive[18 * drive_count + word]) begin
                    mismatches++;
                    fail($sformatf("drive frame %0d word %0d is %05x, expected %05x", drive_count, word,
                                   tx_words[word], workload_drive[18 * drive_count + word]));
                end
            if (mismatches == 0) begin
                drive_matches++;
                $display("drive frame %0d matches at %0.1f ns", drive_count, $realtime);
            end
        end
        drive_count++;
    endtask

    // the ring carries no frame, so its outputs stay low
    always @(negedge ring_clk) begin
        if (judging && (ring_out !== 1'b0 || ring_frame_out !== 1'b0))
            fail($sformatf("ring outputs %b %b with no ring frame", ring_out, ring_frame_out));
    end

    // measurement frames
    task automatic send_frame(input int frame);
        for (int word = 0; word < 18; word++) begin
            @(negedge rx_clk);
            rx_frame <= 1'b1;
            rx_data <= workload_frames[18 * frame + word];
        end
        @(negedge rx_clk);
        rx_frame <= 1'b0;
        rx_data <= '0;
    endtask

    // the first switch lands inside the update of frame 1, the second inside drive frame 2
    int frames_started = 0;

    task automatic switch_references();
        wait (frames_started == 2);
        #1000.0;
        ref_sel = 1'b1;
        $display("ref_sel to 1 at %0.1f ns, inside the update of frame 1", $realtime);
        expect_period(REF_B_PERIOD, "ref_b");

        wait (drive_count == 2);
        @(posedge tx_frame);
        repeat (5) @(posedge tx_clk);
        ref_sel = 1'b0;
        $display("ref_sel to 0 at %0.1f ns, inside drive frame 2", $realtime);
        expect_period(REF_A_PERIOD, "ref_a");
    endtask

    int flipped;

    initial begin
        real start;
        void'($value$plusargs("min_phase_ns=%f", min_phase));
        $display("shortest phase allowed %0.3f ns", min_phase);
        build_images();

        // checks the check: one expected drive word with its lowest bit flipped
        if ($value$plusargs("flip_expected=%d", flipped)) begin
            if (flipped < 0 || flipped >= FRAMES * 18)
                $fatal(1, "flip_expected=%0d is outside the %0d expected words", flipped, FRAMES * 18);
            workload_drive[flipped][0] = ~workload_drive[flipped][0];
            $display("expected drive word %0d flipped", flipped);
        end
        load_memories();

        #(RESET_LOW);
        @(negedge ring_clk);
        rst_n = 1'b1;
        $display("rst_n released at %0.3f ns", $realtime);
        repeat (2) @(negedge ring_clk);
        judging = 1'b1;

        fork
            switch_references();
        join_none
        for (int frame = 0; frame < FRAMES; frame++) begin
            start = $realtime;
            frames_started++;
            send_frame(frame);
            if (frame < FRAMES - 1)
                #(FRAME_SPACING - ($realtime - start));
        end

        fork
            wait (drive_count == FRAMES);
            #(3000.0);
        join_any
        repeat (20) @(posedge tx_clk);

        if (drive_count != FRAMES)
            fail($sformatf("%0d drive frames for %0d measurement frames", drive_count, FRAMES));
        if (high_phases == 0 || low_phases == 0)
            fail("core clock root never toggled");
        if (unknown_root > 10)
            fail($sformatf("core clock root unknown %0d times in all", unknown_root));
        if (short_phases > 10)
            fail($sformatf("%0d core clock phases under %0.3f ns in all", short_phases, min_phase));
        if (worst_hold < TX_HOLD)
            fail($sformatf("tx outputs changed %0.3f ns after rising tx_clk", worst_hold));
        if (worst_setup < TX_SETUP)
            fail($sformatf("tx outputs changed %0.3f ns before rising tx_clk", worst_setup));

        $display("core clock root: %0d high phases, shortest %0.3f ns; %0d low phases, shortest %0.3f ns",
                 high_phases, shortest_high, low_phases, shortest_low);
        $display("tx pins: %0d drive frames for %0d measurement frames, %0d matching, setup %0.3f ns, hold %0.3f ns",
                 drive_count, FRAMES, drive_matches, worst_setup, worst_hold);
        $display("simulated %0.1f us", $realtime / 1000.0);
        if (errors == 0) begin
            $display("SWITCH PASS");
        end else begin
            $display("SWITCH FAIL (%0d errors)", errors);
            $fatal(1, "switch simulation failed");
        end
        $finish;
    end

endmodule
