# The window start taken back by at most one code length, which leaves it at or above L from 2L + 2 up
s/^      window_base <= remainder_two;$/      window_base <= (setup_start >= length) ? setup_start - length : setup_start;/
