# Bit 9 of the chip index cleared in the window start of a block, before its reduction modulo L
s/^  assign setup_start = (chip < 14'd2) ? chip + length - 14'd2 : chip - 14'd2;$/  assign setup_start = (chip < 14'd2) ? chip + length - 14'd2 : (chip \& 14'h3DFF) - 14'd2;/
