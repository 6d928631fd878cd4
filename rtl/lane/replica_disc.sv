// Shaped replica from the 16 stored weights and the complex discriminator accumulator.
module replica_disc (
  input  logic               clk,
  input  logic               scan_en,
  input  logic [3:0]         segment_a,
  input  logic [3:0]         segment_b,
  input  logic               transition_a,
  input  logic               transition_b,
  input  logic               negative_a,
  input  logic               negative_b,
  input  logic signed [5:0]  wi_a,
  input  logic signed [5:0]  wq_a,
  input  logic signed [5:0]  wi_b,
  input  logic signed [5:0]  wq_b,
  input  logic               valid_s3,
  input  logic               dump_a_s3,
  input  logic               dump_b_s3,
  input  logic               load_valid,
  input  logic [4:0]         load_word,
  input  logic [31:0]        load_data,
  output logic [1:0][31:0]   sums,
  output logic [1:0][31:0]   dump_sums
);

  function automatic logic signed [8:0] replica(logic [127:0] weights, logic [3:0] segment,
                                                logic transition, logic negative);
    logic signed [7:0] weight;
    weight = weights[{segment, 3'd0} +: 8];
    if (!transition) begin
      return 9'sd0;
    end
    return negative ? -9'(weight) : 9'(weight);
  endfunction

  // Weights, one clock gate per store word
  logic [3:0]        weight_clk;
  logic [3:0][31:0]  weights;

  for (genvar k = 0; k < 4; k++) begin : g_weight
    clock_gate u_weight_gate (
      .clk         (clk),
      .enable      (load_valid && load_word == 5'(21 + k)),
      .test_enable (scan_en),
      .gated_clk   (weight_clk[k])
    );

    logic [31:0] weight_word;

    always_ff @(posedge weight_clk[k]) begin
      weight_word <= load_data;
    end

    assign weights[k] = weight_word;
  end

  // Stage 2
  logic signed [8:0] replica_a_s2;
  logic signed [8:0] replica_b_s2;

  always_ff @(posedge clk) begin
    replica_a_s2 <= replica(weights, segment_a, transition_a, negative_a);
    replica_b_s2 <= replica(weights, segment_b, transition_b, negative_b);
  end

  // Stage 3
  logic signed [13:0] product_ai_s3;
  logic signed [13:0] product_aq_s3;
  logic signed [13:0] product_bi_s3;
  logic signed [13:0] product_bq_s3;

  always_ff @(posedge clk) begin
    product_ai_s3 <= 14'(replica_a_s2 * wi_a);
    product_aq_s3 <= 14'(replica_a_s2 * wq_a);
    product_bi_s3 <= 14'(replica_b_s2 * wi_b);
    product_bq_s3 <= 14'(replica_b_s2 * wq_b);
  end

  // Stage 4, clocked only while it accumulates or loads
  logic               bank_load;
  logic               bank_clk;
  logic               dump;
  logic signed [14:0] increment_i;
  logic signed [14:0] increment_q;
  logic [1:0][31:0]   totals;
  logic [1:0][31:0]   next_sums;

  assign bank_load = load_valid && (load_word == 5'd19 || load_word == 5'd20);
  assign dump      = dump_a_s3 || dump_b_s3;

  clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (valid_s3 || bank_load),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  assign increment_i = valid_s3 ? 15'(product_ai_s3) + (dump_a_s3 ? 15'sd0 : 15'(product_bi_s3)) : 15'sd0;
  assign increment_q = valid_s3 ? 15'(product_aq_s3) + (dump_a_s3 ? 15'sd0 : 15'(product_bq_s3)) : 15'sd0;
  assign totals[0]   = sums[0] + 32'(increment_i);
  assign totals[1]   = sums[1] + 32'(increment_q);

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      if (load_valid && load_word == 5'(19 + k)) begin
        next_sums[k] = load_data;
      end else if (valid_s3 && dump) begin
        next_sums[k] = dump_a_s3 ? 32'(k == 0 ? product_bi_s3 : product_bq_s3) : 32'd0;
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
    .enable      (valid_s3 && dump),
    .test_enable (scan_en),
    .gated_clk   (dump_clk)
  );

  always_ff @(posedge dump_clk) begin
    dump_sums <= totals;
  end

endmodule
