# The record store's gate enable holds its value through a core reset, so it is unknown until the reset ends.
s/^      mem_gate_enable <= 1'b0;$/      mem_gate_enable <= mem_gate_enable;/
