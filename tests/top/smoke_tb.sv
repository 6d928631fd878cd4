// Smoke test of the chip plumbing through the pads: reset, ADC_CLK and capture, broadcast to every
// lane, and SPI writes and reads of a register, a lane store word and a code memory word.
`timescale 1ns / 1ps

module smoke_tb;

  localparam real CLK_HALF  = 4.8875;
  localparam real SCLK_HALF = 20.0;

  logic        CLK = 1'b0;
  logic        RST_N = 1'b0;
  logic [15:0] ADC_D = '0;
  logic        SCLK = 1'b0;
  logic        CS_N = 1'b1;
  logic        MOSI = 1'b0;
  logic        PPS = 1'b0;
  logic        TEST_MODE = 1'b0;
  logic        SCAN_EN = 1'b0;
  logic [3:0]  SCAN_IN = '0;
  wire         ADC_CLK;
  wire         MISO;
  wire         IRQ;
  wire         EPOCH;
  wire  [3:0]  SCAN_OUT;

  int errors = 0;

  kariba_chip dut (
    .ADC_D     (ADC_D),
    .ADC_CLK   (ADC_CLK),
    .SCLK      (SCLK),
    .CS_N      (CS_N),
    .MOSI      (MOSI),
    .MISO      (MISO),
    .IRQ       (IRQ),
    .EPOCH     (EPOCH),
    .CLK       (CLK),
    .RST_N     (RST_N),
    .PPS       (PPS),
    .TEST_MODE (TEST_MODE),
    .SCAN_EN   (SCAN_EN),
    .SCAN_IN   (SCAN_IN),
    .SCAN_OUT  (SCAN_OUT)
  );

  always #(CLK_HALF) CLK = !CLK;

  function automatic logic [15:0] pattern(input int k);
    return 16'(k * 40503 + 4660);
  endfunction

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      $display("FAIL %s: 0x%08x, expected 0x%08x", what, seen, expected);
      errors++;
    end else begin
      $display("ok   %s: 0x%08x", what, seen);
    end
  endtask

  // Converter: word k is valid 14 ns after the k-th rising edge of ADC_CLK
  int adc_edges = 0;

  always @(posedge ADC_CLK) begin
    automatic int k = adc_edges;
    adc_edges++;
    #14.0;
    ADC_D = pattern(k);
  end

  // SPI host, mode 0
  task automatic spi_bits(input int count, input logic [31:0] out_bits, output logic [31:0] in_bits);
    in_bits = '0;
    for (int b = count - 1; b >= 0; b--) begin
      MOSI = out_bits[b];
      #(SCLK_HALF);
      SCLK = 1'b1;
      in_bits[b] = MISO;
      #(SCLK_HALF);
      SCLK = 1'b0;
    end
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [31:0] data[]);
    logic [31:0] unused;
    CS_N = 1'b0;
    #(SCLK_HALF);
    spi_bits(8, 32'h02, unused);
    spi_bits(16, 32'(address), unused);
    foreach (data[i]) begin
      spi_bits(32, data[i], unused);
    end
    #5.0;
    CS_N = 1'b1;
    #200.0;
  endtask

  task automatic spi_read(input logic [15:0] address, input int count, output logic [31:0] data[]);
    logic [31:0] unused;
    logic [31:0] word;
    data = new[count];
    CS_N = 1'b0;
    #(SCLK_HALF);
    spi_bits(8, 32'h03, unused);
    spi_bits(16, 32'(address), unused);
    spi_bits(8, 32'h00, unused);
    for (int i = 0; i < count; i++) begin
      spi_bits(32, 32'h0, word);
      data[i] = word;
    end
    #5.0;
    CS_N = 1'b1;
    #200.0;
  endtask

  // MISO stays low outside a read
  always @(posedge SCLK) begin
    if (CS_N && MISO !== 1'b0) begin
      $display("FAIL MISO high with CS_N high");
      errors++;
    end
  end

  // Bridge read latency, from the message toggle arriving to the reply toggle
  int latency = 0;
  int worst_latency = 0;
  logic counting = 1'b0;

  always @(posedge CLK) begin
    if (dut.u_core.u_spi_bridge.take && !dut.u_core.u_spi_bridge.message_write) begin
      counting <= 1'b1;
      latency  <= 1;
    end else if (counting && dut.u_core.u_spi_bridge.reply) begin
      counting <= 1'b0;
      if (latency + 1 > worst_latency) begin
        worst_latency = latency + 1;
      end
    end else if (counting) begin
      latency <= latency + 1;
    end
  end

  // Broadcast: every lane sees each word in the same cycle
  localparam int LANES = 3;

  logic [63:0]      lane_data [LANES];
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0] lane_window;
  logic [LANES-1:0] lane_block;
  logic             data_agree;

  for (genvar i = 0; i < LANES; i++) begin : gen_probe
    assign lane_data[i]   = dut.u_core.gen_lane[i].bc_data;
    assign lane_valid[i]  = dut.u_core.gen_lane[i].bc_valid;
    assign lane_window[i] = dut.u_core.gen_lane[i].bc_window;
    assign lane_block[i]  = dut.u_core.gen_lane[i].bc_block;
  end

  always_comb begin
    data_agree = 1'b1;
    for (int i = 1; i < LANES; i++) begin
      if (lane_data[i] !== lane_data[0]) begin
        data_agree = 1'b0;
      end
    end
  end

  int cycle = 0;
  int window_cycle = -1;
  int first_word_cycle = -1;
  int words_seen = 0;
  logic [63:0] first_word;

  always @(posedge CLK) begin
    cycle++;
    if (lane_valid != '0 && lane_valid != '1) begin
      $display("FAIL lanes disagree on bc_valid: %b", lane_valid);
      errors++;
    end
    if (lane_window != '0 && lane_window != '1) begin
      $display("FAIL lanes disagree on bc_window: %b", lane_window);
      errors++;
    end
    if (lane_valid[0] && !data_agree) begin
      $display("FAIL lanes disagree on bc_data");
      errors++;
    end
    if (lane_block[0] && window_cycle < 0) begin
      window_cycle = cycle;
      check("first sample of block 0 on bc_data", lane_data[0][31:0], 32'd0);
    end
    if (lane_valid[0]) begin
      if (words_seen == 0) begin
        first_word_cycle = cycle;
        first_word       = lane_data[0];
      end
      words_seen++;
    end
  end

  // Weight bursts at the lane pins. Once a locked request is sent, every request up to the
  // burst's last word (word 24 of a region, unlocked) must carry the lock, host words included.
  int lock_runs [LANES];
  int longest_lock = 0;
  int bursts_seen = 0;
  int host_words_in_bursts = 0;

  for (genvar i = 0; i < LANES; i++) begin : gen_lock_watch
    logic        burst_open = 1'b0;
    logic        request;
    logic        lock;
    logic [11:0] address;
    logic        lane_locked;

    assign request     = dut.u_core.gen_lane[i].st_req;
    assign lock        = dut.u_core.gen_lane[i].st_lock;
    assign address     = dut.u_core.gen_lane[i].st_addr;
    assign lane_locked = dut.u_core.gen_lane[i].u_lane.u_store_port.lock_active;

    always @(posedge CLK) begin
      if (request && burst_open && !lock) begin
        if (address[11] || (address[7:0] % 8'd42) != 8'd24) begin
          $display("FAIL lane %0d: unlocked request 0x%03x inside a weight burst", i, address);
          errors++;
        end
        bursts_seen++;
      end
      if (request && burst_open && lock && (address[11] || (address[7:0] % 8'd42) < 8'd21
                                            || (address[7:0] % 8'd42) > 8'd24)) begin
        host_words_in_bursts++;
      end
      if (request) begin
        burst_open <= lock;
      end
      lock_runs[i] = lane_locked ? lock_runs[i] + 1 : 0;
      if (lock_runs[i] > longest_lock) begin
        longest_lock = lock_runs[i];
      end
    end
  end

  // EPOCH and IRQ hold for whole sample periods
  int epoch_high = 0;
  int epoch_pulses = 0;
  int epoch_rise = 0;
  int epoch_interval = 0;
  int first_epoch_samples = -1;
  int adc_first_rise = -1;
  logic adc_previous = 1'b0;

  always @(posedge CLK) begin
    if (ADC_CLK && !adc_previous && adc_first_rise < 0) begin
      adc_first_rise = cycle;
    end
    adc_previous = ADC_CLK;
    if (EPOCH && epoch_high == 0) begin
      epoch_interval = cycle - epoch_rise;
      epoch_rise = cycle;
      if (first_epoch_samples < 0) begin
        first_epoch_samples = (cycle - adc_first_rise) / 4;
      end
    end
    if (EPOCH) begin
      epoch_high++;
    end else if (epoch_high != 0) begin
      if (epoch_high != 4) begin
        $display("FAIL EPOCH high for %0d cycles", epoch_high);
        errors++;
      end
      epoch_pulses++;
      epoch_high = 0;
    end
  end

  // Sequence
  logic [31:0] words[];
  logic [31:0] one[];

  initial begin
    // CS_N stays high for 200 ns after reset, as between frames
    #100.0;
    RST_N = 1'b1;
    #200.0;

    // Registers
    spi_read(16'h0000, 1, words);
    check("ID", words[0], {24'h4B4301, 8'(LANES)});

    one = new[1];
    one[0] = 32'h001F_1F01;
    spi_write(16'h0001, one);
    spi_read(16'h0001, 1, words);
    check("CONTROL", words[0], 32'h001F_1F01);

    one[0] = 32'd1000;
    spi_write(16'h000D, one);
    spi_read(16'h000D, 1, words);
    check("EPOCH_PERIOD", words[0], 32'd1000);

    spi_read(16'h0100, 1, words);
    check("unmapped", words[0], 32'd0);

    // Lane store and code memory
    one[0] = 32'hCAFE_F00D;
    spi_write(16'h2011, one);
    spi_read(16'h2011, 1, words);
    check("lane 1 store word 17", words[0], 32'hCAFE_F00D);

    words = new[3];
    words[0] = 32'h1111_0001;
    words[1] = 32'h2222_0002;
    words[2] = 32'h3333_0003;
    spi_write(16'h3000, words);
    spi_read(16'h3000, 3, words);
    check("lane 2 burst word 0", words[0], 32'h1111_0001);
    check("lane 2 burst word 1", words[1], 32'h2222_0002);
    check("lane 2 burst word 2", words[2], 32'h3333_0003);

    // Beyond the last lane the space is unmapped
    one[0] = 32'h1234_5678;
    spi_write(16'h4000, one);
    spi_read(16'h4000, 1, words);
    check("store space above the last lane", words[0], 32'd0);

    one[0] = 32'h0BAD_C0DE;
    spi_write(16'h1805, one);
    spi_read(16'h1805, 1, words);
    check("lane 0 code word 5", words[0], 32'h0BAD_C0DE);

    spi_read(16'h000A, 1, words);
    $display("SAMPLE_COUNT 0x%08x, ADC_CLK edges %0d", words[0], adc_edges);
    if (words[0] == 0 || words[0] > adc_edges) begin
      $display("FAIL sample counter does not follow ADC_CLK");
      errors++;
    end

    // PPS and IRQ
    one[0] = 32'h1;
    spi_write(16'h0003, one);
    PPS = 1'b1;
    #500.0;
    PPS = 1'b0;
    spi_read(16'h0002, 1, words);
    check("STATUS after PPS", words[0], 32'h1);
    spi_read(16'h000B, 1, words);
    $display("PPS_COUNT %0d", words[0]);
    if (words[0] == 0) begin
      $display("FAIL PPS_COUNT not latched");
      errors++;
    end
    check("IRQ after PPS", 32'(IRQ), 32'h1);
    spi_write(16'h0002, one);
    #100.0;
    check("IRQ after clearing STATUS", 32'(IRQ), 32'h0);

    // Wait for block 0 to be broadcast
    wait (words_seen >= 4);
    check("first broadcast word, low", first_word[31:0], {pattern(1), pattern(0)});
    check("first broadcast word, high", first_word[63:32], {pattern(3), pattern(2)});
    check("window to first word, cycles", 32'(first_word_cycle - window_cycle), 32'd96);

    spi_read(16'h0009, 1, words);
    check("BLOCK_COUNT", words[0], 32'd1);

    // Channel start and ownership
    one[0] = 32'h0000_0003;
    spi_write(16'h0007, one);
    one[0] = 32'd3;
    spi_write(16'h0008, one);
    spi_read(16'h0008, 1, words);
    check("START_BLOCK armed", words[0], 32'h8000_0003);
    wait (dut.u_core.u_sequencer.read_block == 22'd3);
    #1000.0;
    spi_read(16'h0006, 1, words);
    check("ACTIVE at block 3", words[0], 32'h3);
    spi_read(16'h0008, 1, words);
    check("START_BLOCK disarmed", words[0], 32'd3);
    one[0] = 32'h5555_AAAA;
    spi_write(16'h1001, one);
    spi_write(16'h1005, one);
    spi_write(16'h1035, one);
    spi_read(16'h1001, 1, words);
    check("host word of active channel 0", words[0], 32'h5555_AAAA);
    spi_read(16'h1035, 1, words);
    check("lane word of active channel 1 kept", words[0] == 32'h5555_AAAA ? 32'h1 : 32'h0, 32'h0);
    spi_read(16'h1005, 1, words);
    check("lane word of active channel 0 kept", words[0] == 32'h5555_AAAA ? 32'h1 : 32'h0, 32'h0);
    // The first EPOCH rises with sample 25,575 of the reset period, then every 1,000 samples
    wait (epoch_pulses >= 2);
    check("first EPOCH, samples after the first ADC_CLK edge", 32'(first_epoch_samples), 32'd25575);
    check("EPOCH interval, cycles", 32'(epoch_interval), 32'd4000);

    spi_read(16'h0004, 1, words);
    $display("DUMP_READY 0x%08x", words[0]);
    spi_read(16'h000F, 1, words);
    $display("LMS_CYCLES %0d", words[0]);
    spi_read(16'h0010, 1, words);
    $display("LMS_PENDING 0x%08x", words[0]);
    spi_read(16'h000E, 1, words);
    check("BLOCK_CYCLES", words[0], 32'd3651);

    // Weight bursts with host reads of the same lane passing between their words
    one[0] = 32'h0;
    spi_write(16'h0007, one);
    spi_read(16'h0009, 1, words);
    one[0] = words[0] + 32'd1;
    spi_write(16'h0008, one);
    wait (dut.u_core.u_sequencer.read_block == 22'(one[0]));
    #1000.0;
    spi_read(16'h0006, 1, words);
    check("ACTIVE after stop", words[0], 32'h0);

    // Six channels of lane 0 on code slot 0 (L = 128, half a chip per sample, four epochs per dump)
    words = new[25];
    for (int slot = 0; slot < 6; slot++) begin
      foreach (words[k]) begin
        words[k] = 32'd0;
      end
      words[0] = 32'h0123_4567 * (slot + 1);
      words[1] = 32'h8000_0000;
      words[2] = 32'd128;
      words[3] = 32'd3;
      words[6] = 32'(20 * slot);
      for (int k = 21; k < 25; k++) begin
        words[k] = 32'h0302_0100 * (k - 20) + 32'(slot);
      end
      spi_write(16'(16'h1000 + 42 * slot), words);
    end

    one[0] = 32'h3F;
    spi_write(16'h0007, one);
    spi_read(16'h0009, 1, words);
    one[0] = words[0] + 32'd1;
    spi_write(16'h0008, one);
    wait (dut.u_core.u_sequencer.read_block == 22'(one[0]));

    repeat (40) begin
      spi_read(16'h10FC, 4, words);
    end
    spi_read(16'h0006, 1, words);
    check("ACTIVE during bursts", words[0], 32'h3F);
    spi_read(16'h000F, 1, words);
    $display("LMS_CYCLES %0d, %0d weight bursts, %0d host words inside them, longest lock %0d cycles",
             words[0], bursts_seen, host_words_in_bursts, longest_lock);
    if (bursts_seen == 0 || host_words_in_bursts == 0) begin
      $display("FAIL no host word passed between the words of a weight burst");
      errors++;
    end
    if (longest_lock > 12) begin
      $display("FAIL lock held for %0d cycles, over 12", longest_lock);
      errors++;
    end

    // Reset in the middle of a write frame: the rest of the frame is dropped
    begin
      logic [31:0] unused;
      CS_N = 1'b0;
      #(SCLK_HALF);
      spi_bits(8, 32'h02, unused);
      spi_bits(16, 32'h0001, unused);
      RST_N = 1'b0;
      #100.0;
      RST_N = 1'b1;
      spi_bits(8, 32'h02, unused);
      spi_bits(16, 32'h0001, unused);
      spi_bits(32, 32'h0000_0001, unused);
      spi_bits(32, 32'h0000_0001, unused);
      #5.0;
      CS_N = 1'b1;
      #200.0;
    end
    spi_read(16'h0001, 1, words);
    check("CONTROL after a frame cut by reset", words[0], 32'h0);
    check("sample counter restarted", 32'(dut.u_core.sample_count < 32'd1024), 32'h1);

    $display("worst bridge read latency %0d cycles", worst_latency);
    if (worst_latency > 20) begin
      $display("FAIL bridge read latency over 20 cycles");
      errors++;
    end
    if (SCAN_OUT !== 4'b0000) begin
      $display("FAIL SCAN_OUT not low in functional mode");
      errors++;
    end

    if (errors == 0) begin
      $display("PASS smoke_tb");
    end else begin
      $display("FAIL smoke_tb, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #8000000.0;
    $display("FAIL smoke_tb timed out");
    $finish;
  end

endmodule
