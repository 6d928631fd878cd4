// Arithmetic of the LMS engine for one channel at a time. The readout taps are scaled into
// 12-bit terms as they arrive and the weights are shifted in four at a time. After the last word
// we run the regressor generator twice over its 16 values through one 20x12 multiplier: the first
// pass multiplies each regressor by its weight into the predicted response, the second by the
// saturated response, and the updated weights shift back into the weight register in order. For a
// fast code the first pass also sums the regressors along the slope direction, and the second pass
// takes that part out of each regressor before it reaches the multiplier.
module lms_datapath (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [4:0]  tap_shift,
  input  logic [4:0]  step_shift,
  input  logic [31:0] read_data,
  input  logic        tap_load,
  input  logic        weight_load,
  input  logic        rate_load,
  input  logic        weight_store,
  input  logic        compute_start,
  input  logic        computing,
  output logic        compute_done,
  output logic [31:0] weight_word
);

  // Schedule, counted in cycles from the first regressor:
  //   0 to 15   regressors for the predicted response and the slope sum
  //   1 to 16   weight register rotates under the multiplier
  //   2 to 17   products accumulate
  //   18        response saturates to 20 bits
  //   18 to 33  regressors again for the update
  //   21 to 36  updated weights shift in
  localparam logic [5:0] SUM_LAST = 6'd15;
  localparam logic [5:0] ROTATE_FIRST = 6'd1;
  localparam logic [5:0] ROTATE_LAST = 6'd16;
  localparam logic [5:0] ACCUMULATE_FIRST = 6'd2;
  localparam logic [5:0] ACCUMULATE_LAST = 6'd17;
  localparam logic [5:0] RESTART = 6'd17;
  localparam logic [5:0] SATURATE = 6'd18;
  localparam logic [5:0] UPDATE_FIRST = 6'd21;
  localparam logic [5:0] UPDATE_LAST = 6'd36;

  logic datapath_clk;
  logic tap_clk;
  logic weight_clk;

  logic [5:0] step;
  logic       rotate;
  logic       accumulate;
  logic       update;

  logic signed [31:0] tap_scaled;
  logic               tap_overflow;
  logic signed [11:0] tap_limited;
  logic signed [11:0] tap_1;
  logic signed [11:0] tap_2;
  logic signed [11:0] tap_3;
  logic signed [11:0] tap_4;
  logic signed [12:0] d1;
  logic signed [12:0] d2;
  logic signed [12:0] d3;

  logic               restart;
  logic               second_half;
  logic signed [12:0] near_difference;
  logic signed [12:0] far_difference;
  logic signed [17:0] interpolation_start;
  logic signed [17:0] interpolation_step;
  logic signed [17:0] interpolation;
  logic [3:0]         regressor_index;
  logic signed [14:0] negated_slope;
  logic               slope_overflow;
  logic signed [11:0] regressor_next;
  logic signed [11:0] regressor;

  logic               fast_code;
  logic [1:0]         direction;
  logic signed [15:0] direction_part;
  logic signed [15:0] direction_sum;
  logic signed [22:0] projection_scaled;
  logic signed [11:0] projection;
  logic signed [12:0] projection_part;
  logic signed [13:0] projected_slope;
  logic               projected_overflow;
  logic signed [11:0] projected_next;

  logic               second_pass;
  logic signed [19:0] multiplicand;
  logic signed [31:0] product;
  logic signed [23:0] sum;
  logic               sum_overflow;
  logic signed [23:0] sum_limited;
  logic signed [19:0] response;

  logic signed [32:0] correction_doubled;
  logic               correction_overflow;
  logic signed [9:0]  correction_limited;
  logic signed [10:0] correction_rounded;
  logic signed [8:0]  correction_next;
  logic signed [8:0]  correction;
  logic signed [9:0]  weight_difference;
  logic               weight_overflow;
  logic signed [7:0]  weight_new;

  // A packed array, so that every synthesis names its flops alike: as an unpacked array, one
  // flow kept it as a memory and mapped it to flops named by the flattened word.
  logic [15:0][7:0] weight;
  logic       shift_one;
  logic       shift_four;
  logic [7:0] weight_tail;

  // Clock gates
  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (compute_start | computing),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (tap_load),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (shift_one | shift_four),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  // Schedule
  always_ff @(posedge datapath_clk) begin
    if (compute_start) begin
      step <= '0;
    end else begin
      step <= step + 6'd1;
    end
  end

  assign rotate = (step >= ROTATE_FIRST) && (step <= ROTATE_LAST);
  assign accumulate = (step >= ACCUMULATE_FIRST) && (step <= ACCUMULATE_LAST);
  assign update = (step >= UPDATE_FIRST) && (step <= UPDATE_LAST);
  assign compute_done = computing && (step == UPDATE_LAST);

  // Tap terms, taps 1 to 4 in order of arrival
  assign tap_scaled = $signed(read_data) >>> tap_shift;

  assign tap_overflow = tap_scaled[31:11] != {21{tap_scaled[31]}};
  assign tap_limited = tap_overflow ? {tap_scaled[31], {11{!tap_scaled[31]}}} : tap_scaled[11:0];

  always_ff @(posedge tap_clk) begin
    tap_4 <= tap_limited;
    tap_3 <= tap_4;
    tap_2 <= tap_3;
    tap_1 <= tap_2;
  end

  assign d1 = 13'(tap_2) - 13'(tap_1);
  assign d2 = 13'(tap_3) - 13'(tap_2);
  assign d3 = 13'(tap_4) - 13'(tap_3);

  // Regressor generator
  // Within each half the interpolation numerator moves by a fixed step per segment, so we
  // keep it in a register and reload it at segments 0 and 8 instead of multiplying.
  assign restart = compute_start || (step == RESTART);
  assign second_half = !restart && (regressor_index[3] || (regressor_index == 4'd7));
  assign near_difference = second_half ? d2 : d1;
  assign far_difference = second_half ? d3 : d2;
  assign interpolation_start = (18'(near_difference) <<< 4) - 18'(near_difference) + 18'(far_difference);
  assign interpolation_step = (18'(far_difference) - 18'(near_difference)) <<< 1;

  always_ff @(posedge datapath_clk) begin
    if (restart || (regressor_index == 4'd7)) begin
      interpolation <= interpolation_start;
    end else begin
      interpolation <= interpolation + interpolation_step;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (restart) begin
      regressor_index <= '0;
    end else begin
      regressor_index <= regressor_index + 4'd1;
    end
  end

  assign negated_slope = -15'($signed(interpolation[17:4]));
  assign slope_overflow = negated_slope[14:11] != {4{negated_slope[14]}};
  assign regressor_next = slope_overflow ? {negated_slope[14], {11{!negated_slope[14]}}} : negated_slope[11:0];

  // Slope projection
  // CODE_RATE[31:29] set means at least 1/8 chip a sample, a transition wider than two segments.
  always_ff @(posedge clk) begin
    if (rate_load) begin
      fast_code <= read_data[31:29] != 3'd0;
    end
  end

  always_comb begin
    case (regressor_index)
      4'd4, 4'd11: direction = 2'd1;
      4'd5, 4'd6, 4'd9, 4'd10: direction = 2'd2;
      default: direction = 2'd0;
    endcase
  end

  assign direction_part = (direction == 2'd2) ? (16'(regressor_next) <<< 1) : (direction == 2'd1) ? 16'(regressor_next) : '0;

  always_ff @(posedge datapath_clk) begin
    if (compute_start) begin
      direction_sum <= '0;
    end else if ((step <= SUM_LAST) && fast_code) begin
      direction_sum <= direction_sum + direction_part;
    end
  end

  // 57/1024 stands in for 1/18, the inverse of the direction's squared norm.
  assign projection_scaled = (23'(direction_sum) <<< 6) - (23'(direction_sum) <<< 3) + 23'(direction_sum) + 23'sd512;

  always_ff @(posedge datapath_clk) begin
    projection <= projection_scaled[21:10];
  end

  assign projection_part = (direction == 2'd2) ? (13'(projection) <<< 1) : (direction == 2'd1) ? 13'(projection) : '0;
  assign projected_slope = 14'(regressor_next) - 14'(projection_part);
  assign projected_overflow = projected_slope[13:11] != {3{projected_slope[13]}};
  assign projected_next = projected_overflow ? {projected_slope[13], {11{!projected_slope[13]}}} : projected_slope[11:0];

  // The pass select is a register of its own because it steers the multiplier input.
  always_ff @(posedge datapath_clk) begin
    if (compute_start) begin
      second_pass <= 1'b0;
    end else if (step == RESTART) begin
      second_pass <= 1'b1;
    end
  end

  // The update pass feeds a zero regressor for segments 7 and 8. Their correction is then
  // zero at every step shift, which holds w[7] and w[8] without a separate bypass.
  always_ff @(posedge datapath_clk) begin
    if (second_pass && ((regressor_index == 4'd7) || (regressor_index == 4'd8))) begin
      regressor <= '0;
    end else if (second_pass) begin
      regressor <= projected_next;
    end else begin
      regressor <= regressor_next;
    end
  end

  // Shared multiplier
  assign multiplicand = second_pass ? response : 20'($signed(weight[0]));

  always_ff @(posedge datapath_clk) begin
    product <= multiplicand * regressor;
  end

  // Predicted response
  assign sum_overflow = sum[23:19] != {5{sum[23]}};
  assign sum_limited = sum_overflow ? {{5{sum[23]}}, {19{!sum[23]}}} : sum;

  always_ff @(posedge datapath_clk) begin
    if (compute_start) begin
      sum <= '0;
    end else if (accumulate) begin
      sum <= sum + product[23:0];
    end else if (step == SATURATE) begin
      sum <= sum_limited;
    end
  end

  assign response = sum[19:0];

  // Weight correction
  // We round after the shift: (2p >>> s) + 1, halved, equals (p + 2^(s-1)) >>> s for s > 0 and p
  // for s = 0, and needs only a short adder. Any correction beyond -256 to 255 saturates the
  // weight anyway, so the value is limited to 10 bits before rounding and 9 bits after.
  assign correction_doubled = (33'(product) <<< 1) >>> step_shift;
  assign correction_overflow = correction_doubled[32:9] != {24{correction_doubled[32]}};
  assign correction_limited = correction_overflow ? {correction_doubled[32], {9{!correction_doubled[32]}}} : correction_doubled[9:0];
  assign correction_rounded = (11'(correction_limited) + 11'sd1) >>> 1;
  assign correction_next = (correction_rounded == 11'sd256) ? 9'sd255 : correction_rounded[8:0];

  always_ff @(posedge datapath_clk) begin
    correction <= correction_next;
  end

  assign weight_difference = 10'($signed(weight[0])) - 10'(correction);

  assign weight_overflow = weight_difference[9:7] != {3{weight_difference[9]}};
  assign weight_new = weight_overflow ? {weight_difference[9], {7{!weight_difference[9]}}} : weight_difference[7:0];

  // Weight register
  // The register shifts by four to load and to write out a word, and by one to rotate under
  // the multiplier or to take an updated weight.
  assign shift_four = weight_load || weight_store;
  assign shift_one = computing && (rotate || update);
  assign weight_tail = update ? weight_new : weight[0];

  always_ff @(posedge weight_clk) begin
    if (shift_four) begin
      for (int j = 0; j < 12; j++) begin
        weight[j] <= weight[j + 4];
      end
      for (int b = 0; b < 4; b++) begin
        weight[12 + b] <= read_data[8 * b +: 8];
      end
    end else begin
      for (int j = 0; j < 15; j++) begin
        weight[j] <= weight[j + 1];
      end
      weight[15] <= weight_tail;
    end
  end

  assign weight_word = {weight[3], weight[2], weight[1], weight[0]};

endmodule
