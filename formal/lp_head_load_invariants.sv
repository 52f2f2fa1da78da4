// Facts of the pixel port and the downscaler's stream that the induction behind the pixel port needs.
module lp_head_load_port (
  input  logic        clk,
  input  logic [1:0]  state,
  input  logic [12:0] x,
  input  logic [12:0] y,
  input  logic [12:0] width_m1,
  input  logic [12:0] height_m1,
  input  logic        px_valid,
  input  logic [12:0] px_x,
  input  logic [12:0] px_y,
  input  logic [12:0] geo_width,
  input  logic [12:0] geo_height,
  input  logic [2:0]  geo_scale,
  input  logic [6:0]  geo_thumb_w,
  input  logic [6:0]  geo_thumb_h
);

  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // LEGAL GEOMETRY
  logic [15:0] box_mask;
  logic [15:0] thumb_w;
  logic [15:0] thumb_h;
  logic        legal;
  logic        open;

  always_comb begin
    box_mask = (16'd1 << geo_scale) - 16'd1;
    thumb_w = ({3'd0, geo_width} >> geo_scale) + 16'(({3'd0, geo_width} & box_mask) != 16'd0);
    thumb_h = ({3'd0, geo_height} >> geo_scale) + 16'(({3'd0, geo_height} & box_mask) != 16'd0);
    legal = (geo_scale != 3'd7)
          & ({3'd0, geo_width} > (16'd7 << geo_scale)) & ({3'd0, geo_width} <= (16'd120 << geo_scale))
          & ({3'd0, geo_height} > (16'd7 << geo_scale)) & ({3'd0, geo_height} <= (16'd68 << geo_scale))
          & (thumb_w == {9'd0, geo_thumb_w}) & (thumb_h == {9'd0, geo_thumb_h});
    open = (state == 2'd1);
  end

  // The geometry is zero from a reset until a frame is accepted, and legal from then on.
  always_comb begin
    if (!first) begin
      geometry_legal: assert (legal | ((geo_width == 13'd0) & (geo_height == 13'd0) & (geo_scale == 3'd0)
                                       & (geo_thumb_w == 7'd0) & (geo_thumb_h == 7'd0) & !open & !px_valid
                                       & (x == 13'd0) & (y == 13'd0) & (px_x == 13'd0) & (px_y == 13'd0)
                                       & (width_m1 == 13'd0) & (height_m1 == 13'd0)));
      geometry_open: assert (!open | legal);
      geometry_counters: assert (!legal | ((width_m1 == geo_width - 13'd1) & (height_m1 == geo_height - 13'd1)));
    end
  end

  // POSITION
  // The counters hold the next pixel's place, and the output stage the last pixel's, or the next one's in a gap.
  always_comb begin
    if (!first) begin
      position_x: assert (x <= width_m1);
      position_y: assert ((y <= height_m1) | ((y == height_m1 + 13'd1) & (x == 13'd0) & !open));
      position_pixel: assert (!px_valid | ((px_x <= width_m1) & (px_y <= height_m1)
                                           & ((px_x == width_m1) ? ((x == 13'd0) & (y == px_y + 13'd1))
                                                                 : ((x == px_x + 13'd1) & (y == px_y)))));
      position_gap: assert (px_valid | ((px_x == x) & (px_y == y)));
    end
  end

endmodule

module lp_head_load_stream (
  input  logic        clk,
  input  logic        px_valid,
  input  logic [12:0] px_x,
  input  logic [12:0] px_y,
  input  logic        ev_sof,
  input  logic [12:0] geo_width,
  input  logic [12:0] geo_height,
  input  logic [2:0]  geo_scale,
  input  logic [6:0]  geo_thumb_w,
  input  logic [6:0]  geo_thumb_h,
  input  logic        in_valid,
  input  logic [12:0] in_x,
  input  logic [12:0] in_y,
  input  logic        op_valid,
  input  logic [1:0]  queue_valid,
  input  logic        c1_valid,
  input  logic        c2_valid,
  input  logic        c3_valid,
  input  logic [2:0]  scale,
  input  logic [5:0]  box_mask,
  input  logic [12:0] width_m1,
  input  logic [12:0] height_m1,
  input  logic [6:0]  thumb_w_m1,
  input  logic [6:0]  thumb_h_m1
);

  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  logic set;
  logic active;

  always_comb begin
    set = (geo_width != 13'd0);
    active = px_valid | in_valid | op_valid | (|queue_valid) | c1_valid | c2_valid | c3_valid;
  end

  // FRAME CONSTANTS
  // Work in flight belongs to an accepted frame, whose geometry the downscaler has copied except in the cycle
  // of its start.
  always_comb begin
    if (!first) begin
      stream_set: assert (!active | set);
      stream_constants: assert (!set | ev_sof | ((scale == geo_scale) & (box_mask == 6'((7'd1 << geo_scale) - 7'd1))
                                                 & (width_m1 == geo_width - 13'd1)
                                                 & (height_m1 == geo_height - 13'd1)
                                                 & (thumb_w_m1 == geo_thumb_w - 7'd1)
                                                 & (thumb_h_m1 == geo_thumb_h - 7'd1)));
    end
  end

  // INPUT STAGE
  // A pixel in the input stage lies in the frame, and the pixel port holds the place after it. In a gap with work
  // in flight both hold the next pixel's place.
  always_comb begin
    if (!first) begin
      stream_input: assert (!in_valid | ev_sof | ((in_x <= geo_width - 13'd1) & (in_y <= geo_height - 13'd1)
                                                  & ((in_x == geo_width - 13'd1)
                                                     ? ((px_x == 13'd0) & (px_y == in_y + 13'd1))
                                                     : ((px_x == in_x + 13'd1) & (px_y == in_y)))));
      stream_gap: assert (in_valid | ev_sof | !(op_valid | (|queue_valid) | c1_valid | c2_valid | c3_valid)
                          | ((in_x == px_x) & (in_y == px_y)));
    end
  end

endmodule

module lp_head_load_queue #(
  parameter int BEHIND = 16             // most pixels that an operation in flight lags the pixel port
) (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        ev_sof,
  input  logic [12:0] px_x,
  input  logic [12:0] px_y,
  input  logic [12:0] geo_width,
  input  logic        in_valid,
  input  logic [12:0] in_x,
  input  logic [12:0] in_y,
  input  logic        op_valid,
  input  logic [6:0]  op_col,
  input  logic [6:0]  op_row,
  input  logic        op_first,
  input  logic        op_last,
  input  logic [1:0]  queue_valid,
  input  logic [6:0]  head_col,
  input  logic [6:0]  head_row,
  input  logic        head_first,
  input  logic        head_last,
  input  logic [6:0]  tail_col,
  input  logic [6:0]  tail_row,
  input  logic        tail_first,
  input  logic        tail_last,
  input  logic        issue,
  input  logic        c1_valid,
  input  logic        c1_rmw,
  input  logic [6:0]  c1_col,
  input  logic [6:0]  c1_row,
  input  logic        c2_valid,
  input  logic        c2_rmw,
  input  logic [6:0]  c2_col,
  input  logic [6:0]  c2_row,
  input  logic        c3_valid,
  input  logic        c3_rmw,
  input  logic [6:0]  c3_col,
  input  logic [6:0]  c3_row,
  input  logic [2:0]  scale,
  input  logic [5:0]  box_mask,
  input  logic [12:0] width_m1,
  input  logic [12:0] height_m1
);

  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // PIXEL OF EACH OPERATION
  // Extra registers that follow every operation through the stages and the queue with the place of the pixel
  // that ended its box column. They drive nothing in the design.
  logic [12:0] op_x;
  logic [12:0] op_y;
  logic [12:0] head_x;
  logic [12:0] head_y;
  logic [12:0] tail_x;
  logic [12:0] tail_y;
  logic [12:0] c1_x;
  logic [12:0] c1_y;
  logic [12:0] c2_x;
  logic [12:0] c2_y;
  logic [12:0] c3_x;
  logic [12:0] c3_y;

  always_ff @(posedge gated_clk) begin
    op_x <= in_x;
    op_y <= in_y;
    if (issue | ~queue_valid[0]) begin
      head_x <= queue_valid[1] ? tail_x : op_x;
      head_y <= queue_valid[1] ? tail_y : op_y;
    end
    if (op_valid) begin
      tail_x <= op_x;
      tail_y <= op_y;
    end
    c1_x <= head_x;
    c1_y <= head_y;
    c2_x <= c1_x;
    c2_y <= c1_y;
    c3_x <= c2_x;
    c3_y <= c2_y;
  end

  // PLACES
  function automatic logic line_first (input logic [12:0] line);
    line_first = (line[5:0] & box_mask) == 6'd0;
  endfunction

  function automatic logic line_last (input logic [12:0] line);
    line_last = ((line[5:0] & box_mask) == box_mask) | (line == height_m1);
  endfunction

  function automatic logic column_end (input logic [12:0] column);
    column_end = ((column[5:0] & box_mask) == box_mask) | (column == width_m1);
  endfunction

  function automatic logic in_frame (input logic [12:0] column, input logic [12:0] line);
    in_frame = (column <= width_m1) & (line <= height_m1) & column_end(column);
  endfunction

  function automatic logic box (input logic [12:0] column, input logic [12:0] line, input logic [6:0] box_col,
                                input logic [6:0] box_row);
    box = (box_col == 7'(column >> scale)) & (box_row == 7'(line >> scale));
  endfunction

  // Pixels from a place to the pixel port's, or all ones beyond the line before
  function automatic logic [13:0] behind (input logic [12:0] column, input logic [12:0] line);
    if (line == px_y) begin
      behind = (px_x >= column) ? 14'(px_x - column) : 14'h3FFF;
    end else if ({1'b0, line} + 14'd1 == {1'b0, px_y}) begin
      behind = 14'(geo_width - column) + 14'(px_x);
    end else begin
      behind = 14'h3FFF;
    end
  endfunction

  logic        frame;
  logic [13:0] op_behind;
  logic [13:0] head_behind;
  logic [13:0] tail_behind;
  logic [13:0] c1_behind;
  logic [13:0] c2_behind;
  logic [13:0] c3_behind;

  always_comb begin
    frame = ~ev_sof & (geo_width != 13'd0);
    op_behind = behind(op_x, op_y);
    head_behind = behind(head_x, head_y);
    tail_behind = behind(tail_x, tail_y);
    c1_behind = behind(c1_x, c1_y);
    c2_behind = behind(c2_x, c2_y);
    c3_behind = behind(c3_x, c3_y);
  end

  // EVERY OPERATION IN FLIGHT
  // Its fields are those of its pixel, which lies in the frame at most BEHIND pixels before the pixel port.
  always_comb begin
    if (!first & frame) begin
      op_fields: assert (!(op_valid | queue_valid[0]) | (box(op_x, op_y, op_col, op_row)
                                                         & (op_first == line_first(op_y))
                                                         & (op_last == line_last(op_y))
                                                         & (op_behind <= 14'(BEHIND))));
      op_place: assert (!op_valid | (in_frame(op_x, op_y) & (op_behind != 14'd0)));
      head_place: assert (!queue_valid[0] | (in_frame(head_x, head_y) & box(head_x, head_y, head_col, head_row)
                                             & (head_first == line_first(head_y))
                                             & (head_last == line_last(head_y))
                                             & (head_behind != 14'd0) & (head_behind <= 14'(BEHIND))));
      tail_place: assert (!queue_valid[1] | (in_frame(tail_x, tail_y) & box(tail_x, tail_y, tail_col, tail_row)
                                             & (tail_first == line_first(tail_y))
                                             & (tail_last == line_last(tail_y))
                                             & (tail_behind != 14'd0) & (tail_behind <= 14'(BEHIND))));
      c1_place: assert (!c1_valid | (in_frame(c1_x, c1_y) & box(c1_x, c1_y, c1_col, c1_row)
                                     & (c1_rmw == (~line_first(c1_y) & ~line_last(c1_y)))
                                     & (c1_behind != 14'd0) & (c1_behind <= 14'(BEHIND))));
      c2_place: assert (!c2_valid | (in_frame(c2_x, c2_y) & box(c2_x, c2_y, c2_col, c2_row)
                                     & (c2_rmw == (~line_first(c2_y) & ~line_last(c2_y)))
                                     & (c2_behind != 14'd0) & (c2_behind <= 14'(BEHIND))));
      c3_place: assert (!c3_valid | (in_frame(c3_x, c3_y) & box(c3_x, c3_y, c3_col, c3_row)
                                     & (c3_rmw == (~line_first(c3_y) & ~line_last(c3_y)))
                                     & (c3_behind != 14'd0) & (c3_behind <= 14'(BEHIND))));
    end
  end

endmodule

bind pix_in lp_head_load_port port_frame (
  .clk, .state(2'(state)), .x, .y, .width_m1, .height_m1, .px_valid, .px_x, .px_y, .geo_width, .geo_height,
  .geo_scale, .geo_thumb_w, .geo_thumb_h
);

bind downscaler lp_head_load_stream stream_frame (
  .clk, .px_valid, .px_x, .px_y, .ev_sof, .geo_width, .geo_height, .geo_scale, .geo_thumb_w, .geo_thumb_h,
  .in_valid, .in_x, .in_y, .op_valid, .queue_valid, .c1_valid, .c2_valid, .c3_valid, .scale, .box_mask,
  .width_m1, .height_m1, .thumb_w_m1, .thumb_h_m1
);

bind downscaler lp_head_load_queue stream_queue (
  .clk, .gated_clk, .ev_sof, .px_x, .px_y, .geo_width, .in_valid, .in_x, .in_y, .op_valid, .op_col, .op_row,
  .op_first, .op_last, .queue_valid, .head_col(queue_col[0]), .head_row(queue_row[0]), .head_first(queue_first[0]),
  .head_last(queue_last[0]), .tail_col(queue_col[1]), .tail_row(queue_row[1]), .tail_first(queue_first[1]),
  .tail_last(queue_last[1]), .issue, .c1_valid, .c1_rmw, .c1_col, .c1_row, .c2_valid, .c2_rmw, .c2_col, .c2_row,
  .c3_valid, .c3_rmw, .c3_col, .c3_row, .scale, .box_mask, .width_m1, .height_m1
);
