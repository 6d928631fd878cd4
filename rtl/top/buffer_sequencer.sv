// Buffer sequencer. When the last word of a block is written, the block is read back from its bank
// in six slots, each a 96-cycle context window followed by 512 data cycles with one word read on
// every even cycle. The counter doubles as the read address register, so a read launches at the
// edge that sets it. It also measures BLOCK_CYCLES from the last write to the last word of slot 5
// reaching the correlators.
module buffer_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        block_done,
  input  logic [21:0] block_count,
  output logic        block_start,
  output logic [15:0] start_number,
  output logic [21:0] read_block,
  output logic        read_enable,
  output logic        read_bank,
  output logic [7:0]  read_address,
  output logic        launch_window,
  output logic        launch_block,
  output logic [2:0]  launch_slot,
  output logic [15:0] block_cycles
);

  // Fixed broadcast latency, from the address launch to the correlator's first stage
  localparam logic [15:0] BROADCAST_LATENCY = 16'd5;

  logic       running;
  logic       data_phase;
  logic [8:0] count;
  logic       last_launch;

  logic [15:0] elapsed;
  logic [21:0] finished_block;

  // Block start
  // The block count has already moved on to the block being written next. It moves two cycles
  // before block_done, so the number of the finished block is taken from a register, which keeps
  // the decrement off the long path to the register file's start compare.
  assign block_start  = block_done && !running;
  assign start_number = finished_block[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finished_block <= '1;
    end else begin
      finished_block <= block_count - 22'd1;
    end
  end

  finished_settled : assert property (@(posedge clk) disable iff (!rst_n)
    block_done |-> finished_block == block_count - 22'd1);

  // Slot schedule
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running     <= 1'b0;
      data_phase  <= 1'b0;
      count       <= '0;
      launch_slot <= '0;
      read_block  <= '0;
    end else if (block_start) begin
      running     <= 1'b1;
      data_phase  <= 1'b0;
      count       <= '0;
      launch_slot <= '0;
      read_block  <= finished_block;
    end else if (running) begin
      if (!data_phase && count == 9'd95) begin
        data_phase <= 1'b1;
        count      <= '0;
      end else if (data_phase && count == 9'd511) begin
        data_phase <= 1'b0;
        count      <= '0;
        if (launch_slot == 3'd5) begin
          running <= 1'b0;
        end else begin
          launch_slot <= launch_slot + 3'd1;
        end
      end else begin
        count <= count + 9'd1;
      end
    end
  end

  assign read_enable   = running && data_phase && !count[0];
  assign read_address  = count[8:1];
  assign read_bank     = read_block[0];
  assign launch_window = running && !data_phase && (count == 9'd0);
  assign launch_block  = launch_window && (launch_slot == 3'd0);

  no_overrun : assert property (@(posedge clk) disable iff (!rst_n) block_done |-> !running);

  // Block cycles
  // The count starts at the broadcast latency, so at the launch of the last word it already holds
  // the cycle at which that word reaches the correlators.
  assign last_launch = read_enable && (launch_slot == 3'd5) && (read_address == 8'd255);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      elapsed <= '0;
    end else if (block_done) begin
      elapsed <= BROADCAST_LATENCY;
    end else if (running) begin
      elapsed <= elapsed + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_cycles <= '0;
    end else if (last_launch && elapsed > block_cycles) begin
      block_cycles <= elapsed;
    end
  end

endmodule
