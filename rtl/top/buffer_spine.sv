// Bank ports of the sample buffer and the first two broadcast stages. Writes and reads always go to
// different banks. Stage 1 runs beside the SRAM access, and S0 takes the read bank's word, with the
// block's first sample number in bits [31:0] for the block strobe.
module buffer_spine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write_enable,
  input  logic        write_bank,
  input  logic [7:0]  write_address,

  input  logic        read_enable,
  input  logic        read_bank,
  input  logic [7:0]  read_address,
  input  logic        launch_window,
  input  logic        launch_block,
  input  logic [2:0]  launch_slot,
  input  logic [21:0] read_block,

  output logic [1:0]  bank_enable,
  output logic [1:0]  bank_write,
  output logic [7:0]  bank_address_0,
  output logic [7:0]  bank_address_1,
  input  logic [63:0] bank_read_data_0,
  input  logic [63:0] bank_read_data_1,

  output logic [63:0] s0_data,
  output logic        s0_valid,
  output logic        s0_window,
  output logic        s0_block,
  output logic [2:0]  s0_slot
);

  logic       stage1_valid;
  logic       stage1_window;
  logic       stage1_block;
  logic [2:0] stage1_slot;
  logic       stage1_bank;

  logic [63:0] bank_word;
  logic        s0_enable;
  logic        s0_clk;

  // Bank ports
  assign bank_write[0]  = write_enable && !write_bank;
  assign bank_write[1]  = write_enable && write_bank;
  assign bank_enable[0] = bank_write[0] || (read_enable && !read_bank);
  assign bank_enable[1] = bank_write[1] || (read_enable && read_bank);
  assign bank_address_0 = write_bank ? read_address : write_address;
  assign bank_address_1 = write_bank ? write_address : read_address;

  bank_conflict : assert property (@(posedge clk) disable iff (!rst_n)
    write_enable && read_enable |-> write_bank != read_bank);

  // Stage 1, beside the SRAM access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid  <= 1'b0;
      stage1_window <= 1'b0;
      stage1_block  <= 1'b0;
      stage1_slot   <= '0;
      stage1_bank   <= 1'b0;
    end else begin
      stage1_valid  <= read_enable;
      stage1_window <= launch_window;
      stage1_block  <= launch_block;
      stage1_slot   <= launch_slot;
      stage1_bank   <= read_bank;
    end
  end

  // S0
  assign bank_word = stage1_bank ? bank_read_data_1 : bank_read_data_0;
  assign s0_enable = stage1_valid || stage1_block;

  clock_gate u_s0_gate (
    .clk         (clk),
    .enable      (s0_enable),
    .test_enable (scan_en),
    .gated_clk   (s0_clk)
  );

  always_ff @(posedge s0_clk) begin
    s0_data[63:32] <= bank_word[63:32];
    s0_data[31:0]  <= stage1_block ? {read_block, 10'd0} : bank_word[31:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid  <= 1'b0;
      s0_window <= 1'b0;
      s0_block  <= 1'b0;
      s0_slot   <= '0;
    end else begin
      s0_valid  <= stage1_valid;
      s0_window <= stage1_window;
      s0_block  <= stage1_block;
      s0_slot   <= stage1_slot;
    end
  end

endmodule
