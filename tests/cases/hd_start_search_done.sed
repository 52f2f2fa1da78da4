# Frame control also starts the histogram difference when the search finishes, so a start can fall while the
# difference of the analysis runs.
s/^      hd_start <= launch;$/      hd_start <= launch | se_done;/
