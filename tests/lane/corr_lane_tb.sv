// Lane testbench: broadcast schedule and store bus of the lane port, run from lane_vectors.txt.
`timescale 1ns / 1ps

module corr_lane_tb;

  localparam int MAX_WORDS = 65536;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [63:0] bc_data = '0;
  logic        bc_valid = 1'b0;
  logic [2:0]  bc_slot = '0;
  logic        bc_window = 1'b0;
  logic        bc_block = 1'b0;
  logic [5:0]  bc_active = '0;
  logic        st_req = 1'b0;
  logic        st_write = 1'b0;
  logic        st_lock = 1'b0;
  logic [11:0] st_addr = '0;
  logic [31:0] st_wdata = '0;
  logic        st_accept;
  logic        st_rvalid;
  logic [31:0] st_rdata;
  logic        ev_dump;
  logic [2:0]  ev_channel;
  logic        scan_out;

  always #4.8875 clk = ~clk;

  corr_lane dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .bc_data    (bc_data),
    .bc_valid   (bc_valid),
    .bc_slot    (bc_slot),
    .bc_window  (bc_window),
    .bc_block   (bc_block),
    .bc_active  (bc_active),
    .st_req     (st_req),
    .st_write   (st_write),
    .st_lock    (st_lock),
    .st_addr    (st_addr),
    .st_wdata   (st_wdata),
    .st_accept  (st_accept),
    .st_rvalid  (st_rvalid),
    .st_rdata   (st_rdata),
    .ev_dump    (ev_dump),
    .ev_channel (ev_channel),
    .scan_in    (1'b0),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_out   (scan_out)
  );

  // Vectors
  int          setup_count;
  logic [11:0] setup_addr [MAX_WORDS];
  logic [31:0] setup_data [MAX_WORDS];
  int          block_count;
  logic [31:0] block_first [16];
  logic [5:0]  block_active [16];
  logic [63:0] sample_words [16][256];
  int          burst_count;
  int          burst_block [16];
  int          burst_slot [16];
  logic [11:0] burst_addr [16];
  logic [31:0] burst_data [16][4];
  int          known_count;
  logic [11:0] known_addr [256];
  logic [31:0] known_data [256];
  int          out_file;

  task automatic read_vectors(string name);
    int    file;
    string kind;
    int    code;
    file = $fopen(name, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", name);
      $finish;
    end
    setup_count = 0;
    block_count = 0;
    burst_count = 0;
    known_count = 0;
    while (!$feof(file)) begin
      code = $fscanf(file, "%s", kind);
      if (code != 1) begin
        break;
      end
      case (kind)
        "C": begin
          code = $fscanf(file, "%h %h", setup_addr[setup_count], setup_data[setup_count]);
          setup_count++;
        end
        "B": begin
          code = $fscanf(file, "%h %h", block_first[block_count], block_active[block_count]);
          for (int w = 0; w < 256; w++) begin
            code = $fscanf(file, "%h", sample_words[block_count][w]);
          end
          block_count++;
        end
        "L": begin
          code = $fscanf(file, "%d %d %h %h %h %h %h", burst_block[burst_count], burst_slot[burst_count],
                         burst_addr[burst_count], burst_data[burst_count][0], burst_data[burst_count][1],
                         burst_data[burst_count][2], burst_data[burst_count][3]);
          burst_count++;
        end
        "R": begin
          code = $fscanf(file, "%h %h", known_addr[known_count], known_data[known_count]);
          known_count++;
        end
        default: begin
          $display("FAIL unknown vector record %s", kind);
          $finish;
        end
      endcase
    end
    $fclose(file);
  endtask

  // Bus requests go through one driver paced like the top's arbiter: at most four outstanding,
  // host words first, at most two engine words outstanding, and a host word that passes between
  // the words of a weight burst carries the lock
  typedef struct {
    logic        write;
    logic        lock;
    logic [11:0] addr;
    logic [31:0] data;
    int          kind;
  } request_t;

  localparam int KIND_WRITE = 0;
  localparam int KIND_CHECK = 1;
  localparam int KIND_DUMP  = 2;
  localparam int KIND_STATE = 3;
  localparam int KIND_DROP  = 4;

  request_t    request_queue [$];
  request_t    engine_queue [$];
  request_t    read_queue [$];
  logic        issued_engine [$];
  int          outstanding = 0;
  int          engine_outstanding = 0;
  logic        burst_open = 1'b0;
  int          max_outstanding = 0;
  int          errors = 0;
  int          checked_reads = 0;
  longint      cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      automatic int accepted = st_accept ? 1 : 0;
      automatic int engine_accepted = 0;
      automatic int issued = 0;
      automatic int engine_issued = 0;
      automatic logic from_engine = 1'b0;
      automatic request_t request;
      if (st_accept) begin
        if (issued_engine.size() == 0) begin
          $display("FAIL st_accept with no request outstanding at cycle %0d", cycle);
          errors++;
        end else if (issued_engine.pop_front()) begin
          engine_accepted = 1;
        end
      end
      st_req <= 1'b0;
      st_lock <= 1'b0;
      if (outstanding - accepted < 4) begin
        if (request_queue.size() != 0) begin
          request = request_queue.pop_front();
          request.lock = burst_open;
          issued = 1;
        end else if (engine_queue.size() != 0 && engine_outstanding < 2) begin
          request = engine_queue.pop_front();
          burst_open <= request.lock;
          issued = 1;
          engine_issued = 1;
          from_engine = 1'b1;
        end
      end
      if (issued != 0) begin
        st_req   <= 1'b1;
        st_write <= request.write;
        st_lock  <= request.lock;
        st_addr  <= request.addr;
        st_wdata <= request.data;
        issued_engine.push_back(from_engine);
        if (!request.write) begin
          read_queue.push_back(request);
        end
      end
      outstanding <= outstanding + issued - accepted;
      engine_outstanding <= engine_outstanding + engine_issued - engine_accepted;
      if (outstanding + issued - accepted > max_outstanding) begin
        max_outstanding <= outstanding + issued - accepted;
      end
    end
  end

  task automatic bus(logic write, logic lock, logic [11:0] addr, logic [31:0] data, int kind);
    request_t request;
    request.write = write;
    request.lock  = lock;
    request.addr  = addr;
    request.data  = data;
    request.kind  = kind;
    request_queue.push_back(request);
  endtask

  // Engine words of one channel: its taps and weights, then the locked weight burst
  task automatic engine_burst(logic [11:0] weight_addr, logic [31:0] data [4]);
    request_t request;
    for (int k = 0; k < 8; k++) begin
      request.write = 1'b0;
      request.lock  = 1'b0;
      request.addr  = (k < 4) ? weight_addr + 12'(9 + 2 * k) : weight_addr + 12'(k - 4);
      request.data  = '0;
      request.kind  = KIND_DROP;
      engine_queue.push_back(request);
    end
    for (int w = 0; w < 4; w++) begin
      request.write = 1'b1;
      request.lock  = w != 3;
      request.addr  = weight_addr + 12'(w);
      request.data  = data[w];
      request.kind  = KIND_WRITE;
      engine_queue.push_back(request);
    end
  endtask

  // Read returns
  logic [31:0] dump_words [17];
  int          dump_fill = 0;
  int          state_fill = 0;
  logic [31:0] state_words [17];
  logic [7:0]  dump_region;

  always @(posedge clk) begin
    if (st_rvalid) begin
      automatic request_t request;
      if (read_queue.size() == 0) begin
        $display("FAIL read data with no read outstanding at cycle %0d", cycle);
        errors++;
      end else begin
        request = read_queue.pop_front();
        case (request.kind)
          KIND_CHECK: begin
            checked_reads++;
            if (st_rdata !== request.data) begin
              $display("FAIL read %03h gave %08h, expected %08h", request.addr, st_rdata, request.data);
              errors++;
            end
          end
          KIND_DUMP: begin
            dump_words[dump_fill] = st_rdata;
            dump_fill++;
            if (dump_fill == 17) begin
              $fwrite(out_file, "DUMP %0d", request.addr[7:0] / 42);
              for (int k = 0; k < 17; k++) begin
                $fwrite(out_file, " %08h", dump_words[k]);
              end
              $fwrite(out_file, "\n");
              dump_fill = 0;
            end
          end
          KIND_DROP: begin
          end
          default: begin
            state_words[state_fill] = st_rdata;
            state_fill++;
            if (state_fill == 17) begin
              $fwrite(out_file, "STATE %0d", request.addr[7:0] / 42);
              for (int k = 0; k < 17; k++) begin
                $fwrite(out_file, " %08h", state_words[k]);
              end
              $fwrite(out_file, "\n");
              state_fill = 0;
            end
          end
        endcase
      end
    end
  end

  // Dump events: read the readout copy at once
  int dump_events = 0;

  always @(posedge clk) begin
    if (ev_dump) begin
      dump_events++;
      for (int k = 25; k < 42; k++) begin
        bus(1'b0, 1'b0, 12'(42 * ev_channel + k), 32'd0, KIND_DUMP);
      end
    end
  end

  // Host reads of known words at random times
  logic host_traffic = 1'b0;

  always @(posedge clk) begin
    if (host_traffic && known_count != 0 && ($urandom % 23) == 0) begin
      automatic int count = 1 + ($urandom % 4);
      for (int k = 0; k < count; k++) begin
        automatic int pick = $urandom % known_count;
        if (($urandom % 5) == 0) begin
          bus(1'b1, 1'b0, known_addr[pick], known_data[pick], KIND_WRITE);
        end else begin
          bus(1'b0, 1'b0, known_addr[pick], known_data[pick], KIND_CHECK);
        end
      end
    end
  end

  // Lane traffic watch: longest run of store use and the context margin
  int  store_run = 0;
  int  max_store_run = 0;
  longint last_load = 0;
  longint first_pair = 0;
  int  min_margin = 1000;

  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.u_store_port.lane_grant) begin
        store_run <= store_run + 1;
        if (store_run + 1 > max_store_run) begin
          max_store_run <= store_run + 1;
        end
      end else begin
        store_run <= 0;
      end
      if (dut.u_sequencer.loading) begin
        last_load <= cycle;
      end
    end
  end

  // Broadcast
  task automatic run_slot(int block, int slot);
    bc_window <= 1'b1;
    bc_slot   <= 3'(slot);
    bc_block  <= slot == 0;
    bc_active <= block_active[block];
    bc_data   <= {32'd0, block_first[block]};
    @(posedge clk);
    bc_window <= 1'b0;
    bc_block  <= 1'b0;
    for (int k = 0; k < burst_count; k++) begin
      if (burst_block[k] == block && burst_slot[k] == slot) begin
        engine_burst(burst_addr[k], burst_data[k]);
      end
    end
    repeat (95) @(posedge clk);
    for (int w = 0; w < 256; w++) begin
      bc_valid <= 1'b1;
      bc_data  <= sample_words[block][w];
      @(posedge clk);
      if (w == 0 && block_active[block][slot]) begin
        automatic int margin = int'(cycle - last_load);
        if (margin < min_margin) begin
          min_margin = margin;
        end
      end
      bc_valid <= 1'b0;
      bc_data  <= 64'hDEAD_BEEF_DEAD_BEEF;
      @(posedge clk);
    end
  endtask

  initial begin
    string vectors;
    string output_name;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "lane_vectors.txt";
    end
    if (!$value$plusargs("out=%s", output_name)) begin
      output_name = "lane_results.txt";
    end
    read_vectors(vectors);
    out_file = $fopen(output_name, "w");

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    for (int k = 0; k < setup_count; k++) begin
      bus(1'b1, 1'b0, setup_addr[k], setup_data[k], KIND_WRITE);
    end
    wait (request_queue.size() == 0 && outstanding == 0);
    repeat (10) @(posedge clk);
    host_traffic <= 1'b1;

    for (int block = 0; block < block_count; block++) begin
      for (int slot = 0; slot < 6; slot++) begin
        run_slot(block, slot);
      end
      repeat (448 + 16 * block) @(posedge clk);
    end

    host_traffic <= 1'b0;
    repeat (100) @(posedge clk);
    for (int slot = 0; slot < 6; slot++) begin
      if (block_active[block_count - 1][slot]) begin
        for (int k = 4; k < 21; k++) begin
          bus(1'b0, 1'b0, 12'(42 * slot + k), 32'd0, KIND_STATE);
        end
      end
    end
    wait (request_queue.size() == 0 && engine_queue.size() == 0 && outstanding == 0 && read_queue.size() == 0);
    repeat (10) @(posedge clk);

    $fwrite(out_file, "FIGURE dump_events %0d\n", dump_events);
    $fwrite(out_file, "FIGURE checked_reads %0d\n", checked_reads);
    $fwrite(out_file, "FIGURE max_outstanding %0d\n", max_outstanding);
    $fwrite(out_file, "FIGURE max_lane_store_run %0d\n", max_store_run);
    $fwrite(out_file, "FIGURE min_context_margin %0d\n", min_margin);
    $fwrite(out_file, "FIGURE bus_errors %0d\n", errors);
    $fclose(out_file);
    $display("corr_lane_tb finished: %0d dumps, %0d checked reads, %0d bus errors, context margin %0d cycles",
             dump_events, checked_reads, errors, min_margin);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL time-out");
    $finish;
  end

endmodule
