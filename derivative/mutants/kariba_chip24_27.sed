/^      dump_valid <= '0;$/d
/^      dump_valid <= ev_dump;$/d
/^      dump_slot  <= ev_channel;$/{
  n
  n
  n
  a\
\
  always_ff @(posedge clk) begin\
    dump_valid <= ev_dump;\
  end
}
