module update_sequencer #(
    parameter LANES = 32
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [5:0]  eb_count,
    input  wire [19:0] eb_peek,
    input  wire        eb_reset_active,
    output reg  [4:0]  eb_peek_index,
    output wire        eb_pop,
    output wire [4:0]  eb_pop_count,
    input  wire        gain_set,
    input  wire        table_busy,
    input  wire [7:0]  table_entry,
    input  wire        horizon_done,
    input  wire        result_valid,
    output wire        engine_idle,
    output reg         access_window,
    output wire        swap_point,
    output reg         select_valid,
    output reg  [2:0]  select_class,
    output reg  [4:0]  select_index,
    output reg         commit,
    output reg         issue_valid,
    output reg  [7:0]  issue_word,
    output reg  [1:0]  issue_slot,
    output reg         issue_first,
    output reg         issue_last,
    output reg  [5:0]  issue_active,
    output reg  [2:0]  issue_class,
    output reg  [4:0]  issue_index,
    output wire [17:0] measurement,
    output wire        update_abandon,
    output wire        frame_aged,
    output wire        table_step,
    output wire [7:0]  table_sequence,
    output wire        horizon_read,
    output wire [8:0]  horizon_address,
    output wire        horizon_load_low,
    output wire        horizon_load_high,
    output wire        result_drive,
    output wire [4:0]  result_row
);

    localparam SLOTS = 32 / LANES;
    localparam SLOT_BITS = (SLOTS == 4) ? 2 : ((SLOTS == 2) ? 1 : 0);
    localparam OBSERVER_PASSES = 32 / LANES;
    localparam DRIVE_PASSES = (18 + LANES - 1) / LANES;
    localparam OBSERVER_WORDS = 68 * LANES / 32;
    localparam DRIVE_WORDS = 56 * LANES / 32;
    localparam [5:0] LANE_COUNT = LANES[5:0];
    localparam integer LAST_OBSERVER = OBSERVER_PASSES - 1;
    localparam integer LAST_DRIVE = DRIVE_PASSES - 1;
    localparam integer SLOT_LAST = SLOTS - 1;
    localparam [2:0] LAST_OBSERVER_PASS = LAST_OBSERVER[2:0];
    localparam [2:0] LAST_DRIVE_PASS = LAST_DRIVE[2:0];
    localparam [6:0] OBSERVER_STRIDE = OBSERVER_WORDS[6:0];
    localparam [6:0] DRIVE_STRIDE = DRIVE_WORDS[6:0];
    localparam [1:0] SLOT_MASK = SLOT_LAST[1:0];

    localparam CLASS_STATE = 3'd0;
    localparam CLASS_NEXT_STATE = 3'd1;
    localparam CLASS_DRIVE = 3'd2;
    localparam CLASS_MEASUREMENT = 3'd3;
    localparam CLASS_HORIZON = 3'd4;

    localparam IDLE = 3'd0;
    localparam RUN = 3'd1;
    localparam HOLD = 3'd2;
    localparam DRAIN = 3'd3;
    localparam SLOT = 3'd4;

    localparam FRAME_EMPTY = 2'd0;
    localparam FRAME_SCAN = 2'd1;
    localparam FRAME_FOUND = 2'd2;
    localparam FRAME_DROP = 2'd3;

    reg  [2:0] state;
    reg        drive_phase;
    reg  [2:0] pass;
    reg  [6:0] t;
    reg  [1:0] slot_count;
    reg  [5:0] rows_done;
    reg        frame_read;

    reg  [1:0] frame;
    reg        frame_started;
    reg        frame_dropped;
    reg  [4:0] age;
    reg  [4:0] next_age;
    reg        peek_valid;
    reg  [19:0] peek_entry;
    reg  [4:0] peek_offset;
    reg  [4:0] trailer_offset;
    reg        trailer_ok;
    reg        drop_finished;

    reg  [1:0] horizon_phase;
    reg  [1:0] horizon_loads;
    reg  [5:0] result_index;

    reg        window_early;

    // frame at the head of the buffer
    wire head_waiting = (frame == FRAME_SCAN) | (frame == FRAME_FOUND);
    wire readable = ({1'b0, eb_peek_index} < eb_count);
    wire trailer_seen = (frame == FRAME_SCAN) & peek_valid & peek_entry[18];
    wire trailer_good = (frame == FRAME_FOUND) & trailer_ok;
    wire age_expired = head_waiting & ~frame_started & ~frame_dropped & (age == 5'd17);

    // start and abandon
    wire can_start = (state == IDLE) | ((state == SLOT) & (slot_count == 2'd3));
    wire start = can_start & head_waiting & ~frame_started & ~frame_dropped & (age <= 5'd16) & ~eb_reset_active;
    wire owns_frame = ((state == RUN) | (state == HOLD)) & ~frame_read;
    wire bad_frame = (frame == FRAME_FOUND) & ~trailer_ok;
    wire abandon = owns_frame & (eb_reset_active | bad_frame);

    // y[0] waits for a good trailer; the pass is dropped and replayed otherwise
    wire gate_closed = ~drive_phase & (t == 7'd49) & ~trailer_good;
    wire emit = (state == RUN) & ~abandon & ~gate_closed;

    wire observer_end = ~drive_phase & (t == 7'd67);
    wire drive_end = drive_phase & (t == 7'd55);
    wire last_observer_pass = (pass == LAST_OBSERVER_PASS);
    wire last_drive_pass = (pass == LAST_DRIVE_PASS);
    wire last_measurement = emit & observer_end & last_observer_pass;

    // operand of this control cycle
    reg [2:0] operand_class;
    reg [4:0] operand_index;
    reg [6:0] word_base;
    reg [5:0] active;

    always @(*) begin
        if (drive_phase) begin
            if (t < 7'd24) begin
                operand_class = CLASS_HORIZON;
                operand_index = t[4:0];
            end else begin
                operand_class = CLASS_NEXT_STATE;
                operand_index = t[4:0] - 5'd24;
            end
            word_base = 7'd68 + {4'd0, pass} * DRIVE_STRIDE;
            active = (6'd18 - {3'd0, pass} * LANE_COUNT >= LANE_COUNT) ? LANE_COUNT : 6'd18 - {3'd0, pass} * LANE_COUNT;
        end else begin
            if (t < 7'd32) begin
                operand_class = CLASS_STATE;
                operand_index = t[4:0];
            end else if (t < 7'd50) begin
                operand_class = CLASS_DRIVE;
                operand_index = t[4:0];
            end else begin
                operand_class = CLASS_MEASUREMENT;
                operand_index = t[4:0] - 5'd18;
            end
            word_base = {4'd0, pass} * OBSERVER_STRIDE;
            active = LANE_COUNT;
        end
    end

    wire [6:0] word_offset = t >> SLOT_BITS;
    wire [6:0] word = word_base + word_offset;
    wire [1:0] slot = t[1:0] & SLOT_MASK;
    wire       first = (t == 7'd0);
    wire       last = observer_end | drive_end;

    // update control
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            drive_phase <= 1'b0;
            pass <= 3'd0;
            t <= 7'd0;
            slot_count <= 2'd0;
            rows_done <= 6'd0;
            frame_read <= 1'b0;
        end else begin
            case (state)
                IDLE, SLOT: begin
                    slot_count <= slot_count + 2'd1;
                    if (state == SLOT && slot_count != 2'd3) begin
                        state <= SLOT;
                    end else if (start) begin
                        state <= RUN;
                        drive_phase <= 1'b0;
                        pass <= 3'd0;
                        t <= 7'd0;
                        rows_done <= 6'd0;
                        frame_read <= 1'b0;
                    end else begin
                        state <= IDLE;
                    end
                end
                RUN: begin
                    if (abandon) begin
                        state <= DRAIN;
                    end else if (gate_closed) begin
                        state <= HOLD;
                    end else begin
                        if (last_measurement)
                            frame_read <= 1'b1;
                        if (last)
                            rows_done <= rows_done + active;
                        if (observer_end) begin
                            t <= 7'd0;
                            if (last_observer_pass) begin
                                drive_phase <= 1'b1;
                                pass <= 3'd0;
                            end else begin
                                pass <= pass + 3'd1;
                            end
                        end else if (drive_end) begin
                            t <= 7'd0;
                            pass <= pass + 3'd1;
                            if (last_drive_pass) begin
                                state <= SLOT;
                                slot_count <= 2'd0;
                            end
                        end else begin
                            t <= t + 7'd1;
                        end
                    end
                end
                HOLD: begin
                    if (abandon) begin
                        state <= DRAIN;
                    end else if (trailer_good) begin
                        state <= RUN;
                        t <= 7'd0;
                    end
                end
                default: begin
                    if (result_index == rows_done && !result_valid) begin
                        state <= SLOT;
                        slot_count <= 2'd0;
                    end
                end
            endcase
        end
    end

    // select and issue stages
    reg        gain_set_select;
    reg  [6:0] word_select;
    reg  [1:0] slot_select;
    reg        first_select;
    reg        last_select;
    reg  [5:0] active_select;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_valid <= 1'b0;
            select_class <= 3'd0;
            select_index <= 5'd0;
            commit <= 1'b0;
            issue_valid <= 1'b0;
            issue_word <= 8'd0;
            issue_slot <= 2'd0;
            issue_first <= 1'b0;
            issue_last <= 1'b0;
            issue_active <= 6'd0;
            issue_class <= 3'd0;
            issue_index <= 5'd0;
            window_early <= 1'b0;
            access_window <= 1'b0;
        end else begin
            select_valid <= emit;
            select_class <= operand_class;
            select_index <= operand_index;
            commit <= emit & drive_end & last_drive_pass;
            issue_valid <= select_valid;
            issue_word <= {gain_set_select, word_select};
            issue_slot <= slot_select;
            issue_first <= first_select;
            issue_last <= last_select;
            issue_active <= active_select;
            issue_class <= select_class;
            issue_index <= select_index;
            window_early <= (state == SLOT) | ((state == IDLE) & ~start);
            access_window <= window_early;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gain_set_select <= 1'b0;
            word_select <= 7'd0;
            slot_select <= 2'd0;
            first_select <= 1'b0;
            last_select <= 1'b0;
            active_select <= 6'd0;
        end else begin
            gain_set_select <= gain_set;
            word_select <= word;
            slot_select <= slot;
            first_select <= first;
            last_select <= last;
            active_select <= active;
        end
    end

    // frame tracking on the buffer head
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame <= FRAME_EMPTY;
            frame_started <= 1'b0;
            frame_dropped <= 1'b0;
            age <= 5'd0;
            next_age <= 5'd0;
            trailer_offset <= 5'd0;
            trailer_ok <= 1'b0;
            drop_finished <= 1'b0;
            eb_peek_index <= 5'd0;
            peek_valid <= 1'b0;
            peek_offset <= 5'd0;
            peek_entry <= 20'd0;
        end else begin
            peek_entry <= eb_peek;
            peek_offset <= eb_peek_index;
            peek_valid <= (frame == FRAME_SCAN) & readable & ~eb_reset_active;
            drop_finished <= eb_pop & (frame == FRAME_DROP) & eb_peek[18];
            if (start)
                frame_started <= 1'b1;
            if (head_waiting & ~frame_started & ~frame_dropped & (age != 5'd17))
                age <= age + 5'd1;
            if (age_expired)
                frame_dropped <= 1'b1;
            if ((frame == FRAME_FOUND) && ({1'b0, trailer_offset} + 6'd1 < eb_count) && (next_age != 5'd17))
                next_age <= next_age + 5'd1;

            if (eb_reset_active) begin
                frame <= FRAME_EMPTY;
                frame_started <= 1'b0;
                frame_dropped <= 1'b0;
                age <= 5'd0;
                next_age <= 5'd0;
                eb_peek_index <= 5'd0;
            end else begin
                case (frame)
                    FRAME_EMPTY: begin
                        if (eb_count != 6'd0) begin
                            frame <= FRAME_SCAN;
                            age <= age + 5'd1;
                            eb_peek_index <= 5'd1;
                        end
                    end
                    FRAME_SCAN: begin
                        if (trailer_seen) begin
                            frame <= FRAME_FOUND;
                            trailer_offset <= peek_offset;
                            trailer_ok <= peek_entry[17] & (peek_offset == 5'd18);
                        end else if (age_expired) begin
                            frame <= FRAME_DROP;
                            eb_peek_index <= 5'd0;
                        end else if (readable && eb_peek_index != 5'd18) begin
                            eb_peek_index <= eb_peek_index + 5'd1;
                        end
                    end
                    FRAME_FOUND: begin
                        if (eb_pop) begin
                            frame <= FRAME_EMPTY;
                            frame_started <= 1'b0;
                            frame_dropped <= 1'b0;
                            age <= next_age;
                            next_age <= 5'd0;
                        end
                    end
                    default: begin
                        if (drop_finished) begin
                            frame <= FRAME_EMPTY;
                            frame_started <= 1'b0;
                            frame_dropped <= 1'b0;
                            age <= 5'd0;
                            next_age <= 5'd0;
                        end
                    end
                endcase
                // measurement reads take the peek port from the scan
                if (emit && !drive_phase && t >= 7'd49 && t <= 7'd66)
                    eb_peek_index <= t[4:0] - 5'd17;
            end
        end
    end

    // pops: a whole frame at its trailer, or one entry a cycle while dropping
    wire pop_found = (frame == FRAME_FOUND) & (last_measurement | (owns_frame & bad_frame) | frame_dropped);
    wire pop_drop = (frame == FRAME_DROP) & ~drop_finished & (eb_peek_index == 5'd0) & (eb_count != 6'd0);

    assign eb_pop = (pop_found | pop_drop) & ~eb_reset_active;
    assign eb_pop_count = (frame == FRAME_FOUND) ? trailer_offset + 5'd1 : 5'd1;

    assign measurement = peek_entry[17:0];
    assign table_step = trailer_seen | ((frame == FRAME_DROP) & drop_finished);
    assign table_sequence = peek_entry[7:0];

    assign update_abandon = abandon;
    assign frame_aged = age_expired;
    assign engine_idle = (state == IDLE) | (state == SLOT);
    assign swap_point = start | ((state == IDLE) & (frame == FRAME_EMPTY) & (eb_count == 6'd0));

    // horizon reads, two per bank, after the table step of this frame
    wire horizon_ready = owns_frame & trailer_good & ~table_busy & (horizon_phase == 2'd0);

    assign horizon_read = horizon_ready | (horizon_phase == 2'd2);
    assign horizon_address = {table_entry, horizon_phase == 2'd2};
    assign horizon_load_low = horizon_done & (horizon_loads == 2'd0) & (horizon_phase != 2'd0);
    assign horizon_load_high = horizon_done & (horizon_loads == 2'd1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            horizon_phase <= 2'd0;
            horizon_loads <= 2'd0;
        end else if (start) begin
            horizon_phase <= 2'd0;
            horizon_loads <= 2'd0;
        end else begin
            if (horizon_ready || horizon_phase == 2'd1 || horizon_phase == 2'd2)
                horizon_phase <= horizon_phase + 2'd1;
            if (horizon_load_low | horizon_load_high)
                horizon_loads <= horizon_loads + 2'd1;
        end
    end

    // results: x'[0..31] then v[0..17] of every committed update
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            result_index <= 6'd0;
        else if (result_valid)
            result_index <= (result_index == 6'd49) ? 6'd0 : result_index + 6'd1;
        else if (state == DRAIN && result_index == rows_done)
            result_index <= 6'd0;
    end

    assign result_drive = result_index[5];
    assign result_row = result_index[4:0];

`ifndef SYNTHESIS
    // every entry before a trailer belongs to the frame at the head
    assert_scan_in_frame: assert property (@(posedge clk) disable iff (!rst_n) (frame == FRAME_SCAN) && peek_valid |-> !peek_entry[19])
        else $error("first entry found before the trailer of the head frame");

    // x'[k] has left the array before the drive phase reads it
    assert_next_state_ready: assert property (@(posedge clk) disable iff (!rst_n)
        select_valid && select_class == CLASS_NEXT_STATE |-> result_index > {1'b0, select_index})
        else $error("new state read before its result arrived");

    // both horizon words are in the spine before the drive phase reads them
    assert_horizon_ready: assert property (@(posedge clk) disable iff (!rst_n)
        select_valid && select_class == CLASS_HORIZON |-> horizon_loads == 2'd2)
        else $error("horizon operand read before its bank read finished");
`endif

endmodule
