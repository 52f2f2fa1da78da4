bind gop_restructurer lp_gate_proof record_store (.clk, .rst_n, .enable(mem_gate_enable), .access(mem_ce));
