# The queue head's load condition with the issue inverted, as the sign-off mutant check made it.
s/^    head_load = issue | ~queue_valid\[0\];$/    head_load = ~issue | ~queue_valid[0];/
