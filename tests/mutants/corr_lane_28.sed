/^      code_enable  <= 1'b0;$/d
/^      code_enable  <= fetch_req || (bus_grant && head_code);$/d
/^    code_write       <= !fetch_req && head_write;$/i\
    code_enable      <= fetch_req || (bus_grant \&\& head_code);
