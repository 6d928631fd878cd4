s/^  assign open_rst_n = test_mode ? rst_n : !cs_n;$/  assign open_rst_n = rst_n \&\& !cs_n;/
