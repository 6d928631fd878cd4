s/^      prefetch_word <= code_base + {2'd0, start_word} + 10'd2;$/      prefetch_word <= code_base + {2'd0, start_word} + 10'd1;/
