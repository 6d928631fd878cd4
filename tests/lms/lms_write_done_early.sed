# Lane 2's arbiter ends a weight write when it heads the accept queue, not when the lane accepts it
s/^module store_arbiter (/module store_arbiter #(parameter bit WRITE_DONE_EARLY = 1'b0) (/
s/lms_write_done  <= st_accept && accept_pop\[0\];/lms_write_done  <= (WRITE_DONE_EARLY || st_accept) \&\& accept_pop[0];/
s/store_arbiter u_arbiter (/store_arbiter #(.WRITE_DONE_EARLY(i == 2)) u_arbiter (/
