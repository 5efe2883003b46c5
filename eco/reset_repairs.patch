diff -ruN orig/constraints/functional.tcl src/constraints/functional.tcl
--- a/constraints/functional.tcl
+++ b/constraints/functional.tcl
@@ -97,13 +97,17 @@
 set_false_path -hold -from $capture_done -to [get_clocks ring_clk]
 
 # soft resets from the ring CONTROL register into the core
-# They assert the core's reset synchronizers asynchronously and request the
-# buffer reset through a synchronizer. The bound also covers the gates that
-# merge the scan bypass of those synchronizers, which test_mode blocks.
+# The core soft reset bit and the buffer reset request each enter the core
+# through a two-stage synchronizer.
 set soft_reset [get_cells -hierarchical {*u_ring_node.control* *u_reset_control.soft_request*}]
 set_max_delay $core_period -ignore_clock_latency -from $soft_reset -to [get_clocks core_clk]
 set_false_path -hold -from $soft_reset -to [get_clocks core_clk]
 
+# frame count of the deframer into the core, two Gray-coded bits
+set frame_epoch [get_cells -hierarchical *u_deframer.sequence_epoch*]
+set_max_delay $core_period -ignore_clock_latency -from $frame_epoch -to [get_clocks core_clk]
+set_false_path -hold -from $frame_epoch -to [get_clocks core_clk]
+
 # core datapath reset state into the ring
 set datapath_reset [get_cells -hierarchical *u_reset_control.u_core_datapath.stage_2*]
 set_max_delay $core_period -ignore_clock_latency -from $datapath_reset -to [get_clocks ring_clk]
diff -ruN orig/rtl/controller.v src/rtl/controller.v
--- a/rtl/controller.v
+++ b/rtl/controller.v
@@ -37,6 +37,7 @@
     wire        engine_idle;
     wire        write_enable;
     wire [19:0] write_entry;
+    wire [1:0]  frame_epoch;
     wire        write_room;
     wire [5:0]  eb_count;
     wire [4:0]  eb_peek_index;
@@ -128,14 +129,15 @@
 
     // measurement path
     deframer u_deframer (
-        .clk_rx       (clk_rx),
-        .rst_rx_n     (rst_rx_n),
-        .rx_hold      (buffer_rx_hold),
-        .rx_frame     (rx_frame),
-        .rx_data      (rx_data),
-        .write_room   (write_room),
-        .write_enable (write_enable),
-        .write_entry  (write_entry)
+        .clk_rx         (clk_rx),
+        .rst_rx_n       (rst_rx_n),
+        .rx_hold        (buffer_rx_hold),
+        .rx_frame       (rx_frame),
+        .rx_data        (rx_data),
+        .write_room     (write_room),
+        .write_enable   (write_enable),
+        .write_entry    (write_entry),
+        .sequence_epoch (frame_epoch)
     );
 
     elastic_buffer u_elastic_buffer (
@@ -238,6 +240,7 @@
         .eb_count          (eb_count),
         .eb_peek_index     (eb_peek_index),
         .eb_peek           (eb_peek),
+        .frame_epoch       (frame_epoch),
         .eb_pop            (eb_pop),
         .eb_pop_count      (eb_pop_count),
         .eb_reset_active   (buffer_core_hold),
diff -ruN orig/rtl/deframer.v src/rtl/deframer.v
--- a/rtl/deframer.v
+++ b/rtl/deframer.v
@@ -6,7 +6,8 @@
     input  wire [17:0] rx_data,
     input  wire        write_room,
     output reg         write_enable,
-    output reg  [19:0] write_entry
+    output reg  [19:0] write_entry,
+    output reg  [1:0]  sequence_epoch
 );
 
     localparam WORDS = 18;
@@ -40,14 +41,18 @@
     end
 
     // frame sequence counter, chip reset only
+    // its top two bits go to the core in Gray code, for the loss count while
+    // no frame reaches it
     assign frame_start = frame_sample & ~frame_previous;
 
     always @(posedge clk_rx or negedge rst_rx_n) begin
         if (!rst_rx_n) begin
             frame_previous <= 1'b0;
             sequence_count <= 8'd0;
+            sequence_epoch <= 2'd0;
         end else begin
             frame_previous <= frame_sample;
+            sequence_epoch <= {sequence_count[7], sequence_count[7] ^ sequence_count[6]};
             if (frame_start) begin
                 sequence_count <= sequence_count + 8'd1;
             end
diff -ruN orig/rtl/reset_control.v src/rtl/reset_control.v
--- a/rtl/reset_control.v
+++ b/rtl/reset_control.v
@@ -15,7 +15,7 @@
     output wire buffer_rx_hold
 );
 
-    wire datapath_source_n;
+    wire core_soft_reset_sync;
     wire buffer_request_core;
     wire buffer_rx_held_core;
     reg  soft_request;
@@ -26,6 +26,7 @@
     reset_synchronizer u_core_hard (
         .clk       (clk_core),
         .rst_in_n  (rst_n),
+        .clear     (1'b0),
         .test_mode (test_mode),
         .rst_out_n (rst_core_hard_n)
     );
@@ -33,6 +34,7 @@
     reset_synchronizer u_rx_hard (
         .clk       (clk_rx),
         .rst_in_n  (rst_n),
+        .clear     (1'b0),
         .test_mode (test_mode),
         .rst_out_n (rst_rx_n)
     );
@@ -40,18 +42,29 @@
     reset_synchronizer u_ring_hard (
         .clk       (clk_ring),
         .rst_in_n  (rst_n),
+        .clear     (1'b0),
         .test_mode (test_mode),
         .rst_out_n (rst_ring_n)
     );
 
     // core datapath reset
-    // the soft reset bit is masked in test mode so that shifting the ring
+    // The soft reset bit is taken into the core domain first, so that the
+    // reset asserts and releases on a core clock edge: registers that the
+    // soft reset keeps load from registers that it clears, and must not see
+    // them cleared at a random moment. rst_n still clears at once, and in
+    // test mode the pin drives the reset directly, so shifting the ring
     // registers cannot reset the core.
-    assign datapath_source_n = rst_n & ~(core_soft_reset & ~test_mode);
+    synchronizer u_soft_core (
+        .clk      (clk_core),
+        .rst_n    (rst_core_hard_n),
+        .data_in  (core_soft_reset),
+        .data_out (core_soft_reset_sync)
+    );
 
     reset_synchronizer u_core_datapath (
         .clk       (clk_core),
-        .rst_in_n  (datapath_source_n),
+        .rst_in_n  (rst_n),
+        .clear     (core_soft_reset_sync),
         .test_mode (test_mode),
         .rst_out_n (rst_core_datapath_n)
     );
@@ -114,4 +127,25 @@
         .data_out (buffer_rx_held_core)
     );
 
+`ifndef SYNTHESIS
+    // the core datapath reset changes only on a core clock edge while rst_n is high
+    time core_edge_time;
+    time test_edge_time;
+
+    always @(posedge clk_core) begin
+        core_edge_time = $time;
+    end
+
+    always @(test_mode) begin
+        test_edge_time = $time;
+    end
+
+    always @(rst_core_datapath_n) begin
+        if (rst_n && !test_mode && $time != test_edge_time) begin
+            assert_datapath_reset_timed: assert ($time == core_edge_time)
+                else $error("core datapath reset changed %0t after a core clock edge", $time - core_edge_time);
+        end
+    end
+`endif
+
 endmodule
diff -ruN orig/rtl/reset_synchronizer.v src/rtl/reset_synchronizer.v
--- a/rtl/reset_synchronizer.v
+++ b/rtl/reset_synchronizer.v
@@ -1,6 +1,7 @@
 module reset_synchronizer (
     input  wire clk,
     input  wire rst_in_n,
+    input  wire clear,
     input  wire test_mode,
     output wire rst_out_n
 );
@@ -13,8 +14,8 @@
             stage_1 <= 1'b0;
             stage_2 <= 1'b0;
         end else begin
-            stage_1 <= 1'b1;
-            stage_2 <= stage_1;
+            stage_1 <= ~clear;
+            stage_2 <= stage_1 & ~clear;
         end
     end
 
diff -ruN orig/rtl/ring_node.v src/rtl/ring_node.v
--- a/rtl/ring_node.v
+++ b/rtl/ring_node.v
@@ -77,6 +77,7 @@
 
     reg  [30:0] data_chain;
     reg  [30:0] frame_chain;
+    reg         frame_armed;
     reg         in_header_done;
     reg  [5:0]  in_bit;
     reg  [15:0] in_word;
@@ -141,13 +142,20 @@
     // data_chain[0] and frame_chain[0] are the input registers at the pads,
     // and with the output register the path holds 32 registers, so a bit
     // leaves 32 cycles after it arrives.
+    // A frame that is still arriving when the reset is released is not
+    // taken up in its middle: the strobe is passed on only once it has been
+    // seen low after the release.
     always @(posedge clk_ring or negedge rst_ring_n) begin
         if (!rst_ring_n) begin
             data_chain <= 31'd0;
             frame_chain <= 31'd0;
+            frame_armed <= 1'b0;
         end else begin
             data_chain <= {data_chain[29:0], ring_in};
-            frame_chain <= {frame_chain[29:0], ring_frame_in};
+            frame_chain <= {frame_chain[29:0], ring_frame_in & frame_armed};
+            if (!ring_frame_in) begin
+                frame_armed <= 1'b1;
+            end
         end
     end
 
diff -ruN orig/rtl/table_index.v src/rtl/table_index.v
--- a/rtl/table_index.v
+++ b/rtl/table_index.v
@@ -3,6 +3,8 @@
     input  wire       rst_n,
     input  wire       step,
     input  wire [7:0] sequence_number,
+    input  wire [1:0] pins_epoch,
+    input  wire       buffer_empty,
     input  wire [7:0] length_minus_one,
     input  wire       write,
     input  wire [7:0] write_value,
@@ -13,23 +15,79 @@
     output reg  [7:0] lost_count
 );
 
-    reg [7:0] last_sequence;
-    reg       have_previous;
-    reg [3:0] round;
-    reg       running;
-    reg [9:0] dividend;
-    reg [8:0] remainder;
-    reg [8:0] length;
-
-    // a write in the cycle of a step counts as landing just before it
-    wire       previous = have_previous & ~write;
-    wire [7:0] base = write ? write_value : index;
+    reg  [7:0]  last_sequence;
+    reg         have_previous;
+    reg         written;
+    reg  [7:0]  written_value;
+    reg  [3:0]  round;
+    reg         running;
+    reg         dividing;
+    reg         again;
+    reg         rewritten;
+    reg  [10:0] dividend;
+    reg  [8:0]  remainder;
+    reg  [8:0]  length;
+    reg  [9:0]  owed;
+    reg         stepped;
+    reg  [7:0]  stepped_delta;
+    reg         catch_ready;
+    reg  [7:0]  catch_target;
+    reg  [7:0]  catch_delta;
+    wire [1:0]  epoch_gray;
+    wire [1:0]  epoch;
+
+    // frames at the pins, in blocks of 64, from the rx domain
+    synchronizer u_epoch_high (
+        .clk      (clk),
+        .rst_n    (rst_n),
+        .data_in  (pins_epoch[1]),
+        .data_out (epoch_gray[1])
+    );
+
+    synchronizer u_epoch_low (
+        .clk      (clk),
+        .rst_n    (rst_n),
+        .data_in  (pins_epoch[0]),
+        .data_out (epoch_gray[0])
+    );
+
+    assign epoch = {epoch_gray[1], epoch_gray[1] ^ epoch_gray[0]};
+
+    // A register write lands one cycle after the access. In the cycle of a
+    // step it counts as landing just before the step.
+    wire       previous = have_previous & ~written;
     wire [7:0] delta = previous ? sequence_number - last_sequence : 8'd0;
 
-    // one restoring step a cycle over a ten-bit dividend
-    wire [9:0] shifted = {remainder, dividend[9]};
-    wire [8:0] reduced = shifted[8:0] - length;
-    wire [8:0] partial = (shifted >= {1'b0, length}) ? reduced[8:0] : shifted[8:0];
+    // While the buffer is empty, frames at the pins two blocks or more
+    // behind the newest can no longer reach the core. They are counted as
+    // lost here, so that the sequence numbers never wrap between two steps
+    // however long no frame reaches the core. The amount is found one cycle
+    // ahead and taken only if no step or write came in between.
+    wire [1:0] epoch_gap = epoch - last_sequence[7:6];
+    wire [7:0] target = {epoch - 2'd2, 6'h3F};
+    wire       catch_up = catch_ready & ~step & ~written;
+
+    // one restoring step a cycle
+    wire [9:0] shifted = {remainder, dividend[10]};
+    wire [9:0] reduced = shifted - {1'b0, length};
+    wire [8:0] partial = reduced[9] ? shifted[8:0] : reduced[8:0];
+    wire       finish = dividing & (round == 4'd10);
+
+    // A step's delta is registered, and its division starts in the next
+    // cycle. Steps that arrive during a division are owed to the next one,
+    // which starts in the cycle after the division ends.
+    wire        request = step | catch_up;
+    wire [7:0]  added = step ? delta : catch_delta;
+    wire        owed_start = ~dividing & again & ~written;
+    wire        step_start = ~dividing & ~owed_start & stepped;
+    wire        start = owed_start | step_start;
+    wire [9:0]  addend = owed_start ? owed : {2'd0, stepped_delta};
+    wire [10:0] total = {3'd0, index} + {1'b0, addend};
+
+    // The busy flag is a register of its own, set from the cycle after a
+    // step until no division runs or is owed.
+    wire        again_next = written ? 1'b0 : (owed_start ? stepped : ((stepped & dividing) | again));
+    wire        dividing_next = start | (dividing & ~finish);
 
     assign busy = running;
 
@@ -37,39 +95,100 @@
         if (!rst_n) begin
             last_sequence <= 8'd0;
             have_previous <= 1'b0;
+            written <= 1'b0;
+            written_value <= 8'd0;
             index <= 8'd0;
             entry <= 8'd0;
             round <= 4'd0;
             running <= 1'b0;
-            dividend <= 10'd0;
+            dividing <= 1'b0;
+            again <= 1'b0;
+            rewritten <= 1'b0;
+            dividend <= 11'd0;
             remainder <= 9'd0;
             length <= 9'd256;
+            owed <= 10'd0;
+            stepped <= 1'b0;
+            stepped_delta <= 8'd0;
+            catch_ready <= 1'b0;
+            catch_target <= 8'd0;
+            catch_delta <= 8'd0;
             lost_valid <= 1'b0;
             lost_count <= 8'd0;
         end else begin
+            written <= write;
+            if (write) begin
+                written_value <= write_value;
+            end
+
+            // blocks of lost frames
+            catch_ready <= have_previous & ~step & ~written & ~catch_up & buffer_empty & epoch_gap[1]
+                           & (target != last_sequence);
+            catch_target <= target;
+            catch_delta <= target - last_sequence;
+
+            // loss count and last sequence
             lost_valid <= 1'b0;
             if (step) begin
-                dividend <= {2'b00, base} + {2'b00, delta};
-                remainder <= 9'd0;
-                length <= {1'b0, length_minus_one} + 9'd1;
-                round <= 4'd0;
-                running <= 1'b1;
                 last_sequence <= sequence_number;
                 have_previous <= 1'b1;
                 lost_valid <= previous & (delta != 8'd0);
                 lost_count <= delta - 8'd1;
-            end else if (running) begin
-                dividend <= {dividend[8:0], 1'b0};
+            end else if (catch_up) begin
+                last_sequence <= catch_target;
+                lost_valid <= 1'b1;
+                lost_count <= catch_delta;
+            end else if (written) begin
+                have_previous <= 1'b0;
+            end
+
+            // division rounds
+            if (dividing) begin
+                dividend <= {dividend[9:0], 1'b0};
                 remainder <= partial;
                 round <= round + 4'd1;
-                if (round == 4'd9) begin
-                    running <= 1'b0;
+            end
+            if (finish) begin
+                dividing <= 1'b0;
+                entry <= partial[7:0];
+                if (!rewritten) begin
                     index <= partial[7:0];
-                    entry <= partial[7:0];
                 end
-            end else if (write) begin
-                index <= write_value;
-                have_previous <= 1'b0;
+            end
+
+            // a step's delta, for the next cycle
+            stepped <= request;
+            running <= request | dividing_next | again_next;
+            stepped_delta <= added;
+
+            // A write replaces the index and drops the steps owed before
+            // it. A division that runs or starts as it lands still gives
+            // its frame the entry, and leaves the index as written.
+            if (written) begin
+                index <= written_value;
+                rewritten <= (dividing & ~finish) | start;
+            end
+
+            // a new division, from a step or from the steps owed
+            if (start) begin
+                dividing <= 1'b1;
+                if (!written) begin
+                    rewritten <= 1'b0;
+                end
+                remainder <= 9'd0;
+                length <= {1'b0, length_minus_one} + 9'd1;
+                dividend <= total;
+                round <= 4'd0;
+            end
+            if (written) begin
+                again <= 1'b0;
+                owed <= 10'd0;
+            end else if (owed_start) begin
+                again <= stepped;
+                owed <= stepped ? {2'd0, stepped_delta} : 10'd0;
+            end else if (stepped & dividing) begin
+                again <= 1'b1;
+                owed <= owed + {2'd0, stepped_delta};
             end
         end
     end
diff -ruN orig/rtl/update_engine.v src/rtl/update_engine.v
--- a/rtl/update_engine.v
+++ b/rtl/update_engine.v
@@ -8,6 +8,7 @@
     input  wire [5:0]  eb_count,
     output wire [4:0]  eb_peek_index,
     input  wire [19:0] eb_peek,
+    input  wire [1:0]  frame_epoch,
     output wire        eb_pop,
     output wire [4:0]  eb_pop_count,
     input  wire        eb_reset_active,
@@ -148,6 +149,8 @@
         .rst_n(rst_hard_n),
         .step(table_step),
         .sequence_number(table_sequence),
+        .pins_epoch(frame_epoch),
+        .buffer_empty(eb_count == 6'd0),
         .length_minus_one(table_length),
         .write(table_write),
         .write_value(access_data[7:0]),
