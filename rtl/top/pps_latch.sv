// PPS synchronizer, edge detector and latch of the sample counter and phase.
module pps_latch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pps,
  input  logic [31:0] sample_count,
  input  logic [1:0]  phase,
  output logic        pps_event,
  output logic [31:0] pps_count,
  output logic [1:0]  pps_phase
);

  logic pps_level;
  logic pps_delayed;
  logic latch_clk;

  // Both stages and the delayed level reset high, so that a PPS that is still high when the reset
  // ends gives no event until it has been low
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_pps_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pps),
    .q     (pps_level)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pps_delayed <= 1'b1;
    end else begin
      pps_delayed <= pps_level;
    end
  end

  // High from edge E + 1 to E + 2, where E is the first edge that sees PPS high
  assign pps_event = pps_level && !pps_delayed;

  clock_gate u_latch_gate (
    .clk         (clk),
    .enable      (pps_event),
    .test_enable (scan_en),
    .gated_clk   (latch_clk)
  );

  always_ff @(posedge latch_clk or negedge rst_n) begin
    if (!rst_n) begin
      pps_count <= '0;
      pps_phase <= '0;
    end else begin
      pps_count <= sample_count;
      pps_phase <= phase;
    end
  end

endmodule
