s/^    \.cancel       (abort),$/    .cancel       (1'b0),/
