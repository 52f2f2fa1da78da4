s/^      w_derived <= 7'd64;$/      w_derived <= 7'd0;/
