# The read address of the mutant's macros taken from the difference first, so its extra reads of macro 1
# take the place of the count pipeline's reads.
s/rf_raddr\[macro\] = count_read\[macro\] ? s1_addr : diff_addr;/rf_raddr[macro] = diff_read[macro] ? diff_addr : s1_addr;/
