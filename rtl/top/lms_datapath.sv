// Arithmetic of the LMS offset update for one channel at a time. The readout taps are scaled into
// 12-bit terms as they arrive, and the weight words leave w[0..3], the slope height h and a flag
// for a shaped replica. After the last word one 8x12 multiplier runs two passes through the
// accumulator: the offset table against t[1..4] gives the estimate, then w[0..3] against the
// amplitude term and h against the estimate give the predicted response. Its rounded step moves
// the sum of w[0..3], which is limited and spread back over the four weights.
module lms_datapath (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [4:0]  tap_shift,
  input  logic [4:0]  step_shift,
  input  logic [31:0] read_data,
  input  logic        tap_load,
  input  logic        weight_load,
  input  logic [1:0]  weight_index,
  input  logic        rate_load,
  input  logic        compute_start,
  input  logic        computing,
  output logic        compute_done,
  output logic        offset_write,
  output logic [31:0] weight_word
);

  // Offset table C[1..4] from the left, the gate in sixteenths of the amplitude term and the
  // shift of the estimate. They follow LMS_OFFSET_TABLE, LMS_OFFSET_GATE and
  // LMS_OFFSET_ESTIMATE_SHIFT of the reference model, and each table entry must fit in 8 bits.
  localparam logic [31:0] OFFSET_TABLE = {-8'sd13, 8'sd24, -8'sd25, 8'sd16};
  localparam int OFFSET_GATE = 4;
  localparam int ESTIMATE_SHIFT = 5;

  localparam logic signed [23:0] ESTIMATE_ROUND = (ESTIMATE_SHIFT > 0) ? 24'sd1 <<< (ESTIMATE_SHIFT - 1) : 24'sd0;

  // Schedule, counted in cycles from the first operand:
  //   0 to 3    table entries and t[1..4] into the multiplier
  //   2 to 5    products accumulate
  //   6         estimate taken, sum cleared
  //   6 to 10   w[0..3] with the amplitude term, then h with the estimate
  //   8 to 12   products accumulate
  //   13        response saturates to 20 bits, sum of w[0..3] and limit taken
  //   14        rounded step
  //   15        new sum of w[0..3]
  //   16        new sum limited
  //   17        weights spread out
  localparam logic [5:0] ESTIMATE_SUM_FIRST = 6'd2;
  localparam logic [5:0] ESTIMATE_SUM_LAST = 6'd5;
  localparam logic [5:0] ESTIMATE_READY = 6'd6;
  localparam logic [5:0] RESPONSE_FIRST = 6'd6;
  localparam logic [5:0] RESPONSE_SUM_FIRST = 6'd8;
  localparam logic [5:0] RESPONSE_SUM_LAST = 6'd12;
  localparam logic [5:0] SATURATE = 6'd13;
  localparam logic [5:0] CORRECT = 6'd14;
  localparam logic [5:0] BALANCE = 6'd15;
  localparam logic [5:0] LIMIT = 6'd16;
  localparam logic [5:0] UPDATE = 6'd17;

  logic datapath_clk;
  logic tap_clk;
  logic weight_clk;

  logic [5:0] step;
  logic       accumulate;
  logic       update;

  logic signed [31:0] tap_scaled;
  logic               tap_overflow;
  logic signed [11:0] tap_limited;
  logic signed [11:0] tap_0;
  logic signed [11:0] tap_1;
  logic signed [11:0] tap_2;
  logic signed [11:0] tap_3;
  logic signed [11:0] tap_4;
  logic [4:0]         tap_clipped;

  logic               fast_code;
  logic [3:0][7:0]    weight;
  logic signed [7:0]  height;
  logic               shaped;
  logic signed [8:0]  height_sum;
  logic               height_positive;

  logic signed [12:0] amplitude_sum;
  logic signed [11:0] amplitude;
  logic [11:0]        amplitude_magnitude;
  logic [11:0]        tap_0_magnitude;
  logic               gate_closed;

  logic signed [7:0]  multiplicand_next;
  logic signed [11:0] regressor_next;
  logic signed [7:0]  multiplicand;
  logic signed [11:0] regressor;
  logic signed [19:0] product;
  logic signed [23:0] sum;
  logic               sum_overflow;
  logic signed [23:0] sum_limited;
  logic signed [19:0] response;

  logic signed [23:0] estimate_rounded;
  logic               estimate_overflow;
  logic signed [11:0] estimate_limited;
  logic signed [11:0] estimate;

  logic signed [20:0] correction_doubled;
  logic signed [21:0] correction_rounded;
  logic signed [19:0] correction;
  logic signed [9:0]  weight_sum_next;
  logic signed [9:0]  weight_sum;
  logic signed [20:0] balance_next;
  logic signed [20:0] balance;
  logic signed [8:0]  limit_next;
  logic signed [8:0]  limit;
  logic signed [8:0]  offset;
  logic               clear;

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
    .enable      (weight_load | update),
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

  assign accumulate = ((step >= ESTIMATE_SUM_FIRST) && (step <= ESTIMATE_SUM_LAST))
                      || ((step >= RESPONSE_SUM_FIRST) && (step <= RESPONSE_SUM_LAST));
  assign update = computing && (step == UPDATE);
  assign compute_done = update;

  // Tap terms, taps 0 to 4 in order of arrival
  // A tap term that saturates is remembered with the tap, so that the five flags leave the
  // chain together with the last tap.
  assign tap_scaled = $signed(read_data) >>> tap_shift;

  assign tap_overflow = tap_scaled[31:11] != {21{tap_scaled[31]}};
  assign tap_limited = tap_overflow ? {tap_scaled[31], {11{!tap_scaled[31]}}} : tap_scaled[11:0];

  always_ff @(posedge tap_clk) begin
    tap_4 <= tap_limited;
    tap_3 <= tap_4;
    tap_2 <= tap_3;
    tap_1 <= tap_2;
    tap_0 <= tap_1;
    tap_clipped <= {tap_overflow, tap_clipped[4:1]};
  end

  // Fast code
  // CODE_RATE[31:29] set means at least 1/8 chip a sample.
  always_ff @(posedge clk) begin
    if (rate_load) begin
      fast_code <= read_data[31:29] != 3'd0;
    end
  end

  // Weight words
  // Word 21 holds w[0..3]. The others only give h from w[7] and w[8], which is kept in height
  // until w[8] arrives, and whether any of w[4..6] and w[9..15] is set.
  assign height_sum = 9'(height) + 9'($signed(read_data[7:0]));

  always_ff @(posedge weight_clk) begin
    if (weight_load) begin
      case (weight_index)
        2'd0: begin
          for (int b = 0; b < 4; b++) begin
            weight[b] <= read_data[8 * b +: 8];
          end
        end
        2'd1: begin
          height <= read_data[31:24];
          shaped <= read_data[23:0] != '0;
        end
        2'd2: begin
          height <= height_sum[8:1];
          shaped <= shaped || (read_data[31:8] != '0);
        end
        default: begin
          shaped <= shaped || (read_data != '0);
        end
      endcase
    end else begin
      for (int j = 0; j < 4; j++) begin
        weight[j] <= clear ? 8'd0 : 8'((10'(offset) + 10'(j)) >>> 2);
      end
    end
  end

  assign height_positive = !height[7] && (height != 8'sd0);

  // Amplitude term and gate
  assign amplitude_sum = 13'(tap_1) + 13'(tap_3);
  assign amplitude = amplitude_sum[12:1];
  assign amplitude_magnitude = amplitude[11] ? 12'(-amplitude) : amplitude;
  assign tap_0_magnitude = tap_0[11] ? 12'(-tap_0) : tap_0;
  assign gate_closed = (24'(tap_0_magnitude) << 4) > 24'(OFFSET_GATE) * 24'(amplitude_magnitude);

  // Operands
  always_comb begin
    multiplicand_next = '0;
    regressor_next = '0;
    case (step)
      6'd0: begin
        multiplicand_next = $signed(OFFSET_TABLE[31:24]);
        regressor_next = tap_1;
      end
      6'd1: begin
        multiplicand_next = $signed(OFFSET_TABLE[23:16]);
        regressor_next = tap_2;
      end
      6'd2: begin
        multiplicand_next = $signed(OFFSET_TABLE[15:8]);
        regressor_next = tap_3;
      end
      6'd3: begin
        multiplicand_next = $signed(OFFSET_TABLE[7:0]);
        regressor_next = tap_4;
      end
      RESPONSE_FIRST, 6'd7, 6'd8, 6'd9: begin
        multiplicand_next = $signed(weight[2'(step - RESPONSE_FIRST)]);
        regressor_next = amplitude;
      end
      6'd10: begin
        multiplicand_next = height;
        regressor_next = estimate;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge datapath_clk) begin
    multiplicand <= multiplicand_next;
    regressor <= regressor_next;
  end

  // Shared multiplier
  always_ff @(posedge datapath_clk) begin
    product <= multiplicand * regressor;
  end

  // Accumulator
  // Both sums stay within 2^21, so the 24-bit loop is a plain add that cannot overflow.
  assign sum_overflow = sum[23:19] != {5{sum[23]}};
  assign sum_limited = sum_overflow ? {{5{sum[23]}}, {19{!sum[23]}}} : sum;

  always_ff @(posedge datapath_clk) begin
    if (compute_start || (step == ESTIMATE_READY)) begin
      sum <= '0;
    end else if (accumulate) begin
      sum <= sum + 24'(product);
    end else if (step == SATURATE) begin
      sum <= sum_limited;
    end
  end

  assign response = sum[19:0];

  // Estimate
  assign estimate_rounded = (sum + ESTIMATE_ROUND) >>> ESTIMATE_SHIFT;
  assign estimate_overflow = estimate_rounded[23:11] != {13{estimate_rounded[23]}};
  assign estimate_limited = estimate_overflow ? {estimate_rounded[23], {11{!estimate_rounded[23]}}} : estimate_rounded[11:0];

  always_ff @(posedge datapath_clk) begin
    if (step == ESTIMATE_READY) begin
      estimate <= gate_closed ? 12'sd0 : estimate_limited;
    end
  end

  // Step
  // We round after the shift: (2y >>> s) + 1, halved, equals (y + 2^(s-1)) >>> s for s > 0 and y
  // for s = 0.
  assign correction_doubled = (21'(response) <<< 1) >>> step_shift;
  assign correction_rounded = (22'(correction_doubled) + 22'sd1) >>> 1;

  always_ff @(posedge datapath_clk) begin
    if (step == CORRECT) begin
      correction <= correction_rounded[19:0];
    end
  end

  // New sum of w[0..3]
  // A negative amplitude term turns the step around. The limit is 1.5 h, at most 190. The sum,
  // the limit and the new sum each take a cycle of their own, because together with the compare
  // they missed the clock by 3.3 ns on the routed chip.
  assign weight_sum_next = 10'($signed(weight[0])) + 10'($signed(weight[1])) + 10'($signed(weight[2])) + 10'($signed(weight[3]));
  assign limit_next = 9'(height) + 9'(height >>> 1);
  assign balance_next = amplitude[11] ? 21'(weight_sum) + 21'(correction) : 21'(weight_sum) - 21'(correction);

  always_ff @(posedge datapath_clk) begin
    if (step == SATURATE) begin
      weight_sum <= weight_sum_next;
      limit <= limit_next;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (step == BALANCE) begin
      balance <= balance_next;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (step == LIMIT) begin
      if (balance > 21'(limit)) begin
        offset <= limit;
      end else if (balance < -21'(limit)) begin
        offset <= -limit;
      end else begin
        offset <= balance[8:0];
      end
    end
  end

  // Outcome
  // A shaped replica or h <= 0 leaves the channel alone, and so does a zero amplitude term on a
  // slow code. A fast code or a saturated tap term writes w[0..3] as 0.
  assign clear = fast_code || (tap_clipped != '0);
  assign offset_write = !shaped && height_positive && (fast_code || (amplitude != 12'sd0));

  assign weight_word = weight;

endmodule
