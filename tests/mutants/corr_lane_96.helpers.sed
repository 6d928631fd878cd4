# Rules taken as given. The sequencer's two assertions, which every bench run checks, become
# assumptions, and so does the top's limit of 12 cycles on a locked burst. The store port asserts
# that limit over its last 12 edges, so the induction needs 13 edges (26 steps). The request queue
# is cut, so the top's limit of four requests is not needed.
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
  // High word not yet replaced since a first or low fill\
  logic high_stale;\
\
  always_ff @(posedge clk) begin\
    if (u_code_gen.fill_valid) begin\
      high_stale <= u_code_gen.fill_tag != 3'd2;\
    end\
  end\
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
  // Setup invariants, from the load of word 6 to the high fill. The tags are not reset, so their\
  // bounds are checked in reset as well.\
  assert property (@(posedge clk) u_code_gen.setup_step <= 4'd11);\
  assert property (@(posedge clk) u_code_gen.fetch_tag <= 3'd2);\
\
  for (genvar k = 0; k < 3; k++) begin : g_stage\
    assert property (@(posedge clk) u_store_port.fill_tags[k] <= 3'd2);\
\
    assert property (@(posedge clk) disable iff (!rst_n)\
      (u_store_port.lane_load[k] && u_store_port.load_tag[k] == 5'd6) == (setup_age == 5'(k + 1)));\
\
    assert property (@(posedge clk) disable iff (!rst_n)\
      (u_store_port.code_fill[k] && u_store_port.fill_tags[k] != 3'd2)\
        == (setup_age == 5'(14 + k) || setup_age == 5'(15 + k)));\
\
    assert property (@(posedge clk) disable iff (!rst_n)\
      !(setup_age == 5'(14 + k) || setup_age == 5'(15 + k))\
        || u_store_port.fill_tags[k] == 3'(setup_age - 5'(14 + k)));\
\
    assert property (@(posedge clk) disable iff (!rst_n)\
      setup_age != 5'(16 + k) || (u_store_port.code_fill[k] && u_store_port.fill_tags[k] == 3'd2));\
  end\
\
  assert property (@(posedge clk) disable iff (!rst_n)\
    u_code_gen.setup_step == ((setup_age >= 5'd4 && setup_age <= 5'd14) ? 4'(setup_age - 5'd3) : 4'd0));\
\
  assert property (@(posedge clk) disable iff (!rst_n)\
    (u_code_gen.fetch_req && u_code_gen.fetch_tag != 3'd2) == (setup_age == 5'd13 || setup_age == 5'd14));\
\
  assert property (@(posedge clk) disable iff (!rst_n)\
    !(setup_age == 5'd13 || setup_age == 5'd14) || u_code_gen.fetch_tag == 3'(setup_age - 5'd13));\
\
  assert property (@(posedge clk) disable iff (!rst_n)\
    setup_age != 5'd15 || (u_code_gen.fetch_req && u_code_gen.fetch_tag == 3'd2));\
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
  // A stale high word is replaced before the context's first sample pair\
  assert property (@(posedge clk) disable iff (!rst_n)\
    !high_stale || !u_sequencer.context_running\
      || (u_sequencer.loading && (u_sequencer.load_count <= 5'd1 || (setup_age >= 5'd1 && setup_age <= 5'd18))));\
\
  // Compared in place of the high word and the chips, each only where the design uses it\
  (* keep *) logic [63:0] high_word_settled;\
  (* keep *) logic [17:0] chips_used;\
\
  assign high_word_settled = high_stale ? '0 : u_code_gen.high_word;\
  assign chips_used        = !u_sequencer.valid_s1 ? '0\
                             : {tap_chips_a, tap_chips_b, transition_a, transition_b, negative_a, negative_b};\

