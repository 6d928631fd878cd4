// Top-level testbench of Kariba-COR, checked against the reference model's vectors (tb/README.rst)
module kariba_tb;

  // Global registers
  localparam logic [15:0] ID           = 16'h00;
  localparam logic [15:0] CONTROL      = 16'h01;
  localparam logic [15:0] STATUS       = 16'h02;
  localparam logic [15:0] IRQ_MASK     = 16'h03;
  localparam logic [15:0] DUMP_READY   = 16'h04;
  localparam logic [15:0] DUMP_MASK    = 16'h05;
  localparam logic [15:0] ACTIVE       = 16'h06;
  localparam logic [15:0] ENABLE_NEXT  = 16'h07;
  localparam logic [15:0] START_BLOCK  = 16'h08;
  localparam logic [15:0] BLOCK_COUNT  = 16'h09;
  localparam logic [15:0] SAMPLE_COUNT = 16'h0A;
  localparam logic [15:0] PPS_COUNT    = 16'h0B;
  localparam logic [15:0] PPS_PHASE    = 16'h0C;
  localparam logic [15:0] EPOCH_PERIOD = 16'h0D;
  localparam logic [15:0] BLOCK_CYCLES = 16'h0E;
  localparam logic [15:0] LMS_CYCLES   = 16'h0F;
  localparam logic [15:0] LMS_PENDING  = 16'h10;

  localparam logic [23:0] ID_BASE = 24'h4B_4301;
  localparam logic [31:0] CHANNEL_FIELD = 32'h00FF_FFFF;
  localparam int EPOCH_PERIOD_RESET = 25575;
  // Least BLOCK_CYCLES that the slot schedule allows: slot 0's context window opens no earlier than
  // the block's last sample, and the last word of slot 5 reaches the lanes 5 x 608 + 96 + 2 x 255
  // cycles after it
  localparam int BLOCK_CYCLES_LEAST = 5 * 608 + 96 + 2 * 255;

  // Store words of a region
  localparam int REGION_WORDS = 42;
  localparam int WEIGHT = 21;
  localparam int RO_TIME = 25;
  localparam int RO_DISC = 40;
  localparam int READOUT_WORDS = 17;

  // Vector records, as model/gen_vectors.py writes them
  localparam int IMAGE_WORDS = 8192;
  localparam logic [7:0] REC_WRITE = 8'h01;
  localparam logic [7:0] REC_EXPECT = 8'h02;
  localparam logic [7:0] REC_DUMP = 8'h03;
  localparam logic [7:0] REC_PARAM = 8'h04;
  localparam logic [7:0] REC_END = 8'hFF;

  localparam int SETUP = 1;
  localparam int FINAL = 2;
  localparam int RUN_WRITES = 3;
  localparam int RUN_READS = 4;
  localparam int CODE_FINAL = 5;
  localparam int RESTART_WRITES = 6;
  localparam int BEFORE_RESTART = 7;
  localparam int BLOCK_CHECKS = 8;
  localparam int DISC_PLUS = 9;
  localparam int DISC_MINUS = 10;

  localparam int P_START = 1;
  localparam int P_STOP = 2;
  localparam int P_CONTROL = 3;
  localparam int P_ENABLE = 4;
  localparam int P_DUMP_MASK = 5;
  localparam int P_WATCH = 6;
  localparam int P_RESTART = 8;
  localparam int P_RESTART_ENABLE = 9;
  localparam int P_RESTART_STOP = 10;
  localparam int P_CHECK_BLOCK = 11;
  localparam int P_LMS_OFF = 12;
  localparam int P_SLOPE_CHANNEL = 13;
  localparam int P_SET_DIFFERENCE = 14;
  localparam int P_RATE_SWITCH = 15;
  localparam int P_STEP_SAMPLE = 16;

  // Discriminator slope after adaptation, as a fraction of the slope that the host set
  localparam real SLOPE_BOUND = 0.5;
  localparam real SLOPE_UPPER = 2.0;
  // Dumps of slots 0 and 1 and their weight writes are over by about sample 250 of the next block
  localparam int CHECK_SAMPLE = 320;
  // Dump to the end of the weight write of a channel that the engine serves alone
  localparam int LMS_ALONE_CYCLES = 61;

  localparam real RESET_NS = 100.0;
  localparam real CS_AFTER_RESET_NS = 200.0;
  localparam real WATCHDOG_NS = 12_000_000.0;

  // Pins
  logic        clk;
  logic        rst_n;
  logic        pps;
  logic        test_mode;
  logic        scan_en;
  logic [3:0]  scan_in;
  wire         adc_clk;
  wire  [15:0] adc_d;
  wire         sclk;
  wire         cs_n;
  wire         mosi;
  wire         miso;
  wire         irq;
  wire         epoch;
  wire  [3:0]  scan_out;

  kariba_chip dut (
    .CLK       (clk),
    .RST_N     (rst_n),
    .ADC_CLK   (adc_clk),
    .ADC_D     (adc_d),
    .PPS       (pps),
    .SCLK      (sclk),
    .CS_N      (cs_n),
    .MOSI      (mosi),
    .MISO      (miso),
    .IRQ       (irq),
    .EPOCH     (epoch),
    .TEST_MODE (test_mode),
    .SCAN_EN   (scan_en),
    .SCAN_IN   (scan_in),
    .SCAN_OUT  (scan_out)
  );

  spi_host spi (
    .sclk (sclk),
    .cs_n (cs_n),
    .mosi (mosi),
    .miso (miso)
  );

  adc_source converter (
    .rst_n   (rst_n),
    .adc_clk (adc_clk),
    .adc_d   (adc_d)
  );

  // Run settings
  real    period_ns;
  string  test_list;
  string  test_name;
  string  vectors;
  int     seed;
  int     errors;
  int     checks;
  logic [31:0] image [0:IMAGE_WORDS-1];

  // Chip size, from ID[7:0] at the start of the run
  int          lanes;
  int          channels;
  logic [31:0] channel_mask;
  logic [31:0] id_value;

  // Pin tracker state
  real     last_posedge_ns;
  real     reset_low_ns;
  bit      reset_seen;
  int      edges_since_release;
  int      phase;
  longint  samples;
  longint  edge_count;
  longint  block_end_edge;
  longint  block_end_number;
  logic    adc_previous;
  logic    irq_previous;
  logic    epoch_previous;
  logic    pps_previous;
  int      epoch_high_edges;
  longint  epoch_last_rise;
  longint  epoch_first_rise_sample;
  int      epoch_intervals [$];
  int      pps_edges;
  longint  pps_expected_count;
  int      pps_expected_phase;
  int      raise_errors;

  // Clock and settings
  initial begin
    clk = 1'b0;
    rst_n = 1'b1;
    pps = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'h0;
    errors = 0;
    checks = 0;
    last_posedge_ns = 0.0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 9.775;
    if (!$value$plusargs("test=%s", test_list))
      test_list = "workload";
    // The folder of the vectors, from the folder that the run starts in
    if (!$value$plusargs("vectors=%s", vectors))
      vectors = "tb/vectors";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      last_posedge_ns = $realtime;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL watchdog at %0.0f ns in test %s", $realtime, test_name);
    $finish;
  end

  // Reporting

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %0.0f ns: %s", $realtime, message);
  endfunction

  function automatic void pass(input string message);
    checks++;
    $display("check %s: ok", message);
  endfunction

  function automatic void expect_value(input string what, input logic [31:0] got,
                                       input logic [31:0] expected);
    if (got !== expected)
      fail($sformatf("%s: got 0x%08x, expected 0x%08x", what, got, expected));
    else
      pass($sformatf("%s = 0x%08x", what, got));
  endfunction

  // Pin tracker, one step per CLK edge
  //
  // It numbers the sample phase from the edge that raises ADC_CLK and counts samples at the edge
  // that ends phase 2, as the chip does, and checks the pins that need no SPI access.

  initial begin
    reset_seen = 1'b0;
    reset_low_ns = 0.0;
    edges_since_release = 0;
    phase = -1;
    samples = 0;
    edge_count = 0;
    block_end_edge = 0;
    block_end_number = -1;
    adc_previous = 1'b0;
    irq_previous = 1'b0;
    epoch_previous = 1'b0;
    pps_previous = 1'b0;
    epoch_high_edges = 0;
    epoch_last_rise = -1;
    epoch_first_rise_sample = -1;
    pps_edges = -1;
    pps_expected_count = 0;
    pps_expected_phase = 0;
    raise_errors = 0;
  end

  always @(negedge rst_n)
    reset_low_ns = $realtime;

  // PPS and RST_N are taken as the edge sees them, the outputs 1 ns later
  always @(posedge clk) begin
    logic pps_at_edge;
    logic reset_at_edge;
    pps_at_edge = pps;
    reset_at_edge = rst_n;
    #1.0;
    track_edge(pps_at_edge, reset_at_edge);
  end

  task automatic track_edge(input logic pps_at_edge, input logic reset_at_edge);
    logic raise;
    edge_count++;

    // while in reset, or when it asserted since the edge
    if (!reset_at_edge || !rst_n) begin
      if ($realtime - reset_low_ns > 5.0) begin
        reset_seen = 1'b1;
        if (adc_clk !== 1'b0 || miso !== 1'b0 || irq !== 1'b0 || epoch !== 1'b0)
          fail($sformatf("outputs during reset: ADC_CLK %b MISO %b IRQ %b EPOCH %b",
                         adc_clk, miso, irq, epoch));
      end
      edges_since_release = 0;
      phase = -1;
      samples = 0;
      adc_previous = 1'b0;
      irq_previous = 1'b0;
      epoch_previous = 1'b0;
      epoch_high_edges = 0;
      epoch_last_rise = -1;
      epoch_first_rise_sample = -1;
      epoch_intervals.delete();
      pps_edges = -1;
      pps_previous = pps_at_edge;
      return;
    end
    if (!reset_seen)
      return;

    // ADC_CLK: first rise on the third edge after release, then two high and two low
    edges_since_release++;
    raise = adc_clk && !adc_previous;
    if (edges_since_release <= 2 && adc_clk !== 1'b0) begin
      fail($sformatf("ADC_CLK high on edge %0d after reset", edges_since_release));
      raise_errors++;
    end
    if (edges_since_release == 3 && adc_clk !== 1'b1) begin
      fail("ADC_CLK not raised on the third edge after reset");
      raise_errors++;
    end
    if (raise) begin
      if (phase != -1 && phase != 3)
        fail($sformatf("ADC_CLK rose after phase %0d", phase));
      phase = 0;
    end else if (phase >= 0) begin
      phase++;
      if (phase > 3 || adc_clk !== (phase == 1)) begin
        fail($sformatf("ADC_CLK is %b in sample phase %0d", adc_clk, phase));
        phase = phase & 3;
      end
    end
    if (phase == 3) begin
      samples++;
      if (samples % 1024 == 0) begin
        block_end_edge = edge_count;
        block_end_number = samples / 1024 - 1;
      end
    end

    // scan outputs stay low in functional mode
    if (scan_out !== 4'h0)
      fail($sformatf("SCAN_OUT is %b with TEST_MODE low", scan_out));

    // IRQ and EPOCH move only on the edge that raises ADC_CLK
    if (phase == -1 && (irq !== 1'b0 || epoch !== 1'b0))
      fail("IRQ or EPOCH high before the first ADC_CLK edge");
    if (irq !== irq_previous && !raise)
      fail($sformatf("IRQ changed in sample phase %0d", phase));
    if (epoch !== epoch_previous && !raise)
      fail($sformatf("EPOCH changed in sample phase %0d", phase));

    // EPOCH: one sample period high, intervals in samples
    if (epoch === 1'b1) begin
      epoch_high_edges++;
      if (!epoch_previous) begin
        if (epoch_last_rise >= 0)
          epoch_intervals.push_back(int'((edge_count - epoch_last_rise) / 4));
        else
          epoch_first_rise_sample = samples;
        epoch_last_rise = edge_count;
      end
    end else begin
      if (epoch_previous && epoch_high_edges != 4)
        fail($sformatf("EPOCH high for %0d cycles", epoch_high_edges));
      epoch_high_edges = 0;
    end

    // PPS: E is the first edge that sees PPS high, the latch takes the state after E + 1
    if (pps_at_edge && !pps_previous)
      pps_edges = 0;
    else if (pps_edges == 0) begin
      pps_expected_count = samples;
      pps_expected_phase = phase;
      pps_edges = 1;
    end
    pps_previous = pps_at_edge;

    adc_previous = adc_clk;
    irq_previous = irq;
    epoch_previous = epoch;
  endtask

  // SPI mode 0 at the pins
  //
  // The chip's functional constraints time the CS_N release of the falling-edge SPI registers
  // against the second SCLK edge of a frame. That holds only while the host keeps to mode 0, so
  // every CS_N fall must find SCLK low, and the frame's first edge must rise at least
  // CS_SETUP_NS later.

  localparam real CS_SETUP_NS = 10.0;

  real cs_fall_ns;
  real sclk_edge_ns;
  bit  first_edge_due;
  int  cs_falls;
  int  first_edges;
  int  mode_errors;

  initial begin
    cs_fall_ns = 0.0;
    sclk_edge_ns = 0.0;
    first_edge_due = 1'b0;
    cs_falls = 0;
    first_edges = 0;
    mode_errors = 0;
  end

  // Time 0 is skipped, where the pins leave their initial values. An SCLK edge in the same time
  // step as the CS_N fall fails whichever of the two blocks runs first.
  always @(negedge cs_n) begin
    if ($realtime > 0.0) begin
      cs_falls++;
      cs_fall_ns = $realtime;
      first_edge_due = 1'b1;
      cs_fall_sclk_low: assert (sclk === 1'b0 && sclk_edge_ns < $realtime)
        else begin
          mode_errors++;
          fail($sformatf("CS_N fell with SCLK %b, %0.2f ns after its last edge", sclk,
                         $realtime - sclk_edge_ns));
        end
    end
  end

  always @(posedge cs_n)
    first_edge_due = 1'b0;

  always @(sclk) begin
    if (first_edge_due && cs_n === 1'b0) begin
      first_edge_due = 1'b0;
      first_edges++;
      first_edge_rising: assert (sclk === 1'b1)
        else begin
          mode_errors++;
          fail("first SCLK edge of a frame is a falling one");
        end
      first_edge_setup: assert ($realtime - cs_fall_ns >= CS_SETUP_NS)
        else begin
          mode_errors++;
          fail($sformatf("first SCLK edge %0.2f ns after CS_N fell, %0.1f ns needed",
                         $realtime - cs_fall_ns, CS_SETUP_NS));
        end
    end
    sclk_edge_ns = $realtime;
  end

  // Test pins
  //
  // The functional constraints hold SCAN_EN and TEST_MODE at 0 and cut every path from SCAN_IN,
  // so no run may raise either pin. Every reset release checks them again, because a pin that
  // starts high from time 0 has no edge to trigger on.
  always @(scan_en or test_mode or posedge rst_n)
    test_pins_low: assert (scan_en === 1'b0 && test_mode === 1'b0)
      else fail($sformatf("SCAN_EN %b TEST_MODE %b in a functional run", scan_en, test_mode));

  // Waits

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_sample(input longint target);
    while (samples < target)
      @(posedge clk);
  endtask

  // Resets release at least 0.5 ns away from a CLK edge so that the edge count after release is exact
  task automatic release_reset();
    real since;
    since = $realtime - last_posedge_ns;
    if (since < 0.5 || since > period_ns - 0.5)
      #1.0;
    rst_n = 1'b1;
  endtask

  task automatic reset_pulse(input real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    release_reset();
  endtask

  // SPI access

  task automatic spi_errors(input string what);
    if (spi.miso_errors != 0) begin
      fail($sformatf("MISO not low outside read data in %s (%0d bits)", what, spi.miso_errors));
      spi.miso_errors = 0;
    end
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
    spi.words[0] = value;
    spi.write(address, 1);
    spi_errors($sformatf("write 0x%04x", address));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    spi.read(address, 1);
    value = spi.words[0];
    spi_errors($sformatf("read 0x%04x", address));
  endtask

  task automatic expect_register(input string what, input logic [15:0] address,
                                 input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] value;
    reg_read(address, value);
    expect_value(what, value & mask, expected & mask);
  endtask

  // A counter read must fall between the tracked values at the start and the end of its frame
  task automatic expect_counter(input string what, input logic [15:0] address, input int shift);
    logic [31:0] value;
    longint low;
    longint high;
    low = samples >> shift;
    reg_read(address, value);
    high = samples >> shift;
    if (value < low || value > high)
      fail($sformatf("%s: got %0d, expected %0d to %0d", what, value, low, high));
    else
      pass($sformatf("%s = %0d within %0d to %0d", what, value, low, high));
  endtask

  // Vector image

  task automatic load_image(input string name);
    for (int k = 0; k < IMAGE_WORDS; k++)
      image[k] = {REC_END, 24'h0};
    $readmemh($sformatf("%s/lanes%0d/%s.hex", vectors, lanes, name), image);
    if (image[0][31:24] == REC_END)
      fail($sformatf("vector file %s/lanes%0d/%s.hex is missing or empty", vectors, lanes, name));
  endtask

  function automatic int next_record(input int index);
    return index + 2 + int'(image[index][15:0]);
  endfunction

  function automatic logic [31:0] param(input int number);
    for (int index = 0; index < IMAGE_WORDS && image[index][31:24] != REC_END;
         index = next_record(index))
      if (image[index][31:24] == REC_PARAM && image[index][23:16] == number)
        return image[index + 1];
    $display("BENCH FAIL parameter %0d missing from the vectors", number);
    errors++;
    return '0;
  endfunction

  function automatic int find_dump(input int channel, input logic [31:0] ro_time);
    for (int index = 0; index < IMAGE_WORDS && image[index][31:24] != REC_END;
         index = next_record(index))
      if (image[index][31:24] == REC_DUMP && image[index + 1] == channel
          && image[index + 2] == ro_time)
        return index + 2;
    return -1;
  endfunction

  function automatic int find_write(input logic [31:0] address);
    for (int index = 0; index < IMAGE_WORDS && image[index][31:24] != REC_END;
         index = next_record(index))
      if (image[index][31:24] == REC_WRITE && image[index + 1] == address)
        return index + 2;
    return -1;
  endfunction

  task automatic apply_writes(input int section);
    for (int index = 0; index < IMAGE_WORDS && image[index][31:24] != REC_END;
         index = next_record(index)) begin
      if (image[index][31:24] == REC_WRITE && image[index][23:16] == section) begin
        for (int k = 0; k < int'(image[index][15:0]); k++)
          spi.words[k] = image[index + 2 + k];
        spi.write(image[index + 1][15:0], int'(image[index][15:0]));
        spi_errors("burst write");
      end
    end
  endtask

  task automatic check_expects(input int section, input string label);
    for (int index = 0; index < IMAGE_WORDS && image[index][31:24] != REC_END;
         index = next_record(index)) begin
      if (image[index][31:24] == REC_EXPECT && image[index][23:16] == section) begin
        int count;
        int wrong;
        logic [15:0] address;
        count = int'(image[index][15:0]);
        address = image[index + 1][15:0];
        wrong = 0;
        spi.read(address, count);
        spi_errors("burst read");
        for (int k = 0; k < count; k++) begin
          if (spi.words[k] !== image[index + 2 + k]) begin
            if (wrong < 4)
              fail($sformatf("%s word 0x%04x: got 0x%08x, expected 0x%08x", label,
                             address + k, spi.words[k], image[index + 2 + k]));
            wrong++;
          end
        end
        if (wrong == 0)
          pass($sformatf("%s 0x%04x, %0d words", label, address, count));
        else
          fail($sformatf("%s 0x%04x: %0d of %0d words wrong", label, address, wrong, count));
      end
    end
  endtask

  // Channel regions and readouts

  function automatic logic [15:0] store_address(input int channel, input int word);
    return 16'(32'h1000 * (channel / 6 + 1) + REGION_WORDS * (channel % 6) + word);
  endfunction

  // A readout burst from RO_TIME, then RO_TIME again. Returns 1 for a burst that held one
  // integration, 0 for one that a dump overlapped, which must then show the old readout on a
  // prefix of the words and the new one on the rest.
  task automatic read_readout(input int channel, output bit whole);
    logic [31:0] burst [0:READOUT_WORDS-1];
    logic [31:0] again;
    int old_index;
    int new_index;
    int split;
    spi.read(store_address(channel, RO_TIME), READOUT_WORDS);
    for (int k = 0; k < READOUT_WORDS; k++)
      burst[k] = spi.words[k];
    reg_read(store_address(channel, RO_TIME), again);
    spi_errors("readout");
    old_index = find_dump(channel, burst[0]);
    whole = (again == burst[0]);
    if (old_index < 0) begin
      fail($sformatf("readout of channel %0d: RO_TIME %0d is no dump of the model", channel,
                     burst[0]));
      return;
    end
    if (whole) begin
      for (int k = 0; k < READOUT_WORDS; k++)
        if (burst[k] !== image[old_index + k]) begin
          fail($sformatf("readout of channel %0d at %0d, word %0d: got 0x%08x, expected 0x%08x",
                         channel, burst[0], RO_TIME + k, burst[k], image[old_index + k]));
          return;
        end
      pass($sformatf("readout of channel %0d at sample %0d", channel, burst[0]));
      return;
    end
    new_index = find_dump(channel, again);
    if (new_index < 0) begin
      fail($sformatf("readout of channel %0d: RO_TIME %0d after the burst is no dump", channel,
                     again));
      return;
    end
    split = 1;
    while (split < READOUT_WORDS && burst[split] === image[old_index + split])
      split++;
    for (int k = split; k < READOUT_WORDS; k++)
      if (burst[k] !== image[new_index + k]) begin
        fail($sformatf("overlapped readout of channel %0d, word %0d: got 0x%08x, old 0x%08x, new 0x%08x",
                       channel, RO_TIME + k, burst[k], image[old_index + k], image[new_index + k]));
        return;
      end
    pass($sformatf("readout of channel %0d overlapped by the dump at %0d, detected by RO_TIME, new from word %0d",
                   channel, again, RO_TIME + split));
  endtask

  // Scenario steps

  task automatic start_scenario(input bit wait_active);
    logic [31:0] start;
    logic [31:0] enable;
    logic [31:0] value;
    apply_writes(SETUP);
    start = param(P_START);
    enable = param(P_ENABLE);
    reg_write(CONTROL, param(P_CONTROL));
    reg_write(ENABLE_NEXT, enable);
    if (samples + 200 >= 1024 * longint'(start))
      fail($sformatf("setup ended at sample %0d, after the start of block %0d", samples, start));
    reg_write(START_BLOCK, start);
    expect_register("START_BLOCK armed", START_BLOCK, 32'h8000_FFFF, 32'h8000_0000 | start);
    expect_register("CONTROL", CONTROL, 32'h001F_1F01, param(P_CONTROL));
    if (wait_active) begin
      wait_sample(1024 * (longint'(start) + 1) + 16);
      wait_cycles(200);
      expect_register("ACTIVE after the start block", ACTIVE, CHANNEL_FIELD, enable);
      expect_register("START_BLOCK disarmed", START_BLOCK, 32'h8000_FFFF, start);
    end
  endtask

  task automatic stop_scenario();
    stop_at(param(P_STOP));
  endtask

  task automatic stop_at(input logic [31:0] stop);
    logic [31:0] value;
    int polls;
    wait_sample(1024 * (longint'(stop) - 2));
    reg_write(ENABLE_NEXT, 32'h0);
    if (samples + 200 >= 1024 * longint'(stop))
      fail($sformatf("stop written at sample %0d, after the start of block %0d", samples, stop));
    reg_write(START_BLOCK, stop);
    wait_sample(1024 * (longint'(stop) + 1) + 16);
    wait_cycles(200);
    expect_register("ACTIVE after the stop block", ACTIVE, CHANNEL_FIELD, 32'h0);
    polls = 0;
    do begin
      reg_read(LMS_PENDING, value);
      polls++;
    end while ((value & CHANNEL_FIELD) != 0 && polls < 40);
    expect_value("LMS_PENDING after the stop", value & CHANNEL_FIELD, 32'h0);
    reg_write(CONTROL, 32'h0);
  endtask

  // Runs

  task automatic run_workload();
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] stop;
    int whole_readouts;
    int overlapped;
    bit whole;
    load_image("workload");
    stop = param(P_STOP);
    mask = param(P_DUMP_MASK);
    reg_write(DUMP_MASK, mask);
    start_scenario(1'b1);

    // IRQ service: clear the masked DUMP_READY bits and read one readout each time
    whole_readouts = 0;
    overlapped = 0;
    while (samples < 1024 * (longint'(stop) - 2)) begin
      if (irq === 1'b1) begin
        logic [31:0] ready;
        reg_read(DUMP_READY, ready);
        ready &= mask;
        if (ready == 0)
          fail("IRQ high with no masked DUMP_READY bit");
        else begin
          int channel;
          reg_write(DUMP_READY, ready);
          channel = 0;
          while (!ready[channel])
            channel++;
          read_readout(channel, whole);
          if (whole)
            whole_readouts++;
          else
            overlapped++;
        end
      end else
        wait_cycles(8);
    end
    if (whole_readouts < 4)
      fail($sformatf("only %0d readouts during the workload", whole_readouts));
    else
      pass($sformatf("%0d readouts during the workload, %0d overlapped", whole_readouts, overlapped));

    stop_scenario();
    reg_read(BLOCK_CYCLES, value);
    $display("FIGURE block_cycles %0d", value);
    if (value < BLOCK_CYCLES_LEAST || value > 4096)
      fail($sformatf("BLOCK_CYCLES %0d outside %0d to 4,096", value, BLOCK_CYCLES_LEAST));
    else
      pass($sformatf("BLOCK_CYCLES %0d within %0d to 4,096", value, BLOCK_CYCLES_LEAST));
    reg_read(LMS_CYCLES, value);
    $display("FIGURE lms_cycles %0d", value);
    if (value == 0 || value > 4096)
      fail($sformatf("LMS_CYCLES %0d outside 1 to 4,096", value));
    else
      pass($sformatf("LMS_CYCLES %0d within 4,096", value));
    expect_register("DUMP_READY of the unmasked channels", DUMP_READY, ~mask & CHANNEL_FIELD,
                    channel_mask);
    check_expects(FINAL, "workload store");
  endtask

  task automatic run_code();
    load_image("code");
    start_scenario(1'b1);
    // code memory traffic against the running code generators
    apply_writes(RUN_WRITES);
    check_expects(RUN_READS, "code read while running");
    stop_scenario();
    check_expects(CODE_FINAL, "code readback");
    check_expects(FINAL, "code channels store");
  endtask

  // Register values after RST_N that the resets run checks
  task automatic expect_reset_registers(input string when);
    expect_register({"CONTROL ", when}, CONTROL, 32'hFFFF_FFFF, 32'h0);
    expect_register({"IRQ_MASK ", when}, IRQ_MASK, 32'hFFFF_FFFF, 32'h0);
    expect_register({"DUMP_MASK ", when}, DUMP_MASK, 32'hFFFF_FFFF, 32'h0);
    expect_register({"ENABLE_NEXT ", when}, ENABLE_NEXT, 32'hFFFF_FFFF, 32'h0);
    expect_register({"START_BLOCK ", when}, START_BLOCK, 32'hFFFF_FFFF, 32'h0);
    expect_register({"EPOCH_PERIOD ", when}, EPOCH_PERIOD, 32'hFFFF_FFFF, EPOCH_PERIOD_RESET);
  endtask

  // A write to DUMP_MASK whose data bits also hold a complete write frame to DUMP_MASK from
  // bit `embed` on, so a front end that decodes any part of the frame leaves DUMP_MASK set
  task automatic build_poisoned_frame(input logic [7:0] command, input int bits, input int embed);
    logic [55:0] inner;
    inner = {8'h02, 16'h0005, 32'h00FF_FFFF};
    for (int k = 0; k < bits; k++)
      spi.stream[k] = 1'b1;
    for (int k = 0; k < 8; k++)
      spi.stream[k] = command[7 - k];
    for (int k = 0; k < 16; k++)
      spi.stream[8 + k] = k >= 13 ? (k == 13 || k == 15) : 1'b0;
    if (embed >= 24)
      for (int k = 0; k < 56 && embed + k < bits; k++)
        spi.stream[embed + k] = inner[55 - k];
  endtask

  task automatic run_resets();
    int write_positions [7] = '{3, 17, 30, 40, 57, 70, 100};
    int read_positions [6] = '{5, 20, 31, 33, 45, 60};
    logic [31:0] value;
    real bit_ns;
    bit_ns = 40.0;
    load_image("resets");

    // First access after RST_N ends, at the 200 ns of CS_N high that the SPI side needs
    fork
      reset_pulse(RESET_NS);
      begin
        #(RESET_NS + 1.0 + CS_AFTER_RESET_NS);
        spi.words[0] = 32'h0012_3456;
        spi.write(DUMP_MASK, 1);
      end
    join
    spi_errors("first write after reset");
    expect_register("DUMP_MASK written right after reset", DUMP_MASK, CHANNEL_FIELD,
                    32'h0012_3456 & channel_mask);
    expect_register("ID right after reset", ID, 32'hFFFF_FFFF, id_value);
    if (raise_errors == 0)
      pass("ADC_CLK first rises on the third CLK edge after every release so far");

    // RST_N released at several bit positions of a burst write
    foreach (write_positions[i]) begin
      int position;
      position = write_positions[i];
      build_poisoned_frame(8'h02, 24 + 4 * 32, position);
      fork
        spi.send_stream(24 + 4 * 32, 0, 1'b0);
        begin
          #(20.0 + bit_ns * position - 10.0 - RESET_NS);
          reset_pulse(RESET_NS);
        end
      join
      spi_errors($sformatf("write frame with reset released at bit %0d", position));
      expect_register($sformatf("DUMP_MASK after release at write bit %0d", position), DUMP_MASK,
                      32'hFFFF_FFFF, 32'h0);
    end

    // RST_N released at several bit positions of a read; MISO stays low to the frame end
    foreach (read_positions[i]) begin
      int position;
      position = read_positions[i];
      build_poisoned_frame(8'h03, 32 + 3 * 32, position);
      for (int k = 8; k < 24; k++)
        spi.stream[k] = 1'b0;
      fork
        spi.send_stream(32 + 3 * 32, position > 2 ? position - 2 : 0, 1'b0);
        begin
          #(20.0 + bit_ns * position - 10.0 - RESET_NS);
          reset_pulse(RESET_NS);
        end
      join
      spi_errors($sformatf("read frame with reset released at bit %0d", position));
      expect_register($sformatf("DUMP_MASK after release at read bit %0d", position), DUMP_MASK,
                      32'hFFFF_FFFF, 32'h0);
    end

    // RST_N in each CLK cycle of a word's transfer to the CLK side, written and read
    for (int cycle = 0; cycle < 24; cycle++) begin
      spi.words[0] = 32'h00A5_A5A5;
      fork
        spi.write(ENABLE_NEXT, 1);
        begin
          #(20.0 + bit_ns * 55 + cycle * period_ns);
          reset_pulse(RESET_NS);
        end
      join
      #(CS_AFTER_RESET_NS);
      spi_errors("write cut by reset");
      expect_register($sformatf("ENABLE_NEXT after reset %0d cycles behind its write", cycle),
                      ENABLE_NEXT, 32'hFFFF_FFFF, 32'h0);
      for (int k = 0; k < 32 + 32; k++)
        spi.stream[k] = k < 8 ? (k >= 6) : 1'b0;
      fork
        spi.send_stream(64, 26 + int'(cycle * period_ns / bit_ns), 1'b0);
        begin
          #(20.0 + bit_ns * 23 + cycle * period_ns);
          reset_pulse(RESET_NS);
        end
      join
      #(CS_AFTER_RESET_NS);
      spi_errors($sformatf("read cut by reset %0d cycles behind its address", cycle));
      reg_write(DUMP_MASK, 32'h1 << (cycle % channels));
      expect_register($sformatf("DUMP_MASK round trip after reset in cycle %0d", cycle), DUMP_MASK,
                      32'hFFFF_FFFF, 32'h1 << (cycle % channels));
    end

    // RST_N and CS_N together from a random point of a burst write
    for (int trial = 0; trial < 3; trial++) begin
      build_poisoned_frame(8'h02, 24 + 4 * 32, 200);
      spi.send_stream(24 + $urandom_range(0, 100), 0, 1'b1);
      #($urandom_range(0, 39) * 1.0);
      spi.abort();
      rst_n = 1'b0;
      #(RESET_NS);
      release_reset();
      spi.frame_end();
      spi_errors("frame cut by both resets");
      expect_reset_registers($sformatf("after both resets, trial %0d", trial));
    end

    // RST_N alone mid-frame and mid-correlation, then reload and compare with the model
    reset_pulse(RESET_NS);
    #(CS_AFTER_RESET_NS);
    start_scenario(1'b1);
    for (int k = 0; k < 160; k++)
      spi.words[k] = 32'hC0DE_0000 + k;
    fork
      spi.write(16'h3800, 160);
      begin
        #(20.0 + bit_ns * 1000.0);
        reset_pulse(RESET_NS);
      end
    join
    spi_errors("burst write cut by reset");
    expect_reset_registers("after reset mid-correlation");
    expect_register("ACTIVE after reset mid-correlation", ACTIVE, 32'hFFFF_FFFF, 32'h0);
    expect_register("DUMP_READY after reset mid-correlation", DUMP_READY, 32'hFFFF_FFFF, 32'h0);
    expect_counter("SAMPLE_COUNT after reset", SAMPLE_COUNT, 0);
    start_scenario(1'b1);
    stop_scenario();
    check_expects(FINAL, "store after reset and reload");
    if (raise_errors == 0)
      pass("ADC_CLK first rises on the third CLK edge after every release");
  endtask

  task automatic run_spi();
    logic [7:0] commands [6] = '{8'h00, 8'h01, 8'h04, 8'h0B, 8'h83, 8'hFF};
    logic [15:0] unmapped [10] = '{16'h0011, 16'h00FF, 16'h0100, 16'h0FFF, 16'h1100, 16'h17FF,
                                   16'h0000, 16'h0000, 16'h6000, 16'hFFFF};
    logic [15:0] read_only [7] = '{ID, ACTIVE, PPS_COUNT, PPS_PHASE, BLOCK_CYCLES, LMS_CYCLES,
                                   LMS_PENDING};
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] pattern [0:15];
    // the first store word and the last code word past the last lane
    unmapped[6] = 16'(32'h1000 * (lanes + 1));
    unmapped[7] = 16'(32'h1000 * (lanes + 1) + 32'hFFF);

    // register values after reset, read in one burst
    spi.read(ID, 17);
    spi_errors("register burst");
    expect_value("ID", spi.words[0], id_value);
    for (int k = 1; k <= 16; k++)
      if (k != 9 && k != 10 && k != 13)
        expect_value($sformatf("register 0x%02x after reset", k), spi.words[k], 32'h0);
    expect_value("EPOCH_PERIOD after reset", spi.words[13], EPOCH_PERIOD_RESET);
    expect_counter("SAMPLE_COUNT", SAMPLE_COUNT, 0);
    expect_counter("BLOCK_COUNT", BLOCK_COUNT, 10);

    // the same burst over written registers
    reg_write(CONTROL, 32'h0015_0A01);
    reg_write(IRQ_MASK, 32'h1);
    reg_write(DUMP_MASK, 32'h00F2_A5A5);
    reg_write(ENABLE_NEXT, 32'h00C1_5A5A);
    reg_write(EPOCH_PERIOD, 32'd777);
    spi.read(ID, 17);
    spi_errors("register burst after writes");
    expect_value("ID in a burst", spi.words[0], id_value);
    expect_value("CONTROL in a burst", spi.words[1], 32'h0015_0A01);
    expect_value("IRQ_MASK in a burst", spi.words[3], 32'h1);
    expect_value("DUMP_MASK in a burst", spi.words[5] & CHANNEL_FIELD, 32'h00F2_A5A5 & channel_mask);
    expect_value("ENABLE_NEXT in a burst", spi.words[7] & CHANNEL_FIELD,
                 32'h00C1_5A5A & channel_mask);
    expect_value("EPOCH_PERIOD in a burst", spi.words[13], 32'd777);
    reg_write(CONTROL, 32'h0);
    reg_write(IRQ_MASK, 32'h0);
    reg_write(DUMP_MASK, 32'h0);
    reg_write(ENABLE_NEXT, 32'h0);

    // frames of one, two and three words with CS_N 5 ns after the last rising edge
    for (int k = 0; k < 16; k++) begin
      pattern[k] = 32'h1111_0000 * (k + 1) + k;
      spi.words[k] = pattern[k];
    end
    spi.write(16'h1000 + 200, 16);
    spi.fast_end = 1'b1;
    spi.words[0] = 32'hAAAA_0001;
    spi.write(16'h1000 + 201, 1);
    pattern[1] = 32'hAAAA_0001;
    spi.words[0] = 32'hBBBB_0001;
    spi.words[1] = 32'hBBBB_0002;
    spi.write(16'h1000 + 204, 2);
    pattern[4] = 32'hBBBB_0001;
    pattern[5] = 32'hBBBB_0002;
    spi.words[0] = 32'hCCCC_0001;
    spi.words[1] = 32'hCCCC_0002;
    spi.words[2] = 32'hCCCC_0003;
    spi.write(16'h1000 + 208, 3);
    pattern[8] = 32'hCCCC_0001;
    pattern[9] = 32'hCCCC_0002;
    pattern[10] = 32'hCCCC_0003;
    for (int count = 1; count <= 3; count++) begin
      spi.read(16'h1000 + 200 + 4 * count, count);
      for (int k = 0; k < count; k++)
        expect_value($sformatf("%0d-word read with early CS_N, word %0d", count, k), spi.words[k],
                     pattern[4 * count + k]);
    end
    spi.words[0] = 32'h0000_00F0;
    spi.write(DUMP_MASK, 1);
    spi.read(DUMP_MASK, 1);
    expect_value("register write then read, early CS_N", spi.words[0], 32'h0000_00F0);
    spi.fast_end = 1'b0;
    spi_errors("early CS_N frames");
    spi.read(16'h1000 + 200, 16);
    for (int k = 0; k < 16; k++)
      expect_value($sformatf("store word %0d after the short frames", 200 + k), spi.words[k],
                   pattern[k]);

    // aborted read, then a new frame
    for (int k = 0; k < 42; k++)
      spi.stream[k] = k < 8 ? (k >= 6) : 1'b0;
    for (int k = 0; k < 16; k++)
      spi.stream[8 + k] = 16'(16'h1000 + 203) >> (15 - k);
    spi.send_stream(42, 0, 1'b0, 32);
    spi_errors("aborted read");
    spi.read(16'h1000 + 210, 1);
    expect_value("first word after an aborted read", spi.words[0], pattern[10]);

    // aborted write: the unfinished word is dropped
    for (int k = 0; k < 44; k++)
      spi.stream[k] = k < 8 ? (k == 6) : 1'b1;
    for (int k = 0; k < 16; k++)
      spi.stream[8 + k] = 16'(16'h1000 + 212) >> (15 - k);
    spi.send_stream(44, 0, 1'b0);
    spi_errors("aborted write");
    spi.read(16'h1000 + 212, 1);
    expect_value("word of an aborted write", spi.words[0], pattern[12]);

    // CS_N high mid-frame: complete words stand, the cut one is dropped
    for (int k = 0; k < 24 + 2 * 32 + 20; k++)
      spi.stream[k] = 1'b0;
    for (int k = 0; k < 8; k++)
      spi.stream[k] = k == 6;
    for (int k = 0; k < 16; k++)
      spi.stream[8 + k] = 16'(16'h1000 + 213) >> (15 - k);
    for (int k = 0; k < 64; k++)
      spi.stream[24 + k] = k % 3 == 0;
    for (int k = 0; k < 20; k++)
      spi.stream[88 + k] = 1'b1;
    spi.send_stream(24 + 64 + 20, 0, 1'b0);
    spi.read(16'h1000 + 213, 3);
    expect_value("first word of a cut frame", spi.words[0], 32'h9249_2492);
    expect_value("second word of a cut frame", spi.words[1], 32'h4924_9249);
    expect_value("cut word of a cut frame", spi.words[2], pattern[15]);
    spi_errors("aborted frames");

    // unknown commands are ignored to the end of the frame
    foreach (commands[i]) begin
      logic [7:0] command;
      command = commands[i];
      for (int k = 0; k < 24 + 64; k++)
        spi.stream[k] = k < 8 ? command[7 - k] : (k >= 24 ? 1'b1 : 1'b0);
      for (int k = 0; k < 16; k++)
        spi.stream[8 + k] = 16'(16'h1000 + 200) >> (15 - k);
      spi.send_stream(24 + 64, 0, 1'b0);
      spi_errors($sformatf("command 0x%02x", command));
      spi.read(16'h1000 + 200, 2);
      if (spi.words[0] !== pattern[0] || spi.words[1] !== pattern[1])
        fail($sformatf("command 0x%02x changed the store", command));
      else
        pass($sformatf("command 0x%02x ignored, MISO low", command));
    end

    // unmapped addresses: writes dropped without aliasing, reads return 0
    spi.read(16'h1000, 1);
    value = spi.words[0];
    foreach (unmapped[i]) begin
      logic [15:0] address;
      address = unmapped[i];
      reg_write(address, 32'hDEAD_BEEF);
      expect_register($sformatf("unmapped 0x%04x", address), address, 32'hFFFF_FFFF, 32'h0);
    end
    expect_register("store word 0 of lane 0 after unmapped writes", 16'h1000, 32'hFFFF_FFFF, value);
    spi.read(16'h0F, 4);
    expect_value("burst from LMS_CYCLES into unmapped, word 2", spi.words[2], 32'h0);
    expect_value("burst from LMS_CYCLES into unmapped, word 3", spi.words[3], 32'h0);

    // BLOCK_CYCLES counts every block, with or without active channels
    reg_read(BLOCK_CYCLES, value);
    if (value < BLOCK_CYCLES_LEAST || value > 4096)
      fail($sformatf("BLOCK_CYCLES %0d with no channel active, outside %0d to 4,096", value,
                     BLOCK_CYCLES_LEAST));
    else
      pass($sformatf("BLOCK_CYCLES %0d with no channel active, within %0d to 4,096", value,
                     BLOCK_CYCLES_LEAST));

    // read-only registers keep their values
    foreach (read_only[i]) begin
      logic [15:0] address;
      address = read_only[i];
      reg_read(address, previous);
      reg_write(address, 32'hFFFF_FFFF);
      expect_register($sformatf("read-only register 0x%02x after a write", address), address,
                      32'hFFFF_FFFF,
                      address == ID ? id_value : address == BLOCK_CYCLES ? previous : 32'h0);
    end
    reg_write(SAMPLE_COUNT, 32'h8000_0000);
    reg_write(BLOCK_COUNT, 32'h8000_0000);
    expect_counter("SAMPLE_COUNT after a write", SAMPLE_COUNT, 0);
    expect_counter("BLOCK_COUNT after a write", BLOCK_COUNT, 10);

    // read-write registers and W1C bits
    reg_write(CONTROL, 32'hFFFF_FFFF);
    expect_register("CONTROL fields", CONTROL, 32'h001F_1F01, 32'h001F_1F01);
    reg_write(CONTROL, 32'h0);
    reg_write(IRQ_MASK, 32'h1);
    expect_register("IRQ_MASK", IRQ_MASK, 32'h1, 32'h1);
    reg_write(IRQ_MASK, 32'h0);
    reg_write(DUMP_MASK, 32'h00A5_5A5A);
    expect_register("DUMP_MASK", DUMP_MASK, CHANNEL_FIELD, 32'h00A5_5A5A & channel_mask);
    reg_write(DUMP_MASK, 32'h0);
    reg_write(STATUS, 32'hFFFF_FFFF);
    reg_write(DUMP_READY, 32'hFFFF_FFFF);
    expect_register("STATUS after writing ones", STATUS, 32'h1, 32'h0);
    expect_register("DUMP_READY after writing ones", DUMP_READY, CHANNEL_FIELD, 32'h0);
    reg_write(EPOCH_PERIOD, 32'd1234);
    expect_register("EPOCH_PERIOD", EPOCH_PERIOD, 32'hFFFF_FFFF, 32'd1234);
    reg_write(ENABLE_NEXT, 32'h00C3_3C5A);
    expect_register("ENABLE_NEXT", ENABLE_NEXT, CHANNEL_FIELD, 32'h00C3_3C5A & channel_mask);
    reg_write(ENABLE_NEXT, 32'h0);
    reg_write(START_BLOCK, 32'h7FFF_F00D);
    expect_register("START_BLOCK written", START_BLOCK, 32'h8000_FFFF, 32'h8000_F00D);

    // an armed START_BLOCK clears ARMED when its block starts
    value = 32'(samples / 1024 + 2);
    reg_write(START_BLOCK, value);
    wait_sample(1024 * (longint'(value) + 1) + 16);
    wait_cycles(200);
    expect_register("START_BLOCK disarmed at its block", START_BLOCK, 32'h8000_FFFF, value);
    expect_register("ACTIVE from an empty ENABLE_NEXT", ACTIVE, CHANNEL_FIELD, 32'h0);

    // the unused store words 252 to 255 of the last lane and both halves of a code word
    for (int k = 0; k < 4; k++)
      spi.words[k] = 32'h5EED_0000 + k;
    spi.write(16'(32'h1000 * lanes + 252), 4);
    spi.read(16'(32'h1000 * lanes + 252), 4);
    for (int k = 0; k < 4; k++)
      expect_value($sformatf("lane %0d store word %0d", lanes - 1, 252 + k), spi.words[k],
                   32'h5EED_0000 + k);
    for (int k = 0; k < 4; k++)
      spi.words[k] = 32'hC0DE_0000 + 32'h1111 * k;
    spi.write(16'h2800 + 2047 - 3, 4);
    spi.read(16'h2800 + 2047 - 3, 4);
    for (int k = 0; k < 4; k++)
      expect_value($sformatf("lane 1 code host word %0d", 2044 + k), spi.words[k],
                   32'hC0DE_0000 + 32'h1111 * k);

    // one half of a code word written alone, high half first, in every lane. The halves differ
    // in every bit, so a write that reaches any bit of the other half shows.
    for (int lane = 0; lane < lanes; lane++) begin
      logic [15:0] word_address;
      logic [31:0] high_value;
      word_address = 16'(32'h1000 * (lane + 1) + 32'h800 + 2 * lane + 100);
      high_value = 32'hA5C3_3C5A ^ 32'(lane);
      spi.words[0] = high_value;
      spi.write(word_address + 16'd1, 1);
      spi.words[0] = ~high_value;
      spi.write(word_address, 1);
      spi.read(word_address, 2);
      expect_value($sformatf("lane %0d code host word %0d, written alone", lane, word_address[10:0]),
                   spi.words[0], ~high_value);
      expect_value($sformatf("lane %0d code host word %0d, kept", lane, word_address[10:0] + 1),
                   spi.words[1], high_value);
    end
    spi_errors("spi run");
  endtask

  // CS_N against SCLK, CLK and RST_N

  // A write frame of count words from spi.words, put into spi.stream with its length in bits
  task automatic build_write_stream(input logic [15:0] address, input int count, output int bits);
    for (int k = 0; k < 8; k++)
      spi.stream[k] = k == 6;
    for (int k = 0; k < 16; k++)
      spi.stream[8 + k] = address[15 - k];
    for (int w = 0; w < count; w++)
      for (int k = 0; k < 32; k++)
        spi.stream[24 + 32 * w + k] = spi.words[w][31 - k];
    bits = 24 + 32 * count;
  endtask

  task automatic expect_words(input string what, input logic [15:0] address,
                              input logic [31:0] first, input logic [31:0] second);
    spi.read(address, 2);
    spi_errors(what);
    if (spi.words[0] !== first || spi.words[1] !== second)
      fail($sformatf("%s: got 0x%08x 0x%08x, expected 0x%08x 0x%08x", what, spi.words[0],
                     spi.words[1], first, second));
    else
      pass($sformatf("%s", what));
  endtask

  // A write and a read of DUMP_MASK after a reset, with the reset's values around it
  task automatic expect_link(input string when, input logic [31:0] value);
    expect_register({"DUMP_MASK reset value ", when}, DUMP_MASK, 32'hFFFF_FFFF, 32'h0);
    reg_write(DUMP_MASK, value & channel_mask);
    expect_register({"DUMP_MASK written ", when}, DUMP_MASK, 32'hFFFF_FFFF, value & channel_mask);
  endtask

  task automatic run_cs_n();
    logic [15:0] base;
    logic [31:0] value;
    logic [31:0] old_first;
    logic [31:0] old_second;
    logic [31:0] readback;
    int bits;
    int cut_bits [5] = '{1, 8, 16, 24, 31};
    base = 16'h1000 + 16'd200;

    // CS_N pulses with SCLK still change nothing
    reg_write(DUMP_MASK, 32'h0001_2345 & channel_mask);
    for (int k = 0; k < 6; k++) begin
      spi.frame_begin();
      #(50.0 + 30.0 * k);
      spi.frame_end();
    end
    spi_errors("empty frames");
    expect_register("DUMP_MASK after empty frames", DUMP_MASK, 32'hFFFF_FFFF,
                    32'h0001_2345 & channel_mask);

    // CS_N rising with SCLK still after the last word, after a pause between words, and
    // between the address and the first word
    spi.words[0] = 32'h5A00_0001;
    spi.words[1] = 32'h5A00_0002;
    build_write_stream(base, 2, bits);
    spi.send_stream(bits, 0, 1'b1);
    #(1000.0);
    spi.frame_end();
    expect_words("two words, CS_N high 1 us after the last edge", base, 32'h5A00_0001, 32'h5A00_0002);
    spi.words[0] = 32'h5A00_0003;
    spi.words[1] = 32'h5A00_0004;
    build_write_stream(base, 1, bits);
    spi.send_stream(bits, 0, 1'b1);
    #(1500.0);
    for (int k = 0; k < 32; k++)
      spi.stream[k] = spi.words[1][31 - k];
    for (int k = 0; k < 32; k++) begin
      logic [31:0] unused;
      spi.shift({31'h0, spi.stream[k]}, 1, 1'b1, 1'b0, unused);
    end
    spi.frame_end();
    expect_words("two words with SCLK still 1.5 us between them", base, 32'h5A00_0003,
                 32'h5A00_0004);
    build_write_stream(DUMP_MASK, 0, bits);
    spi.send_stream(bits, 0, 1'b1);
    #(700.0);
    spi.frame_end();
    spi_errors("frame ended after its address");
    expect_register("DUMP_MASK after a frame that ended after its address", DUMP_MASK,
                    32'hFFFF_FFFF, 32'h0001_2345 & channel_mask);

    // CS_N rising in mid-word, where the earlier word stands and the cut one is dropped
    foreach (cut_bits[i]) begin
      old_first = 32'h6B00_0000 + 32'(2 * i);
      old_second = 32'h6B00_0001 + 32'(2 * i);
      spi.words[0] = old_first;
      spi.words[1] = old_second;
      spi.write(base, 2);
      spi.words[0] = ~old_first;
      spi.words[1] = ~old_second;
      build_write_stream(base, 2, bits);
      spi.send_stream(24 + 32 + cut_bits[i], 0, 1'b0);
      expect_words($sformatf("CS_N high after bit %0d of the second word", cut_bits[i]), base,
                   ~old_first, old_second);
    end
    spi.words[0] = 32'h0;
    build_write_stream(DUMP_MASK, 1, bits);
    spi.send_stream(4, 0, 1'b0);
    spi.send_stream(12, 0, 1'b0);
    spi.send_stream(24 + 31, 0, 1'b0);
    spi_errors("cut command, address and word");
    expect_register("DUMP_MASK after frames cut in the command, address and word", DUMP_MASK,
                    32'hFFFF_FFFF, 32'h0001_2345 & channel_mask);

    // CS_N rising 5 to 54 ns after the last edge, over the CLK cycles of the handoff, each
    // frame read back by the next one
    spi.fast_end = 1'b1;
    for (int step = 0; step < 40; step++) begin
      logic [15:0] address;
      spi.end_ns = 5.0 + 1.25 * step;
      #($urandom_range(0, 97) * 0.1);
      address = step % 2 == 0 ? DUMP_MASK : base + 16'(step % 7);
      value = (32'hC500_0000 + 32'(step) * 32'h0001_0203) & (step % 2 == 0 ? channel_mask : '1);
      reg_write(address, value);
      spi.fast_end = 1'b0;
      reg_read(address, readback);
      spi.fast_end = 1'b1;
      if (readback !== value)
        fail($sformatf("word with CS_N high %0.2f ns after its last edge: got 0x%08x, expected 0x%08x",
                       spi.end_ns, readback, value));
      else
        checks++;
    end
    pass("40 single-word writes with CS_N high 5 to 53.75 ns after the last edge, read back");
    for (int step = 0; step < 12; step++) begin
      spi.end_ns = 5.0 + 4.1 * step;
      #($urandom_range(0, 97) * 0.1);
      spi.words[0] = 32'h7700_0000 + 32'(step);
      spi.words[1] = 32'h7701_0000 + 32'(step);
      spi.write(base, 2);
      spi.fast_end = 1'b0;
      expect_words($sformatf("two words, CS_N high %0.2f ns after the last edge", spi.end_ns),
                   base, 32'h7700_0000 + 32'(step), 32'h7701_0000 + 32'(step));
      spi.fast_end = 1'b1;
    end
    spi.fast_end = 1'b0;
    spi.end_ns = 5.0;

    // A frame that starts during RST_N and runs on after it is dropped to its end. From the
    // first edge after the release on, it holds a whole write of DUMP_MASK.
    for (int start = 0; start < 4; start++) begin
      logic [55:0] inner;
      int first;
      inner = {8'h02, 16'h0005, 32'h00FF_FFFF};
      first = start < 2 ? 2 : 1;
      for (int k = 0; k < 24 + 4 * 32; k++)
        spi.stream[k] = k >= first && k < first + 56 ? inner[55 - (k - first)] : 1'b1;
      fork
        begin
          rst_n = 1'b0;
          #(RESET_NS);
          release_reset();
        end
        begin
          #(10.0 + 20.0 * start);
          spi.send_stream(24 + 4 * 32, 0, 1'b0);
        end
      join
      spi_errors("frame started during reset");
      expect_link($sformatf("after a frame that started %0.0f ns into reset", 10.0 + 20.0 * start),
                  32'h0000_1111 << start);
    end

    // A frame that the reset cut, with SCLK still for 100 to 400 ns after RST_N ends and then a
    // whole write of DUMP_MASK, is dropped to its end
    for (int pause = 0; pause < 3; pause++) begin
      logic [55:0] inner;
      logic [31:0] unused;
      inner = {8'h02, 16'h0005, 32'h00FF_FFFF};
      build_poisoned_frame(8'h02, 24 + 4 * 32, 200);
      spi.send_stream(30 + pause, 0, 1'b1);
      rst_n = 1'b0;
      #(RESET_NS);
      release_reset();
      #(100.0 + 150.0 * pause);
      for (int k = 0; k < 56; k++)
        spi.shift({31'h0, inner[55 - k]}, 1, 1'b1, 1'b0, unused);
      spi.frame_end();
      spi_errors("frame cut by reset, resumed after a pause");
      expect_link($sformatf("after a cut frame resumed %0.0f ns after the reset", 100.0 + 150.0 * pause),
                  32'h0000_0303 << pause);
    end

    // RST_N ending with CS_N high, the first frame 200 ns later at several CLK phases
    for (int phase = 0; phase < 9; phase++) begin
      #(phase * 1.1);
      reset_pulse(RESET_NS);
      #(CS_AFTER_RESET_NS);
      expect_link($sformatf("200 ns after a reset with CS_N high, phase %0d", phase),
                  32'h0002_0000 >> phase);
    end

    // CS_N rising 0 to 66 ns after RST_N ends, in a frame that the reset cut
    for (int step = 0; step < 21; step++) begin
      build_poisoned_frame(8'h02, 24 + 4 * 32, 24);
      spi.send_stream(40 + step, 0, 1'b1);
      rst_n = 1'b0;
      #(RESET_NS);
      release_reset();
      #(step * 3.3);
      spi.abort();
      #(CS_AFTER_RESET_NS);
      spi_errors("frame cut by reset");
      expect_link($sformatf("with CS_N high %0.1f ns after the reset", step * 3.3),
                  32'h0000_0101 << (step % 10));
    end

    // RST_N falling while CS_N is high, 0 to 14 CLK cycles after a write ends
    for (int cycle = 0; cycle < 15; cycle++) begin
      spi.words[0] = 32'h0003_FFFF & channel_mask;
      spi.fast_end = 1'b1;
      fork
        spi.write(DUMP_MASK, 1);
        begin
          #(20.0 + 40.0 * 55 + 5.0 + cycle * period_ns);
          reset_pulse(RESET_NS);
        end
      join
      spi.fast_end = 1'b0;
      #(CS_AFTER_RESET_NS);
      spi_errors("reset behind a write");
      expect_link($sformatf("after a reset %0d cycles behind a write", cycle), 32'h0000_0C0C);
    end

    // A frame whose CS_N fell during RST_N and whose first edge comes after it is taken or
    // dropped as a whole
    for (int step = 0; step < 14; step++) begin
      logic [31:0] enable;
      enable = (32'h0000_0F0F << (step % 8)) & channel_mask;
      spi.words[0] = enable;
      spi.words[1] = 32'h0000_7FF0 + 32'(step);
      build_write_stream(ENABLE_NEXT, 2, bits);
      rst_n = 1'b0;
      #(RESET_NS / 2.0);
      spi.frame_begin();
      #(RESET_NS / 2.0);
      release_reset();
      #(step * 6.0);
      spi.send_stream(bits, 0, 1'b0);
      spi_errors("frame across the reset's end");
      spi.read(ENABLE_NEXT, 2);
      spi.words[0] &= CHANNEL_FIELD;
      spi.words[1] &= 32'h8000_FFFF;
      if (spi.words[0] === enable && spi.words[1] === (32'h8000_7FF0 + 32'(step)))
        pass($sformatf("frame with its first edge %0.0f ns after the reset taken whole",
                       20.0 + step * 6.0));
      else if (spi.words[0] === 32'h0 && spi.words[1] === 32'h0)
        pass($sformatf("frame with its first edge %0.0f ns after the reset dropped whole",
                       20.0 + step * 6.0));
      else
        fail($sformatf("frame with its first edge %0.0f ns after the reset: ENABLE_NEXT 0x%08x, START_BLOCK 0x%08x, neither taken nor dropped whole",
                       20.0 + step * 6.0, spi.words[0], spi.words[1]));
    end
    reset_pulse(RESET_NS);
    #(CS_AFTER_RESET_NS);
    expect_reset_registers("after the CS_N cases");
  endtask

  task automatic run_pps_epoch();
    logic [31:0] value;
    logic [31:0] stop;
    int first;
    bit whole;
    load_image("pps_epoch");
    stop = param(P_STOP);
    reg_write(EPOCH_PERIOD, 32'd40);
    start_scenario(1'b0);

    // PPS in each sample phase, driven between CLK edges
    for (int trial = 0; trial < 8; trial++) begin
      wait_cycles(13 + trial + $urandom_range(0, 3));
      #(1.5 + (period_ns - 3.0) * $urandom_range(0, 100) / 100.0);
      pps_edges = -1;
      pps = 1'b1;
      while (pps_edges != 1)
        @(posedge clk);
      #(120.0);
      pps = 1'b0;
      wait_cycles(4);
      expect_register($sformatf("PPS_COUNT, trial %0d", trial), PPS_COUNT, 32'hFFFF_FFFF,
                      32'(pps_expected_count));
      expect_register($sformatf("PPS_PHASE, trial %0d", trial), PPS_PHASE, 32'h3,
                      32'(pps_expected_phase));
      expect_register("STATUS.PPS_EVENT", STATUS, 32'h1, 32'h1);
      if (irq !== 1'b0)
        fail("IRQ high with IRQ_MASK clear");
      reg_write(STATUS, 32'h1);
      expect_register("STATUS.PPS_EVENT cleared", STATUS, 32'h1, 32'h0);
    end

    // IRQ from PPS_EVENT through IRQ_MASK
    reg_write(IRQ_MASK, 32'h1);
    wait_cycles(8);
    expect_value("IRQ with IRQ_MASK set and no event", 32'(irq), 32'h0);
    #(3.3);
    pps = 1'b1;
    wait_cycles(12);
    expect_value("IRQ after a PPS edge with IRQ_MASK set", 32'(irq), 32'h1);
    pps = 1'b0;
    reg_write(IRQ_MASK, 32'h0);
    wait_cycles(8);
    expect_value("IRQ after IRQ_MASK cleared", 32'(irq), 32'h0);
    reg_write(IRQ_MASK, 32'h1);
    wait_cycles(8);
    expect_value("IRQ after IRQ_MASK set again", 32'(irq), 32'h1);
    reg_write(STATUS, 32'h1);
    wait_cycles(8);
    expect_value("IRQ after STATUS cleared", 32'(irq), 32'h0);
    reg_write(IRQ_MASK, 32'h0);

    // IRQ from DUMP_READY through DUMP_MASK
    reg_write(DUMP_MASK, param(P_DUMP_MASK));
    wait_sample(1024 * (longint'(param(P_START)) + 1));
    while (irq !== 1'b1 && samples < 1024 * (longint'(param(P_START)) + 3))
      wait_cycles(4);
    expect_value("IRQ after a masked dump", 32'(irq), 32'h1);
    expect_register("DUMP_READY after the dump", DUMP_READY, CHANNEL_FIELD, param(P_DUMP_MASK));
    read_readout(8, whole);
    reg_write(DUMP_READY, param(P_DUMP_MASK));
    wait_cycles(8);
    expect_value("IRQ after DUMP_READY cleared", 32'(irq), 32'h0);
    reg_write(DUMP_MASK, 32'h0);
    stop_scenario();
    check_expects(FINAL, "pps_epoch store");

    // EPOCH: the reset period runs out first, then 40 takes over
    wait_epochs(3, 4 * (EPOCH_PERIOD_RESET + 200));
    if (epoch_first_rise_sample == EPOCH_PERIOD_RESET || epoch_first_rise_sample == EPOCH_PERIOD_RESET + 1)
      pass($sformatf("first EPOCH after %0d samples", epoch_first_rise_sample));
    else
      fail($sformatf("first EPOCH after %0d samples, expected the reset period %0d",
                     epoch_first_rise_sample, EPOCH_PERIOD_RESET));
    foreach (epoch_intervals[k])
      expect_value($sformatf("EPOCH interval %0d at period 40", k), epoch_intervals[k], 40);

    // a new period takes effect at the next return to 0, written mid-interval
    change_epoch_period(40, 100, 1'b1);
    change_epoch_period(100, 3, 1'b1);
    change_epoch_period(3, 2, 1'b0);
    change_epoch_period(2, 5, 1'b0);
    expect_register("EPOCH_PERIOD", EPOCH_PERIOD, 32'hFFFF_FFFF, 32'd5);
  endtask

  task automatic wait_epochs(input int count, input int limit_cycles);
    int waited;
    waited = 0;
    while (epoch_intervals.size() < count && waited < limit_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (epoch_intervals.size() < count)
      fail($sformatf("only %0d EPOCH intervals in %0d cycles", epoch_intervals.size(), limit_cycles));
  endtask

  // With exact set, the write lands inside an interval of the old period, which must finish
  // and be followed only by the new one. Short periods only allow old intervals then new ones.
  task automatic change_epoch_period(input int old_period, input int new_period, input bit exact);
    int seen;
    int count_old;
    int count_new;
    epoch_intervals.delete();
    wait_epochs(1, 8 * old_period + 16);
    epoch_intervals.delete();
    wait_epochs(1, 4 * old_period + 16);
    reg_write(EPOCH_PERIOD, new_period);
    seen = epoch_intervals.size();
    wait_epochs(seen + 4, 16 * (old_period + new_period) + 400);
    count_old = 0;
    count_new = 0;
    foreach (epoch_intervals[k]) begin
      if (epoch_intervals[k] == old_period && count_new == 0)
        count_old++;
      else if (epoch_intervals[k] == new_period)
        count_new++;
      else
        fail($sformatf("EPOCH interval %0d after the change from %0d to %0d", epoch_intervals[k],
                       old_period, new_period));
    end
    if (exact && count_old != seen + 1)
      fail($sformatf("EPOCH period %0d took effect after %0d old intervals, expected %0d",
                     new_period, count_old, seen + 1));
    else
      pass($sformatf("EPOCH period %0d to %0d: %0d old intervals, then %0d new", old_period,
                     new_period, count_old, count_new));
  endtask

  // The CLK edge at which the sample of a dump enters the correlator, as the slot schedule of
  // the interface specification places it: slot s starts 608 s cycles after the edge that takes
  // the block's last sample, and the lane takes two samples a cycle after the 96-cycle window.
  function automatic longint dump_edge(input int channel, input logic [31:0] ro_time);
    longint sample;
    longint block;
    sample = longint'(ro_time) - 1;
    block = sample / 1024;
    return block_end_edge + 4096 * (block - block_end_number) + 608 * (channel % 6) + 96
           + (sample % 1024) / 2;
  endfunction

  task automatic run_collisions();
    logic [31:0] stop;
    logic [31:0] value;
    int watch;
    int reads;
    int wrong;
    int ready_delay;
    int aimed_dump;
    int aimed_lms;
    int aimed_window;
    int whole_readouts;
    int overlapped;
    int stable_address [$];
    logic [31:0] stable_value [$];
    bit whole;
    load_image("collisions");
    stop = param(P_STOP);
    watch = int'(param(P_WATCH));

    // words that never change during the run: host words and code memory
    for (int index = 0; image[index][31:24] != REC_END; index = next_record(index))
      if (image[index][31:24] == REC_WRITE && image[index][23:16] == SETUP) begin
        int count;
        count = image[index + 1][11] ? int'(image[index][15:0]) : 4;
        for (int k = 0; k < count; k++) begin
          stable_address.push_back(int'(image[index + 1]) + k);
          stable_value.push_back(image[index + 2 + k]);
        end
      end
    start_scenario(1'b1);

    // Dump timing: IRQ from the watched channel gives the cycles from the sample of a dump, as
    // the slot schedule places it, to DUMP_READY.
    reg_write(DUMP_MASK, 32'h1 << watch);
    reg_write(DUMP_READY, channel_mask);
    wait_cycles(8);
    while (irq !== 1'b0)
      @(posedge clk);
    while (irq !== 1'b1 && samples < 1024 * (longint'(param(P_START)) + 4))
      @(posedge clk);
    ready_delay = -1;
    for (int index = 0; image[index][31:24] != REC_END; index = next_record(index))
      if (image[index][31:24] == REC_DUMP && image[index + 1] == watch
          && (image[index + 2] - 1) / 1024 == block_end_number)
        ready_delay = int'(edge_count - dump_edge(watch, image[index + 2]));
    reg_write(DUMP_MASK, 32'h0);
    reg_write(DUMP_READY, channel_mask);
    if (ready_delay < 0 || ready_delay > 200) begin
      fail($sformatf("no dump of channel %0d matches the IRQ at sample %0d", watch, samples));
      ready_delay = 40;
    end else
      pass($sformatf("DUMP_READY of channel %0d %0d cycles after its dump sample", watch,
                     ready_delay));

    // First read words aimed at the dump writes of every channel and at the LMS traffic that
    // follows them, on the same lane. The offsets sweep the 34 cycles before DUMP_READY and the
    // 242 cycles after it, counted at the store bus, which the request reaches about 100 cycles
    // after CS_N falls.
    reads = 0;
    wrong = 0;
    aimed_dump = 0;
    aimed_lms = 0;
    for (int index = 0; image[index][31:24] != REC_END; index = next_record(index)) begin
      int channel;
      int lane;
      int offset;
      int pick;
      longint target;
      if (image[index][31:24] != REC_DUMP)
        continue;
      channel = int'(image[index + 1]);
      if ((image[index + 2] - 1) / 1024 >= param(P_START) + 6)
        break;
      if (reads % 2 == 0)
        offset = ready_delay - 34 + 3 * (aimed_dump % 12);
      else
        offset = ready_delay + 22 * (aimed_lms % 12);
      target = dump_edge(channel, image[index + 2]) + offset - 100;
      if (target < edge_count + 4)
        continue;
      while (edge_count < target)
        @(posedge clk);
      #($urandom_range(0, 9) * 1.0);
      lane = channel / 6;
      pick = -1;
      for (int k = 0; k < stable_address.size(); k++) begin
        int candidate;
        candidate = (k + reads * 5) % stable_address.size();
        if (stable_address[candidate] / 32'h1000 == lane + 1 && stable_address[candidate] % 32'h1000 < 256)
          pick = candidate;
      end
      reg_read(16'(stable_address[pick]), value);
      if (value !== stable_value[pick]) begin
        if (wrong < 8)
          fail($sformatf("first read word at 0x%04x, %0d cycles from the dump of channel %0d: got 0x%08x, expected 0x%08x",
                         stable_address[pick], offset, channel, value, stable_value[pick]));
        wrong++;
      end
      if (reads % 2 == 0)
        aimed_dump++;
      else
        aimed_lms++;
      reads++;
    end
    if (aimed_dump < 12 || aimed_lms < 12)
      fail($sformatf("only %0d reads aimed at dump writes and %0d at LMS traffic", aimed_dump,
                     aimed_lms));
    else if (wrong == 0)
      pass($sformatf("%0d first read words aimed at dump writes, %0d at LMS traffic", aimed_dump,
                     aimed_lms));

    // First read words aimed at the context windows of the lanes, which load and write back
    // a channel's context in the first 96 cycles of every slot
    aimed_window = 0;
    for (int slot = 6 * (block_end_number + 1); aimed_window < 12; slot++) begin
      int lane;
      int offset;
      int pick;
      longint target;
      lane = aimed_window % lanes;
      offset = 8 * aimed_window;
      target = block_end_edge + 4096 * (slot / 6 - block_end_number) + 608 * (slot % 6) + offset
               - 100;
      if (target < edge_count + 4)
        continue;
      while (edge_count < target)
        @(posedge clk);
      #($urandom_range(0, 9) * 1.0);
      pick = -1;
      for (int k = 0; k < stable_address.size(); k++) begin
        int candidate;
        candidate = (k + reads * 5) % stable_address.size();
        if (stable_address[candidate] / 32'h1000 == lane + 1 && stable_address[candidate] % 32'h1000 < 256)
          pick = candidate;
      end
      reg_read(16'(stable_address[pick]), value);
      if (value !== stable_value[pick]) begin
        if (wrong < 8)
          fail($sformatf("first read word at 0x%04x, %0d cycles into slot %0d: got 0x%08x, expected 0x%08x",
                         stable_address[pick], offset, slot % 6, value, stable_value[pick]));
        wrong++;
      end
      aimed_window++;
      reads++;
    end
    if (wrong == 0)
      pass($sformatf("%0d first read words aimed at context windows", aimed_window));

    // code memory and store words at drifting offsets through the rest of the block
    while (samples < 1024 * (longint'(param(P_START)) + 11)) begin
      int pick;
      pick = (reads * 37 + 11) % stable_address.size();
      #($urandom_range(0, 97) * 1.0);
      reg_read(16'(stable_address[pick]), value);
      if (value !== stable_value[pick]) begin
        if (wrong < 8)
          fail($sformatf("first read word at 0x%04x, sample %0d: got 0x%08x, expected 0x%08x",
                         stable_address[pick], samples, value, stable_value[pick]));
        wrong++;
      end
      reads++;
    end
    if (wrong == 0)
      pass($sformatf("%0d first read words during the run", reads));

    // lane-owned words of active channels are dropped, spare bits of host words stand
    apply_writes(RUN_WRITES);

    // back-to-back readout bursts of a channel that dumps every block
    whole_readouts = 0;
    overlapped = 0;
    while (samples < 1024 * (longint'(stop) - 2)) begin
      read_readout(watch, whole);
      if (whole)
        whole_readouts++;
      else
        overlapped++;
    end
    if (overlapped == 0)
      fail($sformatf("no readout burst overlapped a dump in %0d bursts", whole_readouts));
    else
      pass($sformatf("%0d readout bursts, %0d overlapped by a dump", whole_readouts + overlapped,
                     overlapped));
    stop_scenario();
    check_expects(FINAL, "collisions store");
  endtask

  task automatic run_slot_edges();
    load_image("slot_edges");
    start_scenario(1'b1);
    stop_scenario();
    expect_register("DUMP_READY of the edge channels", DUMP_READY, CHANNEL_FIELD, param(P_ENABLE));
    check_expects(FINAL, "slot_edges store");
  endtask

  // One record of the offset runs' reads, compared word by word
  task automatic expect_record(input int index, input string label, output logic [31:0] first);
    int count;
    int wrong;
    logic [15:0] address;
    count = int'(image[index][15:0]);
    address = image[index + 1][15:0];
    wrong = 0;
    spi.read(address, count);
    spi_errors(label);
    first = spi.words[0];
    for (int k = 0; k < count; k++)
      if (spi.words[k] !== image[index + 2 + k]) begin
        fail($sformatf("%s word 0x%04x: got 0x%08x, expected 0x%08x", label, address + k,
                       spi.words[k], image[index + 2 + k]));
        wrong++;
      end
    if (wrong == 0)
      checks++;
  endtask

  // The records of an offset run in order: WEIGHT word 21 after every update, the CODE_RATE
  // switch, the engine switched off, and for lms_slope the discriminator at +e and -e with the
  // slope that the host set
  real slope_lowest;
  real slope_highest;
  int slope_readings;

  task automatic follow_updates(input real bound, input real upper);
    longint block;
    int weight_checks;
    int weight_errors;
    int errors_before;
    int slope_channel;
    logic [31:0] value;
    logic [31:0] disc_plus [int];
    logic [31:0] disc_minus [int];
    weight_checks = 0;
    weight_errors = 0;
    slope_channel = -1;
    for (int index = 0; index < IMAGE_WORDS && image[index][31:24] != REC_END;
         index = next_record(index)) begin
      logic [7:0] kind;
      int section;
      int channel;
      kind = image[index][31:24];
      section = int'(image[index][23:16]);
      channel = 6 * (int'(image[index + 1][15:12]) - 1) + int'(image[index + 1][11:0]) / REGION_WORDS;
      if (kind == REC_PARAM && section == P_CHECK_BLOCK) begin
        block = longint'(image[index + 1]);
        wait_sample(1024 * block + CHECK_SAMPLE);
      end else if (kind == REC_PARAM && section == P_RATE_SWITCH) begin
        block = longint'(image[index + 1]);
        wait_sample(1024 * block + CHECK_SAMPLE);
        apply_writes(RUN_WRITES);
        pass($sformatf("CODE_RATE rewritten in block %0d", block));
      end else if (kind == REC_PARAM && section == P_LMS_OFF) begin
        reg_read(LMS_PENDING, value);
        expect_value("LMS_PENDING before the engine is switched off", value & CHANNEL_FIELD, 32'h0);
        reg_write(CONTROL, 32'h0);
      end else if (kind == REC_EXPECT && section == BLOCK_CHECKS) begin
        errors_before = errors;
        expect_record(index, $sformatf("weights of channel %0d in block %0d", channel, block), value);
        weight_checks++;
        weight_errors += errors - errors_before;
      end else if (kind == REC_EXPECT && section == DISC_PLUS) begin
        expect_record(index, $sformatf("RO_DISC of channel %0d at +e", channel), value);
        disc_plus[channel] = value;
      end else if (kind == REC_EXPECT && section == DISC_MINUS) begin
        expect_record(index, $sformatf("RO_DISC of channel %0d at -e", channel), value);
        disc_minus[channel] = value;
      end else if (kind == REC_PARAM && section == P_SLOPE_CHANNEL) begin
        slope_channel = int'(image[index + 1]);
      end else if (kind == REC_PARAM && section == P_SET_DIFFERENCE) begin
        longint difference;
        real ratio;
        if (!disc_plus.exists(slope_channel) || !disc_minus.exists(slope_channel)) begin
          fail($sformatf("no discriminator readouts of channel %0d", slope_channel));
          continue;
        end
        difference = longint'($signed(disc_plus[slope_channel]))
                     - longint'($signed(disc_minus[slope_channel]));
        ratio = real'(difference) / real'($signed(image[index + 1]));
        if (slope_readings == 0 || ratio < slope_lowest)
          slope_lowest = ratio;
        if (slope_readings == 0 || ratio > slope_highest)
          slope_highest = ratio;
        slope_readings++;
        if (ratio < bound || ratio > upper)
          fail($sformatf("channel %0d: slope %0.3f of the set slope after adaptation, bounds %0.3f to %0.3f",
                         slope_channel, ratio, bound, upper));
        else
          pass($sformatf("channel %0d: slope %0.3f of the set slope after adaptation, bounds %0.3f to %0.3f",
                         slope_channel, ratio, bound, upper));
      end
    end
    if (weight_checks == 0)
      fail("no weight reads in the vectors");
    else if (weight_errors == 0)
      pass($sformatf("%0d weight reads, one per channel after every update, equal to the model",
                     weight_checks));
  endtask

  task automatic run_lms_limits();
    logic [31:0] enable;
    load_image("lms_limits");
    enable = param(P_ENABLE);
    start_scenario(1'b1);
    follow_updates(SLOPE_BOUND, SLOPE_UPPER);
    stop_scenario();
    check_expects(FINAL, "lms_limits store");

    // w[7] is byte 3 of WEIGHT word 1, w[8] byte 0 of WEIGHT word 2
    for (int channel = 0; channel < channels; channel++) begin
      if (enable[channel]) begin
        int index;
        index = find_write(32'(store_address(channel, 0)));
        spi.read(store_address(channel, WEIGHT + 1), 2);
        if (index < 0)
          fail($sformatf("no setup of channel %0d in the vectors", channel));
        else if (spi.words[0][31:24] !== image[index + WEIGHT + 1][31:24]
                 || spi.words[1][7:0] !== image[index + WEIGHT + 2][7:0])
          fail($sformatf("channel %0d: w[7], w[8] moved to %0d, %0d", channel,
                         $signed(spi.words[0][31:24]), $signed(spi.words[1][7:0])));
        else
          pass($sformatf("channel %0d: w[7], w[8] held at %0d, %0d", channel,
                         $signed(spi.words[0][31:24]), $signed(spi.words[1][7:0])));
      end
    end

    // One channel of each lane alone. Only RST_N clears LMS_CYCLES, so every lane starts from a
    // reset and loads its code and region again.
    for (int lane = 0; lane < lanes; lane++) begin
      logic [31:0] cycles;
      int alone;
      reset_pulse(RESET_NS);
      #(CS_AFTER_RESET_NS);
      load_image($sformatf("lms_alone_%0d", lane));
      alone = $clog2(param(P_ENABLE));
      start_scenario(1'b1);
      stop_scenario();
      reg_read(LMS_CYCLES, cycles);
      if (cycles != LMS_ALONE_CYCLES)
        fail($sformatf("lane %0d: LMS_CYCLES %0d with channel %0d alone, expected %0d", lane,
                       cycles, alone, LMS_ALONE_CYCLES));
      else
        pass($sformatf("lane %0d: LMS_CYCLES %0d with channel %0d alone", lane, cycles, alone));
      check_expects(FINAL, $sformatf("lms_alone_%0d store", lane));
    end
  endtask

  task automatic run_lms_slope();
    real bound;
    real upper;
    if (!$value$plusargs("slope_bound=%f", bound))
      bound = SLOPE_BOUND;
    if (!$value$plusargs("slope_upper=%f", upper))
      upper = SLOPE_UPPER;
    slope_readings = 0;
    load_image("lms_slope");
    start_scenario(1'b1);
    follow_updates(bound, upper);
    stop_scenario();
    check_expects(FINAL, "lms_slope store");

    // Extremes over the slope channels, for the ECO's goals
    if (slope_readings == 0) begin
      fail("no slope readings in the vectors");
    end else begin
      $display("FIGURE lms_slope_lowest %0.3f", slope_lowest);
      $display("FIGURE lms_slope_highest %0.3f", slope_highest);
    end
  endtask

  task automatic run_limits();
    logic [31:0] restart;
    logic [31:0] enable;
    load_image("limits");
    start_scenario(1'b1);
    stop_scenario();

    // two stopped channels rewritten and started again, one of them on another code
    check_expects(BEFORE_RESTART, "limits store before the restart");
    apply_writes(RESTART_WRITES);
    restart = param(P_RESTART);
    enable = param(P_RESTART_ENABLE);
    reg_write(ENABLE_NEXT, enable);
    if (samples + 200 >= 1024 * longint'(restart))
      fail($sformatf("restart written at sample %0d, after the start of block %0d", samples,
                     restart));
    reg_write(START_BLOCK, restart);
    wait_sample(1024 * (longint'(restart) + 1) + 16);
    wait_cycles(200);
    expect_register("ACTIVE after the restart block", ACTIVE, CHANNEL_FIELD, enable);
    stop_at(param(P_RESTART_STOP));
    expect_register("LMS_CYCLES with the engine off", LMS_CYCLES, 32'hFFFF_FFFF, 32'h0);
    check_expects(FINAL, "limits store");
  endtask

  // Live sums and their readout copies, from word 7 or 28
  function automatic string sum_name(input int index);
    if (index == 12)
      return "disc_i";
    if (index == 13)
      return "disc_q";
    return $sformatf("tap_%s[%0d]", index % 2 == 0 ? "i" : "q", index / 2);
  endfunction

  // Names of the words that host steps read, for the messages
  function automatic string word_name(input logic [15:0] address);
    int offset;
    int channel;
    int word;
    string name;
    if (address == DUMP_READY)
      return "DUMP_READY";
    if (address < 16'h1000)
      return $sformatf("register 0x%02x", address);
    offset = int'(address[11:0]);
    channel = 6 * (int'(address[15:12]) - 1) + offset / REGION_WORDS;
    word = offset % REGION_WORDS;
    case (word)
      2: name = "CODE_CFG";
      3: name = "INT_CFG";
      4: name = "CARR_PHASE";
      5: name = "CODE_FRAC";
      6: name = "CODE_STATE";
      RO_TIME: name = "RO_TIME";
      26: name = "RO_CARR";
      27: name = "RO_CODE";
      default: name = $sformatf("word %0d", word);
    endcase
    if (word >= 7 && word <= 20)
      name = sum_name(word - 7);
    else if (word >= 28 && word <= 41)
      name = {"readout ", sum_name(word - 28)};
    return $sformatf("channel %0d %s", channel, name);
  endfunction

  // Host steps in file order: a wait for a sample, then reads compared with the model and
  // writes. A block's steps must end within that block, because the next block's context
  // windows and dumps change the words that they read.
  task automatic follow_steps();
    longint target;
    longint deadline;
    int reads;
    int writes;
    target = -1;
    deadline = -1;
    reads = 0;
    writes = 0;
    for (int index = 0; index < IMAGE_WORDS && image[index][31:24] != REC_END;
         index = next_record(index)) begin
      logic [7:0] kind;
      int section;
      int count;
      logic [15:0] address;
      kind = image[index][31:24];
      section = int'(image[index][23:16]);
      count = int'(image[index][15:0]);
      address = image[index + 1][15:0];
      if (kind == REC_PARAM && section == P_STEP_SAMPLE) begin
        if (deadline >= 0 && samples >= deadline)
          fail($sformatf("host steps of block %0d ran on to sample %0d", deadline / 1024 - 1,
                         samples));
        target = longint'(image[index + 1]);
        deadline = 1024 * (target / 1024 + 1);
        wait_sample(target);
      end else if (kind == REC_WRITE && section == RUN_WRITES) begin
        for (int k = 0; k < count; k++)
          spi.words[k] = image[index + 2 + k];
        spi.write(address, count);
        spi_errors($sformatf("write of %s", word_name(address)));
        writes++;
      end else if (kind == REC_EXPECT && section == BLOCK_CHECKS) begin
        logic [31:0] mask;
        mask = address == DUMP_READY ? CHANNEL_FIELD : 32'hFFFF_FFFF;
        spi.read(address, count);
        spi_errors($sformatf("read of %s", word_name(address)));
        for (int k = 0; k < count; k++) begin
          string label;
          label = $sformatf("%s after block %0d", word_name(address + 16'(k)), target / 1024 - 1);
          if ((spi.words[k] & mask) !== (image[index + 2 + k] & mask))
            fail($sformatf("%s: got 0x%08x, expected 0x%08x", label, spi.words[k] & mask,
                           image[index + 2 + k] & mask));
          else
            pass($sformatf("%s = 0x%08x", label, spi.words[k] & mask));
        end
        reads++;
      end
    end
    if (deadline >= 0 && samples >= deadline)
      fail($sformatf("host steps of block %0d ran on to sample %0d", deadline / 1024 - 1, samples));
    if (reads == 0)
      fail("no host steps in the vectors");
    else
      pass($sformatf("%0d reads and %0d writes of the host steps", reads, writes));
  endtask

  task automatic run_epoch_rules();
    load_image("epoch_rules");
    start_scenario(1'b1);
    follow_steps();
    stop_scenario();
    check_expects(FINAL, "epoch_rules store");
  endtask

  // PPS rising at a random point between CLK edges, checked as in pps_epoch. PPS stays high.
  task automatic pps_rise(input string when);
    @(posedge clk);
    #(1.5 + (period_ns - 3.0) * $urandom_range(0, 100) / 100.0);
    pps_edges = -1;
    pps = 1'b1;
    while (pps_edges != 1)
      @(posedge clk);
    wait_cycles(8);
    expect_register({"PPS_COUNT ", when}, PPS_COUNT, 32'hFFFF_FFFF, 32'(pps_expected_count));
    expect_register({"PPS_PHASE ", when}, PPS_PHASE, 32'h3, 32'(pps_expected_phase));
    expect_register({"STATUS.PPS_EVENT ", when}, STATUS, 32'h1, 32'h1);
  endtask

  // No event since the reset: STATUS, PPS_COUNT and PPS_PHASE at their reset values
  task automatic expect_no_pps(input string when);
    expect_register({"STATUS.PPS_EVENT ", when}, STATUS, 32'h1, 32'h0);
    expect_register({"PPS_COUNT ", when}, PPS_COUNT, 32'hFFFF_FFFF, 32'h0);
    expect_register({"PPS_PHASE ", when}, PPS_PHASE, 32'h3, 32'h0);
  endtask

  // The event after PPS has been low, with IRQ through IRQ_MASK, then PPS low and the event
  // cleared
  task automatic pps_after_reset(input string when);
    reg_write(IRQ_MASK, 32'h1);
    wait_cycles(8);
    expect_value({"IRQ with IRQ_MASK set ", when}, 32'(irq), 32'h0);
    pps = 1'b0;
    wait_cycles(20);
    expect_no_pps({when, ", PPS low again"});
    wait_cycles(40);
    pps_rise({"at the first edge ", when});
    expect_value({"IRQ at the first edge ", when}, 32'(irq), 32'h1);
    reg_write(STATUS, 32'h1);
    reg_write(IRQ_MASK, 32'h0);
    pps = 1'b0;
    wait_cycles(20);
  endtask

  task automatic run_pps_reset();
    real lengths [5] = '{100.0, 150.0, 200.0, 250.0, 300.0};

    // PPS high across a reset at several lengths and CLK phases. The event from before the
    // reset is left set, so the reset must clear it.
    foreach (lengths[trial]) begin
      string when;
      when = $sformatf("after a %0.0f ns reset with PPS high", lengths[trial]);
      pps_rise($sformatf("before reset %0d", trial));
      #(600.0 + 400.0 * trial + 1.7 * trial);
      reset_pulse(lengths[trial]);
      #(CS_AFTER_RESET_NS);
      expect_no_pps(when);
      #(2000.0 + 500.0 * trial);
      expect_no_pps({when, ", PPS still high"});
      pps_after_reset(when);
    end

    // PPS rising during a reset and high at its end
    for (int trial = 0; trial < 3; trial++) begin
      string when;
      real length;
      length = 100.0 * (trial + 1);
      when = $sformatf("after PPS rose 30 ns into a %0.0f ns reset", length);
      #(3.1 * trial);
      rst_n = 1'b0;
      #(30.0);
      pps = 1'b1;
      #(length - 30.0);
      release_reset();
      #(CS_AFTER_RESET_NS);
      expect_no_pps(when);
      #(1500.0);
      expect_no_pps({when, ", PPS still high"});
      pps_after_reset(when);
    end

    // A PPS pulse wholly inside a reset leaves nothing behind
    for (int trial = 0; trial < 3; trial++) begin
      string when;
      real length;
      length = 100.0 * (trial + 1);
      when = $sformatf("after a PPS pulse inside a %0.0f ns reset", length);
      #(2.3 * trial);
      rst_n = 1'b0;
      #(20.0);
      pps = 1'b1;
      #(length - 40.0);
      pps = 1'b0;
      #(20.0);
      release_reset();
      #(CS_AFTER_RESET_NS);
      expect_no_pps(when);
      #(1500.0);
      expect_no_pps({when, ", 1.5 us later"});
      pps_rise({"at the first edge ", when});
      reg_write(STATUS, 32'h1);
      pps = 1'b0;
      wait_cycles(20);
    end
  endtask

  // Main
  //
  // +test=A,B runs A and then B in one simulation. Each test starts from the power-up reset with
  // its own converter table, and B's RST_N falls at the CLK phase of A's, so B runs exactly as it
  // does alone, shifted by whole CLK periods. Only the SRAMs keep what A left, and every test
  // writes the store words and code words that it reads or compares.

  string test_names [$];
  real   reset_phase_ns;

  task automatic load_samples();
    if (test_name == "lms_limits")
      converter.load({vectors, "/samples_offset.hex"});
    else if (test_name == "lms_slope")
      converter.load({vectors, "/samples_slope.hex"});
    else
      converter.load({vectors, "/samples_noise.hex"});
  endtask

  task automatic run_test();
    case (test_name)
      "workload": run_workload();
      "code": run_code();
      "resets": run_resets();
      "spi": run_spi();
      "pps_epoch": run_pps_epoch();
      "collisions": run_collisions();
      "slot_edges": run_slot_edges();
      "lms_limits": run_lms_limits();
      "lms_slope": run_lms_slope();
      "limits": run_limits();
      "cs_n": run_cs_n();
      "epoch_rules": run_epoch_rules();
      "pps_reset": run_pps_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // Each test runs in a process of its own and waits for the one before. A loop around run_test
  // would hold the inlined code of every test, and the C++ compiler then takes about three times
  // as long over the bench.
  int tests_started;
  int tests_done;

  task automatic run_in_turn();
    int index;
    index = tests_started;
    tests_started++;
    wait (tests_done == index);
    test_name = test_names[index];
    if (index > 0) begin
      restart_chip();
      $display("test %s from the power-up reset at %0.0f ns", test_name, $realtime);
    end
    void'($urandom(seed));
    run_test();
    wait_cycles(16);
    spi_errors("end of run");
    tests_done++;
  endtask

  // Power-up reset of a later test, with PPS low as at time 0
  task automatic restart_chip();
    logic [31:0] value;
    pps = 1'b0;
    @(posedge clk);
    #(reset_phase_ns);
    rst_n = 1'b0;
    load_samples();
    #(2.0 * RESET_NS);
    release_reset();
    #(CS_AFTER_RESET_NS);
    reg_read(ID, value);
    expect_value($sformatf("ID before %s", test_name), value, id_value);
  endtask

  initial begin
    int first;
    #0;
    first = 0;
    for (int k = 0; k <= test_list.len(); k++) begin
      if (k == test_list.len() || test_list[k] == ",") begin
        test_names.push_back(test_list.substr(first, k - 1));
        first = k + 1;
      end
    end
    test_name = test_names[0];
    load_samples();

    // Power-up: RST_N is high for a few cycles first, so that the reset synchronizer's output
    // falls and every register on a gated clock sees its reset edge, even from a zero start.
    // The design's assertions hold only once a reset has acted, so they are off until then.
    $assertoff;
    #(50.0);
    reset_phase_ns = $realtime - last_posedge_ns;
    rst_n = 1'b0;
    #(2.0 * RESET_NS);
    $asserton;
    release_reset();
    #(CS_AFTER_RESET_NS);

    // The lane count selects the vector set, and every channel that the chip has is used.
    reg_read(ID, id_value);
    lanes = int'(id_value[7:0]);
    channels = 6 * lanes;
    channel_mask = 32'((64'd1 << channels) - 1);
    $display("test %s, seed %0d, CLK period %0.3f ns, ID 0x%08x, %0d lanes", test_list, seed,
             period_ns, id_value, lanes);
    if (id_value[31:8] !== ID_BASE || lanes < 3 || lanes > 5) begin
      fail($sformatf("ID 0x%08x is no Kariba-COR of 3 to 5 lanes", id_value));
      $display("BENCH FAIL no vector set for this chip");
      $finish;
    end

    tests_started = 0;
    tests_done = 0;
    repeat (test_names.size())
      fork
        run_in_turn();
      join_none
    wait (tests_done == test_names.size());

    if (first_edges == 0)
      fail("no SPI frame for the mode 0 assertions");
    else if (mode_errors == 0)
      pass($sformatf("SPI mode 0 at %0d CS_N falls and %0d first SCLK edges", cs_falls,
                     first_edges));
    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in %0d checks", errors, checks);
    $finish;
  end

endmodule
