s/\.enable      (valid_s2 || bank_load),/.enable      (bank_load),/
