// Store and code memory ports. Bus requests are queued and carried out in order, the lane's
// own store traffic goes ahead of them for at most three cycles running, and code fetches go
// ahead of bus requests to the code memory. Every access takes the same number of cycles, so
// read data and st_rvalid return in request order.
module lane_store_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bus_req,
  input  logic        bus_write,
  input  logic        bus_lock,
  input  logic [11:0] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        st_accept,
  output logic        st_rvalid,
  output logic [31:0] st_rdata,
  input  logic        lane_req,
  input  logic        lane_write,
  input  logic [7:0]  lane_addr,
  input  logic [31:0] lane_wdata,
  input  logic [4:0]  lane_word,
  output logic        lane_grant,
  output logic        load_valid,
  output logic [4:0]  load_word,
  output logic [31:0] load_data,
  input  logic        fetch_req,
  input  logic [9:0]  fetch_addr,
  input  logic [2:0]  fetch_tag,
  output logic        fill_valid,
  output logic [2:0]  fill_tag,
  output logic [63:0] fill_data,
  output logic        store_enable,
  output logic        store_write,
  output logic [7:0]  store_address,
  output logic [31:0] store_write_data,
  input  logic [31:0] store_read_data,
  output logic        code_enable,
  output logic        code_write,
  output logic [9:0]  code_address,
  output logic [63:0] code_write_data,
  output logic [63:0] code_write_mask,
  input  logic [63:0] code_read_data
);

  // Bus queue
  logic        head_valid;
  logic [45:0] head_entry;
  logic        head_write;
  logic        head_lock;
  logic [11:0] head_addr;
  logic [31:0] head_wdata;
  logic        head_code;
  logic        bus_grant;

  request_queue u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (bus_req),
    .push_entry ({bus_write, bus_lock, bus_addr, bus_wdata}),
    .pop        (bus_grant),
    .head_valid (head_valid),
    .head_entry (head_entry)
  );

  assign {head_write, head_lock, head_addr, head_wdata} = head_entry;
  assign head_code = head_addr[11];

  // Arbitration
  logic       lock_active;
  logic [1:0] lane_run;

  assign lane_grant = lane_req && !lock_active && lane_run != 2'd3;
  assign bus_grant  = head_valid && (head_code ? !fetch_req : !lane_grant);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_active <= 1'b0;
      lane_run    <= 2'd0;
    end else begin
      if (bus_grant) begin
        lock_active <= head_lock;
      end
      lane_run <= lane_grant ? lane_run + 2'd1 : 2'd0;
    end
  end

  // Memory controls, straight from flops
  logic [31:0] code_half_data;
  logic        code_high_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_enable <= 1'b0;
      code_enable  <= 1'b0;
    end else begin
      store_enable <= lane_grant || (bus_grant && !head_code);
      code_enable  <= fetch_req || (bus_grant && head_code);
    end
  end

  always_ff @(posedge clk) begin
    store_write      <= lane_grant ? lane_write : head_write;
    store_address    <= lane_grant ? lane_addr : head_addr[7:0];
    store_write_data <= lane_grant ? lane_wdata : head_wdata;
    code_write       <= !fetch_req && head_write;
    code_address     <= fetch_req ? fetch_addr : head_addr[10:1];
    code_half_data   <= head_wdata;
    code_high_half   <= head_addr[0];
  end

  assign code_write_data = {code_half_data, code_half_data};
  assign code_write_mask = {{32{code_high_half}}, {32{!code_high_half}}};

  // Return pipeline: request, memory cycle, read register, result
  logic       bus_op;
  logic [2:0] bus_read;
  logic [2:0] bus_code;
  logic [2:0] bus_high;
  logic [2:0] lane_load;
  logic [2:0] code_fill;
  logic [2:0][4:0] load_tag;
  logic [2:0][2:0] fill_tags;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_op    <= 1'b0;
      bus_read  <= 3'd0;
      lane_load <= 3'd0;
      code_fill <= 3'd0;
      st_accept <= 1'b0;
      st_rvalid <= 1'b0;
    end else begin
      bus_op    <= bus_grant;
      bus_read  <= {bus_read[1:0], bus_grant && !head_write};
      lane_load <= {lane_load[1:0], lane_grant && !lane_write};
      code_fill <= {code_fill[1:0], fetch_req};
      st_accept <= bus_op;
      st_rvalid <= bus_read[2];
    end
  end

  always_ff @(posedge clk) begin
    bus_code  <= {bus_code[1:0], head_code};
    bus_high  <= {bus_high[1:0], head_addr[0]};
    load_tag  <= {load_tag[1:0], lane_word};
    fill_tags <= {fill_tags[1:0], fetch_tag};
  end

  // Read registers at the memory pins
  logic [31:0] store_read_q;
  logic [63:0] code_read_q;

  always_ff @(posedge clk) begin
    store_read_q <= store_read_data;
    code_read_q  <= code_read_data;
  end

  assign load_valid = lane_load[2];
  assign load_word  = load_tag[2];
  assign load_data  = store_read_q;
  assign fill_valid = code_fill[2];
  assign fill_tag   = fill_tags[2];
  assign fill_data  = code_read_q;

  always_ff @(posedge clk) begin
    if (bus_read[2]) begin
      if (!bus_code[2]) begin
        st_rdata <= store_read_q;
      end else if (bus_high[2]) begin
        st_rdata <= code_read_q[63:32];
      end else begin
        st_rdata <= code_read_q[31:0];
      end
    end
  end

  // A locked burst holds off the lane's own traffic for at most 12 cycles, which the context
  // window's spare store cycles cover
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(lock_active && $past(lock_active, 1) && $past(lock_active, 2)
                     && $past(lock_active, 3) && $past(lock_active, 4) && $past(lock_active, 5)
                     && $past(lock_active, 6) && $past(lock_active, 7) && $past(lock_active, 8)
                     && $past(lock_active, 9) && $past(lock_active, 10) && $past(lock_active, 11)
                     && $past(lock_active, 12)));

  // The lane never holds the store for more than three cycles running
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(lane_grant && $past(lane_grant) && $past(lane_grant, 2) && $past(lane_grant, 3)));

endmodule
