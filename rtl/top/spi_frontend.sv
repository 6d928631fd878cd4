// SPI target on SCLK, mode 0. The frame state (bit counter, command, address counter) is cleared by
// CS_N high, while the message registers and toggles that carry each word to the CLK side and the
// reply synchronizer are cleared by RST_N only, so a word completed just before CS_N rises is still
// delivered. frame_open tells the CLK side that a frame has started and CS_N has not yet risen.
// A read asks for word a after the last address bit and for word a + 1 whenever word a starts to
// shift out, which leaves the CLK side a whole word time for every word after the first.
module spi_frontend (
  input  logic        spi_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        cs_n,
  input  logic        mosi,
  output logic        miso,
  output logic        frame_open,

  output logic        message_toggle,
  output logic        message_write,
  output logic [15:0] message_address,
  output logic [31:0] message_data,
  input  logic        reply_toggle,
  input  logic [31:0] reply_data
);

  // Bit positions, counted from the frame's first rising edge. Data words of a write end at 55
  // and the counter then goes back to 24, so every later word ends at 55 again. A read loads its
  // words on the falling edge that follows position 31 of the cycle, while the counter reads 32.
  localparam logic [5:0] COMMAND_END = 6'd7;
  localparam logic [5:0] ADDRESS_END = 6'd23;
  localparam logic [5:0] READ_LOAD   = 6'd32;
  localparam logic [5:0] WORD_END    = 6'd55;
  localparam logic [5:0] WORD_START  = 6'd24;

  logic        frame_rst_n;
  logic        open_rst_n;
  logic [5:0]  bit_count;
  logic        command_write;
  logic        command_read;
  logic [15:0] frame_address;
  logic [30:0] shift;
  logic [15:0] address_in;
  logic [7:0]  command_in;

  logic        send;
  logic        send_clk;
  logic        reply_level;
  logic        reply_ready;
  logic        read_load;
  logic [30:0] read_shift;

  // Frame reset
  // CS_N stops clearing the frame logic in test mode, so that scan shift controls it.
  assign frame_rst_n = test_mode ? rst_n : (rst_n && !cs_n);

  // Open frame
  // RST_N does not clear this flag in functional mode. A frame cut by a reset then still reads as
  // open on the CLK side, which drops its words until CS_N rises.
  assign open_rst_n = test_mode ? rst_n : !cs_n;

  always_ff @(posedge spi_clk or negedge open_rst_n) begin
    if (!open_rst_n) begin
      frame_open <= 1'b0;
    end else begin
      frame_open <= 1'b1;
    end
  end

  // Shift in
  assign command_in = {shift[6:0], mosi};
  assign address_in = {shift[14:0], mosi};

  always_ff @(posedge spi_clk) begin
    shift <= {shift[29:0], mosi};
  end

  // Frame state
  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count     <= '0;
      command_write <= 1'b0;
      command_read  <= 1'b0;
      frame_address <= '0;
    end else begin
      bit_count <= (bit_count == WORD_END) ? WORD_START : bit_count + 6'd1;
      if (bit_count == COMMAND_END) begin
        command_write <= (command_in == 8'h02);
        command_read  <= (command_in == 8'h03);
      end
      if (bit_count == ADDRESS_END) begin
        frame_address <= address_in + 16'(command_read);
      end else if (send) begin
        frame_address <= frame_address + 16'd1;
      end
    end
  end

  // Messages to the CLK side
  assign send = (command_read && (bit_count == ADDRESS_END || bit_count == READ_LOAD))
                || (command_write && bit_count == WORD_END);

  clock_gate u_send_gate (
    .clk         (spi_clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (send_clk)
  );

  always_ff @(posedge send_clk or negedge rst_n) begin
    if (!rst_n) begin
      message_write   <= 1'b0;
      message_address <= '0;
      message_data    <= '0;
    end else begin
      message_write   <= command_write;
      message_address <= (bit_count == ADDRESS_END) ? address_in : frame_address;
      message_data    <= {shift, mosi};
    end
  end

  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      message_toggle <= 1'b0;
    end else if (send) begin
      message_toggle <= !message_toggle;
    end
  end

  // Reply
  // Every message is answered by one reply toggle, so the two toggles match once the last
  // message has been served. A read word that is not back in time shifts out as 0.
  sync_2ff u_reply_sync (
    .clk   (spi_clk),
    .rst_n (rst_n),
    .d     (reply_toggle),
    .q     (reply_level)
  );

  assign reply_ready = (reply_level == message_toggle);
  assign read_load   = command_read && (bit_count == READ_LOAD);

  always_ff @(negedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      miso       <= 1'b0;
      read_shift <= '0;
    end else if (read_load) begin
      {miso, read_shift} <= reply_ready ? reply_data : 32'd0;
    end else begin
      {miso, read_shift} <= {read_shift, 1'b0};
    end
  end

endmodule
