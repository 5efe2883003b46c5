[tasks]
holds
broken

[options]
mode prove
timeout 600
holds: expect pass
broken: expect fail

[engines]
abc pdr

[script]
read_slang -G LANES=16 --top register_file --ignore-assertions register_file.v
read_verilog -formal answer.v
hierarchy -top answer
proc
flatten
opt_dff -nodffe -nosdff

# cfg_error is set by every answer
broken: select -assert-count 1 w:u_registers.cfg_error %ci1 t:$adff %i
broken: connect -port $flatten\u_registers.$driver$cfg_error D 1'1

[file answer.v]
module answer (
    input wire         clk,
    input wire         rst_hard_n,
    input wire         rst_n,
    input wire         cfg_req,
    input wire         cfg_write,
    input wire [15:0]  cfg_address,
    input wire [17:0]  write_data,
    input wire         access_window,
    input wire         select_free,
    input wire         table_busy,
    input wire         swap_point,
    input wire         commit,
    input wire         abandon,
    input wire         aged,
    input wire         lost_valid,
    input wire [7:0]   lost_count,
    input wire         clip,
    input wire         saturation,
    input wire         capture_armed,
    input wire         capture_triggered,
    input wire         capture_done,
    input wire [7:0]   table_index_value,
    input wire [17:0]  spine_value,
    input wire         config_rvalid,
    input wire [63:0]  config_rdata,
    input wire [255:0] horizon_data,
    input wire [3:0]   horizon_done
);

    wire        cfg_ack;
    wire [63:0] cfg_rdata;
    wire        cfg_error;

    register_file u_registers (
        .clk               (clk),
        .rst_hard_n        (rst_hard_n),
        .rst_n             (rst_n),
        .cfg_req           (cfg_req),
        .cfg_write         (cfg_write),
        .cfg_address       (cfg_address),
        .write_data        (write_data),
        .cfg_ack           (cfg_ack),
        .cfg_rdata         (cfg_rdata),
        .cfg_error         (cfg_error),
        .access_window     (access_window),
        .select_free       (select_free),
        .table_busy        (table_busy),
        .swap_point        (swap_point),
        .commit            (commit),
        .abandon           (abandon),
        .aged              (aged),
        .lost_valid        (lost_valid),
        .lost_count        (lost_count),
        .clip              (clip),
        .saturation        (saturation),
        .capture_armed     (capture_armed),
        .capture_triggered (capture_triggered),
        .capture_done      (capture_done),
        .table_index_value (table_index_value),
        .spine_value       (spine_value),
        .config_rvalid     (config_rvalid),
        .config_rdata      (config_rdata),
        .horizon_data      (horizon_data),
        .horizon_done      (horizon_done),
        .gain_set          (),
        .table_length      (),
        .table_write       (),
        .capture_select    (),
        .capture_arm       (),
        .capture_trigger   (),
        .limit_min         (),
        .limit_max         (),
        .read_class        (),
        .read_index        (),
        .config_enable     (),
        .config_write      (),
        .config_bank_mask  (),
        .config_word       (),
        .horizon_read      (),
        .horizon_write     (),
        .horizon_address   (),
        .update_count      ()
    );

    // both resets low at power-up
    always @(*) begin
        if ($initstate)
            assume (!rst_hard_n && !rst_n);
        assert (!cfg_error || cfg_rdata == 64'd0);
    end

endmodule

[files]
../../rtl/register_file.v
