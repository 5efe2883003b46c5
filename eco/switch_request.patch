--- a/constraints/common.tcl
+++ b/constraints/common.tcl
@@ -11,6 +11,22 @@
 # phases at the core root at three corners and both board edge limits.
 set_disable_timing -from B -to Y [get_cells -hierarchical {*u_condition_a.u_nand *u_condition_b.u_nand}]
 
+# clock switch crossings
+# Each side's hand-over registers reach the other side's sample and confirm
+# registers, which are the first stages of that side's chain. The two
+# references have no fixed phase, so these paths get no hold check. The
+# switch's exclusion and its hand-over bounds assume that a change of one
+# side's busy signal reaches the other side within a small part of a period,
+# so the paths are bounded by 2 ns of plain delay, which the bounds in the
+# specification include. Paths inside one side keep their normal checks.
+foreach side {a b} other {b a} {
+    set from_side [get_cells -hierarchical [list *u_clock_switch.sample_$side* *u_clock_switch.confirm_$side* \
+        *u_clock_switch.settle_$side* *u_clock_switch.u_enable_$side]]
+    set to_side [get_cells -hierarchical [list *u_clock_switch.sample_$other* *u_clock_switch.confirm_$other*]]
+    set_max_delay 2.0 -ignore_clock_latency -from $from_side -to $to_side
+    set_false_path -hold -from $from_side -to $to_side
+}
+
 # hold uncertainty, setup is set with each clock
 set_clock_uncertainty -hold 0.05 [all_clocks]
 
--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -38,16 +38,11 @@
 set_output_delay -clock scan_clk -max 10.0 [all_outputs]
 set_output_delay -clock scan_clk -min 0.0 [all_outputs]
 
-# clock switch crossings
+# clock switch
 # The switch keeps its own registers on the references, and ref_sel is free.
-# Each enable enters the other reference's request synchronizer, and the
-# strap and the chip reset reach the switch's synchronizers and clears. They
-# are bounded by one ref_a period beyond the tester's 10 ns, with no hold
-# check, because neither reference has a fixed phase to the other or to
-# scan_clk.
-set switch_enables [get_cells -hierarchical *u_clock_switch.u_enable_*]
-set_max_delay 7.692 -ignore_clock_latency -from $switch_enables -to [get_clocks {ref_a ref_b}]
-set_false_path -hold -from $switch_enables -to [get_clocks {ref_a ref_b}]
+# Its crossings between the two references are bounded in the common
+# constraints. The strap and the chip reset reach the switch's sample
+# registers and clears.
 
 # strap into the switch
 set_input_delay -clock scan_clk -max 10.0 [get_ports ref_sel]
--- a/rtl/clock_switch.v
+++ b/rtl/clock_switch.v
@@ -8,10 +8,6 @@
 
     wire clear_a_n;
     wire clear_b_n;
-    wire request_a;
-    wire request_b;
-    wire synced_a;
-    wire synced_b;
     wire ref_a_n;
     wire ref_b_n;
     wire enable_a;
@@ -34,23 +30,49 @@
         .B (ref_sel)
     );
 
-    // cross-coupled requests
-    assign request_a = ~ref_sel & ~enable_b;
-    assign request_b = ref_sel & ~enable_a;
-
-    synchronizer u_sync_a (
-        .clk      (ref_a),
-        .rst_n    (clear_a_n),
-        .data_in  (request_a),
-        .data_out (synced_a)
-    );
-
-    synchronizer u_sync_b (
-        .clk      (ref_b),
-        .rst_n    (clear_b_n),
-        .data_in  (request_b),
-        .data_out (synced_b)
-    );
+    // Hand-over chain of each side: sample, confirm and settle on the rising
+    // edge of its own reference, then the enable on the falling edge. A side
+    // is busy while any register of its chain is set. A side asks for its
+    // reference only while the other side is not busy, and confirms the
+    // request a cycle later only if the other side is still not busy, so at
+    // most one side holds a confirm, settle or enable. The sample holds
+    // through the edge on which the confirm rises, so that in a normal
+    // hand-over some register of the chain stays set across every edge and
+    // the busy signal seen by the other side does not dip.
+    reg  sample_a;
+    reg  confirm_a;
+    reg  settle_a;
+    reg  sample_b;
+    reg  confirm_b;
+    reg  settle_b;
+    wire busy_a = sample_a | confirm_a | settle_a | enable_a;
+    wire busy_b = sample_b | confirm_b | settle_b | enable_b;
+    wire ask_a = ~ref_sel & ~busy_b;
+    wire ask_b = ref_sel & ~busy_a;
+
+    always @(posedge ref_a or negedge clear_a_n) begin
+        if (!clear_a_n) begin
+            sample_a  <= 1'b0;
+            confirm_a <= 1'b0;
+            settle_a  <= 1'b0;
+        end else begin
+            sample_a  <= ask_a | (sample_a & ~confirm_a & ~busy_b);
+            confirm_a <= sample_a & ~busy_b;
+            settle_a  <= confirm_a;
+        end
+    end
+
+    always @(posedge ref_b or negedge clear_b_n) begin
+        if (!clear_b_n) begin
+            sample_b  <= 1'b0;
+            confirm_b <= 1'b0;
+            settle_b  <= 1'b0;
+        end else begin
+            sample_b  <= ask_b | (sample_b & ~confirm_b & ~busy_a);
+            confirm_b <= sample_b & ~busy_a;
+            settle_b  <= confirm_b;
+        end
+    end
 
     // enables change only while their own reference is low
     sg13g2_inv_1 u_invert_a (
@@ -66,14 +88,14 @@
     sg13g2_dfrbpq_1 u_enable_a (
         .Q       (enable_a),
         .CLK     (ref_a_n),
-        .D       (synced_a),
+        .D       (settle_a),
         .RESET_B (clear_a_n)
     );
 
     sg13g2_dfrbpq_1 u_enable_b (
         .Q       (enable_b),
         .CLK     (ref_b_n),
-        .D       (synced_b),
+        .D       (settle_b),
         .RESET_B (clear_b_n)
     );
 
--- a/tb/boarfish_tb.sv
+++ b/tb/boarfish_tb.sv
@@ -1537,6 +1537,79 @@
         check_counters_exact("switch");
     endtask
 
+    // one ref_sel pulse against the running reference, then a bounded wait
+    // for the drive frame of the update that it lands in
+    task automatic pulse_ref_sel(input int number, input real delay, input real width);
+        real limit;
+        int  seen;
+        #(delay);
+        $display("pulse %0d: ref_sel %b for %0.1f ns at %0.3f ns", number, !ref_sel, width, $realtime);
+        ref_sel = ~ref_sel;
+        #(width);
+        ref_sel = ~ref_sel;
+        seen = drive_count;
+        limit = $realtime + (latency_limit + latency_allowance) * core_period;
+        while (drive_count == seen && $realtime < limit)
+            #(core_period);
+        if (drive_count == seen)
+            fail($sformatf("no drive frame within %0.0f ns after ref_sel pulse %0d",
+                           (latency_limit + latency_allowance) * core_period, number));
+    endtask
+
+    // Each pulse starts a whole number of ref_a periods plus a phase after a
+    // falling rx edge, and the pad's ref_a falls 0.446 ns after that edge, so
+    // phases of 0.25 and 0.75 ns place a pulse just before and just after a
+    // rising edge of the conditioned ref_a. Against ref_b the phase drifts.
+    // The switch run continues with the pulses on the running chip, after its
+    // own two switches have left ref_a selected.
+    task automatic run_ref_sel_pulse(input bit fresh);
+        real widths [0:8] = '{20.0, 20.0, 20.0, 16.0, 24.0, 3.0, 12.0, 40.0, 60.0};
+        real phases [0:8] = '{0.25, 0.75, 4.2, 0.25, 2.0, 1.0, 3.0, 5.0, 7.0};
+        int  frames;
+        if (fresh) begin
+            start_run(1'b0);
+            load_configuration(1'b0, 1'b1);
+        end
+        frames = drive_count;
+        send_frame(MUST, frames);
+        frames++;
+        rx_idle(scaled(80) - 19);
+
+        // pulses against ref_a, then against ref_b
+        for (int side = 0; side < 2; side++) begin
+            if (side == 1) begin
+                send_frame(MUST, frames);
+                frames++;
+                fork
+                    rx_idle(scaled(80) - 19);
+                    begin
+                        #(600.0);
+                        ref_sel = 1'b1;
+                    end
+                join
+                core_period = REF_B_PERIOD;
+            end
+            foreach (widths[p]) begin
+                send_frame(MUST, frames);
+                frames++;
+                fork
+                    rx_idle(scaled(80) - 19);
+                    pulse_ref_sel(9 * side + p, REF_A_PERIOD * (48 + 8 * p) + phases[p], widths[p]);
+                join
+            end
+        end
+        send_frame(MUST, frames);
+        frames++;
+        rx_idle(rest_gap);
+        settle(4 * interval);
+
+        if (drive_count != frames)
+            fail($sformatf("%0d drive frames for %0d frames across the ref_sel pulses", drive_count, frames));
+        $display("ref_sel_pulse: tx_clk phases from %0.3f ns, latency up to %0d core cycles", tx_min_phase, latency_max);
+        check_state("ref_sel_pulse");
+        check_counters_exact("ref_sel_pulse");
+    endtask
+
     task automatic run_powerup();
         // power up on ref_a with ref_b static low
         ref_b_on = 1'b0;
@@ -2044,7 +2117,11 @@
             "resets_minimum": run_resets_minimum();
             "ring_traffic": run_ring_traffic();
             "limits": run_limits();
-            "switch": run_switch();
+            "switch": begin
+                run_switch();
+                run_ref_sel_pulse(1'b0);
+            end
+            "ref_sel_pulse": run_ref_sel_pulse(1'b1);
             "powerup": run_powerup();
             "deframer_reset": run_deframer_reset();
             "table_index": run_table_index();
