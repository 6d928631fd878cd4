// Four-entry queue of store-bus requests, in arrival order.
module request_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [45:0] push_entry,
  input  logic        pop,
  output logic        head_valid,
  output logic [45:0] head_entry
);

  logic [3:0]        entry_clk;
  logic [3:0][45:0]  entries;
  logic [1:0]        write_pointer;
  logic [1:0]        read_pointer;
  logic [2:0]        count;

  for (genvar k = 0; k < 4; k++) begin : g_entry
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 2'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[k])
    );

    logic [45:0] entry;

    always_ff @(posedge entry_clk[k]) begin
      entry <= push_entry;
    end

    assign entries[k] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  assign head_valid = count != 3'd0;
  assign head_entry = entries[read_pointer];

  // The top keeps at most four requests outstanding, so the queue never overflows
  assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && count == 3'd4));

endmodule
