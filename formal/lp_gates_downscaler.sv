// The column-sum enable, and the tile port's next access, which the thumbnail enables in scd take.
bind downscaler lp_gate_proof column_sums (.clk, .rst_n, .enable(colsum_gate_enable), .access(cs_ce));
bind downscaler lp_gate_proof #(.AHEAD(1'b1)) tile_port (.clk, .rst_n, .enable(tw_ce_next), .access(tw_ce));

// The second queue entry is only ever held behind the first, while the clock may stop in any state.
bind downscaler lp_gate_invariant queue_order (.clk, .holds(!queue_valid[1] || queue_valid[0]));
