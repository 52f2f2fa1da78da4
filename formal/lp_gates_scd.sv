// The thumbnail enables, which scd holds, and the other memories' enables as they reach the gates.
bind scd lp_gate_proof #(.WIDTH(3)) thumbnails (.clk(clk_core), .rst_n(rst_core_n), .enable(thumb_gate_enable),
                                               .access(thumb_ce));
bind scd lp_gate_proof #(.WIDTH(5)) memories (.clk(clk_core), .rst_n(rst_core_n),
                                              .enable({records_gate_enable, hist_gate_enable, colsum_gate_enable}),
                                              .access({rs_ce, rf_ren | rf_wen, cs_ce}));
