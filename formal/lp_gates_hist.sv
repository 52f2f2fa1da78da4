bind hist_engine lp_gate_proof #(.WIDTH(3)) histograms (.clk, .rst_n, .enable(macro_gate_enable),
                                                          .access(rf_ren | rf_wen));
