s/^      end else if (balance < -21'(limit)) begin$/      end else if (balance < -21'($signed({limit[8:2], 1'b0, limit[0]}))) begin/
