// Channel region of a store word: its slot, and whether the host may write it while the channel
// is active (words 0 to 3 of a region, and the unused words 252 to 255).
module store_region (
  input  logic [7:0] address,
  output logic [2:0] slot,
  output logic       host_word
);

  always_comb begin
    slot      = 3'd0;
    host_word = (address >= 8'd252);
    for (int s = 0; s < 6; s++) begin
      if (address >= 8'(42 * s)) begin
        slot = 3'(s);
      end
      if (address >= 8'(42 * s) && address < 8'(42 * s + 4)) begin
        host_word = 1'b1;
      end
    end
  end

endmodule
