// SPI host for the testbench, mode 0 at 25 MHz
module spi_host (
  output logic sclk,
  output logic cs_n,
  output logic mosi,
  input  logic miso
);

  localparam real HALF_NS = 20.0;
  localparam real GAP_NS = 240.0;
  localparam int BUFFER_WORDS = 256;

  logic [31:0] words [0:BUFFER_WORDS-1];
  logic        stream [0:4095];
  int          miso_errors;
  bit          fast_end;
  real         end_ns;

  // Power-up with every pin low, then CS_N high. The frame logic's clear is a level in the
  // chip, but in simulation the flops see it only on its edge, so CS_N must rise once.
  initial begin
    sclk = 1'b0;
    cs_n = 1'b0;
    mosi = 1'b0;
    miso_errors = 0;
    fast_end = 1'b0;
    end_ns = 5.0;
    #10.0;
    cs_n = 1'b1;
  end

  // MOSI changes on the falling edge, so it has 20 ns of setup and hold on each rising edge.
  // With fast_end set, CS_N rises end_ns after the last rising edge (5 ns, the shortest hold
  // allowed, unless set otherwise), before or after SCLK falls.
  task automatic shift(input logic [31:0] value, input int bits, input bit quiet, input bit last,
                       output logic [31:0] captured);
    captured = '0;
    for (int k = bits - 1; k >= 0; k--) begin
      mosi = value[k];
      #(HALF_NS);
      sclk = 1'b1;
      captured = {captured[30:0], miso};
      if (quiet && miso !== 1'b0)
        miso_errors++;
      if (last && k == 0 && fast_end && end_ns < HALF_NS) begin
        #(end_ns);
        cs_n = 1'b1;
        #(HALF_NS - end_ns);
        sclk = 1'b0;
      end else if (last && k == 0 && fast_end) begin
        #(HALF_NS);
        sclk = 1'b0;
        #(end_ns - HALF_NS);
        cs_n = 1'b1;
      end else begin
        #(HALF_NS);
        sclk = 1'b0;
      end
    end
  endtask

  task automatic abort();
    cs_n = 1'b1;
  endtask

  task automatic frame_begin();
    cs_n = 1'b0;
  endtask

  // MISO must be low again once the frame is over
  task automatic frame_end();
    if (!cs_n) begin
      #(HALF_NS);
      cs_n = 1'b1;
    end
    mosi = 1'b0;
    #(GAP_NS / 2);
    if (miso !== 1'b0)
      miso_errors++;
    #(GAP_NS / 2);
  endtask

  task automatic write(input logic [15:0] address, input int count);
    logic [31:0] unused;
    frame_begin();
    shift(32'h02, 8, 1'b1, 1'b0, unused);
    shift({16'h0, address}, 16, 1'b1, count == 0, unused);
    for (int k = 0; k < count; k++)
      shift(words[k], 32, 1'b1, k == count - 1, unused);
    frame_end();
  endtask

  task automatic read(input logic [15:0] address, input int count);
    logic [31:0] unused;
    frame_begin();
    shift(32'h03, 8, 1'b1, 1'b0, unused);
    shift({16'h0, address}, 16, 1'b1, 1'b0, unused);
    shift(32'h0, 8, 1'b1, count == 0, unused);
    for (int k = 0; k < count; k++)
      shift(32'h0, 32, 1'b0, k == count - 1, words[k]);
    frame_end();
  endtask

  // Any bit pattern, with MISO checked low from bit quiet_from up to quiet_to; CS_N stays low
  // when keep_open
  task automatic send_stream(input int bits, input int quiet_from, input bit keep_open,
                             input int quiet_to = 4096);
    logic [31:0] unused;
    frame_begin();
    for (int k = 0; k < bits; k++)
      shift({31'h0, stream[k]}, 1, k >= quiet_from && k < quiet_to, k == bits - 1, unused);
    if (!keep_open)
      frame_end();
  endtask

endmodule
