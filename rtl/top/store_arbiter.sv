// Store-bus arbiter of one lane. The host goes ahead of the LMS engine word by word, at most four
// requests are outstanding at the lane (st_req to st_accept) and at most two of them are the
// engine's, so a host read never queues behind more than two engine words. A host word that passes
// between the words of a weight burst carries st_lock, so the lane keeps its own traffic out until
// the burst's last word. Host writes to lane-owned words of an active channel are dropped here. An
// engine write to an inactive channel is sent as a read with the same lock, so the lane still sees
// the burst end, and its data is thrown away. Reads come back in order and go to their requester by
// a small tag queue.
module store_arbiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [5:0]  active,

  input  logic        host_valid,
  input  logic        host_write,
  input  logic [2:0]  host_slot,
  input  logic        host_guarded,
  input  logic [11:0] host_address,
  input  logic [31:0] host_data,
  output logic        host_ready,
  output logic        host_read_valid,

  input  logic        lms_valid,
  input  logic        lms_write,
  input  logic        lms_lock,
  input  logic [7:0]  lms_address,
  input  logic [31:0] lms_data,
  output logic        lms_ready,
  output logic        lms_read_valid,
  output logic        lms_write_done,

  output logic [31:0] read_data,

  output logic        st_req,
  output logic        st_write,
  output logic        st_lock,
  output logic [11:0] st_addr,
  output logic [31:0] st_wdata,
  input  logic        st_accept,
  input  logic        st_rvalid,
  input  logic [31:0] st_rdata
);

  localparam int DEPTH     = 4;
  localparam int LMS_LIMIT = 2;

  logic       host_drop;
  logic       host_issue;
  logic [2:0] lms_slot;
  logic       lms_host_word;
  logic       lms_live;
  logic       lms_issue;
  logic       issue;
  logic       issue_clk;
  logic       burst_open;
  logic       room;
  logic       read_room;

  // Accept queue: {engine request, engine write}
  logic [1:0] accept_tag [DEPTH];
  logic [1:0] accept_head;
  logic [1:0] accept_tail;
  logic [2:0] accept_count;
  logic [1:0] accept_pop;

  // Read queue: {host, engine}, neither for a discarded read
  logic [1:0] read_tag [DEPTH];
  logic [1:0] read_head;
  logic [1:0] read_tail;
  logic [2:0] read_count;
  logic [1:0] read_pop;
  logic       read_push;

  logic [1:0] lms_count;
  logic       read_clk;

  // Request choice
  assign room      = (accept_count != 3'(DEPTH));
  assign read_room = (read_count != 3'(DEPTH));

  // The bridge decodes the region of a host write ahead, to keep the long host bus off this path.
  assign host_drop  = host_guarded && active[host_slot];
  assign host_ready = host_drop || (room && (host_write || read_room));
  assign host_issue = host_valid && !host_drop && host_ready;

  store_region u_lms_region (
    .address   (lms_address),
    .slot      (lms_slot),
    .host_word (lms_host_word)
  );

  assign lms_live  = active[lms_slot];
  assign lms_ready = !(host_valid && !host_drop) && room && read_room
                     && (lms_count != 2'(LMS_LIMIT));
  assign lms_issue = lms_valid && lms_ready;

  lms_own_words : assert property (@(posedge clk) disable iff (!rst_n) lms_issue && lms_write |-> !lms_host_word);

  assign issue     = host_issue || lms_issue;
  assign read_push = host_issue ? !host_write : (lms_issue && !(lms_write && lms_live));

  // Lane request registers
  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (host_issue) begin
      st_write <= host_write;
      st_lock  <= burst_open;
      st_addr  <= host_address;
      st_wdata <= host_data;
    end else begin
      st_write <= lms_write && lms_live;
      st_lock  <= lms_lock;
      st_addr  <= {4'd0, lms_address};
      st_wdata <= lms_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_req <= 1'b0;
    end else begin
      st_req <= issue;
    end
  end

  // Open from the first locked engine word to the burst's last word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_open <= 1'b0;
    end else if (lms_issue && !host_issue) begin
      burst_open <= lms_lock;
    end
  end

  // Accept queue
  assign accept_pop = accept_tag[accept_head];

  always_ff @(posedge clk) begin
    if (issue) begin
      accept_tag[accept_tail] <= {lms_issue && !host_issue, lms_issue && !host_issue && lms_write};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_head  <= '0;
      accept_tail  <= '0;
      accept_count <= '0;
      lms_count    <= '0;
    end else begin
      if (issue) begin
        accept_tail <= accept_tail + 2'd1;
      end
      if (st_accept) begin
        accept_head <= accept_head + 2'd1;
      end
      accept_count <= accept_count + 3'(issue) - 3'(st_accept);
      lms_count    <= lms_count + 2'(lms_issue && !host_issue) - 2'(st_accept && accept_pop[1]);
    end
  end

  // Read queue
  assign read_pop = read_tag[read_head];

  always_ff @(posedge clk) begin
    if (read_push) begin
      read_tag[read_tail] <= {host_issue, !host_issue && !lms_write};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_head  <= '0;
      read_tail  <= '0;
      read_count <= '0;
    end else begin
      if (read_push) begin
        read_tail <= read_tail + 2'd1;
      end
      if (st_rvalid) begin
        read_head <= read_head + 2'd1;
      end
      read_count <= read_count + 3'(read_push) - 3'(st_rvalid);
    end
  end

  accept_expected : assert property (@(posedge clk) disable iff (!rst_n)
    st_accept |-> accept_count != 3'd0);
  read_expected : assert property (@(posedge clk) disable iff (!rst_n)
    st_rvalid |-> read_count != 3'd0);

  // Returns
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (st_rvalid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= st_rdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_read_valid <= 1'b0;
      lms_read_valid  <= 1'b0;
      lms_write_done  <= 1'b0;
    end else begin
      host_read_valid <= st_rvalid && read_pop[1];
      lms_read_valid  <= st_rvalid && read_pop[0];
      lms_write_done  <= st_accept && accept_pop[0];
    end
  end

endmodule
