194s/head_port = ~(queue_first\[0\] & queue_last\[0\]);/head_port = ~(1'b0 \& queue_last[0]);/
