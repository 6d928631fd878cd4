# Bit 9 of the chip index cleared in the window start of a block at or above the code length
s/^  assign setup_above = {1'b0, chip - 14'd2} - {1'b0, length};$/  assign setup_above = {1'b0, (chip \& 14'h3DFF) - 14'd2} - {1'b0, length};/
