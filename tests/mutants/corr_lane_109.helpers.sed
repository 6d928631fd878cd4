# Rules taken as given, as in corr_lane_96: the sequencer's two assertions and the top's limit of
# 12 cycles on a locked burst. The store port asserts that limit over its last 12 edges, so the
# induction needs 13 edges (26 steps).
/^endmodule$/i\
  // Edges that the lock has been held before this one\
  logic [3:0] lock_cycles;\
\
  always_ff @(posedge clk) begin\
    if (!u_store_port.lock_active) begin\
      lock_cycles <= 4'd0;\
    end else if (lock_cycles < 4'd12) begin\
      lock_cycles <= lock_cycles + 4'd1;\
    end\
  end\
\
  assume property (@(posedge clk) disable iff (!rst_n) !(u_store_port.lock_active && lock_cycles >= 4'd12));\
\
  assume property (@(posedge clk) disable iff (!rst_n)\
    !((u_sequencer.dump_a || u_sequencer.dump_b) && u_sequencer.dump_pending));\
\
  assume property (@(posedge clk) disable iff (!rst_n)\
    !(u_sequencer.pair_valid && (u_sequencer.loading || $past(u_sequencer.loading)\
      || $past(u_sequencer.loading, 2) || $past(u_sequencer.loading, 3))));\
\
  // Cycles since the lane took word 6 of a context, which starts the code setup\
  logic [4:0] setup_age;\
\
  always_ff @(posedge clk or negedge rst_n) begin\
    if (!rst_n) begin\
      setup_age <= 5'd0;\
    end else if (lane_grant && !lane_write && lane_word == 5'd6) begin\
      setup_age <= 5'd1;\
    end else if (setup_age != 5'd0 && setup_age != 5'd19) begin\
      setup_age <= setup_age + 5'd1;\
    end else begin\
      setup_age <= 5'd0;\
    end\
  end\
\
  // Setup invariants, from the load of word 6 to the last setup step\
  assert property (@(posedge clk) u_code_gen.setup_step <= 4'd11);\
\
  for (genvar k = 0; k < 3; k++) begin : g_stage\
    assert property (@(posedge clk) disable iff (!rst_n)\
      (u_store_port.lane_load[k] && u_store_port.load_tag[k] == 5'd6) == (setup_age == 5'(k + 1)));\
  end\
\
  assert property (@(posedge clk) disable iff (!rst_n)\
    u_code_gen.setup_step == ((setup_age >= 5'd4 && setup_age <= 5'd14) ? 4'(setup_age - 5'd3) : 4'd0));\
\
  assert property (@(posedge clk) disable iff (!rst_n)\
    setup_age == 5'd0 || (u_sequencer.loading && u_sequencer.load_count >= 5'd2\
                          && u_sequencer.load_count <= setup_age + 5'd1));\
\
  // Sequencer invariants: a context loads only after the previous one has left the pipeline\
  assert property (@(posedge clk) disable iff (!rst_n) !u_sequencer.loading || u_sequencer.context_running);\
\
  assert property (@(posedge clk) disable iff (!rst_n)\
    !u_sequencer.loading || (!u_sequencer.valid_s1 && !u_sequencer.valid_s2 && !u_sequencer.valid_s3));\
\
  assert property (@(posedge clk) disable iff (!rst_n)\
    u_sequencer.context_running || u_sequencer.write_back_pending\
      || (!u_sequencer.valid_s1 && !u_sequencer.valid_s2 && !u_sequencer.valid_s3));\
\
  assert property (@(posedge clk) disable iff (!rst_n)\
    u_sequencer.context_running || u_sequencer.write_back_count < 5'd3 || !u_sequencer.valid_s3);\
\
  assert property (@(posedge clk) disable iff (!rst_n)\
    u_sequencer.context_running || u_sequencer.write_back_count < 5'd2 || !u_sequencer.valid_s2);\
\
  assert property (@(posedge clk) disable iff (!rst_n)\
    u_sequencer.context_running || u_sequencer.write_back_count < 5'd1 || !u_sequencer.valid_s1);\
\
  // Window start and prefetch word set up for the running context\
  logic setup_done;\
\
  always_ff @(posedge clk or negedge rst_n) begin\
    if (!rst_n) begin\
      setup_done <= 1'b0;\
    end else if (u_code_gen.setup_step == 4'd11) begin\
      setup_done <= 1'b1;\
    end else if (u_code_gen.setup_step != 4'd0 || u_sequencer.load_start) begin\
      setup_done <= 1'b0;\
    end\
  end\
\
  // A sample pair in the cycle before moved the window start into another word\
  logic window_moved;\
\
  always_ff @(posedge clk) begin\
    window_moved <= u_code_gen.pair_valid && (u_code_gen.window_wrap || u_code_gen.window_cross);\
  end\
\
  // The length reaches the code generator before word 6, three cycles after its read\
  for (genvar k = 0; k < 3; k++) begin : g_length\
    assert property (@(posedge clk) disable iff (!rst_n)\
      !(u_store_port.lane_load[k] && u_store_port.load_tag[k] == 5'd2) || (!setup_done && setup_age <= 5'(k)));\
  end\
\
  // A load ends with its count at 24, so the count never wraps back to the first words\
  assert property (@(posedge clk) disable iff (!rst_n) !u_sequencer.loading || u_sequencer.load_count <= 5'd24);\
\
  assert property (@(posedge clk) disable iff (!rst_n)\
    !u_sequencer.context_running\
      || setup_done == !(u_sequencer.loading && (u_sequencer.load_count <= 5'd1\
                                                 || (setup_age >= 5'd1 && setup_age <= 5'd14))));\
\
  // The division keeps the window start below the length, and so does every wrap\
  assert property (@(posedge clk) disable iff (!rst_n)\
    !(u_code_gen.setup_step >= 4'd2 || setup_done) || u_code_gen.length == 14'd0\
      || u_code_gen.window_base < u_code_gen.length);\
\
  assert property (@(posedge clk) disable iff (!rst_n)\
    !window_moved || u_code_gen.length == 14'd0 || u_code_gen.window_base[5:1] == 5'd0);\
\
  // Outside the cycle after a move, the prefetch word is the one after the window's two words\
  assert property (@(posedge clk) disable iff (!rst_n)\
    !(setup_done && !window_moved && u_code_gen.length != 14'd0)\
      || u_code_gen.prefetch_word == u_code_gen.code_base + {2'd0, u_code_gen.window_base[13:6]} + 10'd2);\
\
  // Compared in place of the fetch address, which is used only with a fetch request\
  (* keep *) logic [9:0] fetch_addr_used;\
\
  assign fetch_addr_used = fetch_req ? fetch_addr : '0;\

