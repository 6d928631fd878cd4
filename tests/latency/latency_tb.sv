// Broadcast latency of the chip netlist, from the sequencer's read-address launch to each lane
module latency_tb;

  localparam real PERIOD_NS = 9.775;
  localparam int LATENCY = 5;
  localparam int SLOTS = 6;
  localparam int BLOCK_SAMPLES = 1024;
  localparam int WATCHDOG_CYCLES = 40000;

  // Marked word: L5 and L1 carry the same value, so the lane's band select does not matter
  localparam logic [63:0] MARK_WORD = 64'hE1E1_9696_3C3C_5A5A;

  // Pins
  logic        clk;
  logic        rst_n;
  logic [15:0] adc_d;
  wire         adc_clk;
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
    .ADC_D     (adc_d),
    .ADC_CLK   (adc_clk),
    .SCLK      (sclk),
    .CS_N      (cs_n),
    .MOSI      (mosi),
    .MISO      (miso),
    .IRQ       (irq),
    .EPOCH     (epoch),
    .PPS       (1'b0),
    .TEST_MODE (1'b0),
    .SCAN_EN   (1'b0),
    .SCAN_IN   (4'b0),
    .SCAN_OUT  (scan_out)
  );

  spi_host spi (
    .sclk (sclk),
    .cs_n (cs_n),
    .mosi (mosi),
    .miso (miso)
  );

  // Converter
  // The old word holds 4 ns past the ADC_CLK edge and the new one is valid from 14 ns, with a junk
  // word between, so a capture outside the window takes a wrong sample.
  int sample;
  int mark_first;

  always @(negedge rst_n) begin
    sample = 0;
  end

  always @(posedge adc_clk) begin
    if (rst_n) begin
      int number;
      number = sample;
      sample++;
      #4.0;
      adc_d = 16'hA5A5;
      #10.0;
      if (number >= mark_first && number < mark_first + 4) begin
        adc_d = MARK_WORD[16 * (number - mark_first) +: 16];
      end else begin
        adc_d = 16'h0000;
      end
    end
  end

  // Netlist probes
  logic [8:0] launch_count;
  logic [2:0] launch_slot;
  logic       launch_running;
  logic       launch_data_phase;
  logic [1:0] bank_enable;
  logic [1:0] bank_read;
  logic [7:0] bank_address [2];

  `include "probes.svh"

  // Clock and cycle count
  int cycle;

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Checks
  int word;
  int block;
  int failures;
  int launches;
  int launch_cycle [SLOTS];
  int launch_slots [SLOTS];
  int arrivals [LANES];
  int arrival_cycle [LANES][SLOTS];
  logic [STAGE_BITS-1:0] expected;

  task automatic fail(input string message);
    $display("LATENCY FAIL %s", message);
    failures++;
  endtask

  function automatic bit finished();
    for (int lane = 0; lane < LANES; lane++) begin
      if (arrivals[lane] < SLOTS) begin
        return 1'b0;
      end
    end
    return launches >= SLOTS;
  endfunction

  // The first stage holds samples 0 and 1 of the word, the input register the whole word.
  function automatic logic [STAGE_BITS-1:0] stage_word();
    if (FIRST_STAGE) begin
      return STAGE_BITS'({MARK_WORD[23:16], MARK_WORD[7:0]});
    end
    return STAGE_BITS'(MARK_WORD);
  endfunction

  // Registers are read on the falling edge, after the rising edge of cycle has acted.
  always @(negedge clk) begin
    if (rst_n && cycle > 0) begin
      if (launch_running && launch_data_phase && launch_count == 9'(2 * word)
          && launch_block == BLOCK_BITS'(block)) begin
        logic bank_seen;
        bank_seen = 1'b0;
        for (int bank = 0; bank < 2; bank++) begin
          if (bank_enable[bank] && bank_read[bank] && bank_address[bank] == 8'(word)) begin
            bank_seen = 1'b1;
          end
        end
        if (!bank_seen) begin
          fail($sformatf("cycle %0d: count launches word %0d but no bank reads it", cycle, word));
        end
        if (launches < SLOTS) begin
          launch_cycle[launches] = cycle;
          launch_slots[launches] = int'(launch_slot);
        end
        launches++;
      end

      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_stage[lane] == expected) begin
          int taken;
          taken = FIRST_STAGE ? cycle : cycle + 1;
          if (arrivals[lane] >= launches) begin
            fail($sformatf("cycle %0d: lane %0d took the word with no launch before it", taken, lane));
          end else if (arrivals[lane] < SLOTS) begin
            arrival_cycle[lane][arrivals[lane]] = taken;
          end
          arrivals[lane]++;
        end
      end
    end
  end

  // Run
  initial begin
    logic [31:0] id;
    logic [31:0] block_count;
    string       stage_name;

    word = 0;
    void'($value$plusargs("word=%d", word));
    expected = stage_word();
    failures = 0;
    launches = 0;
    cycle = 0;
    block = -1;
    mark_first = -1;
    sample = 0;
    adc_d = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      arrivals[lane] = 0;
    end

    // Reset
    rst_n = 1'b1;
    #50;
    rst_n = 1'b0;
    #200;
    rst_n = 1'b1;
    #200;

    // ID over SPI
    spi.read(16'h0000, 1);
    id = spi.words[0];
    if (id[31:8] !== 24'h4B4301 || id[7:0] !== 8'(LANES)) begin
      fail($sformatf("ID %h, expected 0x4B4301 with %0d lanes", id, LANES));
    end

    // Channel 0 of every lane
    // The broadcast runs without an active channel, but the lane loads the band select only for
    // one, and an unknown band would leave the first stage unknown in this simulation.
    for (int k = 0; k < 25; k++) begin
      spi.words[k] = '0;
    end
    spi.words[2] = 32'd1023;
    for (int lane = 0; lane < LANES; lane++) begin
      spi.write(16'(16'h1000 * (lane + 1)), 25);
    end
    spi.words[0] = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      spi.words[0][6 * lane] = 1'b1;
    end
    spi.write(16'h0007, 1);
    spi.read(16'h0009, 1);
    block_count = spi.words[0];
    if ($isunknown(block_count)) begin
      fail($sformatf("BLOCK_COUNT reads %h", block_count));
    end
    spi.words[0] = block_count + 1;
    spi.write(16'h0008, 1);

    // The block after the first active one carries the marked word
    if (FIRST_STAGE) begin
      stage_name = "first";
    end else begin
      stage_name = "input register";
    end
    block = int'(block_count) + 2;
    mark_first = BLOCK_SAMPLES * block + 4 * word;
    $display("LATENCY word %0d of block %0d marked %h, %s stage, %0d lanes, channels from block %0d",
             word, block, MARK_WORD, stage_name, LANES, block_count + 1);
    $fflush();
    if (sample >= mark_first) begin
      fail($sformatf("sample %0d already past the marked word", sample));
    end

    // Every slot of the marked block
    while (!finished()) begin
      @(posedge clk);
      if (cycle > WATCHDOG_CYCLES) begin
        fail($sformatf("watchdog at cycle %0d: %0d launches", cycle, launches));
        break;
      end
    end
    repeat (2 * LATENCY) @(posedge clk);

    // Verdict
    for (int slot = 0; slot < SLOTS && slot < launches; slot++) begin
      string line;
      line = $sformatf("LATENCY slot %0d launch %0d", launch_slots[slot], launch_cycle[slot]);
      for (int lane = 0; lane < LANES; lane++) begin
        if (slot < arrivals[lane]) begin
          int delay;
          delay = arrival_cycle[lane][slot] - launch_cycle[slot];
          line = {line, $sformatf("  lane %0d %0d (+%0d)", lane, arrival_cycle[lane][slot], delay)};
          if (delay != LATENCY) begin
            fail($sformatf("slot %0d lane %0d: %0d cycles, expected %0d", launch_slots[slot], lane,
                           delay, LATENCY));
          end
          if (arrival_cycle[lane][slot] != arrival_cycle[0][slot]) begin
            fail($sformatf("slot %0d lane %0d: cycle %0d, lane 0 at %0d", launch_slots[slot], lane,
                           arrival_cycle[lane][slot], arrival_cycle[0][slot]));
          end
        end else begin
          line = {line, $sformatf("  lane %0d none", lane)};
          fail($sformatf("slot %0d lane %0d: the word never arrived", launch_slots[slot], lane));
        end
      end
      $display("%s", line);
    end
    if (launches != SLOTS) begin
      fail($sformatf("word %0d launched %0d times in block %0d", word, launches, block));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (arrivals[lane] != launches) begin
        fail($sformatf("lane %0d took the word %0d times for %0d launches", lane, arrivals[lane],
                       launches));
      end
    end

    if (failures == 0) begin
      $display("LATENCY PASS");
    end else begin
      $display("LATENCY FAIL %0d errors", failures);
    end
    $finish;
  end

endmodule
