s/^      end else if (balance < -21'(limit)) begin$/      end else if (balance < -21'($signed({limit[8:1], 1'b0}))) begin/
