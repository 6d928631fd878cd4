s/^    end else if (last_launch && elapsed > block_cycles) begin$/    end else if (last_launch \&\& 1'b1) begin/
