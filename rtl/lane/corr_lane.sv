// Correlator lane. It serves the six channels of its slots in turn from the sample broadcast,
// two samples per cycle, and keeps their state in its own channel store and codes in its own
// code memory. Every port is registered here, so the top sees a flop at each lane pin. The scan
// ports are the exception, since the flow stitches the chain and scan_en drives the clock gates.
module corr_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] bc_data,
  input  logic        bc_valid,
  input  logic [2:0]  bc_slot,
  input  logic        bc_window,
  input  logic        bc_block,
  input  logic [5:0]  bc_active,
  input  logic        st_req,
  input  logic        st_write,
  input  logic        st_lock,
  input  logic [11:0] st_addr,
  input  logic [31:0] st_wdata,
  output logic        st_accept,
  output logic        st_rvalid,
  output logic [31:0] st_rdata,
  output logic        ev_dump,
  output logic [2:0]  ev_channel,
  input  logic        scan_in,
  input  logic        scan_en,
  input  logic        test_mode,
  output logic        scan_out
);

  // Port registers
  logic [63:0] bc_data_q;
  logic        bc_valid_q;
  logic [2:0]  bc_slot_q;
  logic        bc_window_q;
  logic        bc_block_q;
  logic [5:0]  bc_active_q;
  logic        st_req_q;
  logic        st_write_q;
  logic        st_lock_q;
  logic [11:0] st_addr_q;
  logic [31:0] st_wdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_valid_q  <= 1'b0;
      bc_window_q <= 1'b0;
      st_req_q    <= 1'b0;
    end else begin
      bc_valid_q  <= bc_valid;
      bc_window_q <= bc_window;
      st_req_q    <= st_req;
    end
  end

  always_ff @(posedge clk) begin
    bc_data_q   <= bc_data;
    bc_slot_q   <= bc_slot;
    bc_block_q  <= bc_block;
    bc_active_q <= bc_active;
    st_write_q  <= st_write;
    st_lock_q   <= st_lock;
    st_addr_q   <= st_addr;
    st_wdata_q  <= st_wdata;
  end

  // Scan chain is stitched by the flow
  assign scan_out = 1'b0;

  // Sequencer and store traffic
  logic        pair_valid;
  logic        pair_phase;
  logic        valid_s2;
  logic        valid_s3;
  logic        dump_a_s2;
  logic        dump_b_s2;
  logic        dump_a_s3;
  logic        dump_b_s3;
  logic        lane_req;
  logic        lane_write;
  logic [7:0]  lane_addr;
  logic [31:0] lane_wdata;
  logic [4:0]  lane_word;
  logic        lane_grant;
  logic        load_valid;
  logic [4:0]  load_word;
  logic [31:0] load_data;

  // Datapath values
  logic [31:0]       carrier_phase;
  logic [31:0]       carrier_phase_b;
  logic [31:0]       carrier_phase_next;
  logic signed [5:0] wi_a;
  logic signed [5:0] wq_a;
  logic signed [5:0] wi_b;
  logic signed [5:0] wq_b;
  logic              dump_a;
  logic              dump_b;
  logic [31:0]       readout_code_frac;
  logic [31:0]       code_frac;
  logic [31:0]       code_state;
  logic [5:0]        tap_chips_a;
  logic [5:0]        tap_chips_b;
  logic              transition_a;
  logic              transition_b;
  logic              negative_a;
  logic              negative_b;
  logic [3:0]        segment_a;
  logic [3:0]        segment_b;
  logic [11:0][31:0] tap_sums;
  logic [11:0][31:0] tap_dump;
  logic [1:0][31:0]  disc_sums;
  logic [1:0][31:0]  disc_dump;

  // Code fetch
  logic        fetch_req;
  logic [9:0]  fetch_addr;
  logic [2:0]  fetch_tag;
  logic        fill_valid;
  logic [2:0]  fill_tag;
  logic [63:0] fill_data;

  // Memory ports
  logic        store_enable;
  logic        store_write;
  logic [7:0]  store_address;
  logic [31:0] store_write_data;
  logic [31:0] store_read_data;
  logic        code_enable;
  logic        code_write;
  logic [9:0]  code_address;
  logic [63:0] code_write_data;
  logic [63:0] code_write_mask;
  logic [63:0] code_read_data;

  lane_sequencer u_sequencer (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .bc_valid           (bc_valid_q),
    .bc_window          (bc_window_q),
    .bc_block           (bc_block_q),
    .bc_slot            (bc_slot_q),
    .bc_active          (bc_active_q),
    .block_sample       (bc_data_q[31:10]),
    .pair_valid         (pair_valid),
    .pair_phase         (pair_phase),
    .dump_a             (dump_a),
    .dump_b             (dump_b),
    .valid_s2           (valid_s2),
    .valid_s3           (valid_s3),
    .dump_a_s2          (dump_a_s2),
    .dump_b_s2          (dump_b_s2),
    .dump_a_s3          (dump_a_s3),
    .dump_b_s3          (dump_b_s3),
    .carrier_phase      (carrier_phase),
    .carrier_phase_b    (carrier_phase_b),
    .carrier_phase_next (carrier_phase_next),
    .code_frac          (code_frac),
    .code_state         (code_state),
    .readout_code_frac  (readout_code_frac),
    .tap_sums           (tap_sums),
    .tap_dump           (tap_dump),
    .disc_sums          (disc_sums),
    .disc_dump          (disc_dump),
    .lane_req           (lane_req),
    .lane_write         (lane_write),
    .lane_addr          (lane_addr),
    .lane_wdata         (lane_wdata),
    .lane_word          (lane_word),
    .lane_grant         (lane_grant),
    .ev_dump            (ev_dump),
    .ev_channel         (ev_channel)
  );

  carrier_nco u_carrier_nco (
    .clk           (clk),
    .scan_en       (scan_en),
    .sample_word   (bc_data_q),
    .pair_valid    (pair_valid),
    .pair_phase    (pair_phase),
    .load_valid    (load_valid),
    .load_word     (load_word),
    .load_data     (load_data),
    .phase         (carrier_phase),
    .phase_b       (carrier_phase_b),
    .phase_next    (carrier_phase_next),
    .wi_a          (wi_a),
    .wq_a          (wq_a),
    .wi_b          (wi_b),
    .wq_b          (wq_b)
  );

  code_gen u_code_gen (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .pair_valid        (pair_valid),
    .load_valid        (load_valid),
    .load_word         (load_word),
    .load_data         (load_data),
    .fetch_req         (fetch_req),
    .fetch_addr        (fetch_addr),
    .fetch_tag         (fetch_tag),
    .fill_valid        (fill_valid),
    .fill_tag          (fill_tag),
    .fill_data         (fill_data),
    .dump_a            (dump_a),
    .dump_b            (dump_b),
    .readout_code_frac (readout_code_frac),
    .code_frac         (code_frac),
    .code_state        (code_state),
    .tap_chips_a       (tap_chips_a),
    .tap_chips_b       (tap_chips_b),
    .transition_a      (transition_a),
    .transition_b      (transition_b),
    .negative_a        (negative_a),
    .negative_b        (negative_b),
    .segment_a         (segment_a),
    .segment_b         (segment_b)
  );

  tap_correlator u_tap_correlator (
    .clk         (clk),
    .scan_en     (scan_en),
    .tap_chips_a (tap_chips_a),
    .tap_chips_b (tap_chips_b),
    .wi_a        (wi_a),
    .wq_a        (wq_a),
    .wi_b        (wi_b),
    .wq_b        (wq_b),
    .valid_s2    (valid_s2),
    .dump_a_s2   (dump_a_s2),
    .dump_b_s2   (dump_b_s2),
    .load_valid  (load_valid),
    .load_word   (load_word),
    .load_data   (load_data),
    .sums        (tap_sums),
    .dump_sums   (tap_dump)
  );

  replica_disc u_replica_disc (
    .clk          (clk),
    .scan_en      (scan_en),
    .segment_a    (segment_a),
    .segment_b    (segment_b),
    .transition_a (transition_a),
    .transition_b (transition_b),
    .negative_a   (negative_a),
    .negative_b   (negative_b),
    .wi_a         (wi_a),
    .wq_a         (wq_a),
    .wi_b         (wi_b),
    .wq_b         (wq_b),
    .valid_s3     (valid_s3),
    .dump_a_s3    (dump_a_s3),
    .dump_b_s3    (dump_b_s3),
    .load_valid   (load_valid),
    .load_word    (load_word),
    .load_data    (load_data),
    .sums         (disc_sums),
    .dump_sums    (disc_dump)
  );

  lane_store_port u_store_port (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .bus_req          (st_req_q),
    .bus_write        (st_write_q),
    .bus_lock         (st_lock_q),
    .bus_addr         (st_addr_q),
    .bus_wdata        (st_wdata_q),
    .st_accept        (st_accept),
    .st_rvalid        (st_rvalid),
    .st_rdata         (st_rdata),
    .lane_req         (lane_req),
    .lane_write       (lane_write),
    .lane_addr        (lane_addr),
    .lane_wdata       (lane_wdata),
    .lane_word        (lane_word),
    .lane_grant       (lane_grant),
    .load_valid       (load_valid),
    .load_word        (load_word),
    .load_data        (load_data),
    .fetch_req        (fetch_req),
    .fetch_addr       (fetch_addr),
    .fetch_tag        (fetch_tag),
    .fill_valid       (fill_valid),
    .fill_tag         (fill_tag),
    .fill_data        (fill_data),
    .store_enable     (store_enable),
    .store_write      (store_write),
    .store_address    (store_address),
    .store_write_data (store_write_data),
    .store_read_data  (store_read_data),
    .code_enable      (code_enable),
    .code_write       (code_write),
    .code_address     (code_address),
    .code_write_data  (code_write_data),
    .code_write_mask  (code_write_mask),
    .code_read_data   (code_read_data)
  );

  sram_1024x64 u_code_memory (
    .clk        (clk),
    .enable     (code_enable),
    .write      (code_write),
    .address    (code_address),
    .write_data (code_write_data),
    .write_mask (code_write_mask),
    .read_data  (code_read_data)
  );

  sram_256x32 u_channel_store (
    .clk        (clk),
    .enable     (store_enable),
    .write      (store_write),
    .address    (store_address),
    .write_data (store_write_data),
    .write_mask ({32{1'b1}}),
    .read_data  (store_read_data)
  );

endmodule
