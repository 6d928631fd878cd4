// EPOCH output, from its own sample counter that reloads at EPOCH_PERIOD.
module epoch_generator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  phase,
  input  logic [31:0] epoch_period,
  output logic        epoch
);

  // Counts down from the period to 1, which stands for the count from 0 to period - 1. The period
  // is read only at the reload, so a new one takes effect when the count returns to 0. The first
  // ADC_CLK edge after reset starts sample 0 and leaves the count at 0, so the count starts one
  // above the reset period and the first pulse comes with sample 25,575.
  localparam logic [31:0] EPOCH_START = 32'd25576;

  logic [31:0] remaining;
  logic        reload;
  logic        advance;
  logic        count_clk;

  assign advance = (phase == 2'd3);
  assign reload  = (remaining == 32'd1);

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= EPOCH_START;
      epoch     <= 1'b0;
    end else begin
      remaining <= reload ? epoch_period : remaining - 32'd1;
      epoch     <= reload;
    end
  end

endmodule
