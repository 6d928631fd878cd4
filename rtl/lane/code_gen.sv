// Code generator. The code NCO steps twice per cycle and gives the chips of both samples from a
// window of six chips (m - 2 to m + 3) cut out of two code words. The window start is m - 2
// modulo L, worked out at the context setup for any index, so it follows the chip index however
// far a shorter code leaves the index above L. It runs through the code in memory order, so at
// the end of the code it reads on into the padding chips that the host repeats after chip L - 1,
// and when it passes L it restarts at chip 0 or 1 from a copy of word 0 of the code, which we
// fetch in the context window. A window start that has just entered a word needs at most chip 6
// of it, so the following word is fetched only then and arrives long before use.
module code_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pair_valid,
  input  logic        load_valid,
  input  logic [4:0]  load_word,
  input  logic [31:0] load_data,
  output logic        fetch_req,
  output logic [9:0]  fetch_addr,
  output logic [2:0]  fetch_tag,
  input  logic        fill_valid,
  input  logic [2:0]  fill_tag,
  input  logic [63:0] fill_data,
  output logic        dump_a,
  output logic        dump_b,
  output logic [31:0] readout_code_frac,
  output logic [31:0] code_frac,
  output logic [31:0] code_state,
  output logic [5:0]  tap_chips_a,
  output logic [5:0]  tap_chips_b,
  output logic        transition_a,
  output logic        transition_b,
  output logic        negative_a,
  output logic        negative_b,
  output logic [3:0]  segment_a,
  output logic [3:0]  segment_b
);

  localparam logic [2:0] TAG_FIRST = 3'd0;
  localparam logic [2:0] TAG_LOW   = 3'd1;
  localparam logic [2:0] TAG_HIGH  = 3'd2;

  // Chip of each tap, from the five window chips at m - 2 to m + 2
  function automatic logic [5:0] tap_select(logic [4:0] chips, logic [1:0] quarter);
    logic early;
    logic late;
    early = quarter == 2'd0;
    late  = quarter == 2'd3;
    return {late  ? chips[4] : chips[3],
            early ? chips[2] : chips[3],
            late  ? chips[3] : chips[2],
            early ? chips[1] : chips[2],
            late  ? chips[2] : chips[1],
            early ? chips[0] : chips[1]};
  endfunction

  // Host words of the channel
  logic        rate_clk;
  logic [31:0] rate;
  logic [13:0] length;
  logic [2:0]  code_slot;
  logic [7:0]  integration;

  clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (load_valid && load_word == 5'd1),
    .test_enable (scan_en),
    .gated_clk   (rate_clk)
  );

  always_ff @(posedge rate_clk) begin
    rate <= load_data;
  end

  always_ff @(posedge clk) begin
    if (load_valid && load_word == 5'd2) begin
      length    <= load_data[13:0];
      code_slot <= load_data[18:16];
    end
    if (load_valid && load_word == 5'd3) begin
      integration <= load_data[7:0];
    end
  end

  // Code NCO
  // An index at or above the length, which a shorter code written while the channel runs can
  // leave, loses one length a sample until it is back in range. So each sample of the pair
  // compares against the length, and both outcomes of the pair are formed side by side.
  logic [31:0] frac;
  logic [13:0] chip;
  logic [7:0]  epoch_count;
  logic [32:0] sum_one;
  logic [33:0] sum_two;
  logic        carry_a;
  logic [1:0]  advance;
  logic [31:0] frac_b;
  logic [31:0] frac_next;
  logic [13:0] chip_next;
  logic        epoch_a;
  logic        epoch_b;
  logic        epoch;
  logic [7:0]  count_a;
  logic        dump_count_a;
  logic        dump_count_b;
  logic [7:0]  count_next;

  assign sum_one   = {1'b0, frac} + {1'b0, rate};
  assign sum_two   = {2'b0, frac} + {1'b0, rate, 1'b0};
  assign carry_a   = sum_one[32];
  assign frac_b    = sum_one[31:0];
  assign advance   = sum_two[33:32];
  assign frac_next = sum_two[31:0];

  code_wrap u_chip_wrap (
    .index    (chip),
    .length   (length),
    .carry_a  (carry_a),
    .advance  (advance),
    .wrap_a   (epoch_a),
    .wrap_b   (epoch_b),
    .next     (chip_next)
  );

  assign epoch = epoch_a || epoch_b;

  // Epoch count after each sample, cleared at a dump
  assign dump_count_a = epoch_count >= integration;
  assign count_a      = epoch_a ? (dump_count_a ? 8'd0 : epoch_count + 8'd1) : epoch_count;
  assign dump_count_b = count_a >= integration;
  assign count_next   = epoch_b ? (dump_count_b ? 8'd0 : count_a + 8'd1) : count_a;

  assign dump_a = pair_valid && epoch_a && dump_count_a;
  assign dump_b = pair_valid && epoch_b && dump_count_b && !dump_a;

  assign readout_code_frac = dump_a ? frac_b : frac_next;
  assign code_frac         = frac;
  assign code_state        = {8'd0, epoch_count, 2'd0, chip};

  always_ff @(posedge clk) begin
    if (load_valid && load_word == 5'd5) begin
      frac <= load_data;
    end else if (pair_valid) begin
      frac <= frac_next;
    end
    if (load_valid && load_word == 5'd6) begin
      chip        <= load_data[13:0];
      epoch_count <= load_data[23:16];
    end else if (pair_valid) begin
      chip        <= chip_next;
      epoch_count <= count_next;
    end
  end

  // Window start, in memory chips of the code slot
  logic [13:0] window_base;
  logic [13:0] window_next;
  logic        window_wrap_a;
  logic        window_wrap_b;
  logic        window_wrap;
  logic        window_cross;
  logic [13:0] setup_start;

  code_wrap u_window_wrap (
    .index    (window_base),
    .length   (length),
    .carry_a  (carry_a),
    .advance  (advance),
    .wrap_a   (window_wrap_a),
    .wrap_b   (window_wrap_b),
    .next     (window_next)
  );

  assign window_wrap = window_wrap_a || window_wrap_b;

  // Window start at m - 2, before it is taken modulo L
  assign setup_start = (chip < 14'd2) ? chip + length - 14'd2 : chip - 14'd2;

  // The start moves by at most two chips, so bit 6 toggles exactly when it enters the next word
  assign window_cross = !window_wrap && (window_next[6] != window_base[6]);

  // Context setup. Step 1 takes m - 2, steps 2 to 8 reduce it modulo L by restoring division, two
  // dividend bits a step, with the window start as the remainder. Steps 9 to 11 fetch word 0 and
  // the first two window words. The last fill lands 15 cycles after CODE_STATE is loaded, and
  // the sequencer loads 23 more context words after it before the first sample pair.
  logic [3:0]  setup_step;
  logic [9:0]  code_base;
  logic [9:0]  prefetch_word;
  logic [7:0]  start_word;
  logic [7:0]  setup_offset;
  logic        setup_fetch;
  logic        setup_divide;
  logic [13:0] dividend;
  logic [13:0] remainder_one;
  logic [13:0] remainder_two;

  // One step of restoring division: the remainder so far, below L, takes the next dividend bit
  function automatic logic [13:0] reduce(logic [13:0] remainder, logic next_bit, logic [13:0] divisor);
    logic [14:0] shifted;
    logic [15:0] difference;
    shifted    = {remainder, next_bit};
    difference = {1'b0, shifted} - {2'b00, divisor};
    return difference[15] ? shifted[13:0] : difference[13:0];
  endfunction

  assign remainder_one = reduce(window_base, dividend[13], length);
  assign remainder_two = reduce(remainder_one, dividend[12], length);

  assign start_word   = window_base[13:6];
  assign setup_divide = setup_step >= 4'd2 && setup_step <= 4'd8;
  assign setup_fetch  = setup_step >= 4'd9;

  always_comb begin
    case (setup_step)
      4'd9:    setup_offset = 8'd0;
      4'd10:   setup_offset = start_word;
      default: setup_offset = start_word + 8'd1;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_step <= 4'd0;
      fetch_req  <= 1'b0;
    end else begin
      if (load_valid && load_word == 5'd6) begin
        setup_step <= 4'd1;
      end else if (setup_step == 4'd11) begin
        setup_step <= 4'd0;
      end else if (setup_step != 4'd0) begin
        setup_step <= setup_step + 4'd1;
      end
      fetch_req <= setup_fetch || (pair_valid && (window_wrap || window_cross));
    end
  end

  always_ff @(posedge clk) begin
    if (setup_step == 4'd1) begin
      window_base <= 14'd0;
      dividend    <= setup_start;
      code_base   <= {code_slot, 7'd0} + {2'd0, code_slot, 5'd0};
    end else if (setup_divide) begin
      window_base <= remainder_two;
      dividend    <= {dividend[11:0], 2'b00};
    end else if (pair_valid) begin
      window_base <= window_next;
    end

    if (setup_fetch) begin
      fetch_addr <= code_base + {2'd0, setup_offset};
      fetch_tag  <= 3'(setup_step - 4'd9);
    end else if (window_wrap) begin
      fetch_addr <= code_base + 10'd1;
      fetch_tag  <= TAG_HIGH;
    end else begin
      fetch_addr <= prefetch_word;
      fetch_tag  <= TAG_HIGH;
    end

    if (setup_step == 4'd11) begin
      prefetch_word <= code_base + {2'd0, start_word} + 10'd2;
    end else if (pair_valid && window_wrap) begin
      prefetch_word <= code_base + 10'd2;
    end else if (pair_valid && window_cross) begin
      prefetch_word <= prefetch_word + 10'd1;
    end
  end

  // Window words
  logic        crossed;
  logic        wrapped;
  logic        first_clk;
  logic        low_clk;
  logic        high_clk;
  logic [63:0] first_word;
  logic [63:0] low_word;
  logic [63:0] high_word;

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (fill_valid && fill_tag == TAG_FIRST),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (crossed || wrapped || (fill_valid && fill_tag == TAG_LOW)),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  clock_gate u_high_gate (
    .clk         (clk),
    .enable      (fill_valid && fill_tag == TAG_HIGH),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge first_clk) begin
    first_word <= fill_data;
  end

  always_ff @(posedge high_clk) begin
    high_word <= fill_data;
  end

  // The low word follows a crossing or a wrap one cycle late, to keep the adder carry off its
  // 64 enables. In that cycle the start is chip 0 or 1 of the new word, and the chips come from
  // high_word or first_word directly.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crossed <= 1'b0;
      wrapped <= 1'b0;
    end else begin
      crossed <= pair_valid && window_cross;
      wrapped <= pair_valid && window_wrap;
    end
  end

  // Fills never meet a wrap or a crossing, since the fill of a crossing lands four cycles later
  always_ff @(posedge low_clk) begin
    if (fill_valid && fill_tag == TAG_LOW) begin
      low_word <= fill_data;
    end else if (wrapped) begin
      low_word <= first_word;
    end else begin
      low_word <= high_word;
    end
  end

  // Chip window, from the 69 chips that a start in the low word can reach
  logic [68:0] window_span;
  logic [5:0]  chips;
  logic [4:0]  chips_b;

  assign window_span = {high_word[4:0], low_word};

  always_comb begin
    if (wrapped) begin
      chips = window_base[0] ? first_word[6:1] : first_word[5:0];
    end else if (crossed) begin
      chips = window_base[0] ? high_word[6:1] : high_word[5:0];
    end else begin
      chips = 6'(window_span >> window_base[5:0]);
    end
  end

  assign chips_b = carry_a ? chips[5:1] : chips[4:0];

  // Stage 1
  always_ff @(posedge clk) begin
    tap_chips_a  <= tap_select(chips[4:0], frac[31:30]);
    tap_chips_b  <= tap_select(chips_b, frac_b[31:30]);
    transition_a <= frac[31] ? (chips[3] ^ chips[2]) : (chips[2] ^ chips[1]);
    transition_b <= frac_b[31] ? (chips_b[3] ^ chips_b[2]) : (chips_b[2] ^ chips_b[1]);
    negative_a   <= frac[31] ? chips[3] : chips[2];
    negative_b   <= frac_b[31] ? chips_b[3] : chips_b[2];
    segment_a    <= {~frac[31], frac[30:28]};
    segment_b    <= {~frac_b[31], frac_b[30:28]};
  end

endmodule
