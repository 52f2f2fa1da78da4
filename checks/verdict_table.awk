# The bench's verdicts against a table of expected verdicts, one column for each RTL (make meco-bench, make
# r31-bench). The table's lines hold a run, a verdict for each RTL named in rtls and a reason; the verdicts' lines hold
# a run, an RTL and a verdict. A verdict that differs, a run missing on either side or given twice, a line that does
# not parse and a count of runs that differs from runs (the design description's) each fail.
BEGIN { columns = split(rtls, names, " ") }
FNR == NR {
    if ($0 ~ /^#/ || $0 == "") next
    if (NF != columns + 2) { print "FAIL " FILENAME ":" FNR ": " NF " fields, not " columns + 2; bad++; next }
    if ($1 in listed) { print "FAIL " FILENAME ":" FNR ": " $1 " listed twice"; bad++; next }
    listed[$1] = 1
    rows++
    for (column = 1; column <= columns; column++) {
        if ($(column + 1) !~ /^BENCH (PASS|FAIL)$/) { print "FAIL " FILENAME ":" FNR ": no verdict for " names[column]; bad++ }
        want[$1 "\t" names[column]] = $(column + 1)
    }
    next
}
{
    if (NF != 3) { print "FAIL " FILENAME ":" FNR ": not three fields"; bad++; next }
    key = $1 "\t" $2
    seen[key]++
    count++
    if (seen[key] > 1) { print "FAIL " $1 " on " $2 ": run twice"; bad++ }
    else if (!(key in want)) { print "FAIL " $1 " on " $2 ": not in the table"; bad++ }
    else if (want[key] != $3) { print "FAIL " $1 " on " $2 ": " $3 ", expected " want[key]; bad++ }
    else { print "pass " $1 " on " $2 ": " $3; good++ }
}
END {
    for (key in want) if (!(key in seen)) { split(key, part, "\t"); print "FAIL " part[1] " on " part[2] ": not run"; bad++ }
    if (rows != runs || count != columns * runs) {
        print "FAIL " count " verdicts of " runs " runs on " columns " RTLs, " rows " runs in the table"
        bad++
    }
    print good + 0 " verdicts as expected, " bad + 0 " failures"
    exit (bad > 0)
}
