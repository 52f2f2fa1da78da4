# The column sum port's head test with queue_last[0] stuck at 1, so the first line of a box row is not written and
# the next line adds to a stale sum.
s/^module downscaler (/module downscaler_mutant (/
194s/head_port = ~(queue_first\[0\] & queue_last\[0\]);/head_port = ~(queue_first[0] \& 1'b1);/
