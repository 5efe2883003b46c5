module mac_array #(
    parameter LANES = 32,
    // cycles from the issue of a pass's last operand to its first result_valid
    // (root, quadrant, group, operand, two multiplier stages, accumulator and
    // chain), set by the pipeline and never overridden
    parameter RESULT_LATENCY = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        issue_valid,
    input  wire [17:0] issue_operand,
    input  wire [7:0]  issue_word,
    input  wire [1:0]  issue_slot,
    input  wire        issue_first,
    input  wire        issue_last,
    input  wire [5:0]  issue_active,
    output wire        result_valid,
    output wire [17:0] result_value,
    output wire        result_saturated,
    input  wire        config_enable,
    input  wire        config_write,
    input  wire [7:0]  config_bank_mask,
    input  wire [7:0]  config_word,
    input  wire [63:0] config_wdata,
    output reg         config_rvalid,
    output reg  [63:0] config_rdata
);

    // the bank is clocked two cycles after the issue, so its word and the
    // operand reach the lane registers together, four cycles after the issue
    localparam BANKS = 8;
    localparam GROUP = LANES / BANKS;
    localparam SLOTS = 32 / LANES;
    localparam COEFFICIENT_BITS = 16 * GROUP;
    localparam [31:0] SLOT_MASK = SLOTS - 1;

    // root of the broadcast tree and of the bank access
    reg        root_valid;
    reg        root_first;
    reg        root_last;
    reg [17:0] root_operand;
    reg [5:0]  root_active;
    reg [1:0]  root_slot;
    reg        root_read;
    reg        root_write;
    reg        root_config_read;
    reg [7:0]  root_word;
    reg [7:0]  root_mask;
    reg [63:0] root_write_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            root_valid <= 1'b0;
            root_first <= 1'b0;
            root_last <= 1'b0;
            root_active <= 6'd0;
            root_slot <= 2'd0;
            root_read <= 1'b0;
            root_write <= 1'b0;
            root_config_read <= 1'b0;
            root_word <= 8'd0;
            root_mask <= 8'd0;
        end else begin
            root_valid <= issue_valid;
            root_first <= issue_valid & issue_first;
            root_last <= issue_valid & issue_last;
            root_active <= issue_active;
            root_slot <= config_enable ? 2'd0 : issue_slot;
            // a bank is read in slot 0 only and holds its output through the
            // later slots of the word, so a pass must never stall inside a word
            root_read <= (issue_valid & (issue_slot == 2'd0)) | (config_enable & ~config_write);
            root_write <= config_enable & config_write;
            root_config_read <= config_enable & ~config_write;
            root_word <= config_enable ? config_word : issue_word;
            root_mask <= config_enable ? config_bank_mask : {BANKS{1'b1}};
        end
    end

    always @(posedge clk) begin
        root_operand <= issue_operand;
        if (config_enable & config_write)
            root_write_data <= config_wdata;
    end

    // write data in step with the bank access registers
    reg [63:0] bank_write_data;

    always @(posedge clk)
        if (root_write)
            bank_write_data <= root_write_data;

    // quadrants, two banks each
    wire [4*18-1:0] quadrant_operand;
    wire [4*6-1:0]  quadrant_active;
    wire [4*2-1:0]  quadrant_slot;
    wire [3:0]      quadrant_valid;
    wire [3:0]      quadrant_first;
    wire [3:0]      quadrant_last;
    wire [3:0]      quadrant_config_read;

    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : quadrant
            reg [17:0] operand;
            reg [5:0]  active;
            reg [1:0]  slot;
            reg        valid;
            reg        first;
            reg        last;
            reg        config_read;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    active <= 6'd0;
                    slot <= 2'd0;
                    valid <= 1'b0;
                    first <= 1'b0;
                    last <= 1'b0;
                    config_read <= 1'b0;
                end else begin
                    active <= root_active;
                    slot <= root_slot;
                    valid <= root_valid;
                    first <= root_first;
                    last <= root_last;
                    config_read <= root_config_read;
                end
            end

            always @(posedge clk)
                operand <= root_operand;

            assign quadrant_operand[18*q +: 18] = operand;
            assign quadrant_active[6*q +: 6] = active;
            assign quadrant_slot[2*q +: 2] = slot;
            assign quadrant_valid[q] = valid;
            assign quadrant_first[q] = first;
            assign quadrant_last[q] = last;
            assign quadrant_config_read[q] = config_read;
        end
    endgenerate

    // banks, their access registers and bank group registers
    wire [BANKS*64-1:0] bank_data;
    wire [BANKS*64-1:0] bank_view;
    wire [(LANES+1)*18-1:0] chain_value;
    wire [LANES:0]          chain_saturated;
    wire [LANES:0]          chain_valid;

    assign chain_value[18*LANES +: 18] = 18'd0;
    assign chain_saturated[LANES] = 1'b0;
    assign chain_valid[LANES] = 1'b0;

    genvar b;
    genvar j;
    generate
        for (b = 0; b < BANKS; b = b + 1) begin : bank
            reg       read;
            reg       write;
            reg [7:0] address;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    read <= 1'b0;
                    write <= 1'b0;
                    address <= 8'd0;
                end else begin
                    read <= root_read & root_mask[b];
                    write <= root_write & root_mask[b];
                    address <= root_word;
                end
            end

            sram_coefficient u_sram (
                .clk(clk),
                .read(read),
                .write(write),
                .address(address),
                .write_data(bank_write_data),
                .read_data(bank_data[64*b +: 64])
            );

            reg [17:0] group_operand;
            reg [5:0]  group_active;
            reg [1:0]  group_slot;
            reg        group_valid;
            reg        group_first;
            reg        group_last;
            reg        group_config_read;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    group_active <= 6'd0;
                    group_slot <= 2'd0;
                    group_valid <= 1'b0;
                    group_first <= 1'b0;
                    group_last <= 1'b0;
                    group_config_read <= 1'b0;
                end else begin
                    group_active <= quadrant_active[6*(b/2) +: 6];
                    group_slot <= quadrant_slot[2*(b/2) +: 2];
                    group_valid <= quadrant_valid[b/2];
                    group_first <= quadrant_first[b/2];
                    group_last <= quadrant_last[b/2];
                    group_config_read <= quadrant_config_read[b/2];
                end
            end

            always @(posedge clk)
                group_operand <= quadrant_operand[18*(b/2) +: 18];

            // a word holds SLOTS cycles of coefficients for the group
            wire [1:0]  slot_index = group_slot & SLOT_MASK[1:0];
            wire [63:0] word = bank_data[64*b +: 64];

            for (j = 0; j < GROUP; j = j + 1) begin : lane
                localparam [31:0] INDEX = b * GROUP + j;

                wire row_valid = group_valid & (group_active > INDEX[5:0]);
                wire [15:0] coefficient;

                mac_lane u_lane (
                    .clk(clk),
                    .rst_n(rst_n),
                    .test_mode(test_mode),
                    .load(row_valid | group_config_read),
                    .row_valid(row_valid),
                    .row_first(group_first),
                    .row_last(group_last),
                    .operand_in(group_operand),
                    .coefficient_in(word[16 * (GROUP * slot_index + j) +: 16]),
                    .coefficient(coefficient),
                    .chain_in_value(chain_value[18*(INDEX+1) +: 18]),
                    .chain_in_saturated(chain_saturated[INDEX+1]),
                    .chain_in_valid(chain_valid[INDEX+1]),
                    .chain_value(chain_value[18*INDEX +: 18]),
                    .chain_saturated(chain_saturated[INDEX]),
                    .chain_valid(chain_valid[INDEX])
                );

                assign bank_view[64*b + 16*j +: 16] = coefficient;
            end

            // a ring read takes slot 0 into the lane coefficient registers,
            // the rest of the word into this register below 32 lanes
            if (COEFFICIENT_BITS < 64) begin : upper
                reg [63-COEFFICIENT_BITS:0] upper_word;

                always @(posedge clk)
                    if (group_config_read)
                        upper_word <= word[63:COEFFICIENT_BITS];

                assign bank_view[64*b + COEFFICIENT_BITS +: 64 - COEFFICIENT_BITS] = upper_word;
            end
        end
    endgenerate

    // results leave lane 0 first
    // the chain empties in LANES cycles, well inside the shortest pass of 56
    // operands, so a pass issued right behind another never overwrites it
    assign result_valid = chain_valid[0];
    assign result_value = chain_value[17:0];
    assign result_saturated = chain_saturated[0];

    // ring read data, config_rvalid five cycles after config_enable
    reg       config_read_bank;
    reg       config_read_group;
    reg       config_read_lane;
    reg [7:0] config_mask_bank;
    reg [7:0] config_mask_group;
    reg [7:0] config_mask_lane;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            config_read_bank <= 1'b0;
            config_read_group <= 1'b0;
            config_read_lane <= 1'b0;
            config_mask_bank <= 8'd0;
            config_mask_group <= 8'd0;
            config_mask_lane <= 8'd0;
            config_rvalid <= 1'b0;
        end else begin
            config_read_bank <= root_config_read;
            config_read_group <= config_read_bank;
            config_read_lane <= config_read_group;
            config_mask_bank <= root_mask;
            config_mask_group <= config_mask_bank;
            config_mask_lane <= config_mask_group;
            config_rvalid <= config_read_lane;
        end
    end

    reg [63:0] read_select;
    integer k;

    always @(*) begin
        read_select = 64'd0;
        for (k = 0; k < BANKS; k = k + 1)
            read_select = read_select | (bank_view[64*k +: 64] & {64{config_mask_lane[k]}});
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            config_rdata <= 64'd0;
        else if (config_read_lane)
            config_rdata <= read_select;
    end

endmodule
