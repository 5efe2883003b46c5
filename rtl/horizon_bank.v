module horizon_bank (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        read,
    input  wire        write,
    input  wire [8:0]  address,
    input  wire [63:0] write_data,
    output reg  [63:0] read_data,
    output reg         read_done
);

    // access registers at the macro pins
    reg       access_read;
    reg       access_write;
    reg [8:0] access_address;
    reg       hold;
    reg       capture;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_read <= 1'b0;
            access_write <= 1'b0;
            access_address <= 9'd0;
            hold <= 1'b0;
            capture <= 1'b0;
            read_done <= 1'b0;
        end else begin
            access_read <= read;
            access_write <= write;
            if (read | write)
                access_address <= address;
            hold <= access_read;
            capture <= hold;
            read_done <= capture;
        end
    end

    wire [63:0] macro_data;

    sram_horizon u_sram (
        .clk(clk),
        .read(access_read),
        .write(access_write),
        .address(access_address),
        .write_data(write_data),
        .read_data(macro_data)
    );

    // the output settles 6.6 ns after the access edge, so it is captured two
    // edges later under a two-cycle path (the bank stays idle in between)
    always @(posedge clk)
        if (capture)
            read_data <= macro_data;

`ifndef SYNTHESIS
    wire access = access_read | access_write;

    // two-cycle read of the bank
    assert_idle_after_access: assert property (@(posedge clk) disable iff (!rst_n) access |=> !access)
        else $error("horizon bank accessed in the cycle after an access");

    assert_capture_second_cycle: assert property (@(posedge clk) disable iff (!rst_n)
        capture |-> $past(access_read, 2) && !$past(access) && $past(access_address) == $past(access_address, 2))
        else $error("horizon capture register loaded outside the second cycle of a read");
`endif

endmodule
