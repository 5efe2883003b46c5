`timescale 1ns/1ps

module switch_sweep_tb;

    localparam real REF_A_PERIOD = 7.692;
    localparam real REF_B_PERIOD = 8.518;
    localparam real RESET_LOW = 200.0;
    localparam real LOCK_TOLERANCE = 0.05;

    // Pulse starts are placed on an exact phase of ref_a. Each period of
    // ref_a moves the phase of ref_b by the difference of the periods, so a
    // start within half that difference of the ref_b target is always found.
    localparam real PHASE_TOLERANCE = (REF_B_PERIOD - REF_A_PERIOD) / 2.0 + 0.001;

    // sweep options
    real narrowest = 1.0;
    real fine_step = 0.5;
    real fine_limit = 40.0;
    real coarse_step = 2.0;
    real widest = 100.0;
    int  phases = 4;
    real settle_min = 100.0;
    real settle_limit = 1000.0;
    int  locked_periods = 8;
    real stop_report = 9.0;
    real time_limit = 2.0e6;

    // pins
    logic        ref_a = 1'b0;
    logic        ref_b = 1'b0;
    logic        ref_sel = 1'b0;
    logic        rst_n = 1'b0;
    wire         tx_clk;
    wire         tx_frame;
    wire  [17:0] tx_data;
    wire         ring_out;
    wire         ring_frame_out;
    wire  [5:0]  scan_out;

    boarfish dut (
        .rx_clk         (1'b0),
        .rx_frame       (1'b0),
        .rx_data        (18'd0),
        .tx_clk         (tx_clk),
        .tx_frame       (tx_frame),
        .tx_data        (tx_data),
        .ref_a          (ref_a),
        .ref_b          (ref_b),
        .ring_clk       (1'b0),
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

    // probes, from the extraction for a netlist
`ifdef NETLIST
`include "switch_sweep_probes.svh"
`else
`define SWEEP_ROOT dut.u_controller.u_core_clock_mux.u_mux.Y
`define SWEEP_ENABLE_A dut.u_controller.u_clock_switch.u_enable_a.Q
`define SWEEP_ENABLE_B dut.u_controller.u_clock_switch.u_enable_b.Q
`ifdef SWEEP_SAMPLES
`define SWEEP_SAMPLE_A dut.u_controller.u_clock_switch.sample_a
`define SWEEP_SAMPLE_B dut.u_controller.u_clock_switch.sample_b
`endif
`endif

    wire root = `SWEEP_ROOT;
    wire enable_a = `SWEEP_ENABLE_A;
    wire enable_b = `SWEEP_ENABLE_B;
`ifdef SWEEP_SAMPLE_A
    localparam bit SAMPLES = 1'b1;
    wire sample_a = `SWEEP_SAMPLE_A;
    wire sample_b = `SWEEP_SAMPLE_B;
`else
    localparam bit SAMPLES = 1'b0;
    wire sample_a = 1'b0;
    wire sample_b = 1'b0;
`endif

    function automatic real period_of(input logic select_b);
        return select_b ? REF_B_PERIOD : REF_A_PERIOD;
    endfunction

    function automatic string name_of(input logic select_b);
        return select_b ? "ref_b" : "ref_a";
    endfunction

    function automatic real fraction(input real value);
        return value - $floor(value);
    endfunction

    // references
    real offset_a;
    real offset_b;

    initial begin
        offset_a = $urandom_range(7691) / 1000.0;
        offset_b = $urandom_range(8517) / 1000.0;
        #(offset_a);
        forever begin
            ref_a = 1'b1;
            #(REF_A_PERIOD / 2.0);
            ref_a = 1'b0;
            #(REF_A_PERIOD / 2.0);
        end
    end

    initial begin
        #0;
        #(offset_b);
        forever begin
            ref_b = 1'b1;
            #(REF_B_PERIOD / 2.0);
            ref_b = 1'b0;
            #(REF_B_PERIOD / 2.0);
        end
    end

    // phase after the last rising edge at the pin
    function automatic real phase_of(input real moment, input real offset, input real period);
        return (moment - offset) - period * $floor((moment - offset) / period);
    endfunction

    // core clock root
    // Phases are measured only between edges of known level. Statistics
    // gather per window, from the end of one settle period to the end of
    // the next.
    logic selected_b = 1'b0;
    real  root_edge = -1.0;
    logic root_level = 1'bx;
    bit   root_started = 1'b0;
    real  rise_at = -1.0;
    int   locked = 0;
    real  locked_from = -1.0;
    real  recent [$];
    bit   samples_together = 1'b0;

    real  window_high;
    real  window_high_at;
    real  window_low;
    real  window_low_at;
    real  window_longest;
    int   window_phases;
    int   window_unknown;
    int   window_both;

    task automatic open_window();
        window_high = 1.0e9;
        window_high_at = -1.0;
        window_low = 1.0e9;
        window_low_at = -1.0;
        window_longest = 0.0;
        window_phases = 0;
        window_unknown = 0;
        window_both = 0;
    endtask

    initial open_window();

    function automatic string ender();
        if (enable_a === 1'b1 && enable_b === 1'b1)
            return "both";
        if (enable_a === 1'b1)
            return "ref_a";
        if (enable_b === 1'b1)
            return "ref_b";
        return "none";
    endfunction

    task automatic measure(input logic high, input real phase);
        window_phases++;
        if (high && phase < window_high) begin
            window_high = phase;
            window_high_at = $realtime;
        end
        if (!high && phase < window_low) begin
            window_low = phase;
            window_low_at = $realtime;
        end
        if (phase > window_longest)
            window_longest = phase;
        if (phase >= stop_report)
            $display("stop %0.3f ns %s ended by %s, samples %s, at %0.3f ns", phase, high ? "high" : "low", ender(),
                     samples_together ? "together" : "apart", $realtime);
    endtask

    task automatic count_rise();
        real period;
        if (rise_at >= 0.0) begin
            period = $realtime - rise_at;
            if (period > period_of(selected_b) - LOCK_TOLERANCE && period < period_of(selected_b) + LOCK_TOLERANCE) begin
                if (locked == 0) begin
                    locked_from = rise_at;
                    recent.delete();
                end
                locked++;
                recent.push_back(period);
                if (recent.size() > locked_periods)
                    void'(recent.pop_front());
            end else begin
                locked = 0;
            end
        end
        rise_at = $realtime;
    endtask

    always @(root) begin
        logic previous;
        previous = root_level;
        root_level = root;
        if (!$isunknown(previous) && !$isunknown(root)) begin
            if (root_edge >= 0.0)
                measure(previous, $realtime - root_edge);
            root_edge = $realtime;
            root_started = 1'b1;
            samples_together = sample_a === 1'b1 && sample_b === 1'b1;
            if (root)
                count_rise();
        end else begin
            root_edge = -1.0;
            rise_at = -1.0;
            locked = 0;
            if ($isunknown(root) && root_started)
                window_unknown++;
        end
    end

    always @(sample_a or sample_b)
        if (sample_a === 1'b1 && sample_b === 1'b1)
            samples_together = 1'b1;

    always @(enable_a or enable_b)
        if (enable_a === 1'b1 && enable_b === 1'b1)
            window_both++;

    // After the least settle time the window closes once the root has run
    // for the given number of periods of the selected reference.
    task automatic settle(input real from, output real settled);
        #(settle_min);
        fork
            begin
                fork
                    wait (locked >= locked_periods);
                    #(settle_limit - settle_min);
                join_any
                disable fork;
            end
        join
        settled = locked >= locked_periods ? (locked_from > from ? locked_from - from : 0.0) : -1.0;
    endtask

    function automatic string statistics(input real settled);
        real period;
        period = 0.0;
        foreach (recent[index])
            period += recent[index] / recent.size();
        return $sformatf({"high %0.3f at %0.3f, low %0.3f at %0.3f, longest %0.3f, phases %0d, unknown %0d, ",
                          "both enables %0d, settled %s, period %s, enables %b%b"}, window_high, window_high_at,
                         window_low, window_low_at, window_longest, window_phases, window_unknown, window_both,
                         settled < 0.0 ? "none" : $sformatf("%0.3f", settled),
                         settled < 0.0 ? "none" : $sformatf("%0.3f", period), enable_a, enable_b);
    endfunction

    task automatic select(input logic select_b);
        real from;
        real settled;
        from = $realtime;
        selected_b = select_b;
        ref_sel = select_b;
        settle(from, settled);
        $display("switch to %s at %0.3f ns: %s", name_of(select_b), from, statistics(settled));
        open_window();
    endtask

    // The first start after the given time at the ref_a phase exactly and
    // the ref_b phase within the tolerance.
    function automatic real next_start(input real earliest, input real phase_a, input real phase_b);
        real  start;
        real  difference;
        longint first;
        first = longint'($ceil((earliest - offset_a - phase_a) / REF_A_PERIOD));
        for (longint step = first; step < first + 64; step++) begin
            start = offset_a + phase_a + step * REF_A_PERIOD;
            difference = phase_of(start, offset_b, REF_B_PERIOD) - phase_b;
            if (difference > REF_B_PERIOD / 2.0)
                difference -= REF_B_PERIOD;
            if (difference < -REF_B_PERIOD / 2.0)
                difference += REF_B_PERIOD;
            if (difference <= PHASE_TOLERANCE && difference >= -PHASE_TOLERANCE)
                return start;
        end
        $fatal(1, "no start found for phases %0.3f and %0.3f ns", phase_a, phase_b);
        return -1.0;
    endfunction

    int pulses = 0;

    // pulse away from the selected reference and back
    // The phase targets of one width are spread evenly over both periods,
    // and their offsets step by the golden ratio from width to width, so
    // that the whole sweep fills both periods.
    task automatic pulse(input int width_index, input real width, input int phase);
        real phase_a;
        real phase_b;
        real start;
        real settled;
        phase_a = REF_A_PERIOD * (phase + fraction(width_index * 0.618034)) / phases;
        phase_b = REF_B_PERIOD * ((phases - phase) % phases + fraction(width_index * 0.381966 + 0.5)) / phases;
        start = next_start($realtime + 1.0, phase_a, phase_b);
        #(start - $realtime);
        start = $realtime;
        ref_sel = ~selected_b;
        #(width);
        ref_sel = selected_b;
        settle($realtime, settled);
        pulses++;
        $display("pulse %0d %s width %0.3f phase %0d (ref_a %0.3f, ref_b %0.3f) at %0.3f ns: %s", pulses,
                 selected_b ? "b" : "a", width, phase, phase_of(start, offset_a, REF_A_PERIOD),
                 phase_of(start, offset_b, REF_B_PERIOD), start, statistics(settled));
        open_window();
    endtask

    task automatic sweep();
        real width;
        int  index;
        index = 0;
        for (width = narrowest; width <= widest + 0.0005; width += (width < fine_limit - 0.0005 ? fine_step : coarse_step)) begin
            for (int phase = 0; phase < phases; phase++)
                pulse(index, width, phase);
            index++;
        end
    endtask

    initial begin
        #0;
        #(time_limit);
        $display("time limit of %0.1f ns reached", time_limit);
        $fatal(1, "switch sweep timed out");
    end

    initial begin
        real settled;
        void'($value$plusargs("narrowest_ns=%f", narrowest));
        void'($value$plusargs("fine_step_ns=%f", fine_step));
        void'($value$plusargs("fine_limit_ns=%f", fine_limit));
        void'($value$plusargs("coarse_step_ns=%f", coarse_step));
        void'($value$plusargs("widest_ns=%f", widest));
        void'($value$plusargs("phases=%d", phases));
        void'($value$plusargs("settle_min_ns=%f", settle_min));
        void'($value$plusargs("settle_limit_ns=%f", settle_limit));
        void'($value$plusargs("locked_periods=%d", locked_periods));
        void'($value$plusargs("time_limit_ns=%f", time_limit));
        if (phases < 1 || locked_periods < 2 || fine_step <= 0.0 || coarse_step <= 0.0 || settle_limit <= settle_min)
            $fatal(1, "bad sweep options");
        #0;
        $display("sweep widths %0.3f to %0.3f ns, step %0.3f ns to %0.3f ns and %0.3f ns above, %0d phases",
                 narrowest, widest, fine_step, fine_limit, coarse_step, phases);
        $display("settle %0.3f to %0.3f ns, %0d periods, stops from %0.3f ns", settle_min, settle_limit, locked_periods,
                 stop_report);
        $display("offsets ref_a %0.3f ref_b %0.3f ns, samples %s", offset_a, offset_b, SAMPLES ? "probed" : "absent");

        // start on ref_a from reset, then the sweep from each reference
        #(RESET_LOW);
        rst_n = 1'b1;
        settle(0.0, settled);
        $display("start on ref_a at %0.3f ns: %s", RESET_LOW, statistics(settled));
        open_window();
        sweep();
        select(1'b1);
        sweep();
        select(1'b0);
        $display("sweep done, %0d pulses, simulated %0.1f us", pulses, $realtime / 1000.0);
        $finish;
    end

endmodule
