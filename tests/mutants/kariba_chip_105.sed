/RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (/,/);/s/^    \.A_REN       (~write),$/    .A_REN       (~1'b0),/
