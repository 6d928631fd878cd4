# Code memory enable as seen outside reset, compared in place of the enable itself
/^endmodule$/i\
  (* keep *) logic code_enable_running;\
\
  assign code_enable_running = rst_n && code_enable;\

