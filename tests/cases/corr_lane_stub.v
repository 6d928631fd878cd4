// corr_lane with its ports only: a stub that links but holds no register
module corr_lane (bc_block,
    bc_valid,
    bc_window,
    clk,
    ev_dump,
    rst_n,
    scan_en,
    scan_in,
    scan_out,
    st_accept,
    st_lock,
    st_req,
    st_rvalid,
    st_write,
    test_mode,
    bc_active,
    bc_data,
    bc_slot,
    ev_channel,
    st_addr,
    st_rdata,
    st_wdata);
  input bc_block;
  input bc_valid;
  input bc_window;
  input clk;
  output ev_dump;
  input rst_n;
  input scan_en;
  input scan_in;
  output scan_out;
  output st_accept;
  input st_lock;
  input st_req;
  output st_rvalid;
  input st_write;
  input test_mode;
  input [5:0] bc_active;
  input [63:0] bc_data;
  input [2:0] bc_slot;
  output [2:0] ev_channel;
  input [11:0] st_addr;
  output [31:0] st_rdata;
  input [31:0] st_wdata;
endmodule
