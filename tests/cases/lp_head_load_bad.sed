# The queue head's load condition with the valid bit inverted, so an empty queue predicts from its stale head.
s/^    head_load = issue | ~queue_valid\[0\];$/    head_load = issue | queue_valid[0];/
