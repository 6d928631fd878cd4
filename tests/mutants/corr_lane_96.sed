s/^    \.enable      (fill_valid && fill_tag == TAG_HIGH),$/    .enable      (fill_valid \&\& 1'b1),/
