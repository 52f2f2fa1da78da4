# Each memory's gate enable held at one after reset, so no gate ever closes.
s/^      colsum_gate_enable <= colsum_access_next;$/      colsum_gate_enable <= 1'b1;/
s/^      macro_gate_enable <= macro_access_next;$/      macro_gate_enable <= 3'b111;/
s/^      mem_gate_enable <= write_any | read_low | read_high;$/      mem_gate_enable <= 1'b1;/
s/^        thumb_gate_enable\[i\] <= (tw_ce_next & (idx_open_next == 2'(i))) | thumb_read_next\[i\];$/        thumb_gate_enable[i] <= 1'b1;/
