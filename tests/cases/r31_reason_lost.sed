/^+test=stream_edge_hold\t/s/\t[^\t]*$//
