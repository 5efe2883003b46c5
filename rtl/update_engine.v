module update_engine #(
    parameter LANES = 32
) (
    input  wire        clk,
    input  wire        rst_hard_n,
    input  wire        rst_datapath_n,
    input  wire        test_mode,
    input  wire [5:0]  eb_count,
    output wire [4:0]  eb_peek_index,
    input  wire [19:0] eb_peek,
    output wire        eb_pop,
    output wire [4:0]  eb_pop_count,
    input  wire        eb_reset_active,
    output wire        engine_idle,
    input  wire        cfg_req,
    input  wire        cfg_write,
    input  wire [15:0] cfg_address,
    input  wire [63:0] cfg_wdata,
    output wire        cfg_ack,
    output wire [63:0] cfg_rdata,
    output wire        cfg_error,
    output wire [1:0]  capture_a_enable,
    output wire [7:0]  capture_a_address,
    output wire [63:0] capture_a_data,
    output wire        capture_done,
    output wire        tx_clk_out,
    output wire        tx_frame,
    output wire [17:0] tx_data
);

    localparam CLASS_MEASUREMENT = 3'd3;

    // ring access held in the core domain
    // The bridge keeps its request stable until the acknowledge, but its
    // registers sit on the ring clock. A core copy taken at the request keeps
    // the address decode and write data out of the crossing's bound.
    reg        access_request;
    reg        access_write;
    reg [15:0] access_address;
    reg [63:0] access_data;

    always @(posedge clk or negedge rst_datapath_n) begin
        if (!rst_datapath_n)
            access_request <= 1'b0;
        else
            access_request <= cfg_req;
    end

    always @(posedge clk) begin
        if (cfg_req) begin
            access_write <= cfg_write;
            access_address <= cfg_address;
            access_data <= cfg_wdata;
        end
    end

    // below 18 lanes the drive values leave in two bursts, so the frame
    // starts on the last one to keep its 18 words back to back
    localparam [4:0] TRANSMIT_ROW = (LANES >= 18) ? 5'd0 : 5'd17;

    // sequencer
    wire        gain_set;
    wire        table_busy;
    wire [7:0]  table_entry;
    wire [7:0]  table_index_value;
    wire [3:0]  bank_done;
    wire        result_valid;
    wire [17:0] result_value;
    wire        result_saturated;
    wire        access_window;
    wire        swap_point;
    wire        select_valid;
    wire [2:0]  select_class;
    wire [4:0]  select_index;
    wire        commit;
    wire        issue_valid;
    wire [7:0]  issue_word;
    wire [1:0]  issue_slot;
    wire        issue_first;
    wire        issue_last;
    wire [5:0]  issue_active;
    wire [2:0]  issue_class;
    wire [4:0]  issue_index;
    wire [17:0] measurement;
    wire        update_abandon;
    wire        frame_aged;
    wire        table_step;
    wire [7:0]  table_sequence;
    wire        sequence_horizon_read;
    wire [8:0]  sequence_horizon_address;
    wire        horizon_load_low;
    wire        horizon_load_high;
    wire        result_drive;
    wire [4:0]  result_row;

    update_sequencer #(
        .LANES(LANES)
    ) u_sequencer (
        .clk(clk),
        .rst_n(rst_datapath_n),
        .eb_count(eb_count),
        .eb_peek(eb_peek),
        .eb_reset_active(eb_reset_active),
        .eb_peek_index(eb_peek_index),
        .eb_pop(eb_pop),
        .eb_pop_count(eb_pop_count),
        .gain_set(gain_set),
        .table_busy(table_busy),
        .table_entry(table_entry),
        .horizon_done(bank_done[0]),
        .result_valid(result_valid),
        .engine_idle(engine_idle),
        .access_window(access_window),
        .swap_point(swap_point),
        .select_valid(select_valid),
        .select_class(select_class),
        .select_index(select_index),
        .commit(commit),
        .issue_valid(issue_valid),
        .issue_word(issue_word),
        .issue_slot(issue_slot),
        .issue_first(issue_first),
        .issue_last(issue_last),
        .issue_active(issue_active),
        .issue_class(issue_class),
        .issue_index(issue_index),
        .measurement(measurement),
        .update_abandon(update_abandon),
        .frame_aged(frame_aged),
        .table_step(table_step),
        .table_sequence(table_sequence),
        .horizon_read(sequence_horizon_read),
        .horizon_address(sequence_horizon_address),
        .horizon_load_low(horizon_load_low),
        .horizon_load_high(horizon_load_high),
        .result_drive(result_drive),
        .result_row(result_row)
    );

    // table index
    wire [7:0] table_length;
    wire       table_write;
    wire       lost_valid;
    wire [7:0] lost_count;

    table_index u_table_index (
        .clk(clk),
        .rst_n(rst_hard_n),
        .step(table_step),
        .sequence_number(table_sequence),
        .length_minus_one(table_length),
        .write(table_write),
        .write_value(access_data[7:0]),
        .busy(table_busy),
        .index(table_index_value),
        .entry(table_entry),
        .lost_valid(lost_valid),
        .lost_count(lost_count)
    );

    // horizon banks
    wire [3:0]   config_horizon_read;
    wire [3:0]   config_horizon_write;
    wire [8:0]   config_horizon_address;
    wire [255:0] horizon_data;

    genvar h;
    generate
        for (h = 0; h < 4; h = h + 1) begin : horizon
            horizon_bank u_bank (
                .clk(clk),
                .rst_n(rst_datapath_n),
                .read(sequence_horizon_read | config_horizon_read[h]),
                .write(config_horizon_write[h]),
                .address(sequence_horizon_read ? sequence_horizon_address : config_horizon_address),
                .write_data(access_data),
                .read_data(horizon_data[64*h +: 64]),
                .read_done(bank_done[h])
            );
        end
    endgenerate

    // operand spine
    wire [2:0]  read_class;
    wire [4:0]  read_index;
    wire [17:0] operand;
    wire [4:0]  drive_row;
    wire        limited_valid;
    wire [17:0] limited_value;
    wire        clipped;
    wire [4:0]  transmit_index;
    wire [17:0] transmit_word;

    wire state_write = result_valid & ~result_drive;
    wire drive_write = result_valid & result_drive;

    operand_spine u_spine (
        .clk(clk),
        .rst_n(rst_datapath_n),
        .select_class(select_valid ? select_class : read_class),
        .select_index(select_valid ? select_index : read_index),
        .commit(commit),
        .state_write(state_write),
        .state_row(result_row),
        .state_value(result_value),
        .drive_write(limited_valid),
        .drive_row(drive_row),
        .drive_value(limited_value),
        .measurement(measurement),
        .horizon_load_low(horizon_load_low),
        .horizon_load_high(horizon_load_high),
        .horizon_data(horizon_data),
        .transmit_index(transmit_index),
        .transmit_word(transmit_word),
        .operand(operand)
    );

    // MAC array
    wire        config_enable;
    wire        config_write;
    wire [7:0]  config_bank_mask;
    wire [7:0]  config_word;
    wire        config_rvalid;
    wire [63:0] config_rdata;

    mac_array #(
        .LANES(LANES)
    ) u_array (
        .clk(clk),
        .rst_n(rst_datapath_n),
        .test_mode(test_mode),
        .issue_valid(issue_valid),
        .issue_operand(operand),
        .issue_word(issue_word),
        .issue_slot(issue_slot),
        .issue_first(issue_first),
        .issue_last(issue_last),
        .issue_active(issue_active),
        .result_valid(result_valid),
        .result_value(result_value),
        .result_saturated(result_saturated),
        .config_enable(config_enable),
        .config_write(config_write),
        .config_bank_mask(config_bank_mask),
        .config_word(config_word),
        .config_wdata(access_data),
        .config_rvalid(config_rvalid),
        .config_rdata(config_rdata)
    );

    // drive limiter
    wire [323:0] limit_min;
    wire [323:0] limit_max;

    drive_limiter u_limiter (
        .clk(clk),
        .rst_n(rst_datapath_n),
        .drive_valid(drive_write),
        .drive_value(result_value),
        .limit_min(limit_min),
        .limit_max(limit_max),
        .drive_row(drive_row),
        .limited_valid(limited_valid),
        .limited_value(limited_value),
        .clipped(clipped)
    );

    // transmit
    transmit_framer u_transmit (
        .clk(clk),
        .rst_hard_n(rst_hard_n),
        .rst_n(rst_datapath_n),
        .frame_ready(limited_valid & (drive_row == TRANSMIT_ROW)),
        .drive_word(transmit_word),
        .word_index(transmit_index),
        .tx_clk_out(tx_clk_out),
        .tx_frame(tx_frame),
        .tx_data(tx_data)
    );

    // capture port A
    wire [13:0] capture_select;
    wire        capture_arm;
    wire        capture_trigger;
    wire        capture_armed;
    wire        capture_triggered;
    wire [13:0] update_count;

    capture_control u_capture (
        .clk(clk),
        .rst_n(rst_datapath_n),
        .arm(capture_arm),
        .trigger(capture_trigger),
        .commit(commit),
        .update_count(update_count),
        .capture_select(capture_select),
        .state_write(state_write),
        .state_row(result_row),
        .state_value(result_value),
        .drive_write(limited_valid),
        .drive_row(drive_row),
        .drive_value(limited_value),
        .measurement_valid(issue_valid & (issue_class == CLASS_MEASUREMENT)),
        .measurement_index(issue_index),
        .measurement_value(operand),
        .capture_a_enable(capture_a_enable),
        .capture_a_address(capture_a_address),
        .capture_a_data(capture_a_data),
        .armed(capture_armed),
        .triggered(capture_triggered),
        .done(capture_done)
    );

    // registers and ring accesses
    // ABANDONED counts failed frame checks only; an update cut by a buffer reset is not counted
    register_file #(
        .LANES(LANES)
    ) u_registers (
        .clk(clk),
        .rst_hard_n(rst_hard_n),
        .rst_n(rst_datapath_n),
        .cfg_req(access_request),
        .cfg_write(access_write),
        .cfg_address(access_address),
        .write_data(access_data[17:0]),
        .cfg_ack(cfg_ack),
        .cfg_rdata(cfg_rdata),
        .cfg_error(cfg_error),
        .access_window(access_window),
        .select_free(~select_valid),
        .table_busy(table_busy),
        .swap_point(swap_point),
        .commit(commit),
        .abandon(update_abandon & ~eb_reset_active),
        .aged(frame_aged),
        .lost_valid(lost_valid),
        .lost_count(lost_count),
        .clip(clipped),
        .saturation(result_valid & result_saturated),
        .capture_armed(capture_armed),
        .capture_triggered(capture_triggered),
        .capture_done(capture_done),
        .table_index_value(table_index_value),
        .spine_value(operand),
        .config_rvalid(config_rvalid),
        .config_rdata(config_rdata),
        .horizon_data(horizon_data),
        .horizon_done(bank_done),
        .gain_set(gain_set),
        .table_length(table_length),
        .table_write(table_write),
        .capture_select(capture_select),
        .capture_arm(capture_arm),
        .capture_trigger(capture_trigger),
        .limit_min(limit_min),
        .limit_max(limit_max),
        .read_class(read_class),
        .read_index(read_index),
        .config_enable(config_enable),
        .config_write(config_write),
        .config_bank_mask(config_bank_mask),
        .config_word(config_word),
        .horizon_read(config_horizon_read),
        .horizon_write(config_horizon_write),
        .horizon_address(config_horizon_address),
        .update_count(update_count)
    );

endmodule
