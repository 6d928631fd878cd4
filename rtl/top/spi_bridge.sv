// CLK side of the SPI bridge. Each message from the SCLK side (a write word, or a read of one word)
// is taken when its toggle arrives, decoded to the global registers or a lane's store bus, and
// answered by flipping the reply toggle, with the word for a read. After a reset every message is
// dropped, and reads answer 0, until the SCLK side's frame_open has been seen low on two cycles
// running, which is later than any message of a frame that the reset cut.
module spi_bridge #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  frame_open,

  input  logic                  message_toggle,
  input  logic                  message_write,
  input  logic [15:0]           message_address,
  input  logic [31:0]           message_data,
  output logic                  reply_toggle,
  output logic [31:0]           reply_data,

  output logic                  register_write,
  output logic [7:0]            register_address,
  output logic [31:0]           register_write_data,
  input  logic [31:0]           register_read_data,

  output logic [LANES-1:0]      host_valid,
  output logic                  host_write,
  output logic [2:0]            host_slot,
  output logic                  host_guarded,
  output logic [11:0]           host_address,
  output logic [31:0]           host_data,
  input  logic [LANES-1:0]      host_ready,
  input  logic [LANES-1:0]      host_read_valid,
  input  logic [32*LANES-1:0]   host_read_data
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    REGISTER_READ,
    LANE_REQUEST,
    LANE_READ
  } state_t;

  state_t state;

  logic        toggle_level;
  logic        toggle_seen;
  logic        frame_level;
  logic        frame_level_delayed;
  logic [2:0]  settle;
  logic        enabled;

  logic        take;
  logic        take_clk;
  logic        command_write;
  logic        command_drop;
  logic [15:0] command_address;
  logic [31:0] command_data;

  logic [2:0]       region_slot;
  logic             region_host_word;
  logic [3:0]       lane_field;
  logic             register_space;
  logic             lane_space;
  logic [LANES-1:0] lane_select;
  logic             lane_ready;
  logic             lane_read_valid;
  logic [31:0]      lane_read_data;

  logic        reply;
  logic [31:0] reply_next;
  logic        reply_clk;

  // Synchronizers
  sync_2ff u_message_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (message_toggle),
    .q     (toggle_level)
  );

  sync_2ff u_frame_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (frame_open),
    .q     (frame_level)
  );

  // Enable after reset
  // frame_open keeps its value through RST_N, so the synchronizer's reset value (a closed frame)
  // means nothing: a closed frame counts only once both it and its delayed copy hold real
  // samples, three edges after reset. A toggle can resolve one cycle later than the fall of
  // frame_open 5 ns behind it, so a closed frame also counts only on its second cycle, and a
  // message seen in that same cycle is still dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle              <= '0;
      frame_level_delayed <= 1'b0;
      enabled             <= 1'b0;
    end else begin
      settle              <= {settle[1:0], 1'b1};
      frame_level_delayed <= frame_level;
      if (settle[2] && !frame_level && !frame_level_delayed) begin
        enabled <= 1'b1;
      end
    end
  end

  // Message capture
  assign take = (state == IDLE) && (toggle_level != toggle_seen);

  clock_gate u_take_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (take_clk)
  );

  always_ff @(posedge take_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_write   <= 1'b0;
      command_drop    <= 1'b0;
      command_address <= '0;
      command_data    <= '0;
    end else begin
      command_write   <= message_write;
      command_drop    <= !enabled;
      command_address <= message_address;
      command_data    <= message_data;
    end
  end

  // Address decode
  assign lane_field     = command_address[15:12];
  assign register_space = (command_address[15:8] == 8'd0);
  assign lane_space     = command_address[11] || (command_address[10:8] == 3'd0);

  store_region u_region (
    .address   (command_address[7:0]),
    .slot      (region_slot),
    .host_word (region_host_word)
  );

  for (genvar i = 0; i < LANES; i++) begin : gen_select
    assign lane_select[i] = lane_space && (lane_field == 4'(i + 1));
  end

  assign register_write_data = command_data;
  assign register_address    = command_address[7:0];
  assign host_write          = command_write;
  assign host_address        = command_address[11:0];
  assign host_data           = command_data;

  assign lane_ready = |(host_valid & host_ready);

  always_comb begin
    lane_read_valid = 1'b0;
    lane_read_data  = '0;
    for (int i = 0; i < LANES; i++) begin
      if (lane_select[i] && host_read_valid[i]) begin
        lane_read_valid = 1'b1;
        lane_read_data  = host_read_data[32*i+:32];
      end
    end
  end

  // Message handling
  // Read path, from the edge A at which the toggle leaves its synchronizer: capture at A + 1, the
  // lane request at A + 2, st_req at A + 3, st_rvalid at A + 3 + L, the arbiter's return register
  // at A + 4 + L and the reply at A + 5 + L, where L is the lane's time from st_req to st_rvalid.
  // A lane of 3 cycles that holds the store for at most 3 cycles running, with at most two engine
  // words queued ahead of the host, gives L up to 14 and the reply by A + 19, inside 20 cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      toggle_seen    <= 1'b0;
      register_write <= 1'b0;
      host_valid     <= '0;
      host_slot      <= '0;
      host_guarded   <= 1'b0;
    end else begin
      register_write <= 1'b0;
      case (state)
        IDLE: begin
          if (take) begin
            toggle_seen <= toggle_level;
            state       <= DECODE;
          end
        end
        DECODE: begin
          if (command_drop || !(register_space || |lane_select)) begin
            state <= IDLE;
          end else if (register_space && command_write) begin
            register_write <= 1'b1;
            state          <= IDLE;
          end else if (register_space) begin
            state <= REGISTER_READ;
          end else begin
            host_valid   <= lane_select;
            host_slot    <= region_slot;
            host_guarded <= command_write && !command_address[11] && !region_host_word;
            state        <= LANE_REQUEST;
          end
        end
        REGISTER_READ: begin
          state <= IDLE;
        end
        LANE_REQUEST: begin
          if (lane_ready) begin
            host_valid <= '0;
            state      <= command_write ? IDLE : LANE_READ;
          end
        end
        LANE_READ: begin
          if (lane_read_valid) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Reply
  // Dropped and unmapped messages answer at once, reads with 0.
  always_comb begin
    reply      = 1'b0;
    reply_next = '0;
    case (state)
      DECODE: begin
        reply = command_drop || !(register_space || |lane_select)
                || (register_space && command_write);
      end
      REGISTER_READ: begin
        reply      = 1'b1;
        reply_next = register_read_data;
      end
      LANE_REQUEST: begin
        reply = lane_ready && command_write;
      end
      LANE_READ: begin
        reply      = lane_read_valid;
        reply_next = lane_read_data;
      end
      default: begin
        reply = 1'b0;
      end
    endcase
  end

  clock_gate u_reply_gate (
    .clk         (clk),
    .enable      (reply && !command_write),
    .test_enable (scan_en),
    .gated_clk   (reply_clk)
  );

  always_ff @(posedge reply_clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_data <= '0;
    end else begin
      reply_data <= reply_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_toggle <= 1'b0;
    end else if (reply) begin
      reply_toggle <= !reply_toggle;
    end
  end

  one_lane : assert property (@(posedge clk) disable iff (!rst_n) $onehot0(host_valid));

endmodule
