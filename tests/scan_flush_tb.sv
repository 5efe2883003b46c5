`timescale 1ns / 1ps

module scan_flush_tb;
  import scan_chain_lengths::*;

  localparam int WINDOW = 96;
  localparam int LONGEST = 2048;
  localparam int CYCLES = LONGEST + WINDOW;

  logic scan_clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic rst_n = 1'b1;
  logic [5:0] scan_in = '0;
  wire [5:0] scan_out;
  wire ring_frame_out, ring_out, tx_clk, tx_frame;
  wire [17:0] tx_data;

  boarfish dut (
    .ref_a(1'b0), .ref_b(1'b0), .ref_sel(1'b0),
    .ring_clk(1'b0), .ring_frame_in(1'b0), .ring_in(1'b0),
    .ring_frame_out(ring_frame_out), .ring_out(ring_out),
    .rst_n(rst_n), .rx_clk(1'b0), .rx_frame(1'b0), .rx_data(18'd0),
    .scan_clk(scan_clk), .scan_en(scan_en), .test_mode(test_mode),
    .scan_in(scan_in), .scan_out(scan_out),
    .tx_clk(tx_clk), .tx_frame(tx_frame), .tx_data(tx_data)
  );

  always #20 scan_clk = ~scan_clk;

  logic pattern [CHAINS][CYCLES];
  logic observed [CHAINS][CYCLES];

  // runs of zeros and ones, a marker, then a pseudo-random tail
  task automatic fill_pattern(int chain);
    logic [15:0] state = 16'hace1 ^ (16'(chain) << 4);
    for (int index = 0; index < CYCLES; index++) begin
      state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
      if (index < 8) pattern[chain][index] = 1'b0;
      else if (index < 16) pattern[chain][index] = 1'b1;
      else if (index < 20) pattern[chain][index] = 1'b0;
      else if (index < 24) pattern[chain][index] = index != 22;
      else pattern[chain][index] = state[0];
    end
  endtask

  function automatic int measured_length(int chain);
    for (int offset = 0; offset + WINDOW <= CYCLES; offset++) begin
      int matched = 1;
      for (int index = 0; index < WINDOW && matched; index++)
        if (observed[chain][offset + index] !== pattern[chain][index]) matched = 0;
      if (matched) return offset;
    end
    return -1;
  endfunction

  initial begin
    automatic int failures = 0;

    foreach (LENGTH[chain])
      if (LENGTH[chain] + WINDOW > CYCLES) $fatal(1, "chain %0d longer than the bench allows", chain);
    for (int chain = 0; chain < CHAINS; chain++) fill_pattern(chain);

    // shift: drive after each falling edge, sample before the next one
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][0];
    for (int cycle = 1; cycle < CYCLES; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) observed[chain][0] = 1'bx;

    foreach (LENGTH[chain]) begin
      automatic int length = measured_length(chain);
      if (length == LENGTH[chain])
        $display("scan flush: chain %0d passes, %0d cycles", chain, length);
      else begin
        $error("scan flush: chain %0d expected %0d cycles, measured %0d", chain, LENGTH[chain], length);
        failures++;
      end
    end

    if (failures != 0) $fatal(1, "scan flush: %0d chains failed", failures);
    $display("scan flush: all %0d chains pass", CHAINS);
    $finish;
  end
endmodule
