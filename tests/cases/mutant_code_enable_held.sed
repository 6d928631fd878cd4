/^      code_enable  <= 1'b0;$/d
