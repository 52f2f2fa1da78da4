/^ *s_axil_rvalid <= 1'b0;$/d
