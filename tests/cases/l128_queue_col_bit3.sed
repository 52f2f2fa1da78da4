169s/queue_valid\[1\] ? queue_col\[1\] : op_col/queue_valid[1] ? (queue_col[1] ^ 7'd8) : op_col/
