// Unit testbench of lms_engine against the cases of lms_golden.py
`timescale 1ns / 1ps

module lms_engine_tb #(
  parameter int LANES = 3
);

  localparam int CHANNELS = 6 * LANES;
  localparam int STORE_WORDS = 256;
  localparam int CASE_WORDS = 1 << 19;
  localparam int RING = 64;
  localparam int BUDGET = 96;
  localparam int QUIET_CYCLES = 120;
  localparam int SCENARIO_LIMIT = 6000;
  localparam int READS = 10;
  localparam logic [41:0] READ_WORDS = (42'd1 << 1) | (42'hF << 21) | (42'h155 << 28);
  localparam int WRITTEN = 1 << 8;

  localparam int ARBITER_RANDOM = 0;
  localparam int ARBITER_NOMINAL = 1;
  localparam int ARBITER_SLOW = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic lms_enable = 1'b0;
  logic [4:0] tap_shift = '0;
  logic [4:0] step_shift = '0;
  logic [CHANNELS-1:0] active = '0;
  logic [LANES-1:0] dump_valid = '0;
  logic [3*LANES-1:0] dump_slot = '0;
  logic request_valid;
  logic [2:0] request_lane;
  logic request_write;
  logic request_lock;
  logic [7:0] request_address;
  logic [31:0] request_data;
  logic request_ready = 1'b0;
  logic read_valid = 1'b0;
  logic [31:0] read_data = '0;
  logic write_done = 1'b0;
  logic [CHANNELS-1:0] pending;
  logic [31:0] worst_cycles;

  always #4.8875 clk = !clk;

  lms_engine #(.LANES(LANES)) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .lms_enable      (lms_enable),
    .tap_shift       (tap_shift),
    .step_shift      (step_shift),
    .active          (active),
    .dump_valid      (dump_valid),
    .dump_slot       (dump_slot),
    .request_valid   (request_valid),
    .request_lane    (request_lane),
    .request_write   (request_write),
    .request_lock    (request_lock),
    .request_address (request_address),
    .request_data    (request_data),
    .request_ready   (request_ready),
    .read_valid      (read_valid),
    .read_data       (read_data),
    .write_done      (write_done),
    .pending         (pending),
    .worst_cycles    (worst_cycles)
  );

  // Case file and shared state
  logic [31:0] cases [CASE_WORDS];
  logic [31:0] store [LANES * STORE_WORDS];
  int errors = 0;
  int scenario = 0;
  int arbiter_mode = ARBITER_RANDOM;
  int deactivate_at_write = 0;
  logic [CHANNELS-1:0] deactivate_mask = '0;
  logic deactivate_now = 1'b0;
  logic [CHANNELS-1:0] written_mask = '0;

  // Arbiter and store model, with the checks that follow each cycle
  int now = 0;
  logic [31:0] ring_data [RING];
  logic ring_read [RING];
  logic ring_done [RING];
  int last_read_due = 0;
  int last_done_due = 0;
  int waited = 0;

  logic [CHANNELS-1:0] model_pending = '0;
  logic [CHANNELS-1:0] hits_before = '0;
  int dump_cycle [CHANNELS];
  int service_channel = -1;
  int service_reads = 0;
  int service_writes = 0;
  int service_done = 0;
  logic [41:0] service_words = '0;
  logic service_open = 1'b0;
  int order [64];
  int order_count = 0;
  int model_worst = 0;
  int quiet = 0;
  int services_finished = 0;
  int last_elapsed = 0;

  logic previous_valid = 1'b0;
  logic previous_ready = 1'b0;
  logic [2:0] previous_lane;
  logic previous_write;
  logic previous_lock;
  logic [7:0] previous_address;
  logic [31:0] previous_data;
  logic previous_burst_lock = 1'b0;

  function automatic int lowest_channel(input logic [CHANNELS-1:0] bits);
    for (int c = 0; c < CHANNELS; c++) begin
      if (bits[c]) begin
        return c;
      end
    end
    return -1;
  endfunction

  function automatic int latency(input int low, input int high);
    return low + ($urandom % (high - low + 1));
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR scenario %0d cycle %0d: %s", scenario, now, message);
    end
  endtask

  always @(posedge clk) begin
    int channel;
    int offset;
    int due;
    int expected_lowest;
    logic accepted;
    logic [CHANNELS-1:0] hits;
    logic [CHANNELS-1:0] taken;
    logic [CHANNELS-1:0] expected_pending;

    if (!rst_n) begin
      for (int i = 0; i < RING; i++) begin
        ring_read[i] = 1'b0;
        ring_done[i] = 1'b0;
      end
      last_read_due = now;
      last_done_due = now;
      waited = 0;
      model_pending = '0;
      hits_before = '0;
      service_open = 1'b0;
      service_channel = -1;
      service_reads = 0;
      service_writes = 0;
      service_done = 0;
      model_worst = 0;
      previous_valid = 1'b0;
      previous_burst_lock = 1'b0;
      read_valid <= 1'b0;
      write_done <= 1'b0;
      request_ready <= 1'b0;
    end else begin
      // Known outputs out of reset
      if ($isunknown(request_valid) || $isunknown(pending) || $isunknown(worst_cycles)) begin
        fail("unknown control output");
      end
      if (request_valid && ($isunknown(request_lane) || $isunknown(request_write) || $isunknown(request_lock) || $isunknown(request_address))) begin
        fail("unknown request field");
      end
      if (request_valid && request_write && $isunknown(request_data)) begin
        fail("unknown write data");
      end

      // Request held while it waits
      if (previous_valid && !previous_ready) begin
        if (!request_valid) begin
          fail("request dropped before it was taken");
        end else if (request_lane != previous_lane || request_write != previous_write || request_lock != previous_lock || request_address != previous_address || (request_write && request_data != previous_data)) begin
          fail("request changed while it waited");
        end
      end
      if (previous_burst_lock && !(request_valid && request_write)) begin
        fail("gap inside the weight burst");
      end

      // Pending bits: a new service takes the lowest one, and eligible dumps set theirs a cycle later
      hits = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (dump_valid[lane] && dump_slot[3 * lane +: 3] < 6) begin
          channel = 6 * lane + dump_slot[3 * lane +: 3];
          hits[channel] = lms_enable && active[channel];
        end
      end
      taken = '0;
      if (request_valid && !request_write && !service_open) begin
        channel = 6 * request_lane + request_address / 42;
        expected_lowest = lowest_channel(model_pending);
        if (channel != expected_lowest) begin
          fail($sformatf("served channel %0d, lowest pending was %0d", channel, expected_lowest));
        end
        if (service_channel >= 0) begin
          fail($sformatf("channel %0d started before channel %0d finished its writes", channel, service_channel));
        end
        taken[channel] = 1'b1;
        service_open = 1'b1;
        service_channel = channel;
        service_reads = 0;
        service_writes = 0;
        service_done = 0;
        service_words = '0;
        order[order_count % 64] = channel;
        order_count++;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (hits_before[c]) begin
          dump_cycle[c] = now - 1;
        end
      end
      expected_pending = (model_pending & ~taken) | hits_before;
      if (pending !== expected_pending) begin
        fail($sformatf("pending %06x, expected %06x", pending, expected_pending));
      end
      model_pending = expected_pending;
      hits_before = hits;

      // Requests taken this cycle
      accepted = request_valid && request_ready;
      if (accepted) begin
        channel = 6 * request_lane + request_address / 42;
        offset = request_address % 42;
        if (channel != service_channel) begin
          fail($sformatf("request for channel %0d during the service of %0d", channel, service_channel));
        end
        if (!request_write) begin
          // CODE_RATE, the four WEIGHT words and tap_i[0..4], each once and in any order
          if (!READ_WORDS[offset]) begin
            fail($sformatf("read of word %0d", offset));
          end else if (service_words[offset]) begin
            fail($sformatf("second read of word %0d", offset));
          end
          service_words[offset] = 1'b1;
          if (service_writes != 0) begin
            fail("read after the weight burst began");
          end
          service_reads++;
          if (service_reads == READS) begin
            service_open = 1'b0;
          end
          due = now + ((arbiter_mode == ARBITER_NOMINAL) ? 8 : (arbiter_mode == ARBITER_SLOW) ? 10 : latency(3, 10));
          if (due <= last_read_due) begin
            due = last_read_due + 1;
          end
          last_read_due = due;
          ring_data[due % RING] = store[STORE_WORDS * request_lane + request_address];
          ring_read[due % RING] = 1'b1;
        end else begin
          if (offset != 21 || service_writes != 0) begin
            fail($sformatf("write %0d to word %0d", service_writes, offset));
          end
          if (request_lock) begin
            fail($sformatf("lock on write %0d", service_writes));
          end
          if (service_reads != READS) begin
            fail("write before every read was taken");
          end
          if (service_writes == 0 && !active[channel]) begin
            fail($sformatf("weight write for inactive channel %0d", channel));
          end
          if (service_writes == 0 && !written_mask[channel]) begin
            fail($sformatf("weight write for channel %0d, which the update leaves alone", channel));
          end
          if (deactivate_at_write && service_writes == 0 && deactivate_mask[channel]) begin
            deactivate_now = 1'b1;
          end
          service_writes++;
          store[STORE_WORDS * request_lane + request_address] = request_data;
          due = now + ((arbiter_mode == ARBITER_NOMINAL) ? 4 : (arbiter_mode == ARBITER_SLOW) ? 6 : latency(2, 6));
          if (due <= last_done_due) begin
            due = last_done_due + 1;
          end
          last_done_due = due;
          ring_done[due % RING] = 1'b1;
        end
      end
      previous_burst_lock = accepted && request_write && request_lock;

      // Weight writes carried out
      if (write_done) begin
        service_done++;
        if (service_done == 1) begin
          last_elapsed = now - dump_cycle[service_channel];
          if (last_elapsed > model_worst) begin
            model_worst = last_elapsed;
          end
          services_finished++;
          service_channel = -1;
        end
      end
      if (service_channel >= 0 && !service_open && service_reads == READS && service_writes == 0 && !request_valid
          && (!active[service_channel] || !written_mask[service_channel])) begin
        // The engine writes nothing for a stopped channel or one that the update leaves alone,
        // so the service ends with its compute. A write after this fails as a stray request.
        service_channel = -1;
      end

      // Next cycle
      previous_valid = request_valid;
      previous_ready = request_ready;
      previous_lane = request_lane;
      previous_write = request_write;
      previous_lock = request_lock;
      previous_address = request_address;
      previous_data = request_data;

      if (request_valid && !accepted) begin
        waited++;
      end else begin
        waited = 0;
      end
      case (arbiter_mode)
        ARBITER_NOMINAL: request_ready <= 1'b1;
        ARBITER_SLOW: request_ready <= (waited >= 3);
        default: request_ready <= (waited >= 3) || ($urandom % 4 != 0);
      endcase

      read_valid <= ring_read[(now + 1) % RING];
      read_data <= ring_read[(now + 1) % RING] ? ring_data[(now + 1) % RING] : 32'hxxxxxxxx;
      ring_read[(now + 1) % RING] = 1'b0;
      write_done <= ring_done[(now + 1) % RING];
      ring_done[(now + 1) % RING] = 1'b0;

      if (request_valid || read_valid || write_done || model_pending != '0 || service_channel >= 0) begin
        quiet = 0;
      end else begin
        quiet++;
      end
    end
    now++;
  end

  // Scenarios
  initial begin
    string case_file;
    string line;
    int file;
    int status;
    int words;
    logic [31:0] word;
    int position;
    int scenarios;
    int control;
    int check_budget;
    int deactivate_when;
    int reset_at;
    int dump_count;
    int dump_first;
    int order_expected;
    int order_first;
    int store_first;
    int expected_first;
    int last_dump;
    int cycle;
    int mismatches;
    int over_budget;
    logic [LANES-1:0] valid_next;
    logic [3*LANES-1:0] slot_next;

    if (!$value$plusargs("cases=%s", case_file)) begin
      $fatal(1, "no +cases=FILE");
    end
    file = $fopen(case_file, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", case_file);
    end
    status = $fgets(line, file);
    if (status == 0) begin
      $fatal(1, "case file %s is empty", case_file);
    end
    words = 0;
    while (words < CASE_WORDS && $fscanf(file, "%h", word) == 1) begin
      cases[words] = word;
      words++;
    end
    $fclose(file);
    if (words < 2 || words != cases[0] || cases[1] == 0) begin
      $fatal(1, "case file %s: read %0d words, expected %0d", case_file, words, cases[0]);
    end
    scenarios = cases[1];
    position = 2;
    over_budget = 0;

    for (scenario = 0; scenario < scenarios; scenario++) begin
      control = cases[position];
      lms_enable <= control[0];
      tap_shift <= control[12:8];
      step_shift <= control[20:16];
      arbiter_mode = control[25:24];
      check_budget = control[28];
      active <= cases[position + 1][CHANNELS-1:0];
      deactivate_mask = cases[position + 2][CHANNELS-1:0];
      deactivate_when = cases[position + 3];
      deactivate_at_write = deactivate_when[31];
      reset_at = cases[position + 4];
      dump_count = cases[position + 5];
      dump_first = position + 6;
      order_expected = cases[dump_first + dump_count];
      order_first = dump_first + dump_count + 1;
      store_first = order_first + order_expected;
      written_mask = '0;
      for (int k = 0; k < order_expected; k++) begin
        if (cases[order_first + k] & WRITTEN) begin
          written_mask[cases[order_first + k][7:0]] = 1'b1;
        end
      end
      expected_first = store_first + LANES * STORE_WORDS;
      position = expected_first + LANES * STORE_WORDS;
      last_dump = 0;
      for (int d = 0; d < dump_count; d++) begin
        if (cases[dump_first + d][15:0] > last_dump) begin
          last_dump = cases[dump_first + d][15:0];
        end
      end

      // Reset with the store loaded
      rst_n <= 1'b0;
      dump_valid <= '0;
      for (int i = 0; i < LANES * STORE_WORDS; i++) begin
        store[i] = cases[store_first + i];
      end
      repeat (3) @(posedge clk);
      rst_n <= 1'b1;
      order_count = 0;
      services_finished = 0;
      deactivate_now = 1'b0;

      // Run the dumps and wait for the engine to settle
      cycle = 0;
      while (cycle < SCENARIO_LIMIT && !(cycle > last_dump + 4 && quiet >= QUIET_CYCLES)) begin
        valid_next = '0;
        slot_next = '0;
        for (int d = 0; d < dump_count; d++) begin
          if (cases[dump_first + d][15:0] == cycle) begin
            valid_next[cases[dump_first + d][19:16]] = 1'b1;
            slot_next[3 * cases[dump_first + d][19:16] +: 3] = cases[dump_first + d][22:20];
          end
        end
        dump_valid <= valid_next;
        dump_slot <= slot_next;
        if (!deactivate_at_write && deactivate_mask != '0 && cycle == deactivate_when) begin
          active <= active & ~deactivate_mask;
        end
        if (deactivate_now) begin
          active <= active & ~deactivate_mask;
          deactivate_now = 1'b0;
        end
        if (reset_at != 0 && cycle == reset_at) begin
          rst_n <= 1'b0;
        end
        if (reset_at != 0 && cycle == reset_at + 2) begin
          rst_n <= 1'b1;
          order_count = 0;
          services_finished = 0;
        end
        @(posedge clk);
        cycle++;
      end
      dump_valid <= '0;
      if (cycle >= SCENARIO_LIMIT) begin
        fail("engine did not settle");
      end

      // Store, order, pending and worst time
      mismatches = 0;
      for (int i = 0; i < LANES * STORE_WORDS; i++) begin
        if (store[i] !== cases[expected_first + i]) begin
          mismatches++;
          if (mismatches <= 4) begin
            fail($sformatf("lane %0d word %0d is %08x, expected %08x", i / STORE_WORDS, i % STORE_WORDS, store[i], cases[expected_first + i]));
          end
        end
      end
      if (order_count != order_expected) begin
        fail($sformatf("%0d services, expected %0d", order_count, order_expected));
      end else begin
        for (int k = 0; k < order_expected; k++) begin
          if (order[k] != cases[order_first + k][7:0]) begin
            fail($sformatf("service %0d was channel %0d, expected %0d", k, order[k], cases[order_first + k][7:0]));
          end
        end
      end
      if (pending != '0) begin
        fail($sformatf("pending %06x at the end", pending));
      end
      if (worst_cycles != model_worst) begin
        fail($sformatf("worst_cycles %0d, measured %0d", worst_cycles, model_worst));
      end
      if (check_budget && services_finished == 1 && worst_cycles > BUDGET) begin
        over_budget++;
        fail($sformatf("worst_cycles %0d over the budget of %0d", worst_cycles, BUDGET));
      end
      $display("scenario %0d: services %0d, writes finished %0d, worst_cycles %0d%s", scenario, order_count, services_finished, worst_cycles, (check_budget && services_finished == 1) ? " (budget checked)" : "");
    end

    if (errors == 0) begin
      $display("TEST PASSED: %0d scenarios", scenarios);
      $finish;
    end else begin
      $display("TEST FAILED: %0d errors", errors);
      $fatal(1, "lms_engine_tb failed");
    end
  end

endmodule
