s/^module hist_engine (/module hist_engine_mutant (/
310s/diff_read\[macro\] = diff_run & /diff_read[macro] = (macro == 1) | diff_run \& /
