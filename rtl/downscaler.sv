// Box downscaler that sums the pixel stream into the 8-bit thumbnail tiles.
module downscaler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         px_valid,
  input  logic [12:0]  px_x,
  input  logic [12:0]  px_y,
  input  logic [9:0]   px_luma,
  input  logic         px_last,
  input  logic         ev_sof,
  input  logic [12:0]  geo_width,
  input  logic [12:0]  geo_height,
  input  logic [2:0]   geo_scale,
  input  logic [6:0]   geo_thumb_w,
  input  logic [6:0]   geo_thumb_h,
  output logic         cs_ce,
  output logic         cs_we,
  output logic [6:0]   cs_addr,
  output logic [63:0]  cs_wdata,
  input  logic [63:0]  cs_rdata,
  output logic         tw_ce,
  output logic         tw_we,
  output logic [7:0]   tw_addr,
  output logic [255:0] tw_wdata,
  input  logic [255:0] tw_rdata,
  output logic         tp_valid,
  output logic [7:0]   tp_value,
  output logic         busy
);

  // CLOCK GATE
  // Open while pixels arrive and until their work drains, the only time the registers behind it load
  logic gated_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // FRAME CONSTANTS
  // Log2 of a box side, rounded up, where a zero remainder is a full box
  function automatic logic [2:0] side_log (input logic [5:0] size_low, input logic [2:0] scale_exp);
    logic [5:0] partial;
    logic [5:0] below;
    partial = size_low & 6'((7'd1 << scale_exp) - 7'd1);
    below = partial - 6'd1;
    side_log = scale_exp;
    if (partial != 6'd0) begin
      side_log = 3'd0;
      for (int bit_index = 0; bit_index < 6; bit_index++) begin
        if (below[bit_index]) begin
          side_log = 3'(bit_index + 1);
        end
      end
    end
  endfunction

  logic [2:0]  scale;
  logic [5:0]  box_mask;
  logic [12:0] width_m1;
  logic [12:0] height_m1;
  logic [6:0]  thumb_w_m1;
  logic [6:0]  thumb_h_m1;
  logic [2:0]  edge_col_log;      // right box column
  logic [2:0]  edge_row_log;      // bottom box row

  always_ff @(posedge gated_clk) begin
    scale <= geo_scale;
    box_mask <= 6'((7'd1 << geo_scale) - 7'd1);
    width_m1 <= geo_width - 13'd1;
    height_m1 <= geo_height - 13'd1;
    thumb_w_m1 <= geo_thumb_w - 7'd1;
    thumb_h_m1 <= geo_thumb_h - 7'd1;
    edge_col_log <= side_log(geo_width[5:0], geo_scale);
    edge_row_log <= side_log(geo_height[5:0], geo_scale);
  end

  // INPUT STAGE
  logic        in_valid;
  logic [12:0] in_x;
  logic [12:0] in_y;
  logic [9:0]  in_luma;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= px_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    in_x <= px_x;
    in_y <= px_y;
    in_luma <= px_luma;
  end

  // HORIZONTAL SUMS
  logic [5:0] col_phase;
  logic [5:0] row_phase;
  logic       col_first;
  logic       col_end;
  logic       row_first;
  logic       row_end;
  logic [6:0] box_col;
  logic [6:0] box_row;

  always_comb begin
    col_phase = in_x[5:0] & box_mask;
    row_phase = in_y[5:0] & box_mask;
    col_first = (col_phase == 6'd0);
    col_end = (col_phase == box_mask) | (in_x == width_m1);
    row_first = (row_phase == 6'd0);
    row_end = (row_phase == box_mask) | (in_y == height_m1);
    box_col = 7'(in_x >> scale);
    box_row = 7'(in_y >> scale);
  end

  logic        op_valid;
  logic [6:0]  op_col;
  logic [6:0]  op_row;
  logic        op_first;
  logic        op_last;
  logic [15:0] hsum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= in_valid & col_end & ~ev_sof;
    end
  end

  always_ff @(posedge gated_clk) begin
    op_col <= box_col;
    op_row <= box_row;
    op_first <= row_first;
    op_last <= row_end;
    if (in_valid) begin
      hsum <= col_first ? {6'd0, in_luma} : hsum + {6'd0, in_luma};
    end
  end

  // COLUMN OPERATION QUEUE
  // Two entries are enough. The port is only held up by the write of a read-modify-write three cycles after its
  // read, and only a narrow right box column can follow its neighbour closer than four cycles.
  logic [1:0]  queue_valid;
  logic [6:0]  queue_col   [2];
  logic [6:0]  queue_row   [2];
  logic [15:0] queue_hsum  [2];
  logic        queue_first [2];
  logic        queue_last  [2];
  logic        issue;

  always_ff @(posedge clk) begin
    if (!rst_n | ev_sof) begin
      queue_valid <= 2'b00;
    end else begin
      queue_valid[0] <= op_valid | queue_valid[1] | (queue_valid[0] & ~issue);
      queue_valid[1] <= (queue_valid[1] & (op_valid | ~issue)) | (queue_valid[0] & op_valid & ~issue);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue | ~queue_valid[0]) begin
      queue_col[0] <= queue_valid[1] ? queue_col[1] : op_col;
      queue_row[0] <= queue_valid[1] ? queue_row[1] : op_row;
      queue_hsum[0] <= queue_valid[1] ? queue_hsum[1] : hsum;
      queue_first[0] <= queue_valid[1] ? queue_first[1] : op_first;
      queue_last[0] <= queue_valid[1] ? queue_last[1] : op_last;
    end
    if (op_valid) begin
      queue_col[1] <= op_col;
      queue_row[1] <= op_row;
      queue_hsum[1] <= hsum;
      queue_first[1] <= op_first;
      queue_last[1] <= op_last;
    end
  end

  // COLUMN SUM PORT
  // A box row of one line never touches the macro, which covers scale 1.
  logic        head_port;
  logic        write_back;
  logic        c3_valid;
  logic        c3_rmw;
  logic [6:0]  c3_col;
  logic [22:0] c3_total;

  always_comb begin
    head_port = ~(queue_first[0] & queue_last[0]);
    write_back = c3_valid & c3_rmw;
    issue = queue_valid[0] & ~(head_port & write_back);
    cs_ce = write_back | (issue & head_port);
    cs_we = write_back | queue_first[0];
    cs_addr = write_back ? c3_col : queue_col[0];
    cs_wdata = {41'd0, write_back ? c3_total : {7'd0, queue_hsum[0]}};
  end

  // COLUMN SUM PIPELINE
  logic        c1_valid;
  logic        c1_read;
  logic        c1_rmw;
  logic [6:0]  c1_col;
  logic [6:0]  c1_row;
  logic [15:0] c1_hsum;
  logic        c2_valid;
  logic        c2_rmw;
  logic [6:0]  c2_col;
  logic [6:0]  c2_row;
  logic [15:0] c2_hsum;
  logic [22:0] c2_stored;
  logic [6:0]  c3_row;
  logic [3:0]  c3_shift;
  logic [2:0]  col_log;
  logic [2:0]  row_log;

  always_ff @(posedge clk) begin
    if (!rst_n | ev_sof) begin
      c1_valid <= 1'b0;
      c2_valid <= 1'b0;
      c3_valid <= 1'b0;
    end else begin
      c1_valid <= issue & ~(queue_first[0] & ~queue_last[0]);
      c2_valid <= c1_valid;
      c3_valid <= c2_valid;
    end
  end

  always_comb begin
    col_log = (c2_col == thumb_w_m1) ? edge_col_log : scale;
    row_log = (c2_row == thumb_h_m1) ? edge_row_log : scale;
  end

  always_ff @(posedge gated_clk) begin
    c1_read <= ~queue_first[0];
    c1_rmw <= ~queue_first[0] & ~queue_last[0];
    c1_col <= queue_col[0];
    c1_row <= queue_row[0];
    c1_hsum <= queue_hsum[0];
    c2_rmw <= c1_rmw;
    c2_col <= c1_col;
    c2_row <= c1_row;
    c2_hsum <= c1_hsum;
    c2_stored <= c1_read ? cs_rdata[22:0] : 23'd0;
    c3_rmw <= c2_rmw;
    c3_col <= c2_col;
    c3_row <= c2_row;
    c3_total <= c2_stored + {7'd0, c2_hsum};
    c3_shift <= {1'b0, col_log} + {1'b0, row_log} + 4'd2;
  end

  // ROUNDING TO 8 BITS
  // pixel = min(255, (total + 2^(shift-1)) >> shift), shift = ceil_log2(c) + ceil_log2(r) + 2
  logic        c4_valid;
  logic [22:0] c4_rounded;
  logic [3:0]  c4_shift;
  logic [6:0]  c4_col;
  logic [6:0]  c4_row;
  logic [22:0] shifted;
  logic [6:0]  tp_col;
  logic [6:0]  tp_row;

  always_ff @(posedge clk) begin
    if (!rst_n | ev_sof) begin
      c4_valid <= 1'b0;
      tp_valid <= 1'b0;
    end else begin
      c4_valid <= c3_valid & ~c3_rmw;
      tp_valid <= c4_valid;
    end
  end

  assign shifted = c4_rounded >> c4_shift;

  always_ff @(posedge gated_clk) begin
    c4_rounded <= c3_total + (23'd1 << (c3_shift - 4'd1));
    c4_shift <= c3_shift;
    c4_col <= c3_col;
    c4_row <= c3_row;
    tp_value <= (shifted[22:8] != 15'd0) ? 8'hFF : shifted[7:0];
    tp_col <= c4_col;
    tp_row <= c4_row;
  end

  // TILE ROW SLICES
  // Eight pixels of one tile row, for the tile at ty * 15 + tx
  logic [2:0]  slot;
  logic [63:0] slice;
  logic [63:0] slice_next;
  logic        slice_end;
  logic [8:0]  tile_base;
  logic [7:0]  tile_addr;

  always_comb begin
    slot = tp_col[2:0];
    slice_next = (slot == 3'd0) ? 64'd0 : slice;
    for (int index = 0; index < 8; index++) begin
      if (slot == 3'(index)) begin
        slice_next[8 * index +: 8] = tp_value;
      end
    end
    slice_end = (slot == 3'd7) | (tp_col == thumb_w_m1);
    tile_base = {tp_row[6:2], 4'd0} - {4'd0, tp_row[6:2]};
    tile_addr = 8'(tile_base + {5'd0, tp_col[6:3]});
  end

  always_ff @(posedge gated_clk) begin
    if (tp_valid) begin
      slice <= slice_next;
    end
  end

  // TILE WRITE PORT
  // Row 0 is written with the other rows zero. Rows 1 to 3 are read, merged and written two cycles later, and a
  // read waits while a write is due. One pending slice is enough, because only a narrow last slice can follow
  // the one before it within two cycles.
  logic         t0_valid;
  logic [7:0]   t0_addr;
  logic [1:0]   t0_row;
  logic [63:0]  t0_slice;
  logic         t1_valid;
  logic [7:0]   t1_addr;
  logic [1:0]   t1_row;
  logic [63:0]  t1_slice;
  logic         t2_valid;
  logic [7:0]   t2_addr;
  logic [255:0] t2_word;
  logic         tile_rmw;
  logic         tile_issue;

  always_comb begin
    tile_rmw = (t0_row != 2'd0);
    tile_issue = t0_valid & ~(tile_rmw & t2_valid);
    tw_ce = t2_valid | (tile_issue & tile_rmw);
    tw_we = t2_valid;
    tw_addr = t2_valid ? t2_addr : t0_addr;
    tw_wdata = t2_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n | ev_sof) begin
      t0_valid <= 1'b0;
      t1_valid <= 1'b0;
      t2_valid <= 1'b0;
    end else begin
      t0_valid <= (tp_valid & slice_end) | (t0_valid & ~tile_issue);
      t1_valid <= tile_issue;
      t2_valid <= t1_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (tp_valid & slice_end) begin
      t0_addr <= tile_addr;
      t0_row <= tp_row[1:0];
      t0_slice <= slice_next;
    end
    t1_addr <= t0_addr;
    t1_row <= t0_row;
    t1_slice <= t0_slice;
    t2_addr <= t1_addr;
    for (int lane = 0; lane < 4; lane++) begin
      if (t1_row == 2'(lane)) begin
        t2_word[64 * lane +: 64] <= t1_slice;
      end else if (t1_row == 2'd0) begin
        t2_word[64 * lane +: 64] <= 64'd0;
      end else begin
        t2_word[64 * lane +: 64] <= tw_rdata[64 * lane +: 64];
      end
    end
  end

  // BUSY
  assign busy = px_valid | in_valid | op_valid | queue_valid[0] | c1_valid | c2_valid | c3_valid | c4_valid
              | tp_valid | t0_valid | t1_valid | t2_valid;

endmodule
