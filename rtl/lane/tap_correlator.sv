// Six complex tap accumulators with their dump registers.
module tap_correlator (
  input  logic                clk,
  input  logic                scan_en,
  input  logic [5:0]          tap_chips_a,
  input  logic [5:0]          tap_chips_b,
  input  logic signed [5:0]   wi_a,
  input  logic signed [5:0]   wq_a,
  input  logic signed [5:0]   wi_b,
  input  logic signed [5:0]   wq_b,
  input  logic                valid_s2,
  input  logic                dump_a_s2,
  input  logic                dump_b_s2,
  input  logic                load_valid,
  input  logic [4:0]          load_word,
  input  logic [31:0]         load_data,
  output logic [11:0][31:0]   sums,
  output logic [11:0][31:0]   dump_sums
);

  // Stage 2
  logic [5:0] chips_a_s2;
  logic [5:0] chips_b_s2;

  always_ff @(posedge clk) begin
    chips_a_s2 <= tap_chips_a;
    chips_b_s2 <= tap_chips_b;
  end

  // Stage 3, accumulators in store order (tap_i[t] at 2t, tap_q[t] at 2t + 1). The bank is
  // clocked only while it accumulates or loads, and in a load cycle the other accumulators add
  // zero to themselves.
  logic              bank_load;
  logic              bank_clk;
  logic              dump;
  logic [11:0][31:0] totals;
  logic [11:0][31:0] next_sums;

  assign bank_load = load_valid && load_word >= 5'd7 && load_word <= 5'd18;
  assign dump      = dump_a_s2 || dump_b_s2;

  clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (valid_s2 || bank_load),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_comb begin
    for (int k = 0; k < 12; k++) begin
      logic signed [5:0] value_a;
      logic signed [5:0] value_b;
      logic signed [6:0] term_a;
      logic signed [6:0] term_b;
      logic signed [7:0] increment;
      value_a = k[0] ? wq_a : wi_a;
      value_b = k[0] ? wq_b : wi_b;
      term_a = chips_a_s2[k / 2] ? -7'(value_a) : 7'(value_a);
      term_b = chips_b_s2[k / 2] ? -7'(value_b) : 7'(value_b);
      // An epoch after the first sample closes the sums there, so the second starts the new ones
      increment = valid_s2 ? 8'(term_a) + (dump_a_s2 ? 8'sd0 : 8'(term_b)) : 8'sd0;
      totals[k] = sums[k] + 32'(increment);
      if (load_valid && load_word == 5'(7 + k)) begin
        next_sums[k] = load_data;
      end else if (valid_s2 && dump) begin
        next_sums[k] = dump_a_s2 ? 32'(term_b) : 32'd0;
      end else begin
        next_sums[k] = totals[k];
      end
    end
  end

  always_ff @(posedge bank_clk) begin
    sums <= next_sums;
  end

  // Dump registers
  logic dump_clk;

  clock_gate u_dump_gate (
    .clk         (clk),
    .enable      (valid_s2 && dump),
    .test_enable (scan_en),
    .gated_clk   (dump_clk)
  );

  always_ff @(posedge dump_clk) begin
    dump_sums <= totals;
  end

endmodule
