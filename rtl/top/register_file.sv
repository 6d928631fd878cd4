// Global registers, DUMP_READY and IRQ. ACTIVE takes ENABLE_NEXT at the start of the block named in
// START_BLOCK while ARMED is set, using the values from before any write in the same cycle. IRQ is
// registered at the edge that raises ADC_CLK.
module register_file #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [1:0]           phase,

  input  logic                 write,
  input  logic [7:0]           address,
  input  logic [31:0]          write_data,
  output logic [31:0]          read_data,

  input  logic [31:0]          sample_count,
  input  logic                 pps_event,
  input  logic [31:0]          pps_count,
  input  logic [1:0]           pps_phase,
  input  logic [LANES-1:0]     dump_valid,
  input  logic [3*LANES-1:0]   dump_slot,
  input  logic                 block_start,
  input  logic [15:0]          start_number,
  input  logic [15:0]          block_cycles,
  input  logic [31:0]          lms_cycles,
  input  logic [6*LANES-1:0]   lms_pending,

  output logic                 lms_enable,
  output logic [4:0]           tap_shift,
  output logic [4:0]           step_shift,
  output logic [6*LANES-1:0]   active,
  output logic [31:0]          epoch_period,
  output logic                 irq
);

  localparam int CHANNELS = 6 * LANES;

  localparam logic [7:0] ID           = 8'h00;
  localparam logic [7:0] CONTROL      = 8'h01;
  localparam logic [7:0] STATUS       = 8'h02;
  localparam logic [7:0] IRQ_MASK     = 8'h03;
  localparam logic [7:0] DUMP_READY   = 8'h04;
  localparam logic [7:0] DUMP_MASK    = 8'h05;
  localparam logic [7:0] ACTIVE       = 8'h06;
  localparam logic [7:0] ENABLE_NEXT  = 8'h07;
  localparam logic [7:0] START_BLOCK  = 8'h08;
  localparam logic [7:0] BLOCK_COUNT  = 8'h09;
  localparam logic [7:0] SAMPLE_COUNT = 8'h0A;
  localparam logic [7:0] PPS_COUNT    = 8'h0B;
  localparam logic [7:0] PPS_PHASE    = 8'h0C;
  localparam logic [7:0] EPOCH_PERIOD = 8'h0D;
  localparam logic [7:0] BLOCK_CYCLES = 8'h0E;
  localparam logic [7:0] LMS_CYCLES   = 8'h0F;
  localparam logic [7:0] LMS_PENDING  = 8'h10;

  localparam logic [31:0] ID_VALUE     = {24'h4B4301, 8'(LANES)};
  localparam logic [31:0] EPOCH_RESET  = 32'd25575;

  logic                pps_status;
  logic                irq_mask;
  logic [CHANNELS-1:0] dump_ready;
  logic [CHANNELS-1:0] dump_mask;
  logic [CHANNELS-1:0] enable_next;
  logic [15:0]         start_block;
  logic                armed;
  logic                activate;

  logic [CHANNELS-1:0] dump_set;
  logic [CHANNELS-1:0] dump_clear;

  logic control_clk;
  logic dump_mask_clk;
  logic enable_next_clk;
  logic start_block_clk;
  logic epoch_period_clk;

  // Host-written registers, each on its own gated clock
  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (write && address == CONTROL),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      lms_enable <= 1'b0;
      tap_shift  <= '0;
      step_shift <= '0;
    end else begin
      lms_enable <= write_data[0];
      tap_shift  <= write_data[12:8];
      step_shift <= write_data[20:16];
    end
  end

  clock_gate u_dump_mask_gate (
    .clk         (clk),
    .enable      (write && address == DUMP_MASK),
    .test_enable (scan_en),
    .gated_clk   (dump_mask_clk)
  );

  always_ff @(posedge dump_mask_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_mask <= '0;
    end else begin
      dump_mask <= write_data[CHANNELS-1:0];
    end
  end

  clock_gate u_enable_next_gate (
    .clk         (clk),
    .enable      (write && address == ENABLE_NEXT),
    .test_enable (scan_en),
    .gated_clk   (enable_next_clk)
  );

  always_ff @(posedge enable_next_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_next <= '0;
    end else begin
      enable_next <= write_data[CHANNELS-1:0];
    end
  end

  clock_gate u_start_block_gate (
    .clk         (clk),
    .enable      (write && address == START_BLOCK),
    .test_enable (scan_en),
    .gated_clk   (start_block_clk)
  );

  always_ff @(posedge start_block_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_block <= '0;
    end else begin
      start_block <= write_data[15:0];
    end
  end

  clock_gate u_epoch_period_gate (
    .clk         (clk),
    .enable      (write && address == EPOCH_PERIOD),
    .test_enable (scan_en),
    .gated_clk   (epoch_period_clk)
  );

  always_ff @(posedge epoch_period_clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_period <= EPOCH_RESET;
    end else begin
      epoch_period <= write_data;
    end
  end

  // Block start
  // A START_BLOCK write in the same cycle as the start leaves ARMED set for a later block.
  assign activate = block_start && armed && (start_block == start_number);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed  <= 1'b0;
      active <= '0;
    end else begin
      if (write && address == START_BLOCK) begin
        armed <= 1'b1;
      end else if (activate) begin
        armed <= 1'b0;
      end
      if (activate) begin
        active <= enable_next;
      end
    end
  end

  // Status bits
  // A new event wins over a clear in the same cycle, so no event is lost.
  always_comb begin
    dump_set = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (dump_valid[lane]) begin
        dump_set[6*lane+int'(dump_slot[3*lane+:3])] = 1'b1;
      end
    end
  end

  assign dump_clear = (write && address == DUMP_READY) ? write_data[CHANNELS-1:0] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pps_status <= 1'b0;
      irq_mask   <= 1'b0;
      dump_ready <= '0;
    end else begin
      if (pps_event) begin
        pps_status <= 1'b1;
      end else if (write && address == STATUS && write_data[0]) begin
        pps_status <= 1'b0;
      end
      if (write && address == IRQ_MASK) begin
        irq_mask <= write_data[0];
      end
      dump_ready <= (dump_ready & ~dump_clear) | dump_set;
    end
  end

  // IRQ
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else if (phase == 2'd3) begin
      irq <= (pps_status && irq_mask) || |(dump_ready & dump_mask);
    end
  end

  // Read mux
  always_comb begin
    read_data = '0;
    case (address)
      ID:           read_data = ID_VALUE;
      CONTROL:      read_data = {11'd0, step_shift, 3'd0, tap_shift, 7'd0, lms_enable};
      STATUS:       read_data = {31'd0, pps_status};
      IRQ_MASK:     read_data = {31'd0, irq_mask};
      DUMP_READY:   read_data = 32'(dump_ready);
      DUMP_MASK:    read_data = 32'(dump_mask);
      ACTIVE:       read_data = 32'(active);
      ENABLE_NEXT:  read_data = 32'(enable_next);
      START_BLOCK:  read_data = {armed, 15'd0, start_block};
      BLOCK_COUNT:  read_data = {10'd0, sample_count[31:10]};
      SAMPLE_COUNT: read_data = sample_count;
      PPS_COUNT:    read_data = pps_count;
      PPS_PHASE:    read_data = {30'd0, pps_phase};
      EPOCH_PERIOD: read_data = epoch_period;
      BLOCK_CYCLES: read_data = {16'd0, block_cycles};
      LMS_CYCLES:   read_data = lms_cycles;
      LMS_PENDING:  read_data = 32'(lms_pending);
      default:      read_data = '0;
    endcase
  end

endmodule
