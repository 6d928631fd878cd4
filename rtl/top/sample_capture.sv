// Sample capture. A two-bit phase divides CLK by four and drives ADC_CLK from a register, high in
// phases 0 and 1. The converter word is taken at the edge that ends phase 2, three edges after the
// one that raised ADC_CLK, and four samples are packed into each word of the write bank.
module sample_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] adc_data,
  output logic        adc_clk,
  output logic [1:0]  phase,
  output logic [31:0] sample_count,
  output logic        write_enable,
  output logic        write_bank,
  output logic [7:0]  write_address,
  output logic [63:0] write_data,
  output logic        block_done
);

  logic        capture;
  logic        capture_clk;
  logic [15:0] sample;
  logic [1:0]  lane;
  logic [3:0]  pack_enable;
  logic [3:0]  pack_clk;

  // Phase and ADC_CLK
  // Phase resets to 3, so the first edge after reset raises ADC_CLK.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase   <= 2'd3;
      adc_clk <= 1'b0;
    end else begin
      phase   <= phase + 2'd1;
      adc_clk <= (phase == 2'd3) || (phase == 2'd0);
    end
  end

  // Capture and sample counter
  // The SDC gives ADC_D a multicycle path of 3 setup and 2 hold into these registers, which holds
  // only while they load in phase 2.
  assign capture = (phase == 2'd2);

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    sample <= adc_data;
  end

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count  <= '0;
      write_address <= '0;
      write_bank    <= 1'b0;
    end else begin
      sample_count  <= sample_count + 32'd1;
      write_address <= sample_count[9:2];
      write_bank    <= sample_count[10];
    end
  end

  capture_phase : assert property (@(posedge clk) disable iff (!rst_n)
    capture |-> !adc_clk && $past(adc_clk, 1) && $past(adc_clk, 2) && !$past(adc_clk, 3));

  // Word packing
  // The counter has already moved on, so the sample just taken sits one lane below its low bits.
  assign lane = sample_count[1:0] - 2'd1;

  for (genvar i = 0; i < 4; i++) begin : gen_pack
    logic [15:0] slice;

    assign pack_enable[i] = (phase == 2'd3) && (lane == 2'(i));

    clock_gate u_pack_gate (
      .clk         (clk),
      .enable      (pack_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (pack_clk[i])
    );

    always_ff @(posedge pack_clk[i]) begin
      slice <= sample;
    end

    assign write_data[16*i+15:16*i] = slice;
  end

  // Buffer write
  // The word is written at the edge that ends phase 0, and the next sample lands in the pack
  // register three edges later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= pack_enable[3];
    end
  end

  assign block_done = write_enable && (write_address == 8'd255);

endmodule
