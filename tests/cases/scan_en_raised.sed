# SCAN_EN is raised for four CLK cycles at the end of a functional run.
s/^    spi_errors("end of run");$/    scan_en = 1'b1;\n    wait_cycles(4);\n    scan_en = 1'b0;\n&/
