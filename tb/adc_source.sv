// Two-band converter model driving ADC_D from a sample table
module adc_source (
  input  logic        rst_n,
  input  logic        adc_clk,
  output logic [15:0] adc_d
);

  localparam int TABLE_SAMPLES = 4096;

  logic [15:0] table_words [0:TABLE_SAMPLES-1];
  int          sample;
  real         valid_ns;

  initial begin
    adc_d = '0;
    sample = 0;
    valid_ns = 14.0;
    for (int k = 0; k < TABLE_SAMPLES; k++)
      table_words[k] = '0;
  end

  task automatic load(input string name);
    $readmemh(name, table_words);
  endtask

  always @(negedge rst_n)
    sample = 0;

  // The old word holds 4 ns past the edge, then the bus carries a junk word until the new one
  // at valid_ns, so a capture outside the window reads a wrong sample.
  always @(posedge adc_clk) begin
    if (rst_n) begin
      int number;
      number = sample;
      sample++;
      #4.0;
      adc_d = ~table_words[number % TABLE_SAMPLES] ^ 16'h5A5A;
      #(valid_ns - 4.0);
      adc_d = table_words[number % TABLE_SAMPLES];
    end
  end

endmodule
