# The next head's valid bit without the head that waits, so the enable closes while a held head is issued.
s/^    head_valid_next = op_valid | queue_valid\[1\] | (queue_valid\[0\] & ~issue);$/    head_valid_next = op_valid | queue_valid[1];/
