Release 1.1 LMS offset update: engine and datapath
--- a/rtl/top/lms_engine.sv
+++ b/rtl/top/lms_engine.sv
@@ -1,8 +1,9 @@
 // Shared LMS engine. A dump of an active channel with LMS enabled sets the channel's pending bit
-// and time stamp. When idle, the engine takes the lowest pending channel, reads its four inner
-// readout taps, four weight words and CODE_RATE over the lane's store bus, lets the datapath form
-// the predicted response and the new weights, and writes the weights back as one locked burst if
-// the channel is still active. The fourth write_done ends the channel and updates the worst time.
+// and time stamp. When idle, the engine takes the lowest pending channel, reads its readout taps
+// tap_i[0..4], four weight words and CODE_RATE over the lane's store bus, and lets the datapath
+// form the offset weights w[0..3]. WEIGHT word 21 goes back as a single write when the datapath
+// asks for one and the channel is still active, and its write_done ends the channel and updates
+// the worst time. A channel that the update leaves alone ends with its compute.
 module lms_engine #(
   parameter int LANES = 4
 ) (
@@ -69,13 +70,14 @@ module lms_engine #(
   logic [5:0] word_offset;
 
   logic [3:0] return_count;
-  logic [1:0] done_count;
   logic       tap_load;
   logic       weight_load;
+  logic [1:0] weight_index;
   logic       rate_load;
-  logic       weight_store;
   logic       compute_start;
   logic       compute_done;
+  logic       offset_write;
+  logic       write_back;
   logic       finish;
 
   // Dump events
@@ -145,13 +147,15 @@ module lms_engine #(
   end
 
   // Sequence
-  assign tap_load = read_valid && (return_count[3:2] == 2'd0);
-  assign weight_load = read_valid && (return_count[3:2] == 2'd1);
-  assign rate_load = read_valid && return_count[3];
+  // Returns 0 to 4 are the taps, 5 to 8 the weight words and 9 CODE_RATE.
+  assign tap_load = read_valid && (return_count < 4'd5);
+  assign weight_load = read_valid && (return_count >= 4'd5) && (return_count < 4'd9);
+  assign weight_index = return_count[1:0] - 2'd1;
+  assign rate_load = read_valid && (return_count == 4'd9);
   assign accept = request_valid && request_ready;
-  assign weight_store = accept && request_write;
-  assign finish = (state == WRITE) && write_done && (done_count == 2'd3);
+  assign finish = (state == WRITE) && write_done;
   assign channel_active = active[6 * request_lane + slot];
+  assign write_back = compute_done && channel_active && offset_write;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -169,7 +173,7 @@ module lms_engine #(
           end
         end
         COMPUTE: begin
-          if (compute_done && channel_active) begin
+          if (write_back) begin
             state <= WRITE;
           end else if (compute_done) begin
             state <= IDLE;
@@ -189,7 +193,7 @@ module lms_engine #(
     if (!rst_n) begin
       compute_start <= 1'b0;
     end else begin
-      compute_start <= (state == READ) && read_valid && (return_count == 4'd8);
+      compute_start <= (state == READ) && read_valid && (return_count == 4'd9);
     end
   end
 
@@ -203,37 +207,25 @@ module lms_engine #(
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      done_count <= '0;
-    end else if (start) begin
-      done_count <= '0;
-    end else if (write_done) begin
-      done_count <= done_count + 1'b1;
-    end
-  end
-
   // Store requests
-  // Requests 0 to 8 read taps 1 to 4, the weight words and CODE_RATE, requests 9 to 12 write
-  // the weights.
+  // Requests 0 to 9 read taps 0 to 4, the weight words and CODE_RATE, and request 10 writes
+  // WEIGHT word 21.
   assign next_count = start ? 4'd0 : request_count + 1'b1;
   assign base_slot = start ? pick_slot : slot;
 
   always_comb begin
     case (next_count)
-      4'd0: word_offset = 6'd30;
-      4'd1: word_offset = 6'd32;
-      4'd2: word_offset = 6'd34;
-      4'd3: word_offset = 6'd36;
-      4'd4: word_offset = 6'd21;
-      4'd5: word_offset = 6'd22;
-      4'd6: word_offset = 6'd23;
-      4'd7: word_offset = 6'd24;
-      4'd8: word_offset = 6'd1;
-      4'd9: word_offset = 6'd21;
-      4'd10: word_offset = 6'd22;
-      4'd11: word_offset = 6'd23;
-      default: word_offset = 6'd24;
+      4'd0: word_offset = 6'd28;
+      4'd1: word_offset = 6'd30;
+      4'd2: word_offset = 6'd32;
+      4'd3: word_offset = 6'd34;
+      4'd4: word_offset = 6'd36;
+      4'd5: word_offset = 6'd21;
+      4'd6: word_offset = 6'd22;
+      4'd7: word_offset = 6'd23;
+      4'd8: word_offset = 6'd24;
+      4'd9: word_offset = 6'd1;
+      default: word_offset = 6'd21;
     endcase
   end
 
@@ -262,16 +254,17 @@ module lms_engine #(
       request_lane <= pick_lane;
       slot <= pick_slot;
     end else if (accept) begin
-      request_valid <= (request_count != 4'd8) && (request_count != 4'd12);
+      request_valid <= (request_count != 4'd9) && (request_count != 4'd10);
       request_count <= next_count;
       request_address <= region_base + 8'(word_offset);
-    end else if ((state == COMPUTE) && compute_done && channel_active) begin
+    end else if ((state == COMPUTE) && write_back) begin
       request_valid <= 1'b1;
     end
   end
 
-  assign request_write = request_count > 4'd8;
-  assign request_lock = request_write && (request_count != 4'd12);
+  // A single word needs no lock, because the lane can never see part of it.
+  assign request_write = request_count > 4'd9;
+  assign request_lock = 1'b0;
 
   // Worst dump-to-write time
   assign elapsed = cycle_count - service_time;
@@ -294,11 +287,12 @@ module lms_engine #(
     .read_data     (read_data),
     .tap_load      (tap_load),
     .weight_load   (weight_load),
+    .weight_index  (weight_index),
     .rate_load     (rate_load),
-    .weight_store  (weight_store),
     .compute_start (compute_start),
     .computing     (state == COMPUTE),
     .compute_done  (compute_done),
+    .offset_write  (offset_write),
     .weight_word   (request_data)
   );
 
--- a/rtl/top/lms_datapath.sv
+++ b/rtl/top/lms_datapath.sv
@@ -1,10 +1,9 @@
-// Arithmetic of the LMS engine for one channel at a time. The readout taps are scaled into
-// 12-bit terms as they arrive and the weights are shifted in four at a time. After the last word
-// we run the regressor generator twice over its 16 values through one 20x12 multiplier: the first
-// pass multiplies each regressor by its weight into the predicted response, the second by the
-// saturated response, and the updated weights shift back into the weight register in order. For a
-// fast code the first pass also sums the regressors along the slope direction, and the second pass
-// takes that part out of each regressor before it reaches the multiplier.
+// Arithmetic of the LMS offset update for one channel at a time. The readout taps are scaled into
+// 12-bit terms as they arrive, and the weight words leave w[0..3], the slope height h and a flag
+// for a shaped replica. After the last word one 8x12 multiplier runs two passes through the
+// accumulator: the offset table against t[1..4] gives the estimate, then w[0..3] against the
+// amplitude term and h against the estimate give the predicted response. Its rounded step moves
+// the sum of w[0..3], which is limited and spread back over the four weights.
 module lms_datapath (
   input  logic        clk,
   input  logic        scan_en,
@@ -13,99 +12,104 @@ module lms_datapath (
   input  logic [31:0] read_data,
   input  logic        tap_load,
   input  logic        weight_load,
+  input  logic [1:0]  weight_index,
   input  logic        rate_load,
-  input  logic        weight_store,
   input  logic        compute_start,
   input  logic        computing,
   output logic        compute_done,
+  output logic        offset_write,
   output logic [31:0] weight_word
 );
 
-  // Schedule, counted in cycles from the first regressor:
-  //   0 to 15   regressors for the predicted response and the slope sum
-  //   1 to 16   weight register rotates under the multiplier
-  //   2 to 17   products accumulate
-  //   18        response saturates to 20 bits
-  //   18 to 33  regressors again for the update
-  //   21 to 36  updated weights shift in
-  localparam logic [5:0] SUM_LAST = 6'd15;
-  localparam logic [5:0] ROTATE_FIRST = 6'd1;
-  localparam logic [5:0] ROTATE_LAST = 6'd16;
-  localparam logic [5:0] ACCUMULATE_FIRST = 6'd2;
-  localparam logic [5:0] ACCUMULATE_LAST = 6'd17;
-  localparam logic [5:0] RESTART = 6'd17;
-  localparam logic [5:0] SATURATE = 6'd18;
-  localparam logic [5:0] UPDATE_FIRST = 6'd21;
-  localparam logic [5:0] UPDATE_LAST = 6'd36;
+  // Offset table C[1..4] from the left, the gate in sixteenths of the amplitude term and the
+  // shift of the estimate. They follow LMS_OFFSET_TABLE, LMS_OFFSET_GATE and
+  // LMS_OFFSET_ESTIMATE_SHIFT of the reference model, and each table entry must fit in 8 bits.
+  localparam logic [31:0] OFFSET_TABLE = {-8'sd13, 8'sd24, -8'sd25, 8'sd16};
+  localparam int OFFSET_GATE = 4;
+  localparam int ESTIMATE_SHIFT = 5;
+
+  localparam logic signed [23:0] ESTIMATE_ROUND = (ESTIMATE_SHIFT > 0) ? 24'sd1 <<< (ESTIMATE_SHIFT - 1) : 24'sd0;
+
+  // Schedule, counted in cycles from the first operand:
+  //   0 to 3    table entries and t[1..4] into the multiplier
+  //   2 to 5    products accumulate
+  //   6         estimate taken, sum cleared
+  //   6 to 10   w[0..3] with the amplitude term, then h with the estimate
+  //   8 to 12   products accumulate
+  //   13        response saturates to 20 bits, sum of w[0..3] and limit taken
+  //   14        rounded step
+  //   15        new sum of w[0..3]
+  //   16        new sum limited
+  //   17        weights spread out
+  localparam logic [5:0] ESTIMATE_SUM_FIRST = 6'd2;
+  localparam logic [5:0] ESTIMATE_SUM_LAST = 6'd5;
+  localparam logic [5:0] ESTIMATE_READY = 6'd6;
+  localparam logic [5:0] RESPONSE_FIRST = 6'd6;
+  localparam logic [5:0] RESPONSE_SUM_FIRST = 6'd8;
+  localparam logic [5:0] RESPONSE_SUM_LAST = 6'd12;
+  localparam logic [5:0] SATURATE = 6'd13;
+  localparam logic [5:0] CORRECT = 6'd14;
+  localparam logic [5:0] BALANCE = 6'd15;
+  localparam logic [5:0] LIMIT = 6'd16;
+  localparam logic [5:0] UPDATE = 6'd17;
 
   logic datapath_clk;
   logic tap_clk;
   logic weight_clk;
 
   logic [5:0] step;
-  logic       rotate;
   logic       accumulate;
   logic       update;
 
   logic signed [31:0] tap_scaled;
   logic               tap_overflow;
   logic signed [11:0] tap_limited;
+  logic signed [11:0] tap_0;
   logic signed [11:0] tap_1;
   logic signed [11:0] tap_2;
   logic signed [11:0] tap_3;
   logic signed [11:0] tap_4;
-  logic signed [12:0] d1;
-  logic signed [12:0] d2;
-  logic signed [12:0] d3;
-
-  logic               restart;
-  logic               second_half;
-  logic signed [12:0] near_difference;
-  logic signed [12:0] far_difference;
-  logic signed [17:0] interpolation_start;
-  logic signed [17:0] interpolation_step;
-  logic signed [17:0] interpolation;
-  logic [3:0]         regressor_index;
-  logic signed [14:0] negated_slope;
-  logic               slope_overflow;
-  logic signed [11:0] regressor_next;
-  logic signed [11:0] regressor;
+  logic [4:0]         tap_clipped;
 
   logic               fast_code;
-  logic [1:0]         direction;
-  logic signed [15:0] direction_part;
-  logic signed [15:0] direction_sum;
-  logic signed [22:0] projection_scaled;
-  logic signed [11:0] projection;
-  logic signed [12:0] projection_part;
-  logic signed [13:0] projected_slope;
-  logic               projected_overflow;
-  logic signed [11:0] projected_next;
-
-  logic               second_pass;
-  logic signed [19:0] multiplicand;
-  logic signed [31:0] product;
+  logic [3:0][7:0]    weight;
+  logic signed [7:0]  height;
+  logic               shaped;
+  logic signed [8:0]  height_sum;
+  logic               height_positive;
+
+  logic signed [12:0] amplitude_sum;
+  logic signed [11:0] amplitude;
+  logic [11:0]        amplitude_magnitude;
+  logic [11:0]        tap_0_magnitude;
+  logic               gate_closed;
+
+  logic signed [7:0]  multiplicand_next;
+  logic signed [11:0] regressor_next;
+  logic signed [7:0]  multiplicand;
+  logic signed [11:0] regressor;
+  logic signed [19:0] product;
   logic signed [23:0] sum;
   logic               sum_overflow;
   logic signed [23:0] sum_limited;
   logic signed [19:0] response;
 
-  logic signed [32:0] correction_doubled;
-  logic               correction_overflow;
-  logic signed [9:0]  correction_limited;
-  logic signed [10:0] correction_rounded;
-  logic signed [8:0]  correction_next;
-  logic signed [8:0]  correction;
-  logic signed [9:0]  weight_difference;
-  logic               weight_overflow;
-  logic signed [7:0]  weight_new;
-
-  // A packed array, so that every synthesis names its flops alike: as an unpacked array, one
-  // flow kept it as a memory and mapped it to flops named by the flattened word.
-  logic [15:0][7:0] weight;
-  logic       shift_one;
-  logic       shift_four;
-  logic [7:0] weight_tail;
+  logic signed [23:0] estimate_rounded;
+  logic               estimate_overflow;
+  logic signed [11:0] estimate_limited;
+  logic signed [11:0] estimate;
+
+  logic signed [20:0] correction_doubled;
+  logic signed [21:0] correction_rounded;
+  logic signed [19:0] correction;
+  logic signed [9:0]  weight_sum_next;
+  logic signed [9:0]  weight_sum;
+  logic signed [20:0] balance_next;
+  logic signed [20:0] balance;
+  logic signed [8:0]  limit_next;
+  logic signed [8:0]  limit;
+  logic signed [8:0]  offset;
+  logic               clear;
 
   // Clock gates
   clock_gate u_datapath_gate (
@@ -124,7 +128,7 @@ module lms_datapath (
 
   clock_gate u_weight_gate (
     .clk         (clk),
-    .enable      (shift_one | shift_four),
+    .enable      (weight_load | update),
     .test_enable (scan_en),
     .gated_clk   (weight_clk)
   );
@@ -138,12 +142,14 @@ module lms_datapath (
     end
   end
 
-  assign rotate = (step >= ROTATE_FIRST) && (step <= ROTATE_LAST);
-  assign accumulate = (step >= ACCUMULATE_FIRST) && (step <= ACCUMULATE_LAST);
-  assign update = (step >= UPDATE_FIRST) && (step <= UPDATE_LAST);
-  assign compute_done = computing && (step == UPDATE_LAST);
+  assign accumulate = ((step >= ESTIMATE_SUM_FIRST) && (step <= ESTIMATE_SUM_LAST))
+                      || ((step >= RESPONSE_SUM_FIRST) && (step <= RESPONSE_SUM_LAST));
+  assign update = computing && (step == UPDATE);
+  assign compute_done = update;
 
-  // Tap terms, taps 1 to 4 in order of arrival
+  // Tap terms, taps 0 to 4 in order of arrival
+  // A tap term that saturates is remembered with the tap, so that the five flags leave the
+  // chain together with the last tap.
   assign tap_scaled = $signed(read_data) >>> tap_shift;
 
   assign tap_overflow = tap_scaled[31:11] != {21{tap_scaled[31]}};
@@ -154,117 +160,113 @@ module lms_datapath (
     tap_3 <= tap_4;
     tap_2 <= tap_3;
     tap_1 <= tap_2;
+    tap_0 <= tap_1;
+    tap_clipped <= {tap_overflow, tap_clipped[4:1]};
   end
 
-  assign d1 = 13'(tap_2) - 13'(tap_1);
-  assign d2 = 13'(tap_3) - 13'(tap_2);
-  assign d3 = 13'(tap_4) - 13'(tap_3);
-
-  // Regressor generator
-  // Within each half the interpolation numerator moves by a fixed step per segment, so we
-  // keep it in a register and reload it at segments 0 and 8 instead of multiplying.
-  assign restart = compute_start || (step == RESTART);
-  assign second_half = !restart && (regressor_index[3] || (regressor_index == 4'd7));
-  assign near_difference = second_half ? d2 : d1;
-  assign far_difference = second_half ? d3 : d2;
-  assign interpolation_start = (18'(near_difference) <<< 4) - 18'(near_difference) + 18'(far_difference);
-  assign interpolation_step = (18'(far_difference) - 18'(near_difference)) <<< 1;
-
-  always_ff @(posedge datapath_clk) begin
-    if (restart || (regressor_index == 4'd7)) begin
-      interpolation <= interpolation_start;
-    end else begin
-      interpolation <= interpolation + interpolation_step;
-    end
-  end
-
-  always_ff @(posedge datapath_clk) begin
-    if (restart) begin
-      regressor_index <= '0;
-    end else begin
-      regressor_index <= regressor_index + 4'd1;
-    end
-  end
-
-  assign negated_slope = -15'($signed(interpolation[17:4]));
-  assign slope_overflow = negated_slope[14:11] != {4{negated_slope[14]}};
-  assign regressor_next = slope_overflow ? {negated_slope[14], {11{!negated_slope[14]}}} : negated_slope[11:0];
-
-  // Slope projection
-  // CODE_RATE[31:29] set means at least 1/8 chip a sample, a transition wider than two segments.
+  // Fast code
+  // CODE_RATE[31:29] set means at least 1/8 chip a sample.
   always_ff @(posedge clk) begin
     if (rate_load) begin
       fast_code <= read_data[31:29] != 3'd0;
     end
   end
 
-  always_comb begin
-    case (regressor_index)
-      4'd4, 4'd11: direction = 2'd1;
-      4'd5, 4'd6, 4'd9, 4'd10: direction = 2'd2;
-      default: direction = 2'd0;
-    endcase
-  end
-
-  assign direction_part = (direction == 2'd2) ? (16'(regressor_next) <<< 1) : (direction == 2'd1) ? 16'(regressor_next) : '0;
+  // Weight words
+  // Word 21 holds w[0..3]. The others only give h from w[7] and w[8], which is kept in height
+  // until w[8] arrives, and whether any of w[4..6] and w[9..15] is set.
+  assign height_sum = 9'(height) + 9'($signed(read_data[7:0]));
 
-  always_ff @(posedge datapath_clk) begin
-    if (compute_start) begin
-      direction_sum <= '0;
-    end else if ((step <= SUM_LAST) && fast_code) begin
-      direction_sum <= direction_sum + direction_part;
+  always_ff @(posedge weight_clk) begin
+    if (weight_load) begin
+      case (weight_index)
+        2'd0: begin
+          for (int b = 0; b < 4; b++) begin
+            weight[b] <= read_data[8 * b +: 8];
+          end
+        end
+        2'd1: begin
+          height <= read_data[31:24];
+          shaped <= read_data[23:0] != '0;
+        end
+        2'd2: begin
+          height <= height_sum[8:1];
+          shaped <= shaped || (read_data[31:8] != '0);
+        end
+        default: begin
+          shaped <= shaped || (read_data != '0);
+        end
+      endcase
+    end else begin
+      for (int j = 0; j < 4; j++) begin
+        weight[j] <= clear ? 8'd0 : 8'((10'(offset) + 10'(j)) >>> 2);
+      end
     end
   end
 
-  // 57/1024 stands in for 1/18, the inverse of the direction's squared norm.
-  assign projection_scaled = (23'(direction_sum) <<< 6) - (23'(direction_sum) <<< 3) + 23'(direction_sum) + 23'sd512;
-
-  always_ff @(posedge datapath_clk) begin
-    projection <= projection_scaled[21:10];
-  end
+  assign height_positive = !height[7] && (height != 8'sd0);
 
-  assign projection_part = (direction == 2'd2) ? (13'(projection) <<< 1) : (direction == 2'd1) ? 13'(projection) : '0;
-  assign projected_slope = 14'(regressor_next) - 14'(projection_part);
-  assign projected_overflow = projected_slope[13:11] != {3{projected_slope[13]}};
-  assign projected_next = projected_overflow ? {projected_slope[13], {11{!projected_slope[13]}}} : projected_slope[11:0];
+  // Amplitude term and gate
+  assign amplitude_sum = 13'(tap_1) + 13'(tap_3);
+  assign amplitude = amplitude_sum[12:1];
+  assign amplitude_magnitude = amplitude[11] ? 12'(-amplitude) : amplitude;
+  assign tap_0_magnitude = tap_0[11] ? 12'(-tap_0) : tap_0;
+  assign gate_closed = (24'(tap_0_magnitude) << 4) > 24'(OFFSET_GATE) * 24'(amplitude_magnitude);
 
-  // The pass select is a register of its own because it steers the multiplier input.
-  always_ff @(posedge datapath_clk) begin
-    if (compute_start) begin
-      second_pass <= 1'b0;
-    end else if (step == RESTART) begin
-      second_pass <= 1'b1;
-    end
+  // Operands
+  always_comb begin
+    multiplicand_next = '0;
+    regressor_next = '0;
+    case (step)
+      6'd0: begin
+        multiplicand_next = $signed(OFFSET_TABLE[31:24]);
+        regressor_next = tap_1;
+      end
+      6'd1: begin
+        multiplicand_next = $signed(OFFSET_TABLE[23:16]);
+        regressor_next = tap_2;
+      end
+      6'd2: begin
+        multiplicand_next = $signed(OFFSET_TABLE[15:8]);
+        regressor_next = tap_3;
+      end
+      6'd3: begin
+        multiplicand_next = $signed(OFFSET_TABLE[7:0]);
+        regressor_next = tap_4;
+      end
+      RESPONSE_FIRST, 6'd7, 6'd8, 6'd9: begin
+        multiplicand_next = $signed(weight[2'(step - RESPONSE_FIRST)]);
+        regressor_next = amplitude;
+      end
+      6'd10: begin
+        multiplicand_next = height;
+        regressor_next = estimate;
+      end
+      default: begin
+      end
+    endcase
   end
 
-  // The update pass feeds a zero regressor for segments 7 and 8. Their correction is then
-  // zero at every step shift, which holds w[7] and w[8] without a separate bypass.
   always_ff @(posedge datapath_clk) begin
-    if (second_pass && ((regressor_index == 4'd7) || (regressor_index == 4'd8))) begin
-      regressor <= '0;
-    end else if (second_pass) begin
-      regressor <= projected_next;
-    end else begin
-      regressor <= regressor_next;
-    end
+    multiplicand <= multiplicand_next;
+    regressor <= regressor_next;
   end
 
   // Shared multiplier
-  assign multiplicand = second_pass ? response : 20'($signed(weight[0]));
-
   always_ff @(posedge datapath_clk) begin
     product <= multiplicand * regressor;
   end
 
-  // Predicted response
+  // Accumulator
+  // Both sums stay within 2^21, so the 24-bit loop is a plain add that cannot overflow.
   assign sum_overflow = sum[23:19] != {5{sum[23]}};
   assign sum_limited = sum_overflow ? {{5{sum[23]}}, {19{!sum[23]}}} : sum;
 
   always_ff @(posedge datapath_clk) begin
-    if (compute_start) begin
+    if (compute_start || (step == ESTIMATE_READY)) begin
       sum <= '0;
     end else if (accumulate) begin
-      sum <= sum + product[23:0];
+      sum <= sum + 24'(product);
     end else if (step == SATURATE) begin
       sum <= sum_limited;
     end
@@ -272,48 +274,68 @@ module lms_datapath (
 
   assign response = sum[19:0];
 
-  // Weight correction
-  // We round after the shift: (2p >>> s) + 1, halved, equals (p + 2^(s-1)) >>> s for s > 0 and p
-  // for s = 0, and needs only a short adder. Any correction beyond -256 to 255 saturates the
-  // weight anyway, so the value is limited to 10 bits before rounding and 9 bits after.
-  assign correction_doubled = (33'(product) <<< 1) >>> step_shift;
-  assign correction_overflow = correction_doubled[32:9] != {24{correction_doubled[32]}};
-  assign correction_limited = correction_overflow ? {correction_doubled[32], {9{!correction_doubled[32]}}} : correction_doubled[9:0];
-  assign correction_rounded = (11'(correction_limited) + 11'sd1) >>> 1;
-  assign correction_next = (correction_rounded == 11'sd256) ? 9'sd255 : correction_rounded[8:0];
+  // Estimate
+  assign estimate_rounded = (sum + ESTIMATE_ROUND) >>> ESTIMATE_SHIFT;
+  assign estimate_overflow = estimate_rounded[23:11] != {13{estimate_rounded[23]}};
+  assign estimate_limited = estimate_overflow ? {estimate_rounded[23], {11{!estimate_rounded[23]}}} : estimate_rounded[11:0];
 
   always_ff @(posedge datapath_clk) begin
-    correction <= correction_next;
+    if (step == ESTIMATE_READY) begin
+      estimate <= gate_closed ? 12'sd0 : estimate_limited;
+    end
   end
 
-  assign weight_difference = 10'($signed(weight[0])) - 10'(correction);
+  // Step
+  // We round after the shift: (2y >>> s) + 1, halved, equals (y + 2^(s-1)) >>> s for s > 0 and y
+  // for s = 0.
+  assign correction_doubled = (21'(response) <<< 1) >>> step_shift;
+  assign correction_rounded = (22'(correction_doubled) + 22'sd1) >>> 1;
 
-  assign weight_overflow = weight_difference[9:7] != {3{weight_difference[9]}};
-  assign weight_new = weight_overflow ? {weight_difference[9], {7{!weight_difference[9]}}} : weight_difference[7:0];
+  always_ff @(posedge datapath_clk) begin
+    if (step == CORRECT) begin
+      correction <= correction_rounded[19:0];
+    end
+  end
 
-  // Weight register
-  // The register shifts by four to load and to write out a word, and by one to rotate under
-  // the multiplier or to take an updated weight.
-  assign shift_four = weight_load || weight_store;
-  assign shift_one = computing && (rotate || update);
-  assign weight_tail = update ? weight_new : weight[0];
+  // New sum of w[0..3]
+  // A negative amplitude term turns the step around. The limit is 1.5 h, at most 190. The sum,
+  // the limit and the new sum each take a cycle of their own, because together with the compare
+  // they missed the clock by 3.3 ns on the routed chip.
+  assign weight_sum_next = 10'($signed(weight[0])) + 10'($signed(weight[1])) + 10'($signed(weight[2])) + 10'($signed(weight[3]));
+  assign limit_next = 9'(height) + 9'(height >>> 1);
+  assign balance_next = amplitude[11] ? 21'(weight_sum) + 21'(correction) : 21'(weight_sum) - 21'(correction);
 
-  always_ff @(posedge weight_clk) begin
-    if (shift_four) begin
-      for (int j = 0; j < 12; j++) begin
-        weight[j] <= weight[j + 4];
-      end
-      for (int b = 0; b < 4; b++) begin
-        weight[12 + b] <= read_data[8 * b +: 8];
-      end
-    end else begin
-      for (int j = 0; j < 15; j++) begin
-        weight[j] <= weight[j + 1];
+  always_ff @(posedge datapath_clk) begin
+    if (step == SATURATE) begin
+      weight_sum <= weight_sum_next;
+      limit <= limit_next;
+    end
+  end
+
+  always_ff @(posedge datapath_clk) begin
+    if (step == BALANCE) begin
+      balance <= balance_next;
+    end
+  end
+
+  always_ff @(posedge datapath_clk) begin
+    if (step == LIMIT) begin
+      if (balance > 21'(limit)) begin
+        offset <= limit;
+      end else if (balance < -21'(limit)) begin
+        offset <= -limit;
+      end else begin
+        offset <= balance[8:0];
       end
-      weight[15] <= weight_tail;
     end
   end
 
-  assign weight_word = {weight[3], weight[2], weight[1], weight[0]};
+  // Outcome
+  // A shaped replica or h <= 0 leaves the channel alone, and so does a zero amplitude term on a
+  // slow code. A fast code or a saturated tap term writes w[0..3] as 0.
+  assign clear = fast_code || (tap_clipped != '0);
+  assign offset_write = !shaped && height_positive && (fast_code || (amplitude != 12'sd0));
+
+  assign weight_word = weight;
 
 endmodule
