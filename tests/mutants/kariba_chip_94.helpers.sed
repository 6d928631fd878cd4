# Rules taken as given. The cut sequencer never asks for the store in reset, because its own flops
# reset. The top keeps at most four requests at the lane and ends a locked burst within 12 cycles.
# The store port asserts that limit over its last 12 edges, so the induction needs 13 edges (26
# steps).
/^endmodule$/i\
  assume property (@(posedge clk) rst_n || !lane_req);\
\
  assume property (@(posedge clk) disable iff (!rst_n)\
    !(u_store_port.u_queue.push && !u_store_port.u_queue.pop && u_store_port.u_queue.count == 3'd4));\
\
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
  // Queue invariants: at most four entries, and the next write lands just after them\
  assert property (@(posedge clk) disable iff (!rst_n) u_store_port.u_queue.count <= 3'd4);\
\
  assert property (@(posedge clk) disable iff (!rst_n)\
    u_store_port.u_queue.write_pointer == u_store_port.u_queue.read_pointer + 2'(u_store_port.u_queue.count));\
\
  // Compared in place of the request, the queue entries, the memory pins and the return tags,\
  // each only where the design uses it\
  (* keep *) logic             store_request_running;\
  (* keep *) logic [3:0][45:0] queue_held;\
  (* keep *) logic [40:0]      store_pins_used;\
  (* keep *) logic [138:0]     code_pins_used;\
  (* keep *) logic [2:0][1:0]  return_tags_used;\
\
  assign store_request_running = rst_n && st_req_q;\
\
  for (genvar k = 0; k < 4; k++) begin : g_held\
    logic [1:0] place;\
\
    assign place         = 2'(k) - u_store_port.u_queue.read_pointer;\
    assign queue_held[k] = (u_store_port.u_queue.count > {1'b0, place}) ? u_store_port.u_queue.entries[k] : '0;\
  end\
\
  assign store_pins_used = !store_enable ? '0 : {store_write, store_address, store_write ? store_write_data : '0};\
  assign code_pins_used  = !code_enable ? '0 : {code_write, code_address, code_write ? {code_write_data, code_write_mask} : '0};\
\
  for (genvar k = 0; k < 3; k++) begin : g_tags\
    assign return_tags_used[k] = u_store_port.bus_read[k] ? {u_store_port.bus_code[k], u_store_port.bus_high[k]} : '0;\
  end\

