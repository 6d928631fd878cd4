# The chip index and the window start wrap only where they equal the code length
s/^  assign wrap_a       = !less_one\[carry_a\]\[15\];$/  assign wrap_a       = less_one[carry_a] == 16'sd0;/
s/^  assign wrap_b       = !after_a\[15\];$/  assign wrap_b       = after_a == 16'sd0;/
