// Shared LMS engine. A dump of an active channel with LMS enabled sets the channel's pending bit
// and time stamp. When idle, the engine takes the lowest pending channel, reads its readout taps
// tap_i[0..4], four weight words and CODE_RATE over the lane's store bus, and lets the datapath
// form the offset weights w[0..3]. WEIGHT word 21 goes back as a single write when the datapath
// asks for one and the channel is still active, and its write_done ends the channel and updates
// the worst time. A channel that the update leaves alone ends with its compute.
module lms_engine #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  lms_enable,
  input  logic [4:0]            tap_shift,
  input  logic [4:0]            step_shift,
  input  logic [6*LANES-1:0]    active,
  input  logic [LANES-1:0]      dump_valid,
  input  logic [3*LANES-1:0]    dump_slot,
  output logic                  request_valid,
  output logic [2:0]            request_lane,
  output logic                  request_write,
  output logic                  request_lock,
  output logic [7:0]            request_address,
  output logic [31:0]           request_data,
  input  logic                  request_ready,
  input  logic                  read_valid,
  input  logic [31:0]           read_data,
  input  logic                  write_done,
  output logic [6*LANES-1:0]    pending,
  output logic [31:0]           worst_cycles
);

  localparam int CHANNELS = 6 * LANES;

  // Stamps wrap at 8,192 cycles, twice the block that every channel must be served in.
  localparam int TIME_BITS = 13;

  typedef enum logic [1:0] {
    IDLE,
    READ,
    COMPUTE,
    WRITE
  } state_t;

  state_t state;

  logic [CHANNELS-1:0] dump_hit;
  logic [CHANNELS-1:0] lowest;
  logic [CHANNELS-1:0] take;
  logic [CHANNELS-1:0] stamp_clk;
  logic                start;

  logic [TIME_BITS-1:0]          cycle_count;
  logic [TIME_BITS*CHANNELS-1:0] dump_times;
  logic [TIME_BITS-1:0]          pick_time;
  logic [TIME_BITS-1:0]          service_time;
  logic [TIME_BITS-1:0]          elapsed;
  logic [TIME_BITS-1:0]          worst;

  logic [2:0] pick_lane;
  logic [2:0] pick_slot;
  logic [2:0] slot;
  logic       channel_active;

  logic       accept;
  logic [3:0] request_count;
  logic [3:0] next_count;
  logic [2:0] base_slot;
  logic [7:0] region_base;
  logic [5:0] word_offset;

  logic [3:0] return_count;
  logic       tap_load;
  logic       weight_load;
  logic [1:0] weight_index;
  logic       rate_load;
  logic       compute_start;
  logic       compute_done;
  logic       offset_write;
  logic       write_back;
  logic       finish;

  // Dump events
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int s = 0; s < 6; s++) begin
        dump_hit[6 * lane + s] = lms_enable && dump_valid[lane] && (dump_slot[3 * lane +: 3] == 3'(s)) && active[6 * lane + s];
      end
    end
  end

  // Lowest pending channel
  assign lowest = pending & (~pending + 1'b1);
  assign start = (state == IDLE) && (pending != '0);
  assign take = start ? lowest : '0;

  always_comb begin
    pick_lane = '0;
    pick_slot = '0;
    pick_time = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      pick_lane = pick_lane | ({3{lowest[c]}} & 3'(c / 6));
      pick_slot = pick_slot | ({3{lowest[c]}} & 3'(c % 6));
      pick_time = pick_time | ({TIME_BITS{lowest[c]}} & dump_times[TIME_BITS * c +: TIME_BITS]);
    end
  end

  // Pending bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~take) | dump_hit;
    end
  end

  // Dump time stamps
  for (genvar c = 0; c < CHANNELS; c++) begin : g_stamp
    logic [TIME_BITS-1:0] dump_time;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (dump_hit[c]),
      .test_enable (scan_en),
      .gated_clk   (stamp_clk[c])
    );

    always_ff @(posedge stamp_clk[c]) begin
      dump_time <= cycle_count;
    end

    assign dump_times[TIME_BITS * c +: TIME_BITS] = dump_time;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      service_time <= pick_time;
    end
  end

  // Sequence
  // Returns 0 to 4 are the taps, 5 to 8 the weight words and 9 CODE_RATE.
  assign tap_load = read_valid && (return_count < 4'd5);
  assign weight_load = read_valid && (return_count >= 4'd5) && (return_count < 4'd9);
  assign weight_index = return_count[1:0] - 2'd1;
  assign rate_load = read_valid && (return_count == 4'd9);
  assign accept = request_valid && request_ready;
  assign finish = (state == WRITE) && write_done;
  assign channel_active = active[6 * request_lane + slot];
  assign write_back = compute_done && channel_active && offset_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= READ;
          end
        end
        READ: begin
          if (compute_start) begin
            state <= COMPUTE;
          end
        end
        COMPUTE: begin
          if (write_back) begin
            state <= WRITE;
          end else if (compute_done) begin
            state <= IDLE;
          end
        end
        WRITE: begin
          if (finish) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Start the datapath a cycle after the last word, so read_valid does not reach its arithmetic
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compute_start <= 1'b0;
    end else begin
      compute_start <= (state == READ) && read_valid && (return_count == 4'd9);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_count <= '0;
    end else if (start) begin
      return_count <= '0;
    end else if (read_valid) begin
      return_count <= return_count + 1'b1;
    end
  end

  // Store requests
  // Requests 0 to 9 read taps 0 to 4, the weight words and CODE_RATE, and request 10 writes
  // WEIGHT word 21.
  assign next_count = start ? 4'd0 : request_count + 1'b1;
  assign base_slot = start ? pick_slot : slot;

  always_comb begin
    case (next_count)
      4'd0: word_offset = 6'd28;
      4'd1: word_offset = 6'd30;
      4'd2: word_offset = 6'd32;
      4'd3: word_offset = 6'd34;
      4'd4: word_offset = 6'd36;
      4'd5: word_offset = 6'd21;
      4'd6: word_offset = 6'd22;
      4'd7: word_offset = 6'd23;
      4'd8: word_offset = 6'd24;
      4'd9: word_offset = 6'd1;
      default: word_offset = 6'd21;
    endcase
  end

  always_comb begin
    case (base_slot)
      3'd0: region_base = 8'd0;
      3'd1: region_base = 8'd42;
      3'd2: region_base = 8'd84;
      3'd3: region_base = 8'd126;
      3'd4: region_base = 8'd168;
      default: region_base = 8'd210;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_count <= '0;
      request_address <= '0;
      request_lane <= '0;
      slot <= '0;
    end else if (start) begin
      request_valid <= 1'b1;
      request_count <= next_count;
      request_address <= region_base + 8'(word_offset);
      request_lane <= pick_lane;
      slot <= pick_slot;
    end else if (accept) begin
      request_valid <= (request_count != 4'd9) && (request_count != 4'd10);
      request_count <= next_count;
      request_address <= region_base + 8'(word_offset);
    end else if ((state == COMPUTE) && write_back) begin
      request_valid <= 1'b1;
    end
  end

  // A single word needs no lock, because the lane can never see part of it.
  assign request_write = request_count > 4'd9;
  assign request_lock = 1'b0;

  // Worst dump-to-write time
  assign elapsed = cycle_count - service_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      worst <= '0;
    end else if (finish && (elapsed > worst)) begin
      worst <= elapsed;
    end
  end

  assign worst_cycles = 32'(worst);

  lms_datapath u_datapath (
    .clk           (clk),
    .scan_en       (scan_en),
    .tap_shift     (tap_shift),
    .step_shift    (step_shift),
    .read_data     (read_data),
    .tap_load      (tap_load),
    .weight_load   (weight_load),
    .weight_index  (weight_index),
    .rate_load     (rate_load),
    .compute_start (compute_start),
    .computing     (state == COMPUTE),
    .compute_done  (compute_done),
    .offset_write  (offset_write),
    .weight_word   (request_data)
  );

endmodule
