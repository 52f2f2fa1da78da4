# Each memory's gate enable loaded from the memory's access of the same cycle, so every gate opens a cycle late.
s/^      colsum_gate_enable <= colsum_access_next;$/      colsum_gate_enable <= cs_ce;/
s/^      macro_gate_enable <= macro_access_next;$/      macro_gate_enable <= rf_ren | rf_wen;/
s/^      mem_gate_enable <= write_any | read_low | read_high;$/      mem_gate_enable <= mem_ce;/
s/^        thumb_gate_enable\[i\] <= (tw_ce_next & (idx_open_next == 2'(i))) | thumb_read_next\[i\];$/        thumb_gate_enable[i] <= thumb_ce[i];/
