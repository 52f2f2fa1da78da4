s/localparam int BLOCK_EDGES = (LANES == 64) ? 8 : 4;/localparam int BLOCK_EDGES = (LANES == 64) ? 9 : 4;/
