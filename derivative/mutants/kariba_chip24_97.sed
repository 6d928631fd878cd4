/^      st_req_q    <= 1'b0;$/d
/^      st_req_q    <= st_req;$/d
/^    bc_data_q   <= bc_data;$/i\
    st_req_q    <= st_req;
