// Tile reads of the thumbnails with edge replication and weighting, eight pixels a cycle.
module window_loader #(
  parameter int RANGE = 16
) (
  input  logic                clk,
  input  logic                gated_clk,
  input  logic                rst_n,
  input  logic                cancel,
  input  logic [6:0]          last_x,          // Wt - 1
  input  logic [6:0]          last_y,          // Ht - 1
  input  logic [1:0]          idx_block,
  input  logic [1:0]          idx_ref1,
  input  logic [1:0]          idx_ref2,
  input  logic [6:0]          weight,
  input  logic [7:0]          offset,
  input  logic                row_start,
  input  logic                row_prefill,     // eight rows from row_first, else one
  input  logic [5:0]          row_first,
  input  logic [3:0]          row_bx,
  input  logic [3:0]          row_by,
  input  logic                row_ref2,
  input  logic                block_start,
  input  logic [3:0]          block_bx,
  input  logic [3:0]          block_by,
  output logic                ta_ce,
  output logic [1:0]          ta_idx,
  output logic [7:0]          ta_addr,
  output logic                tb_ce,
  output logic [1:0]          tb_idx,
  output logic [7:0]          tb_addr,
  input  logic [2:0][255:0]   thumb_rdata,
  output logic                chunk_valid,
  output logic [7:0][7:0]     chunk,
  output logic                block_valid,
  output logic [7:0][7:0]     block_row
);

  localparam int CHUNKS = (8 + 2 * RANGE) / 8;
  localparam logic [5:0] FIRST_TILE = 6'(RANGE / 8);

  // EDGE REPLICATION
  // Column modes of a tile: all columns, all from column 0, all from the last column, or the
  // columns past the last one from the last one.
  localparam logic [1:0] FULL = 2'd0;
  localparam logic [1:0] LEFT = 2'd1;
  localparam logic [1:0] RIGHT = 2'd2;
  localparam logic [1:0] EDGE = 2'd3;

  function automatic logic [7:0][7:0] replicate(input logic [3:0][7:0][7:0] tile,
                                                input logic [1:0] row,
                                                input logic [1:0] mode,
                                                input logic [2:0] last_col);
    logic [7:0][7:0] line;
    logic [7:0]      edge_px;
    line = tile[row];
    edge_px = (mode == LEFT) ? line[0] : line[last_col];
    for (int i = 0; i < 8; i++) begin
      if (mode == LEFT || mode == RIGHT || (mode == EDGE && 3'(i) > last_col)) begin
        replicate[i] = edge_px;
      end else begin
        replicate[i] = line[i];
      end
    end
  endfunction

  // TILE SELECT
  function automatic logic [255:0] select_tile(input logic [2:0][255:0] words, input logic [1:0] idx);
    case (idx)
      2'd0:    select_tile = words[0];
      2'd1:    select_tile = words[1];
      default: select_tile = words[2];
    endcase
  endfunction

  logic [3:0] last_tile;
  logic [2:0] last_col;

  assign last_tile = last_x[6:3];
  assign last_col = last_x[2:0];

  // WINDOW ROW COUNTERS
  logic              win_busy;
  logic [2:0]        win_rows_left;
  logic [2:0]        win_chunk;
  logic signed [7:0] win_y;
  logic signed [5:0] win_tile;
  logic signed [5:0] win_tile_first;
  logic [1:0]        win_idx;
  logic              win_weighted;

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      win_busy <= 1'b0;
    end else if (row_start) begin
      win_busy <= 1'b1;
    end else if (win_busy && win_chunk == 3'(CHUNKS - 1) && win_rows_left == 3'd0) begin
      win_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_rows_left <= '0;
      win_chunk <= '0;
      win_y <= '0;
      win_tile <= '0;
      win_tile_first <= '0;
      win_idx <= '0;
      win_weighted <= 1'b0;
    end else if (row_start) begin
      win_rows_left <= row_prefill ? 3'd7 : 3'd0;
      win_chunk <= '0;
      win_y <= $signed({1'b0, row_by, 3'b000}) - $signed(8'(RANGE)) + $signed({2'b00, row_first});
      win_tile <= $signed({2'b00, row_bx}) - $signed(FIRST_TILE);
      win_tile_first <= $signed({2'b00, row_bx}) - $signed(FIRST_TILE);
      win_idx <= row_ref2 ? idx_ref2 : idx_ref1;
      win_weighted <= !row_ref2;
    end else if (win_busy) begin
      if (win_chunk == 3'(CHUNKS - 1)) begin
        win_chunk <= '0;
        win_tile <= win_tile_first;
        win_y <= win_y + 8'sd1;
        win_rows_left <= win_rows_left - 3'd1;
      end else begin
        win_chunk <= win_chunk + 3'd1;
        win_tile <= win_tile + 6'sd1;
      end
    end
  end

  // WINDOW ADDRESS
  logic [6:0] win_y_clamped;
  logic [3:0] win_tile_clamped;
  logic [1:0] win_mode;

  always_comb begin
    if (win_y < 8'sd0) begin
      win_y_clamped = '0;
    end else if (win_y > $signed({1'b0, last_y})) begin
      win_y_clamped = last_y;
    end else begin
      win_y_clamped = win_y[6:0];
    end
    if (win_tile < 6'sd0) begin
      win_tile_clamped = '0;
      win_mode = LEFT;
    end else if (win_tile > $signed({2'b00, last_tile})) begin
      win_tile_clamped = last_tile;
      win_mode = RIGHT;
    end else begin
      win_tile_clamped = win_tile[3:0];
      win_mode = (win_tile[3:0] == last_tile) ? EDGE : FULL;
    end
  end

  // BLOCK ROW COUNTERS
  logic       blk_busy;
  logic [2:0] blk_row;
  logic [6:0] blk_y;
  logic [3:0] blk_tile;

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      blk_busy <= 1'b0;
    end else if (block_start) begin
      blk_busy <= 1'b1;
    end else if (blk_row == 3'd7) begin
      blk_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blk_row <= '0;
      blk_y <= '0;
      blk_tile <= '0;
    end else if (block_start) begin
      blk_row <= '0;
      blk_y <= {block_by, 3'b000};
      blk_tile <= block_bx;
    end else if (blk_busy) begin
      blk_row <= blk_row + 3'd1;
      blk_y <= blk_y + 7'd1;
    end
  end

  // BLOCK ADDRESS
  logic [6:0] blk_y_clamped;

  assign blk_y_clamped = (blk_y > last_y) ? last_y : blk_y;

  // REQUEST STAGE
  logic       a1_valid;
  logic [4:0] a1_tile_row;
  logic [3:0] a1_tile_col;
  logic [1:0] a1_row;
  logic       a1_edge;
  logic       b1_valid;
  logic [4:0] b1_tile_row;
  logic [3:0] b1_tile_col;
  logic [1:0] b1_row;
  logic [1:0] b1_mode;
  logic [1:0] b1_idx;
  logic       b1_weighted;

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      a1_valid <= 1'b0;
      b1_valid <= 1'b0;
    end else begin
      a1_valid <= blk_busy;
      b1_valid <= win_busy;
    end
  end

  always_ff @(posedge clk) begin
    a1_tile_row <= blk_y_clamped[6:2];
    a1_tile_col <= blk_tile;
    a1_row <= blk_y_clamped[1:0];
    a1_edge <= blk_tile == last_tile;
    b1_tile_row <= win_y_clamped[6:2];
    b1_tile_col <= win_tile_clamped;
    b1_row <= win_y_clamped[1:0];
    b1_mode <= win_mode;
    b1_idx <= win_idx;
    b1_weighted <= win_weighted;
  end

  // MACRO PORTS
  // Tile (tx, ty) is at word 15 ty + tx, formed modulo 256 as 16 ty - ty + tx.
  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      ta_ce <= 1'b0;
      ta_idx <= '0;
      ta_addr <= '0;
      tb_ce <= 1'b0;
      tb_idx <= '0;
      tb_addr <= '0;
    end else begin
      ta_ce <= a1_valid;
      ta_idx <= idx_block;
      ta_addr <= {a1_tile_row[3:0], 4'b0000} - {3'b000, a1_tile_row} + {4'b0000, a1_tile_col};
      tb_ce <= b1_valid;
      tb_idx <= b1_idx;
      tb_addr <= {b1_tile_row[3:0], 4'b0000} - {3'b000, b1_tile_row} + {4'b0000, b1_tile_col};
    end
  end

  // TAGS ALONG THE READ
  logic [1:0] a2_row;
  logic       a2_edge;
  logic [1:0] b2_row;
  logic [1:0] b2_mode;
  logic       b2_weighted;
  logic       a3_valid;
  logic [1:0] a3_select;
  logic [1:0] a3_row;
  logic       a3_edge;
  logic       b3_valid;
  logic [1:0] b3_select;
  logic [1:0] b3_row;
  logic [1:0] b3_mode;
  logic       b3_weighted;
  logic       a4_valid;
  logic [1:0] a4_row;
  logic       a4_edge;
  logic       b4_valid;
  logic [1:0] b4_row;
  logic [1:0] b4_mode;
  logic       b4_weighted;
  logic       b5_valid;
  logic       b5_weighted;
  logic [6:0] b5_factor;
  logic       b6_valid;
  logic [7:0] b6_bias;

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      a3_valid <= 1'b0;
      b3_valid <= 1'b0;
      a4_valid <= 1'b0;
      b4_valid <= 1'b0;
      b5_valid <= 1'b0;
      b6_valid <= 1'b0;
    end else begin
      a3_valid <= ta_ce;
      b3_valid <= tb_ce;
      a4_valid <= a3_valid;
      b4_valid <= b3_valid;
      b5_valid <= b4_valid;
      b6_valid <= b5_valid;
    end
  end

  always_ff @(posedge clk) begin
    a2_row <= a1_row;
    a2_edge <= a1_edge;
    b2_row <= b1_row;
    b2_mode <= b1_mode;
    b2_weighted <= b1_weighted;
    a3_select <= ta_idx;
    a3_row <= a2_row;
    a3_edge <= a2_edge;
    b3_select <= tb_idx;
    b3_row <= b2_row;
    b3_mode <= b2_mode;
    b3_weighted <= b2_weighted;
    a4_row <= a3_row;
    a4_edge <= a3_edge;
    b4_row <= b3_row;
    b4_mode <= b3_mode;
    b4_weighted <= b3_weighted;
    b5_weighted <= b4_weighted;
    b5_factor <= b4_weighted ? weight : 7'd64;
    b6_bias <= b5_weighted ? offset : 8'd0;
  end

  // TILE BUFFERS
  // Raw words are taken at the read pins; replication and weighting follow in later cycles.
  logic [255:0] tile_a;
  logic [255:0] tile_b;

  always_ff @(posedge gated_clk) begin
    tile_a <= select_tile(thumb_rdata, a3_select);
    tile_b <= select_tile(thumb_rdata, b3_select);
  end

  // BLOCK ROW
  assign block_valid = a4_valid;
  assign block_row = replicate(tile_a, a4_row, a4_edge ? EDGE : FULL, last_col);

  // WINDOW REPLICATION AND PRODUCTS
  // The plain reference goes through the same stages with weight 64 and offset 0.
  logic [7:0][7:0]  edge_b;
  logic [7:0][14:0] product;

  always_ff @(posedge gated_clk) begin
    edge_b <= replicate(tile_b, b4_row, b4_mode, last_col);
    for (int i = 0; i < 8; i++) begin
      product[i] <= edge_b[i] * b5_factor;
    end
  end

  // ROUNDING, OFFSET AND CLAMP
  // ((w p + 32) >> 6) + o is formed as (w p + 64 o + 32) >> 6 with one adder.
  logic signed [16:0] level [8];

  assign chunk_valid = b6_valid;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      level[i] = $signed({2'b00, product[i]}) + $signed({{3{b6_bias[7]}}, b6_bias, 6'b100000});
      if (level[i] < 17'sd0) begin
        chunk[i] = 8'd0;
      end else if (level[i][16:6] > 11'd255) begin
        chunk[i] = 8'd255;
      end else begin
        chunk[i] = level[i][13:6];
      end
    end
  end

endmodule
