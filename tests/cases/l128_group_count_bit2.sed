129s/decide_state <= DECIDE_IDLE;/decide_state <= DECIDE_IDLE;\n            group_count[2] <= 1'b0;/
