# SCLK rises 5 ns before CS_N falls, so the frame's first edge is a falling one.
/^  task automatic frame_begin();$/,/^  endtask$/s/^    cs_n = 1'b0;$/    sclk = 1'b1;\n    #5.0;\n    cs_n = 1'b0;/
