s/assign bank_load = load_valid && load_word >= 5'd7 && load_word <= 5'd18;/assign bank_load = 1'b1 \&\& load_word <= 5'd18;/
