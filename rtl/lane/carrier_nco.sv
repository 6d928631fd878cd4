// Carrier phase accumulator and wipe-off for two samples per cycle.
module carrier_nco (
  input  logic              clk,
  input  logic              scan_en,
  input  logic [63:0]       sample_word,
  input  logic              pair_valid,
  input  logic              pair_phase,
  input  logic              load_valid,
  input  logic [4:0]        load_word,
  input  logic [31:0]       load_data,
  output logic [31:0]       phase,
  output logic [31:0]       phase_b,
  output logic [31:0]       phase_next,
  output logic signed [5:0] wi_a,
  output logic signed [5:0] wq_a,
  output logic signed [5:0] wi_b,
  output logic signed [5:0] wq_b
);

  function automatic logic [7:0] band_sample(logic [15:0] sample, logic band);
    return band ? sample[15:8] : sample[7:0];
  endfunction

  // Returns {wi, wq} for one sample of {q, i} at octant k
  function automatic logic [11:0] wipe(logic [7:0] sample, logic [2:0] octant);
    logic signed [3:0] i;
    logic signed [3:0] q;
    logic signed [2:0] cosine;
    logic signed [2:0] sine;
    logic signed [5:0] wi;
    logic signed [5:0] wq;
    i = sample[3:0];
    q = sample[7:4];
    case (octant)
      3'd0:    begin cosine = 3'sd2;  sine = 3'sd1;  end
      3'd1:    begin cosine = 3'sd1;  sine = 3'sd2;  end
      3'd2:    begin cosine = -3'sd1; sine = 3'sd2;  end
      3'd3:    begin cosine = -3'sd2; sine = 3'sd1;  end
      3'd4:    begin cosine = -3'sd2; sine = -3'sd1; end
      3'd5:    begin cosine = -3'sd1; sine = -3'sd2; end
      3'd6:    begin cosine = 3'sd1;  sine = -3'sd2; end
      default: begin cosine = 3'sd2;  sine = -3'sd1; end
    endcase
    wi = i * cosine + q * sine;
    wq = q * cosine - i * sine;
    return {wi, wq};
  endfunction

  // Host words of the channel
  logic        rate_clk;
  logic [31:0] rate;
  logic        band;

  clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (load_valid && load_word == 5'd0),
    .test_enable (scan_en),
    .gated_clk   (rate_clk)
  );

  always_ff @(posedge rate_clk) begin
    rate <= load_data;
  end

  always_ff @(posedge clk) begin
    if (load_valid && load_word == 5'd2) begin
      band <= load_data[20];
    end
  end

  // Phase accumulator
  assign phase_b    = phase + rate;
  assign phase_next = phase + {rate[30:0], 1'b0};

  always_ff @(posedge clk) begin
    if (load_valid && load_word == 5'd4) begin
      phase <= load_data;
    end else if (pair_valid) begin
      phase <= phase_next;
    end
  end

  // Sample selection
  logic [15:0] held_samples;
  logic [7:0]  sample_a;
  logic [7:0]  sample_b;

  // The word register changes after its first cycle, so the band's half of samples 2 and 3 is
  // kept here for the second cycle.
  always_ff @(posedge clk) begin
    held_samples <= {band_sample(sample_word[63:48], band), band_sample(sample_word[47:32], band)};
  end

  assign sample_a = pair_phase ? held_samples[7:0]  : band_sample(sample_word[15:0], band);
  assign sample_b = pair_phase ? held_samples[15:8] : band_sample(sample_word[31:16], band);

  // Stage 1
  logic [7:0] sample_a_s1;
  logic [7:0] sample_b_s1;
  logic [2:0] octant_a_s1;
  logic [2:0] octant_b_s1;

  always_ff @(posedge clk) begin
    sample_a_s1 <= sample_a;
    sample_b_s1 <= sample_b;
    octant_a_s1 <= phase[31:29];
    octant_b_s1 <= phase_b[31:29];
  end

  // Stage 2
  always_ff @(posedge clk) begin
    {wi_a, wq_a} <= wipe(sample_a_s1, octant_a_s1);
    {wi_b, wq_b} <= wipe(sample_b_s1, octant_b_s1);
  end

endmodule
