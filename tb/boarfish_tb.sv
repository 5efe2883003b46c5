`timescale 1ns/1ps

module boarfish_tb;

    localparam real REF_A_PERIOD = 7.692;
    localparam real REF_B_PERIOD = 8.518;
    localparam real RING_PERIOD = 100.0;
    localparam real MIN_TX_PHASE = 6.8;
    localparam real MAX_TX_LAG = 0.0005;
    localparam int MAX_FRAMES = 1024;
    localparam int MAX_WORDS = 128;
    localparam int HISTORY = 1024;
    localparam int TABLE_LENGTH = 5;

    localparam int MUST = 0;
    localparam int MAY = 1;
    localparam int DEAD = 2;

    localparam [1:0] OP_NONE = 2'd0;
    localparam [1:0] OP_WRITE = 2'd1;
    localparam [1:0] OP_READ = 2'd2;
    localparam [1:0] OP_RESERVED = 2'd3;

    localparam [15:0] CONTROL = 16'h3000;
    localparam [15:0] STATUS = 16'h3001;
    localparam [15:0] GAIN_SWAP = 16'h3002;
    localparam [15:0] TABLE_LENGTH_REG = 16'h3003;
    localparam [15:0] TABLE_INDEX_REG = 16'h3004;
    localparam [15:0] CAPTURE_CONTROL = 16'h3005;
    localparam [15:0] CAPTURE_SELECT = 16'h3006;
    localparam [15:0] UPDATES = 16'h3008;
    localparam [15:0] ABANDONED = 16'h3009;
    localparam [15:0] AGED = 16'h300A;
    localparam [15:0] LOST = 16'h300B;
    localparam [15:0] CLIPS = 16'h300C;
    localparam [15:0] SATURATIONS = 16'h300D;
    localparam [15:0] LIMIT_MIN = 16'h3020;
    localparam [15:0] LIMIT_MAX = 16'h3040;
    localparam [15:0] STATE = 16'h3060;
    localparam [15:0] DRIVE = 16'h3080;
    localparam [15:0] ID = 16'h30FF;

    // pins
    logic        ref_a = 1'b0;
    logic        ref_b = 1'b0;
    logic        rx_clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic        scan_clk = 1'b0;
    logic        rx_frame = 1'b0;
    logic [17:0] rx_data = '0;
    logic        ring_in = 1'b0;
    logic        ring_frame_in = 1'b0;
    logic        ref_sel = 1'b0;
    logic        rst_n = 1'b0;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [5:0]  scan_in = '0;
    wire         tx_clk;
    wire         tx_frame;
    wire [17:0]  tx_data;
    wire         ring_out;
    wire         ring_frame_out;
    wire [5:0]   scan_out;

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
        .ring_in        (ring_in),
        .ring_frame_in  (ring_frame_in),
        .ring_out       (ring_out),
        .ring_frame_out (ring_frame_out),
        .ref_sel        (ref_sel),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_clk       (scan_clk),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    int    frame_sizes [0:5] = '{1, 2, 10, 17, 19, 30};
    int    index_values [0:2] = '{3, 7, 255};

    string test_name;


    int          test_start;
    int    errors = 0;
    bit    judging = 1'b0;

    // update timing, from the lane count in the ID register
    int    lanes = 32;
    int    interval = 128;
    int    latency_limit = 144;
    int    full_rate_gap = 45;
    int    rest_gap = 70;

    task automatic fail(input string message);
        errors++;

        // a monitor fails on every clock edge once a clock is wrong, so
        // later failures are only counted to keep the log short
        if (errors <= 100)
            $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
        else if (errors == 101)
            $display("BENCH FAIL %0.3f ns: further failures are counted only", $realtime);
    endtask

    // clocks
    bit  ref_a_on = 1'b1;
    bit  ref_b_on = 1'b1;
    bit  ref_a_level = 1'b0;
    bit  ref_b_level = 1'b0;
    real rx_high = REF_A_PERIOD;
    real rx_low = REF_A_PERIOD;
    real rx_stretch = 0.0;
    real ring_half = RING_PERIOD / 2.0;
    real load_ring_period = 20.0;
    real core_period = REF_A_PERIOD;

    initial begin
        #0.7;
        forever begin
            if (ref_a_on) begin
                ref_a = 1'b1;
                #(REF_A_PERIOD / 2.0);
                ref_a = 1'b0;
                #(REF_A_PERIOD / 2.0);
            end else begin
                ref_a = ref_a_level;
                #1.0;
            end
        end
    end

    initial begin
        #2.3;
        forever begin
            if (ref_b_on) begin
                ref_b = 1'b1;
                #(REF_B_PERIOD / 2.0);
                ref_b = 1'b0;
                #(REF_B_PERIOD / 2.0);
            end else begin
                ref_b = ref_b_level;
                #1.0;
            end
        end
    end

    initial begin
        #4.1;
        forever begin
            rx_clk = 1'b1;
            #(rx_high);
            rx_clk = 1'b0;
            #(rx_low + rx_stretch);
            rx_stretch = 0.0;
        end
    end

    initial begin
        #11.0;
        forever begin
            ring_clk = 1'b1;
            #(ring_half);
            ring_clk = 1'b0;
            #(ring_half);
        end
    end

    bit  scan_on = 1'b0;

    initial begin
        forever begin
            if (scan_on) begin
                scan_clk = 1'b1;
                #20.0;
                scan_clk = 1'b0;
                #20.0;
            end else begin
                #5.0;
            end
        end
    end

    int unsigned ring_edges = 0;
    int unsigned rx_edges = 0;

    always @(posedge ring_clk) ring_edges <= ring_edges + 1;
    always @(posedge rx_clk) rx_edges <= rx_edges + 1;

    // stimulus words
    logic [63:0] coefficient_base [0:247];
    logic [63:0] coefficient_bank [0:95];
    logic [7:0]  coefficient_words [0:5];
    logic [63:0] horizon_image [0:39];
    logic [17:0] workload_frames [0:24*18-1];
    logic [17:0] workload_drive [0:24*18-1];
    logic [31:0] workload_final [0:56];
    logic [63:0] limits_words [0:1];
    logic [7:0]  limits_places [0:1];
    logic [17:0] limits_range [0:11];
    logic [17:0] limits_frames [0:8*18-1];
    logic [17:0] limits_drive [0:8*18-1];
    logic [31:0] limits_final [0:56];
    logic [17:0] given_words [0:17];

    initial begin
        $readmemh("tests/cases/coefficient_words.hex", coefficient_words);
        $readmemh("tests/cases/horizon.hex", horizon_image);
        $readmemh("tests/cases/workload_frames.hex", workload_frames);
        $readmemh("tests/cases/limits_range.hex", limits_range);
        $readmemh("tests/cases/limits_frames.hex", limits_frames);
    end

    // coefficient images and expected results for the lane count read back
    task automatic load_cases();
        string suffix;
        suffix = $sformatf("_%0d.hex", lanes);
        $readmemh({"tests/cases/coefficient_base", suffix}, coefficient_base);
        $readmemh({"tests/cases/coefficient_bank", suffix}, coefficient_bank);
        $readmemh({"tests/cases/workload_drive", suffix}, workload_drive);
        $readmemh({"tests/cases/workload_final", suffix}, workload_final);
        $readmemh({"tests/cases/limits_places", suffix}, limits_places);
        $readmemh({"tests/cases/limits_words", suffix}, limits_words);
        $readmemh({"tests/cases/limits_drive", suffix}, limits_drive);
        $readmemh({"tests/cases/limits_final", suffix}, limits_final);
    endtask

    // idle rx cycles scaled from a gap chosen for an interval of 128 core cycles
    function automatic int scaled(input int rx_cycles);
        return (rx_cycles * interval + 127) / 128;
    endfunction

    function automatic logic [17:0] pattern_word(input int frame, input int index);
        int unsigned state;
        state = 32'h9E3779B9 * (frame + 1) + 32'h85EBCA6B * (index + 7);
        state = state ^ (state >> 15);
        state = state * 32'h2C1B3C6D;
        state = state ^ (state >> 12);
        return 18'(int'(state % 120001) - 60000);
    endfunction

    // scoreboard state
    logic [63:0] sb_coefficient [0:7][0:255];
    bit          sb_coefficient_known [0:7][0:255];
    logic [63:0] sb_horizon [0:3][0:511];
    bit          sb_horizon_known [0:3][0:511];
    int          sb_x [0:31];
    int          sb_u [0:17];
    int          sb_min [0:17];
    int          sb_max [0:17];
    int          sb_set;
    bit          sb_swap;
    int          sb_length;
    int          sb_base;
    bit          sb_anchored;
    int          sb_anchor_sequence;
    int          sb_anchor_entry;
    int          sb_capture_select;
    longint      sb_updates;
    longint      sb_clips;
    longint      sb_saturations;
    int          sb_slack;

    // commits seen at the pins, for the capture check
    int          history_count;
    int          history_updates [0:HISTORY-1];
    int          history_x [0:HISTORY-1][0:31];
    int          history_u [0:HISTORY-1][0:17];
    int          history_y [0:HISTORY-1][0:17];

    // frames seen at the rx pins
    int          frame_count = 0;
    int          frame_sequence [0:MAX_FRAMES-1];
    int          frame_length [0:MAX_FRAMES-1];
    int          frame_kind [0:MAX_FRAMES-1];
    bit          frame_closed [0:MAX_FRAMES-1];
    bit          frame_matched [0:MAX_FRAMES-1];
    real         frame_first_time [0:MAX_FRAMES-1];
    real         frame_last_time [0:MAX_FRAMES-1];
    logic [17:0] frame_words [0:MAX_FRAMES-1][0:17];
    int          next_kind = MUST;
    int          sequence_count = 0;
    int          next_candidate = 0;
    int          reset_mark = 0;

    // ring writes that land between two unknown updates
    int          pending_count = 0;
    logic [15:0] pending_address [0:63];
    logic [63:0] pending_data [0:63];
    real         pending_time [0:63];
    int          pending_serial [0:63];
    int          next_serial = 0;

    // drive frames seen at the tx pins
    int          drive_count = 0;
    int          drive_frame [0:MAX_FRAMES-1];
    real         drive_time [0:MAX_FRAMES-1];
    int          latency_max = 0;
    real         latency_allowance = 0.0;
    bit          tolerate_cut = 1'b0;
    int          cut_frames = 0;
    bit          stray_allowed = 1'b0;
    int          stray_frames = 0;

    function automatic int signed18(input logic [17:0] value);
        return int'($signed(value));
    endfunction

    function automatic int clamp18(input longint accumulator, inout longint saturations);
        longint value;
        value = (accumulator + 64'sd2048) >>> 12;
        if (value > 131071) begin
            saturations++;
            return 131071;
        end
        if (value < -131072) begin
            saturations++;
            return -131072;
        end
        return int'(value);
    endfunction

    task automatic sb_hard_reset();
        for (int d = 0; d < 18; d++) begin
            sb_min[d] = -131072;
            sb_max[d] = 131071;
        end
        sb_set = 0;
        sb_swap = 1'b0;
        sb_length = 256;
        sb_capture_select = 0;
        sb_updates = 0;
        sb_clips = 0;
        sb_saturations = 0;
        sb_slack = 0;
        history_count = 0;
        pending_count = 0;
        sb_core_reset();
        sb_base = 0;
        sb_anchored = 1'b0;
        sequence_count = 0;
    endtask

    // the core soft reset keeps the table index, which follows the frames at the pins
    task automatic sb_core_reset();
        for (int m = 0; m < 32; m++) sb_x[m] = 0;
        for (int d = 0; d < 18; d++) sb_u[d] = 0;
    endtask

    // every frame seen so far can no longer give a drive frame
    task automatic kill_frames(input bit dead);
        for (int f = next_candidate; f < frame_count; f++) begin
            if (!frame_matched[f]) begin
                if (dead)
                    frame_kind[f] = DEAD;
                else if (frame_kind[f] == MUST)
                    frame_kind[f] = MAY;
            end
        end
        if (dead)
            next_candidate = frame_count;
        reset_mark = frame_count;
    endtask

    task automatic sb_write(input logic [15:0] address, input logic [63:0] data);
        if (address < 16'h0800) begin
            sb_coefficient[address[10:8]][address[7:0]] = data;
            sb_coefficient_known[address[10:8]][address[7:0]] = 1'b1;
        end else if (address[15:8] == 8'h08) begin
            for (int b = 0; b < 8; b++) begin
                sb_coefficient[b][address[7:0]] = data;
                sb_coefficient_known[b][address[7:0]] = 1'b1;
            end
        end else if (address >= 16'h1000 && address <= 16'h17FF) begin
            sb_horizon[address[10:9]][address[8:0]] = data;
            sb_horizon_known[address[10:9]][address[8:0]] = 1'b1;
        end else if (address == GAIN_SWAP) begin
            if (data[0])
                sb_swap = 1'b1;
        end else if (address == TABLE_LENGTH_REG) begin
            sb_length = int'(data[7:0]) + 1;
        end else if (address == TABLE_INDEX_REG) begin
            sb_base = int'(data[7:0]);
            sb_anchored = 1'b0;
        end else if (address == CAPTURE_SELECT) begin
            sb_capture_select = int'(data[14:0]);
        end else if (address >= LIMIT_MIN && address < LIMIT_MIN + 18) begin
            sb_min[address - LIMIT_MIN] = signed18(data[17:0]);
        end else if (address >= LIMIT_MAX && address < LIMIT_MAX + 18) begin
            sb_max[address - LIMIT_MAX] = signed18(data[17:0]);
        end
    endtask

    // prediction of one update
    int     predicted_x [0:31];
    int     predicted_u [0:17];
    longint predicted_clips;
    longint predicted_saturations;

    function automatic int coefficient(input bit drive, input int row, input int operand);
        int          cycles_per_word;
        int          lanes_per_bank;
        int          pass;
        int          lane;
        int          word;
        int          slot;
        logic [63:0] value;
        cycles_per_word = 32 / lanes;
        lanes_per_bank = lanes / 8;
        pass = row / lanes;
        lane = row % lanes;
        if (drive)
            word = 68 + pass * (56 * lanes / 32) + operand / cycles_per_word;
        else
            word = pass * (68 * lanes / 32) + operand / cycles_per_word;
        slot = (operand % cycles_per_word) * lanes_per_bank + lane % lanes_per_bank;
        value = sb_coefficient[lane / lanes_per_bank][128 * sb_set + word];
        return int'($signed(value[16 * slot +: 16]));
    endfunction

    task automatic predict(input int frame, input int entry, output bit usable);
        int     operand [0:67];
        int     reference [0:23];
        longint accumulator;
        usable = 1'b1;
        for (int b = 0; b < 8; b++)
            for (int w = 0; w < 124; w++)
                if (!sb_coefficient_known[b][128 * sb_set + w])
                    usable = 1'b0;
        for (int h = 0; h < 4; h++)
            if (!sb_horizon_known[h][2 * entry] || !sb_horizon_known[h][2 * entry + 1])
                usable = 1'b0;
        if (!usable)
            return;

        for (int m = 0; m < 32; m++) operand[m] = sb_x[m];
        for (int d = 0; d < 18; d++) operand[32 + d] = sb_u[d];
        for (int k = 0; k < 18; k++) operand[50 + k] = signed18(frame_words[frame][k]);
        for (int h = 0; h < 4; h++)
            for (int half = 0; half < 2; half++)
                for (int field = 0; field < 3; field++)
                    reference[6 * h + 3 * half + field] = signed18(sb_horizon[h][2 * entry + half][18 * field +: 18]);
        predicted_clips = 0;
        predicted_saturations = 0;

        // observer rows
        for (int m = 0; m < 32; m++) begin
            accumulator = 0;
            for (int t = 0; t < 68; t++)
                accumulator += longint'(coefficient(1'b0, m, t)) * longint'(operand[t]);
            predicted_x[m] = clamp18(accumulator, predicted_saturations);
        end

        // drive rows and limiter
        for (int t = 0; t < 24; t++) operand[t] = reference[t];
        for (int m = 0; m < 32; m++) operand[24 + m] = predicted_x[m];
        for (int d = 0; d < 18; d++) begin
            int value;
            accumulator = 0;
            for (int t = 0; t < 56; t++)
                accumulator += longint'(coefficient(1'b1, d, t)) * longint'(operand[t]);
            value = clamp18(accumulator, predicted_saturations);
            if (value > sb_max[d]) begin
                value = sb_max[d];
                predicted_clips++;
            end else if (value < sb_min[d]) begin
                value = sb_min[d];
                predicted_clips++;
            end
            predicted_u[d] = value;
        end
    endtask

    function automatic int entry_for(input int frame, input int anchor_frame);
        int delta;
        if (sb_anchored) begin
            delta = frame_sequence[frame] - sb_anchor_sequence;
            return (sb_anchor_entry + delta) % sb_length;
        end
        delta = frame_sequence[frame] - frame_sequence[anchor_frame];
        return (sb_base + delta) % sb_length;
    endfunction

    task automatic apply_pending(input int count);
        for (int p = 0; p < count; p++) begin
            if (pending_address[p] == GAIN_SWAP) begin
                if (pending_data[p][0])
                    sb_set ^= 1;
            end else begin
                sb_write(pending_address[p], pending_data[p]);
            end
        end
        for (int p = count; p < pending_count; p++) begin
            pending_address[p - count] = pending_address[p];
            pending_data[p - count] = pending_data[p];
            pending_time[p - count] = pending_time[p];
            pending_serial[p - count] = pending_serial[p];
        end
        pending_count -= count;
    endtask

    function automatic bit same_drive(input logic [17:0] words [0:31]);
        for (int d = 0; d < 18; d++)
            if (signed18(words[d]) != predicted_u[d])
                return 1'b0;
        return 1'b1;
    endfunction

    // a drive frame at the pins: find the frame that made it
    task automatic match_drive(input logic [17:0] words [0:31], input real first_time);
        bit found;
        bit usable;
        int chosen;
        int applied;
        int anchor_choice;
        found = 1'b0;
        chosen = -1;
        applied = 0;

        for (int f = next_candidate; f < frame_count && !found; f++) begin
            int landed;
            if (frame_kind[f] == DEAD || frame_length[f] != 18 || !frame_closed[f])
                continue;

            // writes known to have landed before this frame arrived
            landed = 0;
            while (landed < pending_count && pending_time[landed] < frame_first_time[f])
                landed++;

            for (int extra = landed; extra <= pending_count && !found; extra++) begin
                int saved_set;
                saved_set = sb_set;
                for (int p = 0; p < extra; p++)
                    if (pending_address[p] == GAIN_SWAP && pending_data[p][0])
                        sb_set ^= 1;
                for (int anchor = f; anchor >= (sb_anchored ? f : reset_mark_floor(f)) && !found; anchor--) begin
                    int entry;
                    if (frame_kind[anchor] == DEAD)
                        continue;
                    for (int p = 0; p < extra; p++)
                        if (pending_address[p] != GAIN_SWAP)
                            sb_write_shadow(p, 1'b1);
                    entry = entry_for(f, anchor);
                    predict(f, entry, usable);
                    for (int p = extra - 1; p >= 0; p--)
                        if (pending_address[p] != GAIN_SWAP)
                            sb_write_shadow(p, 1'b0);
                    if (!usable) begin
                        fail($sformatf("frame %0d needs coefficient or horizon words that were never written", f));
                        continue;
                    end
                    if (same_drive(words)) begin
                        found = 1'b1;
                        chosen = f;
                        applied = extra;
                        anchor_choice = anchor;
                    end
                end
                sb_set = saved_set;
            end
        end

        if (!found) begin
            if (tolerate_cut || stray_allowed) begin
                stray_frames++;
                $display("note %0.3f ns: drive frame without a matching frame, inside a reset window", $realtime);
                sb_slack++;
                return;
            end
            fail($sformatf("drive frame %0d matches no measurement frame: first words %05x %05x %05x", drive_count, words[0], words[1], words[2]));
            for (int p = 0; p < pending_count; p++)
                $display("note: write to %04x at %0.3f ns may have landed", pending_address[p], pending_time[p]);
            return;
        end

        // frames passed over must have been allowed to vanish
        for (int f = next_candidate; f < chosen; f++)
            if (frame_kind[f] == MUST && frame_length[f] == 18 && !frame_matched[f])
                fail($sformatf("frame %0d (sequence %0d) gave no drive frame", f, frame_sequence[f]));

        // commit
        apply_pending(applied);
        if (!sb_anchored) begin
            sb_anchored = 1'b1;
            sb_anchor_sequence = frame_sequence[anchor_choice];
            sb_anchor_entry = sb_base % sb_length;
        end
        for (int m = 0; m < 32; m++) sb_x[m] = predicted_x[m];
        for (int d = 0; d < 18; d++) sb_u[d] = predicted_u[d];
        sb_updates++;
        sb_clips += predicted_clips;
        sb_saturations += predicted_saturations;
        if (history_count < HISTORY) begin
            history_updates[history_count] = int'(sb_updates & 64'hFFFF);
            for (int m = 0; m < 32; m++) history_x[history_count][m] = predicted_x[m];
            for (int d = 0; d < 18; d++) history_u[history_count][d] = predicted_u[d];
            for (int k = 0; k < 18; k++) history_y[history_count][k] = signed18(frame_words[chosen][k]);
            history_count++;
        end
        frame_matched[chosen] = 1'b1;
        next_candidate = chosen + 1;
        drive_frame[drive_count] = chosen;
        drive_time[drive_count] = first_time;
        drive_count++;

        // latency from the last measurement word to the first drive word
        begin
            int cycles;
            cycles = int'($ceil((first_time - frame_last_time[chosen]) / core_period));
            if (cycles > latency_max)
                latency_max = cycles;
            if (cycles > latency_limit + int'(latency_allowance))
                fail($sformatf("frame %0d: latency %0d core cycles exceeds %0d", chosen, cycles, latency_limit));
        end
    endtask

    function automatic int reset_mark_floor(input int frame);
        return (reset_mark < next_candidate) ? next_candidate : reset_mark;
    endfunction

    // tentative writes for one prediction, undone afterwards
    logic [63:0] shadow_old [0:63];
    bit          shadow_known [0:63];

    task automatic sb_write_shadow(input int p, input bit apply);
        logic [15:0] address;
        address = pending_address[p];
        if (apply) begin
            if (address < 16'h0800) begin
                shadow_old[p] = sb_coefficient[address[10:8]][address[7:0]];
                shadow_known[p] = sb_coefficient_known[address[10:8]][address[7:0]];
            end else if (address >= 16'h1000 && address <= 16'h17FF) begin
                shadow_old[p] = sb_horizon[address[10:9]][address[8:0]];
                shadow_known[p] = sb_horizon_known[address[10:9]][address[8:0]];
            end else if (address >= LIMIT_MIN && address < LIMIT_MIN + 18) begin
                shadow_old[p] = 64'(sb_min[address - LIMIT_MIN]);
            end else if (address >= LIMIT_MAX && address < LIMIT_MAX + 18) begin
                shadow_old[p] = 64'(sb_max[address - LIMIT_MAX]);
            end else begin
                shadow_old[p] = '0;
            end
            sb_write(address, pending_data[p]);
        end else begin
            if (address < 16'h0800) begin
                sb_coefficient[address[10:8]][address[7:0]] = shadow_old[p];
                sb_coefficient_known[address[10:8]][address[7:0]] = shadow_known[p];
            end else if (address >= 16'h1000 && address <= 16'h17FF) begin
                sb_horizon[address[10:9]][address[8:0]] = shadow_old[p];
                sb_horizon_known[address[10:9]][address[8:0]] = shadow_known[p];
            end else if (address >= LIMIT_MIN && address < LIMIT_MIN + 18) begin
                sb_min[address - LIMIT_MIN] = int'($signed(shadow_old[p][31:0]));
            end else if (address >= LIMIT_MAX && address < LIMIT_MAX + 18) begin
                sb_max[address - LIMIT_MAX] = int'($signed(shadow_old[p][31:0]));
            end
        end
    endtask

    // rx monitor
    bit   rx_previous = 1'b0;
    int   rx_open = -1;

    always @(posedge rx_clk) begin
        if (rx_frame && !rx_previous && rst_n) begin
            if (frame_count < MAX_FRAMES) begin
                rx_open = frame_count;
                frame_sequence[rx_open] = sequence_count;
                frame_length[rx_open] = 0;
                frame_kind[rx_open] = next_kind;
                frame_closed[rx_open] = 1'b0;
                frame_matched[rx_open] = 1'b0;
                frame_first_time[rx_open] = $realtime;
                frame_count++;
            end else begin
                fail("frame table full");
            end
            sequence_count++;
        end
        if (rx_frame && rx_open >= 0) begin
            if (frame_length[rx_open] < 18)
                frame_words[rx_open][frame_length[rx_open]] = rx_data;
            frame_length[rx_open]++;
            frame_last_time[rx_open] = $realtime;
        end
        if (!rx_frame && rx_open >= 0) begin
            frame_closed[rx_open] = 1'b1;
            rx_open = -1;
        end
        rx_previous = rx_frame && rst_n;
    end

    // tx monitor
    logic [17:0] tx_words [0:31];
    int          tx_count = 0;
    bit          tx_active = 1'b0;
    real         tx_first_time;
    real         tx_last_rise = -1.0;
    real         tx_last_edge = -1.0;
    real         tx_min_phase = 1.0e9;

    always @(posedge tx_clk) begin
        tx_last_rise = $realtime;
        if (judging) begin
            if (tx_frame) begin
                if (!tx_active) begin
                    tx_active = 1'b1;
                    tx_count = 0;
                    tx_first_time = $realtime;
                end
                if (tx_count < 32)
                    tx_words[tx_count] = tx_data;
                tx_count++;
                if (tx_count == 19 && !tolerate_cut)
                    fail("drive frame longer than 18 words");
            end else begin
                if (tx_data != 18'd0)
                    fail($sformatf("tx_data %05x outside a drive frame", tx_data));
                if (tx_active) begin
                    tx_active = 1'b0;
                    if (tx_count == 18) begin
                        match_drive(tx_words, tx_first_time);
                    end else if (tolerate_cut) begin
                        cut_frames++;
                        sb_slack++;
                        $display("note %0.3f ns: drive frame of %0d words cut by a reset", $realtime, tx_count);
                    end else begin
                        fail($sformatf("drive frame of %0d words", tx_count));
                    end
                end
            end
        end else begin
            tx_active = 1'b0;
        end
    end

    // tx phases stand in for the core clock phases
    always @(tx_clk) begin
        if (judging && tx_last_edge > 0.0 && rst_n) begin
            real phase;
            phase = $realtime - tx_last_edge;
            if (phase < tx_min_phase)
                tx_min_phase = phase;
            if (phase < MIN_TX_PHASE - 0.001)
                fail($sformatf("tx_clk phase of %0.3f ns", phase));
        end
        tx_last_edge = rst_n ? $realtime : -1.0;
    end

    always @(tx_frame or tx_data) begin
        if (judging && rst_n && $realtime == tx_last_rise)
            fail("tx outputs changed on the rising tx_clk edge");
    end

    always @(negedge rst_n) begin
        tx_last_edge = -1.0;
    end

    // tx_clk edges against the reference pins
    real ref_a_fall = -1.0;
    real ref_b_fall = -1.0;
    real tx_lag_max = 0.0;
    int  tx_lag_edges = 0;

    always @(negedge ref_a) ref_a_fall = $realtime;
    always @(negedge ref_b) ref_b_fall = $realtime;

    // The cell models carry no delay, so a tx_clk edge lands in the time step
    // of the reference fall that made it. The bound of half a 1 ps step
    // admits that step alone. The later fall of the two is taken, so the
    // check needs no model of the switch and holds with one reference static.
    always @(tx_clk) begin
        if (judging && rst_n) begin
            real lag;
            lag = $realtime - (ref_a_fall > ref_b_fall ? ref_a_fall : ref_b_fall);
            tx_lag_edges++;
            if (lag > tx_lag_max)
                tx_lag_max = lag;
            if (lag > MAX_TX_LAG)
                fail($sformatf("tx_clk edge %0.3f ns after the last fall of ref_a or ref_b", lag));
        end
    end

    // while rst_n is low the outputs are quiet
    always @(negedge ring_clk) begin
        if (judging && !rst_n && (ring_out || ring_frame_out || tx_frame || tx_data != 18'd0))
            fail("outputs not at 0 during rst_n");
    end

    // ring monitor
    int unsigned response_count = 0;
    int unsigned ring_sent = 0;
    int          response_bits;
    logic [31:0] response_header;
    logic [63:0] response_data [0:MAX_WORDS-1];
    real         response_time;
    bit          monitor_active = 1'b0;
    int          monitor_bits;
    logic [31:0] monitor_header;
    logic [63:0] monitor_data [0:MAX_WORDS-1];
    real         monitor_time;

    always @(negedge ring_clk) begin
        if (ring_frame_out) begin
            if (!monitor_active) begin
                monitor_active = 1'b1;
                monitor_bits = 0;
                monitor_time = $realtime;
            end
            if (monitor_bits < 32)
                monitor_header = {monitor_header[30:0], ring_out};
            else if (monitor_bits < 32 + 64 * MAX_WORDS)
                monitor_data[(monitor_bits - 32) / 64] = {monitor_data[(monitor_bits - 32) / 64][62:0], ring_out};
            monitor_bits++;
        end else if (monitor_active) begin
            monitor_active = 1'b0;
            response_bits = monitor_bits;
            response_header = monitor_header;
            for (int w = 0; w < MAX_WORDS; w++)
                response_data[w] = monitor_data[w];
            response_time = monitor_time;
            response_count++;
            if (judging && response_count > ring_sent)
                fail("ring frame out with no frame in");
        end
    end

    // ring driver
    logic [63:0] ring_words [0:MAX_WORDS-1];
    logic [63:0] read_words [0:MAX_WORDS-1];
    logic [31:0] last_header;
    real         send_time;

    task automatic ring_period(input real period);
        @(negedge ring_clk);
        ring_half = period / 2.0;
        @(negedge ring_clk);
    endtask

    // sends one frame, waits for it to come back and checks the forwarding
    task automatic ring_frame(input logic [7:0] hop, input logic [1:0] op, input bit done, input bit error,
                              input logic [15:0] address, input int words, input int extra_bits,
                              input int expect_error, output logic [31:0] header_out);
        logic [31:0] header;
        int unsigned count_before;
        int          bits;
        bit          executed;
        header = {hop, op, done, error, 4'd0, address};
        bits = 32 + 64 * words + extra_bits;
        executed = hop == 8'd0 && !done;
        count_before = response_count;
        ring_sent++;

        repeat (8) @(negedge ring_clk);
        send_time = $realtime;
        for (int i = 0; i < bits && rst_n; i++) begin
            ring_frame_in <= 1'b1;
            if (i < 32)
                ring_in <= header[31 - i];
            else
                ring_in <= ring_words[(i - 32) / 64][63 - ((i - 32) % 64)];
            @(negedge ring_clk);
        end
        ring_frame_in <= 1'b0;
        ring_in <= 1'b0;

        for (int wait_edges = 0; response_count == count_before; wait_edges++) begin
            @(negedge ring_clk);
            if (wait_edges > 64 || !rst_n) begin
                if (rst_n)
                    fail($sformatf("ring frame to %04x never came back", address));
                header_out = '0;
                return;
            end
        end
        header_out = response_header;
        last_header = response_header;

        // forwarding
        // a bit driven at a falling edge is sampled at the next rising edge and
        // leaves at the 31st rising edge after that, so it is seen 32 periods on
        begin
            int delay;
            delay = int'((response_time - send_time) / (2.0 * ring_half));
            if (delay != 32)
                fail($sformatf("ring forwarding delay %0d cycles", delay));
        end
        if (response_bits != bits)
            fail($sformatf("ring frame of %0d bits came back with %0d", bits, response_bits));
        if (executed) begin
            if (response_header[31:24] != 8'hFF || !response_header[21] || response_header[23:22] != op
                    || response_header[19:16] != 4'd0 || response_header[15:0] != address)
                fail($sformatf("executed ring header %08x for %08x", response_header, header));
            if (expect_error >= 0 && response_header[20] != expect_error[0])
                fail($sformatf("ring %s at %04x: error %0d, expected %0d", op == OP_READ ? "read" : "access",
                               address, response_header[20], expect_error));
        end else begin
            if (response_header != {hop - 8'd1, header[23:0]})
                fail($sformatf("forwarded ring header %08x for %08x", response_header, header));
        end
        for (int w = 0; w < words && w < MAX_WORDS; w++) begin
            if (executed && op == OP_READ)
                read_words[w] = response_data[w];
            else if (response_data[w] != ring_words[w])
                fail($sformatf("ring data word %0d changed on the way through: %016x", w, response_data[w]));
        end
    endtask

    task automatic ring_write(input logic [15:0] address, input int words, input int expect_error);
        logic [31:0] header;
        ring_frame(8'd0, OP_WRITE, 1'b0, 1'b0, address, words, 0, expect_error, header);
    endtask

    task automatic ring_read(input logic [15:0] address, input int words, input int expect_error);
        logic [31:0] header;
        for (int w = 0; w < words; w++)
            ring_words[w] = {32'hDEAD_0000, 16'(w), 16'hBEEF};
        ring_frame(8'd0, OP_READ, 1'b0, 1'b0, address, words, 0, expect_error, header);
    endtask

    // a ring write that the scoreboard follows
    // a write may land as soon as its word is complete, long before the frame
    // returns, so it is pending from the start and known to have landed only
    // once the frame is back
    task automatic config_write(input logic [15:0] address, input int words, input bit quiet);
        int first_serial;
        first_serial = next_serial;
        for (int w = 0; w < words && !quiet; w++) begin
            if (pending_count < 64) begin
                pending_address[pending_count] = (address[15:8] == 8'h08) ? {8'h08, 8'(address[7:0] + 8'(w))}
                                                                          : address + 16'(w);
                pending_data[pending_count] = ring_words[w];
                pending_time[pending_count] = 1.0e18;
                pending_serial[pending_count] = next_serial;
                pending_count++;
                next_serial++;
            end else begin
                fail("too many writes in flight");
            end
        end

        ring_write(address, words, 0);
        for (int p = 0; p < pending_count; p++)
            if (pending_serial[p] >= first_serial && pending_serial[p] < next_serial)
                pending_time[p] = $realtime;
        for (int w = 0; w < words && quiet; w++) begin
            logic [15:0] target;
            if (address[15:8] == 8'h08)
                target = {8'h08, 8'(address[7:0] + 8'(w))};
            else
                target = address + 16'(w);
            if (target == GAIN_SWAP) begin
                if (ring_words[w][0])
                    sb_set ^= 1;
            end else begin
                sb_write(target, ring_words[w]);
            end
        end
    endtask

    task automatic write_one(input logic [15:0] address, input logic [63:0] data, input bit quiet);
        ring_words[0] = data;
        config_write(address, 1, quiet);
    endtask

    task automatic check_read(input logic [15:0] address, input logic [63:0] expected, input string what);
        ring_read(address, 1, 0);
        if (read_words[0] !== expected)
            fail($sformatf("%s at %04x reads %016x, expected %016x", what, address, read_words[0], expected));
    endtask

    // configuration
    task automatic load_gain_set(input int gain_set);
        for (int w = 0; w < 124; w++)
            ring_words[w] = coefficient_base[124 * gain_set + w];
        config_write(16'h0800 | 16'(128 * gain_set), 124, 1'b1);
        for (int b = 0; b < 8; b++) begin
            for (int i = 0; i < 4; i++)
                ring_words[i] = coefficient_bank[48 * gain_set + 6 * b + i];
            config_write(16'(256 * b + 128 * gain_set) + 16'(coefficient_words[0]), 4, 1'b1);
            for (int i = 0; i < 2; i++)
                ring_words[i] = coefficient_bank[48 * gain_set + 6 * b + 4 + i];
            config_write(16'(256 * b + 128 * gain_set) + 16'(coefficient_words[4]), 2, 1'b1);
        end
    endtask

    task automatic load_horizon();
        for (int h = 0; h < 4; h++) begin
            for (int w = 0; w < 2 * TABLE_LENGTH; w++)
                ring_words[w] = horizon_image[2 * TABLE_LENGTH * h + w];
            config_write(16'h1000 | 16'(512 * h), 2 * TABLE_LENGTH, 1'b1);
        end
    endtask

    // the tables load on a faster ring clock (20 ns unless +ring_load_ns sets
    // it) to save simulated time, which is done only while no measurement frame flows
    task automatic load_configuration(input bit both_sets, input bit fast);
        if (fast)
            ring_period(load_ring_period);
        load_gain_set(0);
        if (both_sets)
            load_gain_set(1);
        load_horizon();
        write_one(TABLE_LENGTH_REG, 64'(TABLE_LENGTH - 1), 1'b1);
        if (fast)
            ring_period(RING_PERIOD);
    endtask

    // reads and comparisons of core state at rest
    task automatic check_state(input string what);
        ring_read(STATE, 32, 0);
        for (int m = 0; m < 32; m++)
            if (read_words[m] !== 64'(longint'(sb_x[m])))
                fail($sformatf("%s: STATE[%0d] reads %016x, expected %0d", what, m, read_words[m], sb_x[m]));
        ring_read(DRIVE, 18, 0);
        for (int d = 0; d < 18; d++)
            if (read_words[d] !== 64'(longint'(sb_u[d])))
                fail($sformatf("%s: DRIVE[%0d] reads %016x, expected %0d", what, d, read_words[d], sb_u[d]));
    endtask

    logic [63:0] counter_value [0:5];

    task automatic read_counters();
        ring_read(UPDATES, 6, 0);
        for (int c = 0; c < 6; c++)
            counter_value[c] = read_words[c];
        $display("counters: updates %0d abandoned %0d aged %0d lost %0d clips %0d saturations %0d",
                 counter_value[0], counter_value[1], counter_value[2], counter_value[3], counter_value[4], counter_value[5]);
    endtask

    task automatic check_counters_exact(input string what);
        read_counters();
        if (sb_slack == 0) begin
            if (counter_value[0] != 64'(sb_updates & 64'hFFFF))
                fail($sformatf("%s: UPDATES %0d, expected %0d", what, counter_value[0], sb_updates));
            if (counter_value[4] != 64'(sb_clips))
                fail($sformatf("%s: CLIPS %0d, expected %0d", what, counter_value[4], sb_clips));
            if (counter_value[5] != 64'(sb_saturations))
                fail($sformatf("%s: SATURATIONS %0d, expected %0d", what, counter_value[5], sb_saturations));
        end else begin
            $display("note: %0d drive frames cut or unmatched in reset windows, UPDATES, CLIPS and SATURATIONS checked as lower bounds", sb_slack);
            if (counter_value[0] < 64'(sb_updates & 64'hFFFF))
                fail($sformatf("%s: UPDATES %0d below %0d", what, counter_value[0], sb_updates));
        end
    endtask

    task automatic clear_counters();
        for (int c = 0; c < 6; c++)
            ring_words[c] = '0;
        ring_write(UPDATES, 6, 0);
        sb_updates = 0;
        sb_clips = 0;
        sb_saturations = 0;
        sb_slack = 0;
    endtask

    // measurement frames
    task automatic rx_mode(input real period);
        @(negedge rx_clk);
        rx_high = period / 2.0;
        rx_low = period / 2.0;
    endtask

    task automatic send_words(input int kind, input int length, input int source, input int index);
        next_kind = kind;
        for (int i = 0; i < length; i++) begin
            @(negedge rx_clk);
            rx_frame <= 1'b1;
            if (source == 1 && i < 18)
                rx_data <= workload_frames[18 * index + i];
            else if (source == 2 && i < 18)
                rx_data <= limits_frames[18 * index + i];
            else if (source == 3 && i < 18)
                rx_data <= given_words[i];
            else
                rx_data <= pattern_word(index, i);
        end
        @(negedge rx_clk);
        rx_frame <= 1'b0;
        rx_data <= '0;
    endtask

    task automatic send_frame(input int kind, input int index);
        send_words(kind, 18, 0, index);
    endtask

    task automatic rx_idle(input int cycles);
        repeat (cycles) @(negedge rx_clk);
    endtask

    // waits until no frame is left without its drive frame
    task automatic settle(input int core_cycles);
        real limit_time;
        limit_time = $realtime + core_cycles * core_period;
        while ($realtime < limit_time) begin
            bit open;
            open = 1'b0;
            for (int f = next_candidate; f < frame_count; f++)
                if (frame_kind[f] == MUST && frame_length[f] == 18 && !frame_matched[f])
                    open = 1'b1;
            if (!open && !tx_active && !rx_frame)
                break;
            #(core_period);
        end
        repeat (2 * latency_limit) #(core_period);
        for (int f = next_candidate; f < frame_count; f++)
            if (frame_kind[f] == MUST && frame_length[f] == 18 && !frame_matched[f]) begin
                fail($sformatf("frame %0d (sequence %0d) gave no drive frame", f, frame_sequence[f]));
                frame_kind[f] = MAY;
            end
    endtask

    // resets
    task automatic chip_reset(input real low_ns);
        tolerate_cut = 1'b1;
        @(negedge ring_clk);
        rst_n = 1'b0;
        ring_frame_in <= 1'b0;
        rx_frame <= 1'b0;
        kill_frames(1'b1);
        #(low_ns);
        sb_hard_reset();
        @(negedge ring_clk);
        rst_n = 1'b1;
        repeat (4) @(negedge ring_clk);
        tolerate_cut = 1'b0;
    endtask

    task automatic control_pulse(input logic [1:0] bits);
        tolerate_cut = bits[0];
        ring_words[0] = 64'(bits);
        ring_write(CONTROL, 1, 0);
        if (bits[0]) begin
            sb_core_reset();
            kill_frames(1'b1);
        end else begin
            kill_frames(1'b0);
        end
        ring_words[0] = '0;
        ring_write(CONTROL, 1, 0);
        kill_frames(!bits[0] ? 1'b0 : 1'b1);
        repeat (2) @(negedge ring_clk);
        tolerate_cut = 1'b0;
    endtask

    task automatic start_run(input bit select_b);
        ref_sel = select_b;
        core_period = select_b ? REF_B_PERIOD : REF_A_PERIOD;
        rx_high = core_period;
        rx_low = core_period;
        rst_n = 1'b0;
        sb_hard_reset();
        #2000.0;
        @(negedge ring_clk);
        rst_n = 1'b1;
        repeat (4) @(negedge ring_clk);
        judging = 1'b1;
        read_lanes();
    endtask

    // every run takes its lane count from the ID register
    task automatic read_lanes();
        ring_read(ID, 1, 0);
        if (read_words[0][63:8] != 56'h0000_0000_B0F1_00 || (read_words[0][7:0] != 8'd16 && read_words[0][7:0] != 8'd32)) begin
            fail($sformatf("ID reads %016x", read_words[0]));
            return;
        end
        lanes = int'(read_words[0][7:0]);
        interval = 4 + (32 / lanes) * 68 + ((18 + lanes - 1) / lanes) * 56;
        latency_limit = interval + 16;
        full_rate_gap = (interval + 1) / 2 - 19;
        rest_gap = scaled(70);
        load_cases();
        $display("%0d lanes, update interval %0d core cycles", lanes, interval);
    endtask

    // workload figures over a stretch of drive frames
    task automatic report_figures(input int first, input int count);
        real span;
        int  update_cycles;
        span = drive_time[first + count - 1] - drive_time[first];
        update_cycles = int'(span / core_period / (count - 1) + 0.5);
        $display("FIGURE update_cycles %0d", update_cycles);
        $display("FIGURE latency_cycles %0d", latency_max);
        if (update_cycles > 4 + 124 * 32 / lanes)
            fail($sformatf("update interval %0d core cycles exceeds %0d", update_cycles, 4 + 124 * 32 / lanes));
        if (latency_max > update_cycles + 16)
            fail($sformatf("latency %0d exceeds the interval %0d plus 16", latency_max, update_cycles));
    endtask

    task automatic check_final(input logic [31:0] expected [0:56], input string what);
        for (int m = 0; m < 32; m++)
            if (18'(sb_x[m]) != expected[m][17:0])
                fail($sformatf("%s: scoreboard x[%0d] %0d differs from the model", what, m, sb_x[m]));
        for (int d = 0; d < 18; d++)
            if (18'(sb_u[d]) != expected[32 + d][17:0])
                fail($sformatf("%s: scoreboard u[%0d] %0d differs from the model", what, d, sb_u[d]));
        check_state(what);
        read_counters();
        for (int c = 0; c < 6; c++)
            if (counter_value[c] != 64'(expected[50 + c]))
                fail($sformatf("%s: counter %04x reads %0d, model %0d", what, UPDATES + c, counter_value[c], expected[50 + c]));
        check_read(TABLE_INDEX_REG, 64'(expected[56]), what);
    endtask

    // runs
    task automatic run_workload(input bit select_b);
        int first;
        start_run(select_b);
        load_configuration(1'b0, 1'b1);
        first = drive_count;
        for (int n = 0; n < 24; n++) begin
            send_words(MUST, 18, 1, n);
            rx_idle(full_rate_gap);
        end
        settle(4 * interval);
        if (drive_count - first != 24)
            fail($sformatf("%0d drive frames for 24 measurement frames", drive_count - first));
        for (int n = 0; n < drive_count - first && n < 24; n++)
            for (int d = 0; d < 18; d++)
                if (18'(history_u[n][d]) != workload_drive[18 * n + d])
                    fail($sformatf("drive frame %0d word %0d: %05x, model %05x", n, d, 18'(history_u[n][d]), workload_drive[18 * n + d]));
        if (!select_b)
            report_figures(first, drive_count - first);
        else
            $display("mode B: latency %0d core cycles", latency_max);
        ring_period(load_ring_period);
        check_final(workload_final, select_b ? "mode_b" : "workload");
        ring_period(RING_PERIOD);
    endtask

    task automatic run_mismatch();
        int sent;
        start_run(1'b1);
        load_configuration(1'b0, 1'b1);

        // rx stays at the mode A rate while the core runs on ref_b
        rx_mode(2.0 * REF_A_PERIOD);
        sent = 0;
        for (int n = 0; n < 14; n++) begin
            send_frame(MAY, n);
            rx_idle(full_rate_gap);
            sent++;
        end
        rx_idle(scaled(200));
        send_frame(MUST, 14);
        rx_idle(rest_gap);
        settle(4 * interval);
        sent++;
        $display("mismatch: %0d frames sent, %0d drive frames, latency up to %0d core cycles", sent, drive_count, latency_max);
        check_state("mismatch");
        read_counters();
        if (counter_value[2] == 0)
            fail("no frame aged while the rx rate exceeds the update rate");
        if (counter_value[0] != 64'(drive_count))
            fail($sformatf("UPDATES %0d for %0d drive frames", counter_value[0], drive_count));
        if (counter_value[0] + counter_value[1] + counter_value[2] + counter_value[3] != 64'(sent))
            fail($sformatf("updates, abandoned, aged and lost add to %0d for %0d frames",
                           counter_value[0] + counter_value[1] + counter_value[2] + counter_value[3], sent));
        if (counter_value[4] != 64'(sb_clips) || counter_value[5] != 64'(sb_saturations))
            fail("CLIPS or SATURATIONS differ from the scoreboard");
    endtask

    task automatic run_frame_errors();
        int bad;
        start_run(1'b0);
        load_configuration(1'b0, 1'b1);
        send_frame(MUST, 0);
        rx_idle(rest_gap);
        bad = 0;

        // short, long and single-word frames, each followed by a good one
        foreach (frame_sizes[i]) begin
            send_words(MUST, frame_sizes[i], 0, 100 + i);
            bad++;
            rx_idle(rest_gap);
            send_frame(MUST, 200 + i);
            rx_idle(rest_gap);
        end

        // back to back with one low cycle between them
        // the second frame may find no room and count as lost
        send_words(MUST, 17, 0, 300);
        send_frame(MAY, 301);
        bad++;
        rx_idle(rest_gap);
        send_words(MUST, 19, 0, 302);
        send_frame(MAY, 303);
        bad++;
        rx_idle(rest_gap);

        // a missing frame leaves a silent slot
        rx_idle(scaled(200));
        send_frame(MUST, 304);
        rx_idle(rest_gap);
        settle(4 * interval);
        check_state("frame_errors");
        check_counters_exact("frame_errors");
        if (counter_value[1] != 64'(bad))
            fail($sformatf("ABANDONED %0d for %0d bad frames", counter_value[1], bad));
        if (counter_value[2] != 0)
            fail("frames aged in frame_errors");
        if (counter_value[0] + counter_value[1] + counter_value[3] != 64'(frame_count))
            fail("updates, abandoned and lost do not add up to the frames sent");
    endtask

    task automatic run_limits();
        start_run(1'b0);
        load_configuration(1'b0, 1'b1);
        ring_period(load_ring_period);
        ring_words[0] = limits_words[0];
        config_write(16'(limits_places[0]), 1, 1'b1);
        ring_words[0] = limits_words[1];
        config_write(16'(limits_places[1]), 1, 1'b1);
        for (int d = 0; d < 6; d++)
            ring_words[d] = 64'(longint'(signed18(limits_range[d])));
        config_write(LIMIT_MIN, 6, 1'b1);
        for (int d = 0; d < 6; d++)
            ring_words[d] = 64'(longint'(signed18(limits_range[6 + d])));
        config_write(LIMIT_MAX, 6, 1'b1);
        for (int d = 0; d < 6; d++) begin
            check_read(LIMIT_MIN + 16'(d), 64'(longint'(signed18(limits_range[d]))), "LIMIT_MIN");
            check_read(LIMIT_MAX + 16'(d), 64'(longint'(signed18(limits_range[6 + d]))), "LIMIT_MAX");
        end
        ring_period(RING_PERIOD);
        for (int n = 0; n < 8; n++) begin
            send_words(MUST, 18, 2, n);
            rx_idle(full_rate_gap);
        end
        settle(4 * interval);
        for (int n = 0; n < 8 && n < history_count; n++)
            for (int d = 0; d < 18; d++)
                if (18'(history_u[n][d]) != limits_drive[18 * n + d])
                    fail($sformatf("limits frame %0d word %0d: %05x, model %05x", n, d, 18'(history_u[n][d]), limits_drive[18 * n + d]));
        ring_period(load_ring_period);
        check_final(limits_final, "limits");
        run_row_bounds();
        run_limit_bits();
        check_counters_exact("limits at the bounds");

        // counters clear on a write
        clear_counters();
        read_counters();
        for (int c = 0; c < 6; c++)
            if (counter_value[c] != 0)
                fail($sformatf("counter %04x reads %0d after a clearing write", UPDATES + c, counter_value[c]));
        ring_period(RING_PERIOD);
    endtask

    // coefficient of operand t in every observer row, in a gain set image
    task automatic set_observer_column(inout logic [63:0] image [0:123], input int operand, input logic [15:0] value);
        int cycles_per_word;
        int lanes_per_bank;
        cycles_per_word = 32 / lanes;
        lanes_per_bank = lanes / 8;
        for (int pass = 0; pass < cycles_per_word; pass++) begin
            int word;
            int slot;
            word = pass * (68 * lanes / 32) + operand / cycles_per_word;
            slot = (operand % cycles_per_word) * lanes_per_bank;
            for (int j = 0; j < lanes_per_bank; j++)
                image[word][16 * (slot + j) +: 16] = value;
        end
    endtask

    // every row result just inside and just outside both bounds
    // x'[m] = -8 y[0] - y[1] / 4096, with y[1] on the rounding step
    task automatic run_row_bounds();
        logic [63:0] image [0:123];
        int          operand_0 [0:3] = '{16384, 16384, -16384, -16384};
        int          operand_1 [0:3] = '{2048, 2049, 2049, 2048};
        int          expected [0:3] = '{-131072, -131072, 131071, 131071};
        for (int w = 0; w < 124; w++)
            image[w] = '0;
        set_observer_column(image, 50, 16'h8000);
        set_observer_column(image, 51, 16'hFFFF);
        for (int w = 0; w < 124; w++)
            ring_words[w] = image[w];
        config_write(16'h0800 | 16'd128, 124, 1'b1);
        write_one(GAIN_SWAP, 64'd1, 1'b1);
        for (int n = 0; n < 4; n++) begin
            longint saturations_before;
            saturations_before = sb_saturations;
            for (int i = 0; i < 18; i++)
                given_words[i] = '0;
            given_words[0] = 18'(operand_0[n]);
            given_words[1] = 18'(operand_1[n]);
            ring_period(RING_PERIOD);
            send_words(MUST, 18, 3, 0);
            rx_idle(rest_gap);
            settle(2 * interval);
            ring_period(load_ring_period);
            for (int m = 0; m < 32; m++)
                if (sb_x[m] != expected[n])
                    fail($sformatf("bound case %0d: scoreboard x[%0d] %0d, expected %0d", n, m, sb_x[m], expected[n]));
            if (sb_saturations - saturations_before != ((n == 1 || n == 3) ? 32 : 0))
                fail($sformatf("bound case %0d: %0d saturations in the scoreboard", n, sb_saturations - saturations_before));
            check_state($sformatf("bound case %0d", n));
        end
    endtask

    // the drive rows of the bound image give 0, so a limit pair at one
    // extreme returns that extreme only if every bit of both limits is right
    task automatic run_limit_bits();
        int extreme [0:1] = '{131071, -131072};
        for (int n = 0; n < 2; n++) begin
            for (int d = 0; d < 18; d++)
                ring_words[d] = 64'(longint'(extreme[n]));
            config_write(LIMIT_MIN, 18, 1'b1);
            config_write(LIMIT_MAX, 18, 1'b1);
            ring_period(RING_PERIOD);
            send_frame(MUST, 40 + n);
            rx_idle(rest_gap);
            settle(2 * interval);
            ring_period(load_ring_period);
            for (int d = 0; d < 18; d++)
                if (sb_u[d] != extreme[n])
                    fail($sformatf("limit case %0d: scoreboard u[%0d] %0d", n, d, sb_u[d]));
            check_state($sformatf("limit case %0d", n));
        end
    endtask

    task automatic run_table_index();
        start_run(1'b0);
        load_configuration(1'b0, 1'b1);
        send_frame(MUST, 0);
        rx_idle(rest_gap);
        send_frame(MUST, 1);
        rx_idle(rest_gap);

        // failed check
        send_words(MUST, 12, 0, 2);
        rx_idle(rest_gap);
        send_frame(MUST, 3);
        rx_idle(rest_gap);

        // no room: the second frame arrives while the first fills the buffer
        send_frame(MUST, 4);
        send_frame(MAY, 5);
        rx_idle(rest_gap);
        send_frame(MUST, 6);
        rx_idle(rest_gap);

        // age drop: the second frame waits behind a whole update
        send_frame(MUST, 7);
        rx_idle(scaled(45) - 19);
        send_frame(MAY, 8);
        rx_idle(rest_gap);
        send_frame(MUST, 9);
        rx_idle(scaled(55) - 19);
        send_frame(MAY, 10);
        rx_idle(rest_gap);
        send_frame(MUST, 11);
        rx_idle(rest_gap);
        settle(4 * interval);
        read_counters();
        if (counter_value[1] != 1)
            fail($sformatf("ABANDONED %0d, expected 1", counter_value[1]));
        if (counter_value[3] == 0)
            fail("no frame lost for lack of room");
        if (counter_value[2] == 0)
            fail("no frame dropped by the age rule");
        if (counter_value[0] + counter_value[1] + counter_value[2] + counter_value[3] != 64'(frame_count))
            fail("updates, abandoned, aged and lost do not add up to the frames sent");
        check_read(TABLE_INDEX_REG, 64'(entry_for(frame_count - 1, frame_count - 1)), "TABLE_INDEX after losses");

        // an index write restarts the count from its value
        foreach (index_values[i]) begin
            write_one(TABLE_INDEX_REG, 64'(index_values[i]), 1'b1);
            check_read(TABLE_INDEX_REG, 64'(index_values[i]), "TABLE_INDEX written");
            send_frame(MUST, 20 + 2 * i);
            rx_idle(rest_gap);
            send_frame(MUST, 21 + 2 * i);
            rx_idle(rest_gap);
            settle(2 * interval);
            check_read(TABLE_INDEX_REG, 64'(entry_for(frame_count - 1, frame_count - 1)), "TABLE_INDEX after write");
        end

        // a short frame whose trailer is already in while it waits behind an update
        // is aged, and the frame after it updates as usual
        read_counters();
        begin
            logic [63:0] previous [0:5];
            for (int c = 0; c < 6; c++)
                previous[c] = counter_value[c];
            send_frame(MUST, 30);
            rx_idle(scaled(45) - 19);
            send_words(MAY, 2, 0, 31);
            rx_idle(rest_gap);
            send_frame(MUST, 32);
            rx_idle(rest_gap);
            settle(2 * interval);
            read_counters();
            if (counter_value[2] != previous[2] + 1 || counter_value[1] != previous[1] || counter_value[0] != previous[0] + 2)
                fail("a short frame waiting behind an update is not aged alone");
        end
        check_read(TABLE_INDEX_REG, 64'(entry_for(frame_count - 1, frame_count - 1)), "TABLE_INDEX after an aged short frame");
        check_state("table_index");

        // LOST clears on a write of its own
        if (counter_value[3] == 0)
            fail("LOST is 0 before its clearing write");
        ring_words[0] = 64'd7;
        ring_write(LOST, 1, 0);
        check_read(LOST, 64'd0, "LOST after a write");
        check_read(AGED, counter_value[2], "AGED after a write to LOST");
    endtask

    task automatic run_switch();
        start_run(1'b0);
        load_configuration(1'b0, 1'b1);
        latency_allowance = 16.0;
        for (int n = 0; n < 30; n++) begin
            if (n == 8 || n == 20) begin
                fork
                    begin
                        #(31.0 * n + 500.0);
                        ref_sel = ~ref_sel;
                    end
                join_none
            end
            if (n == 14 || n == 26)
                core_period = ref_sel ? REF_B_PERIOD : REF_A_PERIOD;
            send_frame(MUST, n);
            rx_idle(scaled(80) - 19);
        end
        settle(4 * interval);
        if (drive_count != 30)
            fail($sformatf("%0d drive frames for 30 frames across two switches", drive_count));
        $display("switch: shortest tx_clk phase %0.3f ns", tx_min_phase);
        check_state("switch");
        check_counters_exact("switch");
    endtask

    task automatic run_powerup();
        // power up on ref_a with ref_b static low
        ref_b_on = 1'b0;
        ref_b_level = 1'b0;
        start_run(1'b0);
        load_configuration(1'b0, 1'b1);
        send_frame(MUST, 0);
        rx_idle(rest_gap);
        settle(2 * interval);
        check_state("ref_a alone");

        for (int step = 1; step < 4; step++) begin
            bit select_b;
            select_b = step >= 2;
            ref_a_on = 1'b1;
            ref_b_on = 1'b1;
            if (select_b) begin
                ref_a_on = 1'b0;
                ref_a_level = step == 3;
            end else begin
                ref_b_on = 1'b0;
                ref_b_level = 1'b1;
            end
            ref_sel = select_b;
            core_period = select_b ? REF_B_PERIOD : REF_A_PERIOD;
            rx_mode(2.0 * core_period);
            judging = 1'b0;
            chip_reset(2000.0);
            judging = 1'b1;
            write_one(TABLE_LENGTH_REG, 64'(TABLE_LENGTH - 1), 1'b1);
            send_frame(MUST, step);
            rx_idle(rest_gap);
            send_frame(MUST, 10 + step);
            rx_idle(rest_gap);
            settle(2 * interval);
            if (tx_min_phase > 1.0e8)
                fail("tx_clk does not run");
            check_state($sformatf("power-up step %0d", step));
        end
        ref_a_on = 1'b1;
        ref_b_on = 1'b1;
        run_scan_forwarding();
    endtask

    // in test mode the ring runs on scan_clk, so a passing frame comes back
    // 32 scan_clk cycles later with its hop count lowered
    task automatic run_scan_forwarding();
        logic [95:0] frame_in;
        logic [95:0] frame_out;
        int          bits;
        int          seen;
        judging = 1'b0;
        scan_en = 1'b0;
        test_mode = 1'b1;
        scan_on = 1'b1;
        repeat (8) @(negedge scan_clk);

        frame_in = {8'd5, OP_WRITE, 1'b0, 1'b0, 4'd0, TABLE_LENGTH_REG, 64'h5A5A_0F0F_3C3C_9669};
        frame_out = {8'd4, frame_in[87:0]};
        bits = 96;
        seen = 0;
        fork
            begin
                for (int i = 0; i < bits; i++) begin
                    ring_frame_in <= 1'b1;
                    ring_in <= frame_in[95 - i];
                    @(negedge scan_clk);
                end
                ring_frame_in <= 1'b0;
                ring_in <= 1'b0;
            end
            begin
                for (int cycle = 0; cycle < bits + 40; cycle++) begin
                    bit expected;
                    expected = cycle >= 32 && cycle < 32 + bits;
                    if (ring_frame_out !== expected || (expected && ring_out !== frame_out[95 - (cycle - 32)])) begin
                        if (seen == 0)
                            fail($sformatf("test mode: ring_frame_out %b ring_out %b %0d scan_clk cycles after the frame starts",
                                           ring_frame_out, ring_out, cycle));
                        seen++;
                    end
                    @(negedge scan_clk);
                end
            end
        join
        if (seen != 0)
            fail($sformatf("test mode: %0d of %0d cycles differ from the frame in, 32 scan_clk cycles later", seen, bits + 40));

        // back to the functional mode through a chip reset
        test_mode = 1'b0;
        scan_on = 1'b0;
        chip_reset(2000.0);
        ring_sent = response_count;
        judging = 1'b1;
        read_lanes();
    endtask

    task automatic run_ring_traffic();
        logic [31:0] header;
        int          frames;
        start_run(1'b0);
        load_configuration(1'b1, 1'b0);
        check_read(STATUS, 64'd0, "STATUS at rest");

        // read back of banks and registers
        for (int b = 0; b < 8; b++) begin
            ring_read(16'(256 * b + 48), 4, 0);
            for (int i = 0; i < 4; i++)
                if (read_words[i] !== sb_coefficient[b][48 + i])
                    fail($sformatf("bank %0d word %0d reads %016x", b, 48 + i, read_words[i]));
        end
        ring_read(16'h1000 | 16'(512 * 3), 4, 0);
        for (int i = 0; i < 4; i++)
            if (read_words[i] !== sb_horizon[3][i])
                fail($sformatf("horizon bank 3 word %0d reads %016x", i, read_words[i]));

        // words 16 to 256 of each horizon bank, each against word 0
        ring_period(load_ring_period);
        for (int h = 0; h < 4; h++) begin
            for (int k = 4; k < 9; k++)
                write_one(16'h1000 | 16'(512 * h) | 16'(1 << k), {10'd0, 18'(k), 18'(h), 18'(3 * k + h + 1)}, 1'b1);
            for (int k = 3; k < 9; k++) begin
                int word;
                word = k == 3 ? 0 : 1 << k;
                ring_read(16'h1000 | 16'(512 * h) | 16'(word), 1, 0);
                if (read_words[0] !== sb_horizon[h][word])
                    fail($sformatf("horizon bank %0d word %0d reads %016x", h, word, read_words[0]));
            end
        end
        ring_period(RING_PERIOD);
        ring_read(16'h0800, 1, 1);
        ring_read(16'h3007, 1, 1);
        ring_read(16'h4000, 1, 1);
        ring_words[0] = 64'd5;
        ring_write(STATUS, 1, 1);
        ring_write(STATE, 1, 1);
        check_read(TABLE_LENGTH_REG, 64'(TABLE_LENGTH - 1), "TABLE_LENGTH");
        check_read(GAIN_SWAP, 64'd0, "GAIN_SWAP");
        check_read(CAPTURE_CONTROL, 64'd0, "CAPTURE_CONTROL");
        check_read(LIMIT_MIN + 16'd17, {{46{1'b1}}, 18'h20000}, "LIMIT_MIN reset");
        check_read(LIMIT_MAX + 16'd17, 64'd131071, "LIMIT_MAX reset");

        // frames for other chips, and executed frames with no access
        ring_words[0] = 64'h0123_4567_89AB_CDEF;
        ring_words[1] = 64'hFEDC_BA98_7654_3210;
        ring_frame(8'd3, OP_WRITE, 1'b0, 1'b0, TABLE_LENGTH_REG, 2, 0, -1, header);
        ring_frame(8'd0, OP_WRITE, 1'b1, 1'b1, TABLE_LENGTH_REG, 2, 0, -1, header);
        ring_frame(8'd1, OP_READ, 1'b1, 1'b0, 16'h3060, 1, 17, -1, header);
        ring_frame(8'd0, OP_NONE, 1'b0, 1'b0, 16'h3003, 0, 0, 0, header);
        ring_frame(8'd0, OP_RESERVED, 1'b0, 1'b0, 16'h3003, 1, 0, 1, header);
        check_read(TABLE_LENGTH_REG, 64'(TABLE_LENGTH - 1), "TABLE_LENGTH after passing frames");

        // a partial word at the end of a write frame is not written
        ring_words[0] = 64'd2;
        ring_frame(8'd0, OP_WRITE, 1'b0, 1'b0, TABLE_LENGTH_REG, 0, 40, 0, header);
        check_read(TABLE_LENGTH_REG, 64'(TABLE_LENGTH - 1), "TABLE_LENGTH after a partial word");

        // capture: a read before done fails
        write_one(CAPTURE_SELECT, 64'h0000_0000_0000_2405, 1'b1);
        check_read(CAPTURE_SELECT, 64'h2405, "CAPTURE_SELECT");
        ring_read(16'h2000, 1, 1);
        write_one(CAPTURE_CONTROL, 64'd1, 1'b1);
        check_read(STATUS, 64'h4, "STATUS armed");
        ring_read(16'h2100, 1, 1);

        // enough frames to fill both capture buffers after the trigger, which lands
        // about 15 us after the traffic starts
        frames = 256 + 8 + int'($ceil((600.0 * core_period + 15000.0) / (interval * core_period)));
        fork
            begin
                for (int n = 0; n < frames; n++) begin
                    send_frame(MUST, n);
                    rx_idle(full_rate_gap);
                end
            end
            begin
                rx_idle(300);

                // trigger, shadow-set writes and a swap while updates run
                write_one(CAPTURE_CONTROL, 64'd2, 1'b0);
                ring_words[0] = coefficient_bank[48 + 6 * 5 + 2] ^ 64'h0001_0002_0003_0004;
                ring_words[1] = coefficient_bank[48 + 6 * 5 + 3] ^ 64'h0040_0030_0020_0010;
                config_write(16'(256 * 5 + 128 + 50), 2, 1'b0);
                write_one(GAIN_SWAP, 64'd1, 1'b0);

                // active-set, horizon and limit writes land between updates
                ring_words[0] = coefficient_base[64] ^ 64'h0011_0022_0033_0044;
                config_write(16'h0800 | 16'(64), 1, 1'b0);
                ring_words[0] = horizon_image[2 * TABLE_LENGTH + 1] ^ 64'h0000_0000_0001_0001;
                config_write(16'h1000 | 16'(512 + 1), 1, 1'b0);
                write_one(LIMIT_MAX + 16'd3, 64'd20000, 1'b0);
                write_one(GAIN_SWAP, 64'd1, 1'b0);
                ring_read(STATUS, 1, 0);
                if (read_words[0][3:2] != 2'b11)
                    fail($sformatf("STATUS %0x while capture runs", read_words[0]));
            end
        join
        settle(4 * interval);
        check_read(STATUS, 64'h1C | 64'(sb_set), "STATUS after capture");
        check_state("ring_traffic");
        check_counters_exact("ring_traffic");

        // both capture buffers, first and last words
        for (int c = 0; c < 2; c++) begin
            int first_update;
            int select;
            select = c ? (sb_capture_select >> 8) & 127 : sb_capture_select & 127;
            for (int part = 0; part < 2; part++) begin
                ring_read(16'h2000 | 16'(256 * c + 252 * part), 4, 0);
                for (int i = 0; i < 4; i++) begin
                    int count;
                    int h;
                    int value;
                    count = int'(read_words[i][31:18]);
                    h = -1;
                    for (int k = 0; k < history_count; k++)
                        if ((history_updates[k] & 16'h3FFF) == count)
                            h = k;
                    if (h < 0) begin
                        fail($sformatf("capture %0d word %0d holds update %0d, never committed", c, 252 * part + i, count));
                        continue;
                    end
                    if (part == 0 && i == 0)
                        first_update = h;
                    else if (h != first_update + 252 * part + i)
                        fail($sformatf("capture %0d word %0d holds update %0d out of order", c, 252 * part + i, count));
                    value = select < 32 ? history_x[h][select] : select < 50 ? history_u[h][select - 32]
                          : select < 68 ? history_y[h][select - 50] : 0;
                    if (read_words[i][17:0] != 18'(value))
                        fail($sformatf("capture %0d word %0d: %05x, expected %05x", c, 252 * part + i, read_words[i][17:0], 18'(value)));
                end
            end
        end
    endtask

    task automatic run_resets_midtraffic();
        start_run(1'b0);
        load_configuration(1'b0, 1'b1);

        for (int kind = 0; kind < 3; kind++) begin
            fork
                begin
                    for (int n = 0; n < 12; n++) begin
                        send_frame(MUST, 20 * kind + n);
                        rx_idle(full_rate_gap);
                    end
                end
                begin
                    rx_idle(5 * (full_rate_gap + 19) + 7 * kind);
                    if (kind == 0) begin
                        chip_reset(2000.0);
                    end else begin
                        control_pulse(2'(kind));
                    end
                    kill_frames(1'b0);
                end
            join
            settle(4 * interval);
            if (kind == 0)
                write_one(TABLE_LENGTH_REG, 64'(TABLE_LENGTH - 1), 1'b1);

            // a frame and a ring frame in the first cycle after the reset ends
            if (kind == 0) begin
                tolerate_cut = 1'b1;
                @(negedge ring_clk);
                rst_n = 1'b0;
                kill_frames(1'b1);
                #2000.0;
                sb_hard_reset();
                fork
                    begin
                        @(negedge ring_clk);
                        rst_n = 1'b1;
                        repeat (2) @(negedge ring_clk);
                        write_one(TABLE_LENGTH_REG, 64'(TABLE_LENGTH - 1), 1'b1);
                    end
                    begin
                        @(posedge rst_n);
                        repeat (2) @(posedge rx_clk);
                        send_frame(MAY, 90);
                    end
                join
                tolerate_cut = 1'b0;
                rx_idle(rest_gap);
                send_frame(MUST, 91);
                rx_idle(rest_gap);
                send_frame(MUST, 92);
                rx_idle(rest_gap);
            end else begin
                ring_words[0] = 64'(kind);
                ring_write(CONTROL, 1, 0);
                if (kind == 1) begin
                    sb_core_reset();
                    ring_read(TABLE_LENGTH_REG, 1, 1);
                    if (read_words[0] != 0)
                        fail("core register read during a core reset returns data");
                end
                check_read(CONTROL, 64'(kind), "CONTROL");
                kill_frames(1'b1);
                ring_words[0] = '0;
                fork
                    ring_write(CONTROL, 1, 0);
                    begin
                        wait (ring_frame_in);
                        repeat (32 + 64 + 1) @(posedge ring_clk);
                        @(negedge rx_clk);
                        send_frame(MAY, 93 + kind);
                    end
                join
                // a core access right after the release
                ring_read(TABLE_LENGTH_REG, 1, 0);
                if (read_words[0] != 64'(TABLE_LENGTH - 1))
                    fail($sformatf("TABLE_LENGTH reads %0d after the soft reset", read_words[0]));
                rx_idle(rest_gap);
                send_frame(MUST, 95 + kind);
                rx_idle(rest_gap);
                send_frame(MUST, 97 + kind);
                rx_idle(rest_gap);
            end
            settle(4 * interval);
            check_state($sformatf("after reset kind %0d", kind));
        end
        check_counters_exact("resets_midtraffic");
    endtask

    // one soft reset with a frame placed against it
    task automatic soft_reset_at(input logic [1:0] bits, input real offset, input int index);
        real landing;
        fork
            control_pulse(bits);
            begin
                // the CONTROL word's last bit is sampled 8 + 32 + 64 ring cycles after the task starts
                landing = $realtime + (8.0 + 32.0 + 63.0) * 2.0 * ring_half;
                #(landing + offset - 18.0 * 2.0 * rx_high - $realtime);
                send_frame(MAY, index);
            end
        join
        rx_idle(30);
        send_frame(MUST, index + 1);
        rx_idle(rest_gap);
        settle(3 * interval);
    endtask

    task automatic run_deframer_reset();
        int completed;
        int steps;
        start_run(1'b0);
        load_configuration(1'b0, 1'b1);
        send_frame(MUST, 0);
        rx_idle(rest_gap);
        settle(2 * interval);

        // the frame ends from 48 core cycles after the reset lands to 34 cycles before it,
        // in steps of one rx cycle, with the rx phase moved by a core cycle every other step
        // at 16 lanes the second observer pass reads y again, 68 cycles later
        completed = 0;
        steps = 0;
        for (int step = 48; step > -34 - 68 * (32 / lanes - 1); step -= 2) begin
            if (step % 4 == 0)
                rx_stretch = core_period;
            soft_reset_at(2'b10, step * core_period, 1200 + 2 * step);
            completed += frame_matched[frame_count - 2];
            steps++;
        end
        $display("deframer_reset: %0d of %0d frames against the reset gave a drive frame", completed, steps);
        if (completed == 0 || completed == steps)
            fail("the sweep does not cross the point where an update has read its measurements");
        check_state("deframer_reset");
        check_counters_exact("deframer_reset");

        // every frame is 18 words, so an update cut by the reset is the only loss
        if (counter_value[1] != 0)
            fail($sformatf("ABANDONED %0d after deframer resets alone", counter_value[1]));
    endtask

    task automatic run_resets_minimum();
        start_run(1'b0);
        load_configuration(1'b0, 1'b1);
        send_frame(MUST, 0);
        rx_idle(rest_gap);
        settle(2 * interval);

        // rst_n at its minimum, placed in each rx cycle of a frame
        for (int word = 0; word < 20; word += 1) begin
            fork
                begin
                    send_frame(MAY, 300 + word);
                end
                begin
                    repeat (word + 1) @(posedge rx_clk);
                    tolerate_cut = 1'b1;
                    rst_n = 1'b0;
                    kill_frames(1'b1);
                    #2000.0;
                    sb_hard_reset();
                    rst_n = 1'b1;
                end
            join
            repeat (4) @(negedge ring_clk);
            tolerate_cut = 1'b0;
            send_frame(MUST, 340 + word);
            rx_idle(rest_gap);
            settle(2 * interval);
        end
        write_one(TABLE_LENGTH_REG, 64'(TABLE_LENGTH - 1), 1'b1);
        check_read(TABLE_LENGTH_REG, 64'(TABLE_LENGTH - 1), "TABLE_LENGTH");

        // rst_n placed in each ring cycle of a read and its bridge handshake
        for (int edge_offset = 0; edge_offset < 6; edge_offset++) begin
            logic [31:0] header;
            fork
                begin
                    ring_frame(8'd0, OP_READ, 1'b0, 1'b0, TABLE_LENGTH_REG, 1, 0, -1, header);
                end
                begin
                    wait (ring_frame_in);
                    repeat (32 + edge_offset) @(posedge ring_clk);
                    #(core_period * (edge_offset % 3));
                    tolerate_cut = 1'b1;
                    rst_n = 1'b0;
                    kill_frames(1'b1);
                    #2000.0;
                    sb_hard_reset();
                    rst_n = 1'b1;
                end
            join
            ring_sent = response_count;
            repeat (4) @(negedge ring_clk);
            tolerate_cut = 1'b0;
            check_read(TABLE_LENGTH_REG, 64'd255, "TABLE_LENGTH after rst_n in a read");
            send_frame(MUST, 400 + edge_offset);
            rx_idle(rest_gap);
            settle(2 * interval);
        end
        write_one(TABLE_LENGTH_REG, 64'(TABLE_LENGTH - 1), 1'b1);

        // soft resets at their shortest, alone and together, swept over a frame
        for (int word = 0; word < 20; word += 4) begin
            soft_reset_at(2'b01, (word - 18) * 2.0 * rx_high, 500 + 4 * word);
            soft_reset_at(2'b10, (word - 18) * 2.0 * rx_high, 600 + 4 * word);
            soft_reset_at(2'b11, (word - 18) * 2.0 * rx_high, 700 + 4 * word);
        end

        // rst_n while both soft resets are held
        ring_words[0] = 64'd3;
        ring_write(CONTROL, 1, 0);
        kill_frames(1'b1);
        chip_reset(2000.0);
        check_read(CONTROL, 64'd0, "CONTROL after rst_n");
        send_frame(MUST, 800);
        rx_idle(rest_gap);
        send_frame(MUST, 801);
        rx_idle(rest_gap);
        settle(2 * interval);
        check_state("resets_minimum");
        read_counters();
    endtask

    // horizon entries past the bench's table, each a variant of a loaded one
    task automatic load_horizon_entries(input int entries);
        int words;
        words = 2 * (entries - TABLE_LENGTH);
        for (int h = 0; h < 4; h++) begin
            for (int w = 0; w < words; w++)
                ring_words[w] = horizon_image[2 * TABLE_LENGTH * h + w % (2 * TABLE_LENGTH)]
                              ^ {10'd0, 18'(w + 1), 18'(2 * w + 3), 18'(4 * w + 5)};
            config_write(16'h1000 | 16'(512 * h) | 16'(2 * TABLE_LENGTH), words, 1'b1);
        end
    endtask

    // rst_n inside a ring frame for a chip further down
    // From bit 122 on the frame reads as a write of LIMIT_MIN[0..13] for this
    // chip, so a node that takes it up after the release shows it there.
    task automatic run_ring_reset_frame();
        logic [1055:0] stream;
        logic [31:0]   header;
        logic [31:0]   inner;
        int unsigned   count_before;
        int            first_high;
        int            high_cycles;
        start_run(1'b0);

        header = {8'd5, OP_WRITE, 1'b0, 1'b0, 4'd0, 16'h1234};
        inner = {8'd0, OP_WRITE, 1'b0, 1'b0, 4'd0, LIMIT_MIN};
        stream = '0;
        stream[1055:1024] = header;
        stream[1023:934] = {64'hC3A5_0F96_5A3C_E187, 26'h2B5_71D3};
        stream[933:902] = inner;
        for (int j = 0; j < 14; j++)
            stream[901 - 64 * j -: 64] = 64'(longint'(-1000 * (j + 1)));

        // bit i is driven at the ith falling ring edge and sampled 50 ns later.
        // rst_n falls 10 ns before bit 100 is sampled and rises 2 us later,
        // 10 ns before bit 120 is sampled, so the ring domain releases at the
        // edge that samples bit 121 and bit 122 is the first it could take.
        ring_sent++;
        count_before = response_count;
        first_high = -1;
        high_cycles = 0;
        @(negedge ring_clk);
        fork
            begin
                for (int i = 0; i < 1056; i++) begin
                    ring_frame_in <= 1'b1;
                    ring_in <= stream[1055 - i];
                    @(negedge ring_clk);
                end
                ring_frame_in <= 1'b0;
                ring_in <= 1'b0;
            end
            begin
                repeat (100) @(negedge ring_clk);
                #(ring_half - 10.0);
                tolerate_cut = 1'b1;
                rst_n = 1'b0;
                kill_frames(1'b1);
                #2000.0;
                sb_hard_reset();
                rst_n = 1'b1;
            end
            begin
                repeat (101) @(negedge ring_clk);
                for (int cycle = 101; cycle < 1056 + 40; cycle++) begin
                    if (ring_frame_out) begin
                        if (first_high < 0)
                            first_high = cycle;
                        high_cycles++;
                    end
                    @(negedge ring_clk);
                end
            end
        join
        tolerate_cut = 1'b0;

        if (first_high >= 0)
            fail($sformatf("ring_frame_out high for %0d ring cycles from cycle %0d of the frame cut by rst_n, before ring_frame_in was seen low",
                           high_cycles, first_high));
        if (response_count != count_before + 1)
            fail($sformatf("%0d ring frames left for the frame cut by rst_n, expected its forwarded start alone",
                           response_count - count_before));
        else if (response_header != {8'd4, header[23:0]})
            fail($sformatf("forwarded start of the cut frame has header %08x", response_header));
        ring_sent = response_count;

        // nothing executed
        ring_read(LIMIT_MIN, 14, 0);
        for (int j = 0; j < 14; j++)
            if (read_words[j] !== {{46{1'b1}}, 18'h20000})
                fail($sformatf("LIMIT_MIN[%0d] reads %016x after the frame cut by rst_n", j, read_words[j]));

        // the next frames pass and execute
        ring_words[0] = 64'h0123_4567_89AB_CDEF;
        ring_words[1] = 64'hFEDC_BA98_7654_3210;
        ring_frame(8'd2, OP_WRITE, 1'b0, 1'b0, LIMIT_MIN, 2, 0, -1, header);
        ring_words[0] = 64'd4321;
        ring_write(LIMIT_MAX, 1, 0);
        check_read(LIMIT_MAX, 64'd4321, "LIMIT_MAX after the cut frame");

        // a frame that starts in the second ring cycle after the ring domain's
        // release, with ring_frame_in low in the first, is taken
        @(negedge ring_clk);
        tolerate_cut = 1'b1;
        rst_n = 1'b0;
        repeat (20) @(negedge ring_clk);
        sb_hard_reset();
        ring_words[0] = 64'd2222;
        fork
            ring_frame(8'd0, OP_WRITE, 1'b0, 1'b0, LIMIT_MAX + 16'd1, 1, 0, 0, header);
            begin
                // bit 0 is driven at the eighth falling edge from here
                repeat (5) @(negedge ring_clk);
                #(ring_half - 10.0);
                rst_n = 1'b1;
            end
        join
        tolerate_cut = 1'b0;
        check_read(LIMIT_MAX + 16'd1, 64'd2222, "LIMIT_MAX[1] written by a frame in the second cycle after the release");
    endtask

    // a frame aged behind an update and a short one right after it, whose
    // table steps come a few core cycles apart
    task automatic run_table_steps_close();
        logic [63:0] previous [0:5];
        start_run(1'b0);
        load_configuration(1'b0, 1'b1);
        ring_period(load_ring_period);
        load_horizon_entries(8);
        write_one(TABLE_LENGTH_REG, 64'd7, 1'b1);
        ring_period(RING_PERIOD);

        for (int n = 0; n < 16; n++) begin
            send_frame(MUST, n);
            rx_idle(rest_gap);
        end
        settle(2 * interval);
        read_counters();
        for (int c = 0; c < 6; c++)
            previous[c] = counter_value[c];

        // A reaches the core about 34 core cycles before X's update ends, so it
        // ages, and B is at the head when the array goes idle. Gaps of 81 to 99
        // rx cycles (90 here) give the same counts.
        send_frame(MUST, 16);
        rx_idle(interval / 2 - 36);
        send_frame(MAY, 17);
        send_words(MUST, 2, 0, 18);
        rx_idle(interval);
        send_frame(MUST, 19);
        rx_idle(rest_gap);
        settle(2 * interval);

        read_counters();
        if (counter_value[2] != previous[2] + 1 || counter_value[1] != previous[1] + 1)
            fail($sformatf("AGED went from %0d to %0d and ABANDONED from %0d to %0d, expected one frame aged and one abandoned",
                           previous[2], counter_value[2], previous[1], counter_value[1]));
        if (counter_value[0] + counter_value[1] + counter_value[2] + counter_value[3] != 64'(sequence_count))
            fail($sformatf("updates, abandoned, aged and lost add to %0d for %0d frames",
                           counter_value[0] + counter_value[1] + counter_value[2] + counter_value[3], sequence_count));
        check_read(TABLE_INDEX_REG, 64'((sequence_count - 1) % 8), $sformatf("TABLE_INDEX after %0d frames", sequence_count));
        check_state("table_steps_close");
        check_counters_exact("table_steps_close");
    endtask

    // a core soft reset longer than 256 frames
    task automatic run_soft_reset_long();
        logic [63:0] index_before;
        logic [63:0] lost_before;
        start_run(1'b0);
        load_configuration(1'b0, 1'b1);
        ring_period(load_ring_period);
        load_horizon_entries(13);
        write_one(TABLE_LENGTH_REG, 64'd12, 1'b1);
        ring_period(RING_PERIOD);

        for (int n = 0; n < 3; n++) begin
            send_frame(MUST, n);
            rx_idle(rest_gap);
        end
        settle(2 * interval);
        ring_read(TABLE_INDEX_REG, 1, 0);
        index_before = read_words[0];
        ring_read(LOST, 1, 0);
        lost_before = read_words[0];

        // 290 frames, T + 4 core cycles apart, while the core is held
        ring_words[0] = 64'd1;
        ring_write(CONTROL, 1, 0);
        sb_core_reset();
        kill_frames(1'b1);
        for (int n = 0; n < 290; n++) begin
            send_frame(DEAD, 100 + n);
            rx_idle((interval + 4) / 2 - 19);
        end
        ring_words[0] = '0;
        ring_write(CONTROL, 1, 0);
        repeat (2) @(negedge ring_clk);

        send_frame(MUST, 400);
        rx_idle(rest_gap);
        settle(2 * interval);
        ring_read(LOST, 1, 0);
        if (read_words[0] != lost_before + 64'd290)
            fail($sformatf("LOST %0d after 290 frames in a core soft reset, expected %0d", read_words[0], lost_before + 64'd290));
        check_read(TABLE_INDEX_REG, (index_before + 64'd291) % 64'd13, "TABLE_INDEX after a long core soft reset");
        check_state("soft_reset_long");
        check_counters_exact("soft_reset_long");
    endtask

    // The assertion that the core datapath reset changes only on a core clock
    // edge stands in the reset control unit, which this test drives through
    // soft resets at varied phases of the ring clock.
    real         ring_core_phase = 0.0;

    // every tx_clk edge is a core clock rise
    always @(posedge ring_clk) ring_core_phase = $realtime - tx_last_edge;

    // one core soft reset with an update running and frames arriving while it is held
    task automatic soft_reset_flow(input real offset, input int index);
        real landing;
        fork
            control_pulse(2'b01);
            begin
                // the CONTROL word's last bit is sampled 8 + 32 + 63 ring cycles on
                landing = $realtime + (8.0 + 32.0 + 63.0) * 2.0 * ring_half;
                #(landing + offset - 18.0 * 2.0 * rx_high - $realtime);
                send_frame(MAY, index);
                for (int n = 1; n <= 4; n++) begin
                    rx_idle(rest_gap);
                    send_frame(MAY, index + n);
                end
            end
        join
        for (int n = 5; n <= 6; n++) begin
            rx_idle(rest_gap);
            send_frame(MUST, index + n);
        end
        rx_idle(rest_gap);
        settle(2 * interval);
    endtask

    // The frame against each reset ends 55 to 175 core cycles before the reset
    // lands, after its trailer and before its update commits, so the update is
    // cut and counted nowhere and its step stands.
    task automatic run_soft_reset_timing();
        real         offsets [0:7] = '{-30.0, -150.0, -60.0, -120.0, -45.0, -135.0, -90.0, -75.0};
        int          pulses = 8;
        real         phase_low;
        real         phase_high;
        logic [63:0] previous [0:5];
        start_run(1'b0);
        load_configuration(1'b1, 1'b1);
        write_one(GAIN_SWAP, 64'd1, 1'b1);
        check_read(STATUS, 64'd1, "STATUS after a swap at rest");
        send_frame(MUST, 0);
        rx_idle(rest_gap);
        settle(2 * interval);
        read_counters();
        for (int c = 0; c < 6; c++)
            previous[c] = counter_value[c];
        phase_low = 1.0e9;
        phase_high = -1.0;

        // The ring period is close to 13 core periods, so the ring clock is
        // moved by about 0.9 ns before each reset to vary the phase.
        foreach (offsets[p]) begin
            ring_period(RING_PERIOD + 0.45);
            ring_period(RING_PERIOD);
            @(posedge ring_clk);
            $display("soft reset %0d: ring edges %0.3f ns after a core clock rise", p, ring_core_phase);
            if (ring_core_phase < phase_low)
                phase_low = ring_core_phase;
            if (ring_core_phase > phase_high)
                phase_high = ring_core_phase;
            soft_reset_flow(offsets[p] * core_period, 100 + 10 * p);
        end
        if (phase_high - phase_low < 0.5 * core_period)
            fail($sformatf("ring edges only from %0.3f to %0.3f ns after a core clock rise", phase_low, phase_high));

        // the four frames behind each cut update are lost
        read_counters();
        if (counter_value[3] != previous[3] + 64'(4 * pulses))
            fail($sformatf("LOST %0d after %0d soft resets, expected %0d", counter_value[3], pulses,
                           previous[3] + 64'(4 * pulses)));
        check_read(TABLE_INDEX_REG, 64'((sequence_count - 1) % TABLE_LENGTH), "TABLE_INDEX after the soft resets");
        check_read(STATUS, 64'd1, "STATUS after the soft resets");
        check_state("soft_reset_timing");
        check_counters_exact("soft_reset_timing");
    endtask

    // the limit grows with a slower loading ring clock, which stretches every
    // table load and readback
    task automatic run_test(input string name);
        case (name)
            "workload": run_workload(1'b0);
            "mode_b": run_workload(1'b1);
            "mismatch": run_mismatch();
            "frame_errors": run_frame_errors();
            "resets_midtraffic": run_resets_midtraffic();
            "resets_minimum": run_resets_minimum();
            "ring_traffic": run_ring_traffic();
            "limits": run_limits();
            "switch": run_switch();
            "powerup": run_powerup();
            "deframer_reset": run_deframer_reset();
            "table_index": run_table_index();
            "ring_reset_frame": run_ring_reset_frame();
            "table_steps_close": run_table_steps_close();
            "soft_reset_long": run_soft_reset_long();
            "soft_reset_timing": run_soft_reset_timing();
            default: fail($sformatf("unknown test %s", name));
        endcase
    endtask

    task automatic watchdog();
        real limit = 8_000_000.0;
        if (load_ring_period > 20.0)
            limit = limit * load_ring_period / 20.0;
        #(limit);
        fail($sformatf("watchdog: run did not finish in %0.0f ms", limit / 1_000_000.0));
        $display("BENCH FAIL");
        $finish;
    endtask

    initial begin
        real period;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";

        // loading ring clock
        if ($value$plusargs("ring_load_ns=%f", load_ring_period)) begin
            $display("ring_load_ns %0.3f given", load_ring_period);
            if (load_ring_period <= 0.0) begin
                fail($sformatf("ring_load_ns %0.3f is not a period", load_ring_period));
                $display("BENCH FAIL");
                $finish;
            end
        end
        fork
            watchdog();
        join_none

        if ($value$plusargs("period_ns=%f", period))
            $display("period_ns %0.3f given, periods stay as the specification sets them", period);
        for (int b = 0; b < 8; b++)
            for (int w = 0; w < 256; w++)
                sb_coefficient_known[b][w] = 1'b0;
        for (int h = 0; h < 4; h++)
            for (int w = 0; w < 512; w++)
                sb_horizon_known[h][w] = 1'b0;
        $display("run %s", test_name);

        // A run may name several tests joined by '+', which run one after
        // the other, each from its own chip reset, so that the bench keeps
        // to twelve runs.
        test_start = 0;
        for (int c = 0; c <= test_name.len(); c++) begin
            if (c == test_name.len() || test_name[c] == "+") begin
                run_test(test_name.substr(test_start, c - 1));
                test_start = c + 1;
            end
        end

        $display("%0d drive frames checked, %0d frames seen, %0d cut, %0d unmatched in reset windows, %0.1f us",
                 drive_count, frame_count, cut_frames, stray_frames, $realtime / 1000.0);
        $display("%0d tx_clk edges at most %0.4f ns after a reference fall, shortest margin %0.4f ns",
                 tx_lag_edges, tx_lag_max, MAX_TX_LAG - tx_lag_max);
        if (tx_lag_edges == 0)
            fail("no tx_clk edge judged against the reference pins");
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
