// corr_lane as the chip drives it, in functional mode with CLK toggling on every proof step
module corr_lane_clocked (
  input         reset_n,
  input  [63:0] bc_data,
  input         bc_valid,
  input  [2:0]  bc_slot,
  input         bc_window,
  input         bc_block,
  input  [5:0]  bc_active,
  input         st_req,
  input         st_write,
  input         st_lock,
  input  [11:0] st_addr,
  input  [31:0] st_wdata,
  output        st_accept,
  output        st_rvalid,
  output [31:0] st_rdata,
  output        ev_dump,
  output [2:0]  ev_channel,
  input         scan_in,
  input         test_mode,
  output        scan_out
);

  // A free clock could stand still through every step of the induction, which would then see
  // at most one edge. Toggling it gives one edge in every two steps.
  reg clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

  // Reset synchronizer of the top in functional mode, so every reset of the lane spans two edges
  reg reset_stage_1;
  reg rst_n;

  always @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      reset_stage_1 <= 1'b0;
      rst_n         <= 1'b0;
    end else begin
      reset_stage_1 <= 1'b1;
      rst_n         <= reset_stage_1;
    end

  // SCAN_EN is low in every functional cycle. The top's store arbiter shares the lane's reset,
  // so st_req is low while rst_n is.
  corr_lane u_lane (
    .clk        (clk),
    .rst_n      (rst_n),
    .bc_data    (bc_data),
    .bc_valid   (bc_valid),
    .bc_slot    (bc_slot),
    .bc_window  (bc_window),
    .bc_block   (bc_block),
    .bc_active  (bc_active),
    .st_req     (st_req && rst_n),
    .st_write   (st_write),
    .st_lock    (st_lock),
    .st_addr    (st_addr),
    .st_wdata   (st_wdata),
    .st_accept  (st_accept),
    .st_rvalid  (st_rvalid),
    .st_rdata   (st_rdata),
    .ev_dump    (ev_dump),
    .ev_channel (ev_channel),
    .scan_in    (scan_in),
    .scan_en    (1'b0),
    .test_mode  (test_mode),
    .scan_out   (scan_out)
  );

endmodule
