/^+test=stream_end\t/s/^\(\([^\t]*\t\)\{5\}\)BENCH PASS/\1BENCH FAIL/
