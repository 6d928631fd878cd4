// Kariba-COR chip: pad ring, scan output gates and the core.
module kariba_chip (
  input  wire  [15:0] ADC_D,
  output wire         ADC_CLK,
  input  wire         SCLK,
  input  wire         CS_N,
  input  wire         MOSI,
  output wire         MISO,
  output wire         IRQ,
  output wire         EPOCH,
  input  wire         CLK,
  input  wire         RST_N,
  input  wire         PPS,
  input  wire         TEST_MODE,
  input  wire         SCAN_EN,
  input  wire  [3:0]  SCAN_IN,
  output wire  [3:0]  SCAN_OUT
);

  logic [15:0] adc_data;
  logic        adc_clk;
  logic        sclk;
  logic        cs_n;
  logic        mosi;
  logic        miso;
  logic        irq;
  logic        epoch;
  logic        clk;
  logic        rst_n;
  logic        pps;
  logic        test_mode;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;
  logic [3:0]  scan_out_gated;

  // West pads, south to north
  sg13g2_IOPadIn      pad_ADC_D_0 (.pad (ADC_D[0]), .p2c (adc_data[0]));
  sg13g2_IOPadIn      pad_ADC_D_1 (.pad (ADC_D[1]), .p2c (adc_data[1]));
  sg13g2_IOPadIn      pad_ADC_D_2 (.pad (ADC_D[2]), .p2c (adc_data[2]));
  sg13g2_IOPadIn      pad_ADC_D_3 (.pad (ADC_D[3]), .p2c (adc_data[3]));
  sg13g2_IOPadIn      pad_ADC_D_4 (.pad (ADC_D[4]), .p2c (adc_data[4]));
  sg13g2_IOPadIn      pad_ADC_D_5 (.pad (ADC_D[5]), .p2c (adc_data[5]));
  sg13g2_IOPadIn      pad_ADC_D_6 (.pad (ADC_D[6]), .p2c (adc_data[6]));
  sg13g2_IOPadIn      pad_ADC_D_7 (.pad (ADC_D[7]), .p2c (adc_data[7]));
  (* keep *) sg13g2_IOPadIOVss pad_IOVSS_W ();
  sg13g2_IOPadOut16mA pad_ADC_CLK (.pad (ADC_CLK), .c2p (adc_clk));
  (* keep *) sg13g2_IOPadIOVdd pad_IOVDD_W ();
  sg13g2_IOPadIn      pad_ADC_D_8 (.pad (ADC_D[8]), .p2c (adc_data[8]));
  sg13g2_IOPadIn      pad_ADC_D_9 (.pad (ADC_D[9]), .p2c (adc_data[9]));
  sg13g2_IOPadIn      pad_ADC_D_10 (.pad (ADC_D[10]), .p2c (adc_data[10]));
  sg13g2_IOPadIn      pad_ADC_D_11 (.pad (ADC_D[11]), .p2c (adc_data[11]));
  sg13g2_IOPadIn      pad_ADC_D_12 (.pad (ADC_D[12]), .p2c (adc_data[12]));
  sg13g2_IOPadIn      pad_ADC_D_13 (.pad (ADC_D[13]), .p2c (adc_data[13]));
  sg13g2_IOPadIn      pad_ADC_D_14 (.pad (ADC_D[14]), .p2c (adc_data[14]));
  sg13g2_IOPadIn      pad_ADC_D_15 (.pad (ADC_D[15]), .p2c (adc_data[15]));

  // North pads, west to east
  // The scan inputs have no load until the flow stitches the chains, so their pads are kept.
  (* keep *) sg13g2_IOPadIn pad_SCAN_IN_0 (.pad (SCAN_IN[0]), .p2c (scan_in[0]));
  (* keep *) sg13g2_IOPadIn pad_SCAN_IN_1 (.pad (SCAN_IN[1]), .p2c (scan_in[1]));
  (* keep *) sg13g2_IOPadIn pad_SCAN_IN_2 (.pad (SCAN_IN[2]), .p2c (scan_in[2]));
  (* keep *) sg13g2_IOPadIn pad_SCAN_IN_3 (.pad (SCAN_IN[3]), .p2c (scan_in[3]));
  sg13g2_IOPadIn      pad_TEST_MODE (.pad (TEST_MODE), .p2c (test_mode));
  (* keep *) sg13g2_IOPadIOVdd pad_IOVDD_N ();
  (* keep *) sg13g2_IOPadIOVss pad_IOVSS_N ();
  sg13g2_IOPadIn      pad_SCAN_EN (.pad (SCAN_EN), .p2c (scan_en));
  sg13g2_IOPadOut16mA pad_SCAN_OUT_0 (.pad (SCAN_OUT[0]), .c2p (scan_out_gated[0]));
  sg13g2_IOPadOut16mA pad_SCAN_OUT_1 (.pad (SCAN_OUT[1]), .c2p (scan_out_gated[1]));
  sg13g2_IOPadOut16mA pad_SCAN_OUT_2 (.pad (SCAN_OUT[2]), .c2p (scan_out_gated[2]));
  sg13g2_IOPadOut16mA pad_SCAN_OUT_3 (.pad (SCAN_OUT[3]), .c2p (scan_out_gated[3]));

  // East pads, south to north
  (* keep *) sg13g2_IOPadVdd pad_VDD_E0 ();
  (* keep *) sg13g2_IOPadVss pad_VSS_E0 ();
  sg13g2_IOPadIn      pad_MOSI (.pad (MOSI), .p2c (mosi));
  sg13g2_IOPadIn      pad_CS_N (.pad (CS_N), .p2c (cs_n));
  sg13g2_IOPadIn      pad_SCLK (.pad (SCLK), .p2c (sclk));
  (* keep *) sg13g2_IOPadVss pad_VSS_E1 ();
  (* keep *) sg13g2_IOPadVdd pad_VDD_E1 ();
  (* keep *) sg13g2_IOPadIOVss pad_IOVSS_E ();
  sg13g2_IOPadOut16mA pad_EPOCH (.pad (EPOCH), .c2p (epoch));
  sg13g2_IOPadOut16mA pad_IRQ (.pad (IRQ), .c2p (irq));
  sg13g2_IOPadOut16mA pad_MISO (.pad (MISO), .c2p (miso));
  (* keep *) sg13g2_IOPadIOVdd pad_IOVDD_E ();

  // South pads, west to east
  (* keep *) sg13g2_IOPadVdd pad_VDD_S0 ();
  (* keep *) sg13g2_IOPadVss pad_VSS_S0 ();
  sg13g2_IOPadIn      pad_RST_N (.pad (RST_N), .p2c (rst_n));
  (* keep *) sg13g2_IOPadIOVss pad_IOVSS_S ();
  sg13g2_IOPadIn      pad_CLK (.pad (CLK), .p2c (clk));
  (* keep *) sg13g2_IOPadIOVdd pad_IOVDD_S ();
  sg13g2_IOPadIn      pad_PPS (.pad (PPS), .p2c (pps));
  (* keep *) sg13g2_IOPadVdd pad_VDD_S1 ();
  (* keep *) sg13g2_IOPadVss pad_VSS_S1 ();

  // Scan outputs
  // The flow joins each chain end to scan_out, and these gates hold SCAN_OUT low in
  // functional mode.
  sg13g2_and2_1 u_scan_out_gate_0 (.A (scan_out[0]), .B (test_mode), .X (scan_out_gated[0]));
  sg13g2_and2_1 u_scan_out_gate_1 (.A (scan_out[1]), .B (test_mode), .X (scan_out_gated[1]));
  sg13g2_and2_1 u_scan_out_gate_2 (.A (scan_out[2]), .B (test_mode), .X (scan_out_gated[2]));
  sg13g2_and2_1 u_scan_out_gate_3 (.A (scan_out[3]), .B (test_mode), .X (scan_out_gated[3]));

  kariba_core #(
    .LANES (3)
  ) u_core (
    .clk       (clk),
    .rst_n     (rst_n),
    .adc_data  (adc_data),
    .adc_clk   (adc_clk),
    .sclk      (sclk),
    .cs_n      (cs_n),
    .mosi      (mosi),
    .miso      (miso),
    .irq       (irq),
    .epoch     (epoch),
    .pps       (pps),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

endmodule
