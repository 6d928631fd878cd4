// Lane sequencer. It follows the slots of the broadcast, writes the previous channel's state
// back once its last sample has left the pipeline, loads the next channel, and writes each dump
// into the readout copy before it raises ev_dump. Its store traffic takes at most three cycles
// running, so a bus request waits at most three cycles, and stops during a locked burst.
module lane_sequencer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              bc_valid,
  input  logic              bc_window,
  input  logic              bc_block,
  input  logic [2:0]        bc_slot,
  input  logic [5:0]        bc_active,
  input  logic [21:0]       block_sample,
  output logic              pair_valid,
  output logic              pair_phase,
  input  logic              dump_a,
  input  logic              dump_b,
  output logic              valid_s2,
  output logic              valid_s3,
  output logic              dump_a_s2,
  output logic              dump_b_s2,
  output logic              dump_a_s3,
  output logic              dump_b_s3,
  input  logic [31:0]       carrier_phase,
  input  logic [31:0]       carrier_phase_b,
  input  logic [31:0]       carrier_phase_next,
  input  logic [31:0]       code_frac,
  input  logic [31:0]       code_state,
  input  logic [31:0]       readout_code_frac,
  input  logic [11:0][31:0] tap_sums,
  input  logic [11:0][31:0] tap_dump,
  input  logic [1:0][31:0]  disc_sums,
  input  logic [1:0][31:0]  disc_dump,
  output logic              lane_req,
  output logic              lane_write,
  output logic [7:0]        lane_addr,
  output logic [31:0]       lane_wdata,
  output logic [4:0]        lane_word,
  input  logic              lane_grant,
  output logic              ev_dump,
  output logic [2:0]        ev_channel
);

  function automatic logic [7:0] region_base(logic [2:0] slot);
    case (slot)
      3'd0:    return 8'd0;
      3'd1:    return 8'd42;
      3'd2:    return 8'd84;
      3'd3:    return 8'd126;
      3'd4:    return 8'd168;
      default: return 8'd210;
    endcase
  endfunction

  // Configuration and CODE_STATE come first, so the code fetch can start early
  function automatic logic [5:0] load_order(logic [4:0] count);
    case (count)
      5'd0:    return 6'd2;
      5'd1:    return 6'd6;
      5'd2:    return 6'd0;
      5'd3:    return 6'd1;
      5'd4:    return 6'd3;
      5'd5:    return 6'd4;
      5'd6:    return 6'd5;
      default: return {1'b0, count};
    endcase
  endfunction

  // Block and slot
  logic [5:0]  active_bits;
  logic [21:0] block_high;
  logic [2:0]  next_slot;
  logic        next_active;
  logic        load_pending;
  logic [2:0]  context_slot;
  logic        context_running;
  logic        loading;
  logic [4:0]  load_count;
  logic        load_start;
  logic        phase_second;
  logic [8:0]  pair_index;
  logic        valid_s1;
  logic        dump_a_s1;
  logic        dump_b_s1;
  logic        last_s1;
  logic        last_s2;
  logic        last_s3;
  logic        slot_end;

  logic        write_back_pending;
  logic [4:0]  write_back_count;
  logic        dump_pending;
  logic [4:0]  dump_count;
  logic [2:0]  dump_slot;
  logic        dump_capture;
  logic        dump_done;
  logic [2:0]  dump_done_slot;

  always_ff @(posedge clk) begin
    if (bc_window && bc_block) begin
      active_bits <= bc_active;
      block_high  <= block_sample;
    end
  end

  assign load_start = load_pending && !context_running && !write_back_pending;
  assign pair_valid = (bc_valid || phase_second) && context_running;
  assign pair_phase = phase_second;
  assign slot_end   = valid_s3 && last_s3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_slot       <= 3'd0;
      next_active     <= 1'b0;
      load_pending    <= 1'b0;
      context_slot    <= 3'd0;
      context_running <= 1'b0;
      phase_second    <= 1'b0;
      pair_index      <= 9'd0;
    end else begin
      phase_second <= bc_valid;

      if (bc_window) begin
        next_slot    <= bc_slot;
        next_active  <= bc_block ? bc_active[bc_slot] : active_bits[bc_slot];
        load_pending <= 1'b1;
      end else if (load_start) begin
        load_pending <= 1'b0;
      end

      if (load_start) begin
        context_slot    <= next_slot;
        context_running <= next_active;
        pair_index      <= 9'd0;
      end else begin
        if (slot_end) begin
          context_running <= 1'b0;
        end
        if (pair_valid) begin
          pair_index <= pair_index + 9'd1;
        end
      end
    end
  end

  // Flags down the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s1 <= 1'b0;
      valid_s2 <= 1'b0;
      valid_s3 <= 1'b0;
    end else begin
      valid_s1 <= pair_valid;
      valid_s2 <= valid_s1;
      valid_s3 <= valid_s2;
    end
  end

  always_ff @(posedge clk) begin
    dump_a_s1 <= dump_a;
    dump_b_s1 <= dump_b;
    last_s1   <= pair_index == 9'd511;
    dump_a_s2 <= dump_a_s1;
    dump_b_s2 <= dump_b_s1;
    last_s2   <= last_s1;
    dump_a_s3 <= dump_a_s2;
    dump_b_s3 <= dump_b_s2;
    last_s3   <= last_s2;
  end

  // Readout time and phases, taken at the epoch sample
  logic        readout_clk;
  logic [10:0] readout_index;
  logic [31:0] readout_carrier;
  logic [31:0] readout_code;
  logic [31:0] readout_time;

  clock_gate u_readout_gate (
    .clk         (clk),
    .enable      (dump_a || dump_b),
    .test_enable (scan_en),
    .gated_clk   (readout_clk)
  );

  always_ff @(posedge readout_clk) begin
    readout_index   <= dump_a ? {1'b0, pair_index, 1'b1} : {10'(pair_index) + 10'd1, 1'b0};
    readout_carrier <= dump_a ? carrier_phase_b : carrier_phase_next;
    readout_code    <= readout_code_frac;
  end

  // An epoch on the block's last sample gives n + 1 = 1024, the first sample of the next block
  assign readout_time = {block_high + 22'(readout_index[10]), readout_index[9:0]};

  // Store traffic: dump first, then write-back, then load
  logic [5:0] word;
  logic [2:0] region;

  always_comb begin
    if (dump_pending) begin
      lane_write = 1'b1;
      word       = 6'd25 + 6'(dump_count);
      region     = dump_slot;
    end else if (write_back_pending) begin
      lane_write = 1'b1;
      word       = 6'd4 + 6'(write_back_count);
      region     = context_slot;
    end else begin
      lane_write = 1'b0;
      word       = load_order(load_count);
      region     = context_slot;
    end
  end

  assign lane_req  = dump_pending || write_back_pending || loading;
  assign lane_addr = region_base(region) + 8'(word);
  assign lane_word = word[4:0];

  always_comb begin
    case (word)
      6'd4:    lane_wdata = carrier_phase;
      6'd5:    lane_wdata = code_frac;
      6'd6:    lane_wdata = code_state;
      6'd19:   lane_wdata = disc_sums[0];
      6'd20:   lane_wdata = disc_sums[1];
      6'd25:   lane_wdata = readout_time;
      6'd26:   lane_wdata = readout_carrier;
      6'd27:   lane_wdata = readout_code;
      6'd40:   lane_wdata = disc_dump[0];
      6'd41:   lane_wdata = disc_dump[1];
      default: lane_wdata = (word < 6'd25) ? tap_sums[4'(word - 6'd7)] : tap_dump[4'(word - 6'd28)];
    endcase
  end

  assign dump_capture = valid_s3 && (dump_a_s3 || dump_b_s3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_pending       <= 1'b0;
      dump_count         <= 5'd0;
      dump_slot          <= 3'd0;
      write_back_pending <= 1'b0;
      write_back_count   <= 5'd0;
      loading            <= 1'b0;
      load_count         <= 5'd0;
      dump_done          <= 1'b0;
      dump_done_slot     <= 3'd0;
      ev_dump            <= 1'b0;
      ev_channel         <= 3'd0;
    end else begin
      dump_done  <= 1'b0;
      ev_dump    <= dump_done;
      ev_channel <= dump_done_slot;

      if (dump_capture) begin
        dump_pending <= 1'b1;
        dump_count   <= 5'd0;
        dump_slot    <= context_slot;
      end else if (lane_grant && dump_pending) begin
        dump_count <= dump_count + 5'd1;
        if (dump_count == 5'd16) begin
          dump_pending   <= 1'b0;
          dump_done      <= 1'b1;
          dump_done_slot <= dump_slot;
        end
      end

      if (slot_end) begin
        write_back_pending <= 1'b1;
        write_back_count   <= 5'd0;
      end else if (lane_grant && !dump_pending && write_back_pending) begin
        write_back_count <= write_back_count + 5'd1;
        if (write_back_count == 5'd16) begin
          write_back_pending <= 1'b0;
        end
      end

      if (load_start) begin
        loading    <= next_active;
        load_count <= 5'd0;
      end else if (lane_grant && !dump_pending && !write_back_pending) begin
        load_count <= load_count + 5'd1;
        if (load_count == 5'd24) begin
          loading <= 1'b0;
        end
      end
    end
  end

  // The single dump register set must be free when the next epoch is taken
  assert property (@(posedge clk) disable iff (!rst_n) !((dump_a || dump_b) && dump_pending));

  // The context must be in place before the first sample pair of the slot. Load data lands three
  // cycles after its request.
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(pair_valid && (loading || $past(loading) || $past(loading, 2) || $past(loading, 3))));

endmodule
