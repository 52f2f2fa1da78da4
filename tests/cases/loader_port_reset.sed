s/^      ta_ce <= 1'b0;$/      ta_ce <= 1'b1;/
