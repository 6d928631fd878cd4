// Broadcast station S1, one per lane beside the lane's port corner.
module broadcast_station (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [63:0] data_in,
  input  logic        valid_in,
  input  logic        window_in,
  input  logic        block_in,
  input  logic [2:0]  slot_in,
  input  logic [5:0]  active_in,
  output logic [63:0] bc_data,
  output logic        bc_valid,
  output logic        bc_window,
  output logic        bc_block,
  output logic [2:0]  bc_slot,
  output logic [5:0]  bc_active
);

  logic data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (valid_in || block_in),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    bc_data <= data_in;
  end

  // ACTIVE changed with the block's launch three edges earlier and holds for the whole block.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_valid  <= 1'b0;
      bc_window <= 1'b0;
      bc_block  <= 1'b0;
      bc_slot   <= '0;
      bc_active <= '0;
    end else begin
      bc_valid  <= valid_in;
      bc_window <= window_in;
      bc_block  <= block_in;
      bc_slot   <= slot_in;
      if (block_in) begin
        bc_active <= active_in;
      end
    end
  end

endmodule
