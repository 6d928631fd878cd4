s/^    \.enable      (fill_valid && fill_tag == TAG_HIGH),$/    .enable      (1'b1),/
