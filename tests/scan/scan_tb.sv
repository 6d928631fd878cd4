// Scan shift through the four chains of the kariba_chip netlist
`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 4;
  localparam real HALF_NS = 20.0;
  localparam real INPUT_NS = 5.0;
  localparam real STROBE_NS = 5.0;
  localparam int TAIL = 64;
  localparam int FUNCTIONAL_CYCLES = 32;
  localparam int MAX_BITS = 16384;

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

  int length [CHAINS];
  int inverted [CHAINS];
  int errors [CHAINS];
  int longest;
  int failures;
  bit pattern [CHAINS][MAX_BITS];

  task automatic report(input int chain, input int cycle, input string what);
    errors[chain]++;
    if (errors[chain] <= 5)
      $display("SCAN FAIL chain %0d after %0d shifts: %s", chain, cycle, what);
  endtask

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("SCAN FAIL no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), value)) begin
        $display("SCAN FAIL no inversion for chain %0d", chain);
        $finish;
      end
      inverted[chain] = value;
      if (length[chain] > longest)
        longest = length[chain];
      errors[chain] = 0;
    end
    if (longest + TAIL > MAX_BITS) begin
      $display("SCAN FAIL chains longer than %0d flops", MAX_BITS - TAIL);
      $finish;
    end

    // A known pattern for each chain, long enough to pass through the longest one
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int k = 0; k < longest + TAIL; k++)
        pattern[chain][k] = $urandom_range(1, 0);
    end

    // Every flop starts unknown. The pins are driven from 10 ns on, with RST_N high throughout.
    // SCAN_IN stays unknown until the first bit, because the rising edge that starts cycle 0
    // already shifts.
    #10;
    clk = 1'b0;
    rst_n = 1'b1;
    sclk = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
    pps = 1'b0;
    adc_data = 16'h0000;
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(HALF_NS);

    // Shift at 25 MHz. Each cycle starts at a rising edge, the pins change 5 ns later and
    // SCAN_OUT is sampled 5 ns before the next rising edge. A bit applied in cycle j reaches the
    // end of a chain of L shift cycles in cycle j + L, and the end is unknown before cycle L.
    for (int cycle = 0; cycle < longest + TAIL; cycle++) begin
      clk = 1'b1;
      #(INPUT_NS);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][cycle];
      #(HALF_NS - INPUT_NS);
      clk = 1'b0;
      #(HALF_NS - STROBE_NS);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        if (cycle < length[chain]) begin
          if (scan_out[chain] !== 1'bx)
            report(chain, cycle, $sformatf("SCAN_OUT is %b before the first bit can arrive",
                                           scan_out[chain]));
        end else if (cycle < length[chain] + TAIL) begin
          expected = pattern[chain][cycle - length[chain]] ^ inverted[chain][0];
          if (scan_out[chain] !== expected)
            report(chain, cycle, $sformatf("SCAN_OUT is %b, bit %0d went in as %b",
                                           scan_out[chain], cycle - length[chain], expected));
        end
      end
      #(STROBE_NS);
    end

    // Functional mode holds every SCAN_OUT low, whatever the chains hold
    test_mode = 1'b0;
    for (int cycle = 0; cycle < FUNCTIONAL_CYCLES; cycle++) begin
      clk = 1'b1;
      #(INPUT_NS);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = $urandom_range(1, 0);
      #(HALF_NS - INPUT_NS);
      clk = 1'b0;
      #(HALF_NS - STROBE_NS);
      for (int chain = 0; chain < CHAINS; chain++)
        if (scan_out[chain] !== 1'b0)
          report(chain, cycle, $sformatf("SCAN_OUT is %b with TEST_MODE low", scan_out[chain]));
      #(STROBE_NS);
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN %s chain %0d: length %0d, %0d errors",
               errors[chain] == 0 ? "PASS" : "FAIL", chain, length[chain], errors[chain]);
      failures += errors[chain];
    end
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule

// Registers behind a unit output delay
// The clock tree stays at zero delay, so every register samples at the edge before any of them
// changes. Without the delay a flop on a shallow branch of the routed clock tree updates, in the
// same time step, before a flop on a deeper branch has sampled it, and the chain skips a bit. Real
// clock skew and hold are left to the timing sign-off.
`define SCAN_REGISTER_DELAY 0.1

module unit_delay_sdfrbpq_1 (output Q, input CLK, D, RESET_B, SCD, SCE);
  wire q;
  sg13g2_sdfrbpq_1 kit_cell (.Q(q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #(`SCAN_REGISTER_DELAY) Q = q;
endmodule

module unit_delay_sdfrbpq_2 (output Q, input CLK, D, RESET_B, SCD, SCE);
  wire q;
  sg13g2_sdfrbpq_2 kit_cell (.Q(q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #(`SCAN_REGISTER_DELAY) Q = q;
endmodule

module unit_delay_dllrq_1 (output Q, input D, GATE_N, RESET_B);
  wire q;
  sg13g2_dllrq_1 kit_cell (.Q(q), .D(D), .GATE_N(GATE_N), .RESET_B(RESET_B));
  assign #(`SCAN_REGISTER_DELAY) Q = q;
endmodule
