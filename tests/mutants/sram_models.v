// Read register of the code memory macro, as the kit's behavioural model gives it, for proofs
// whose mutation reaches A_REN. The array stays a black box that the proof turns inside out, so
// its word at A_ADDR is shared by both designs and its write pins are compared.

(* blackbox *)
module sram_array_1024x64 (
  input A_CLK, input A_MEN, input A_WEN, input [9:0] A_ADDR, input [63:0] A_DIN,
  input [63:0] A_BM, input A_BIST_EN, output [63:0] word
);
endmodule

module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input A_CLK, input A_MEN, input A_WEN, input A_REN, input [9:0] A_ADDR, input [63:0] A_DIN,
  input A_DLY, output [63:0] A_DOUT, input [63:0] A_BM, input A_BIST_CLK, input A_BIST_EN,
  input A_BIST_MEN, input A_BIST_WEN, input A_BIST_REN, input [9:0] A_BIST_ADDR,
  input [63:0] A_BIST_DIN, input [63:0] A_BIST_BM
);
  wire [63:0] word;
  reg  [63:0] read_register;

  sram_array_1024x64 u_array (
    .A_CLK (A_CLK), .A_MEN (A_MEN), .A_WEN (A_WEN), .A_ADDR (A_ADDR), .A_DIN (A_DIN),
    .A_BM (A_BM), .A_BIST_EN (A_BIST_EN), .word (word)
  );

  // A write with A_REN high writes through to the read register
  always @(posedge A_CLK)
    if (A_MEN && A_WEN) begin
      if (A_REN)
        read_register <= (word & ~A_BM) | (A_DIN & A_BM);
    end else if (A_MEN && A_REN)
      read_register <= word;

  assign A_DOUT = read_register;
endmodule
