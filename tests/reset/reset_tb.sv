// Four-state reset check of kariba_chip: no control output may be X or Z once RST_N has acted
`timescale 1ns/1ps

module reset_tb;

  localparam real CLK_HALF_NS = 9.775 / 2.0;
  localparam real SCLK_HALF_NS = 20.0;
  localparam int RUN_CYCLES = 3000;
  localparam logic [31:0] ID_VALUE = 32'h4B43_0103;

  logic        clk;
  logic        rst_n;
  logic        sclk;
  logic        cs_n;
  logic        mosi;
  logic        pps;
  logic [15:0] adc_data;
  logic        test_mode;
  logic        scan_en;
  logic [3:0]  scan_in;

  wire         adc_clk;
  wire         miso;
  wire         irq;
  wire         epoch;
  wire  [3:0]  scan_out;

  kariba_chip dut (
    .ADC_D     (adc_data),
    .ADC_CLK   (adc_clk),
    .SCLK      (sclk),
    .CS_N      (cs_n),
    .MOSI      (mosi),
    .MISO      (miso),
    .IRQ       (irq),
    .EPOCH     (epoch),
    .CLK       (clk),
    .RST_N     (rst_n),
    .PPS       (pps),
    .TEST_MODE (test_mode),
    .SCAN_EN   (scan_en),
    .SCAN_IN   (scan_in),
    .SCAN_OUT  (scan_out)
  );

  initial begin
    #10;
    clk = 1'b0;
    forever #(CLK_HALF_NS) clk = ~clk;
  end

  // Converter data, a known value that changes every sample
  always @(posedge adc_clk)
    adc_data <= #1 adc_data + 16'h1357;

  int  errors = 0;
  int  checks = 0;
  bit  watching = 1'b0;
  bit  in_reset = 1'b0;

  task automatic report(input string what);
    errors++;
    if (errors <= 20)
      $display("RESET FAIL %0.1f ns: %s (ADC_CLK=%b MISO=%b IRQ=%b EPOCH=%b SCAN_OUT=%b)",
               $realtime, what, adc_clk, miso, irq, epoch, scan_out);
  endtask

  task automatic check_outputs(input string when);
    checks++;
    if ((^{adc_clk, miso, irq, epoch, scan_out}) === 1'bx)
      report({"unknown output ", when});
    else if (in_reset && {adc_clk, miso, irq, epoch, scan_out} != 8'd0)
      report({"output not low in reset ", when});
  endtask

  // Checks on both clocks
  always @(negedge clk)
    if (watching)
      check_outputs("at CLK falling");

  always @(posedge sclk)
    if (watching)
      check_outputs("at SCLK rising");

  // SPI frame, mode 0, MSB first
  task automatic spi_bits(input logic [31:0] value, input int bits, output logic [31:0] captured);
    captured = '0;
    for (int k = bits - 1; k >= 0; k--) begin
      mosi = value[k];
      #(SCLK_HALF_NS);
      sclk = 1'b1;
      captured = {captured[30:0], miso};
      #(SCLK_HALF_NS);
      sclk = 1'b0;
    end
  endtask

  task automatic spi_read(input logic [15:0] address, output logic [31:0] value);
    logic [31:0] ignored;
    cs_n = 1'b0;
    #(SCLK_HALF_NS);
    spi_bits(32'h03, 8, ignored);
    spi_bits({16'd0, address}, 16, ignored);
    spi_bits(32'h0, 8, ignored);
    spi_bits(32'h0, 32, value);
    #(SCLK_HALF_NS);
    cs_n = 1'b1;
    #240;
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    cs_n = 1'b0;
    #(SCLK_HALF_NS);
    spi_bits(32'h02, 8, ignored);
    spi_bits({16'd0, address}, 16, ignored);
    spi_bits(value, 32, ignored);
    #(SCLK_HALF_NS);
    cs_n = 1'b1;
    #240;
  endtask

  logic [31:0] value;

  initial begin
    // Every flop, memory and input starts unknown. The inputs are driven from 10 ns on, and
    // RST_N falls at 50 ns and stays low for the specified minimum of 100 ns.
    #10;
    rst_n = 1'b1;
    sclk = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
    pps = 1'b0;
    adc_data = 16'h0000;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'h0;
    #40;
    rst_n = 1'b0;
    #5;
    in_reset = 1'b1;
    watching = 1'b1;
    #95;
    rst_n = 1'b1;
    in_reset = 1'b0;

    // First frame after the CS_N high time that the SPI side needs
    #240;
    spi_read(16'h0000, value);
    if (value !== ID_VALUE)
      report($sformatf("ID read 0x%08x, expected 0x%08x", value, ID_VALUE));

    // PPS with its interrupt enabled, so that IRQ rises
    spi_write(16'h0003, 32'h1);
    pps = 1'b1;
    repeat (20) @(posedge clk);
    pps = 1'b0;
    repeat (8) @(posedge clk);
    if (irq !== 1'b1)
      report("IRQ not raised by PPS");
    spi_write(16'h0002, 32'h1);
    repeat (8) @(posedge clk);
    if (irq !== 1'b0)
      report("IRQ not cleared with PPS_EVENT");

    repeat (RUN_CYCLES) @(posedge clk);
    if (errors == 0)
      $display("RESET PASS after %0d checks", checks);
    else
      $display("RESET FAIL %0d of %0d checks", errors, checks);
    $finish;
  end

endmodule
