// Core of Kariba-COR below the pad ring: capture, sample buffer and broadcast, lanes, store-bus
// arbiters, LMS engine, registers and the SPI target. Scan chains are stitched by the flow, so the
// scan ports are tied here.
module kariba_core #(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] adc_data,
  output logic        adc_clk,
  input  logic        sclk,
  input  logic        cs_n,
  input  logic        mosi,
  output logic        miso,
  output logic        irq,
  output logic        epoch,
  input  logic        pps,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int CHANNELS = 6 * LANES;

  // Resets and test clocking
  logic core_rst_n;
  logic spi_clk;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  clock_mux u_spi_clock_mux (
    .clk_0   (sclk),
    .clk_1   (clk),
    .select  (test_mode),
    .clk_out (spi_clk)
  );

  assign scan_out = 4'd0;

  // Capture
  logic [1:0]  phase;
  logic [31:0] sample_count;
  logic        write_enable;
  logic        write_bank;
  logic [7:0]  write_address;
  logic [63:0] write_data;
  logic        block_done;

  sample_capture u_capture (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .adc_data      (adc_data),
    .adc_clk       (adc_clk),
    .phase         (phase),
    .sample_count  (sample_count),
    .write_enable  (write_enable),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (write_data),
    .block_done    (block_done)
  );

  // Sequencer
  logic        block_start;
  logic [15:0] start_number;
  logic [21:0] read_block;
  logic        read_enable;
  logic        read_bank;
  logic [7:0]  read_address;
  logic        launch_window;
  logic        launch_block;
  logic [2:0]  launch_slot;
  logic [15:0] block_cycles;

  buffer_sequencer u_sequencer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .block_done    (block_done),
    .block_count   (sample_count[31:10]),
    .block_start   (block_start),
    .start_number  (start_number),
    .read_block    (read_block),
    .read_enable   (read_enable),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .launch_window (launch_window),
    .launch_block  (launch_block),
    .launch_slot   (launch_slot),
    .block_cycles  (block_cycles)
  );

  // Sample buffer
  logic [1:0]  bank_enable;
  logic [1:0]  bank_write;
  logic [7:0]  bank_address_0;
  logic [7:0]  bank_address_1;
  logic [63:0] bank_read_data_0;
  logic [63:0] bank_read_data_1;

  logic [63:0] s0_data;
  logic        s0_valid;
  logic        s0_window;
  logic        s0_block;
  logic [2:0]  s0_slot;

  sram_256x64 u_buffer_0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address_0),
    .write_data (write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (bank_read_data_0)
  );

  sram_256x64 u_buffer_1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address_1),
    .write_data (write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (bank_read_data_1)
  );

  buffer_spine u_spine (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .write_enable     (write_enable),
    .write_bank       (write_bank),
    .write_address    (write_address),
    .read_enable      (read_enable),
    .read_bank        (read_bank),
    .read_address     (read_address),
    .launch_window    (launch_window),
    .launch_block     (launch_block),
    .launch_slot      (launch_slot),
    .read_block       (read_block),
    .bank_enable      (bank_enable),
    .bank_write       (bank_write),
    .bank_address_0   (bank_address_0),
    .bank_address_1   (bank_address_1),
    .bank_read_data_0 (bank_read_data_0),
    .bank_read_data_1 (bank_read_data_1),
    .s0_data          (s0_data),
    .s0_valid         (s0_valid),
    .s0_window        (s0_window),
    .s0_block         (s0_block),
    .s0_slot          (s0_slot)
  );

  // Registers, PPS and EPOCH
  logic                register_write;
  logic [7:0]          register_address;
  logic [31:0]         register_write_data;
  logic [31:0]         register_read_data;
  logic                pps_event;
  logic [31:0]         pps_count;
  logic [1:0]          pps_phase;
  logic                lms_enable;
  logic [4:0]          tap_shift;
  logic [4:0]          step_shift;
  logic [CHANNELS-1:0] active;
  logic [31:0]         epoch_period;
  logic [31:0]         lms_cycles;
  logic [CHANNELS-1:0] lms_pending;

  logic [LANES-1:0]    dump_valid;
  logic [3*LANES-1:0]  dump_slot;

  pps_latch u_pps (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .pps          (pps),
    .sample_count (sample_count),
    .phase        (phase),
    .pps_event    (pps_event),
    .pps_count    (pps_count),
    .pps_phase    (pps_phase)
  );

  epoch_generator u_epoch (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .phase        (phase),
    .epoch_period (epoch_period),
    .epoch        (epoch)
  );

  register_file #(
    .LANES (LANES)
  ) u_registers (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .phase        (phase),
    .write        (register_write),
    .address      (register_address),
    .write_data   (register_write_data),
    .read_data    (register_read_data),
    .sample_count (sample_count),
    .pps_event    (pps_event),
    .pps_count    (pps_count),
    .pps_phase    (pps_phase),
    .dump_valid   (dump_valid),
    .dump_slot    (dump_slot),
    .block_start  (block_start),
    .start_number (start_number),
    .block_cycles (block_cycles),
    .lms_cycles   (lms_cycles),
    .lms_pending  (lms_pending),
    .lms_enable   (lms_enable),
    .tap_shift    (tap_shift),
    .step_shift   (step_shift),
    .active       (active),
    .epoch_period (epoch_period),
    .irq          (irq)
  );

  // SPI
  logic        frame_open;
  logic        message_toggle;
  logic        message_write;
  logic [15:0] message_address;
  logic [31:0] message_data;
  logic        reply_toggle;
  logic [31:0] reply_data;

  logic [LANES-1:0]    host_valid;
  logic                host_write;
  logic [2:0]          host_slot;
  logic                host_guarded;
  logic [11:0]         host_address;
  logic [31:0]         host_data;
  logic [LANES-1:0]    host_ready;
  logic [LANES-1:0]    host_read_valid;
  logic [32*LANES-1:0] lane_read_data;

  spi_frontend u_spi_frontend (
    .spi_clk         (spi_clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .cs_n            (cs_n),
    .mosi            (mosi),
    .miso            (miso),
    .frame_open      (frame_open),
    .message_toggle  (message_toggle),
    .message_write   (message_write),
    .message_address (message_address),
    .message_data    (message_data),
    .reply_toggle    (reply_toggle),
    .reply_data      (reply_data)
  );

  spi_bridge #(
    .LANES (LANES)
  ) u_spi_bridge (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .frame_open          (frame_open),
    .message_toggle      (message_toggle),
    .message_write       (message_write),
    .message_address     (message_address),
    .message_data        (message_data),
    .reply_toggle        (reply_toggle),
    .reply_data          (reply_data),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data),
    .host_valid          (host_valid),
    .host_write          (host_write),
    .host_slot           (host_slot),
    .host_guarded        (host_guarded),
    .host_address        (host_address),
    .host_data           (host_data),
    .host_ready          (host_ready),
    .host_read_valid     (host_read_valid),
    .host_read_data      (lane_read_data)
  );

  // LMS engine
  logic        request_valid;
  logic [2:0]  request_lane;
  logic        request_write;
  logic        request_lock;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic        request_ready;
  logic        lms_read_valid;
  logic [31:0] lms_read_data;
  logic        lms_write_done;

  logic [LANES-1:0] lane_lms_ready;
  logic [LANES-1:0] lane_lms_read_valid;
  logic [LANES-1:0] lane_lms_write_done;

  lms_engine #(
    .LANES (LANES)
  ) u_lms (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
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
    .read_valid      (lms_read_valid),
    .read_data       (lms_read_data),
    .write_done      (lms_write_done),
    .pending         (lms_pending),
    .worst_cycles    (lms_cycles)
  );

  always_comb begin
    request_ready = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      if (request_lane == 3'(i)) begin
        request_ready = lane_lms_ready[i];
      end
    end
  end

  assign lms_read_valid = |lane_lms_read_valid;
  assign lms_write_done = |lane_lms_write_done;

  always_comb begin
    lms_read_data = '0;
    for (int i = 0; i < LANES; i++) begin
      if (lane_lms_read_valid[i]) begin
        lms_read_data = lane_read_data[32*i+:32];
      end
    end
  end

  lms_one_return : assert property (@(posedge clk) disable iff (!core_rst_n)
    $onehot0(lane_lms_read_valid) && $onehot0(lane_lms_write_done));

  // Lanes
  logic [LANES-1:0] ev_dump;
  logic [3*LANES-1:0] ev_channel;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dump_valid <= '0;
      dump_slot  <= '0;
    end else begin
      dump_valid <= ev_dump;
      dump_slot  <= ev_channel;
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : gen_lane
    logic [63:0] bc_data;
    logic        bc_valid;
    logic        bc_window;
    logic        bc_block;
    logic [2:0]  bc_slot;
    logic [5:0]  bc_active;

    logic        st_req;
    logic        st_write;
    logic        st_lock;
    logic [11:0] st_addr;
    logic [31:0] st_wdata;
    logic        st_accept;
    logic        st_rvalid;
    logic [31:0] st_rdata;

    broadcast_station u_station (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .data_in   (s0_data),
      .valid_in  (s0_valid),
      .window_in (s0_window),
      .block_in  (s0_block),
      .slot_in   (s0_slot),
      .active_in (active[6*i+:6]),
      .bc_data   (bc_data),
      .bc_valid  (bc_valid),
      .bc_window (bc_window),
      .bc_block  (bc_block),
      .bc_slot   (bc_slot),
      .bc_active (bc_active)
    );

    store_arbiter u_arbiter (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .active          (active[6*i+:6]),
      .host_valid      (host_valid[i]),
      .host_write      (host_write),
      .host_slot       (host_slot),
      .host_guarded    (host_guarded),
      .host_address    (host_address),
      .host_data       (host_data),
      .host_ready      (host_ready[i]),
      .host_read_valid (host_read_valid[i]),
      .lms_valid       (request_valid && request_lane == 3'(i)),
      .lms_write       (request_write),
      .lms_lock        (request_lock),
      .lms_address     (request_address),
      .lms_data        (request_data),
      .lms_ready       (lane_lms_ready[i]),
      .lms_read_valid  (lane_lms_read_valid[i]),
      .lms_write_done  (lane_lms_write_done[i]),
      .read_data       (lane_read_data[32*i+:32]),
      .st_req          (st_req),
      .st_write        (st_write),
      .st_lock         (st_lock),
      .st_addr         (st_addr),
      .st_wdata        (st_wdata),
      .st_accept       (st_accept),
      .st_rvalid       (st_rvalid),
      .st_rdata        (st_rdata)
    );

    // Lane chains are stitched by the flow
    corr_lane u_lane (
      .clk        (clk),
      .rst_n      (core_rst_n),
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
      .ev_dump    (ev_dump[i]),
      .ev_channel (ev_channel[3*i+:3]),
      .scan_in    (1'b0),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .scan_out   ()
    );
  end

endmodule
