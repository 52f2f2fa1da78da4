module head_port_miter #(
  parameter bit STREAM = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [15:0]  s_axis_pix_tdata,
  input  logic         s_axis_pix_tvalid,
  input  logic         s_axis_pix_tuser,
  input  logic         s_axis_pix_tlast,
  input  logic [15:0]  set_width,
  input  logic [15:0]  set_height,
  input  logic [2:0]   set_scale,
  input  logic [255:0] tw_rdata,
  input  logic [63:0]  stored_word,
  input  logic [63:0]  original_other,
  input  logic [63:0]  mutant_other
);

  localparam logic [1:0] OPEN = 2'd1;

  // PIXEL INPUT
  // The real pixel port drives both downscalers, so their inputs are those of the block's stream and settings
  // ports, which are left free.
  logic        px_valid;
  logic [12:0] px_x;
  logic [12:0] px_y;
  logic [9:0]  px_luma;
  logic        px_last;
  logic [12:0] geo_width;
  logic [12:0] geo_height;
  logic [2:0]  geo_scale;
  logic [6:0]  geo_thumb_w;
  logic [6:0]  geo_thumb_h;
  logic        ev_sof;
  logic        ev_reject;
  logic        ev_close;
  logic        ev_short;
  logic        frame_bad;
  logic        geo_changed;
  logic        ev_line;
  logic        ev_excess;

  pix_in u_pix (
    .clk, .rst_n, .s_axis_pix_tdata, .s_axis_pix_tvalid, .s_axis_pix_tuser, .s_axis_pix_tlast,
    .set_width, .set_height, .set_scale, .px_valid, .px_x, .px_y, .px_luma, .px_last, .geo_width, .geo_height,
    .geo_scale, .geo_thumb_w, .geo_thumb_h, .ev_sof, .ev_reject, .ev_close, .ev_short, .frame_bad, .geo_changed,
    .ev_line, .ev_excess
  );

  // DOWNSCALERS
  logic         original_cs_ce;
  logic         original_cs_we;
  logic [6:0]   original_cs_addr;
  logic [63:0]  original_cs_wdata;
  logic [63:0]  original_cs_rdata;
  logic         original_tw_ce;
  logic         original_tw_we;
  logic [7:0]   original_tw_addr;
  logic [255:0] original_tw_wdata;
  logic         original_tp_valid;
  logic [7:0]   original_tp_value;
  logic         original_busy;
  logic         mutant_cs_ce;
  logic         mutant_cs_we;
  logic [6:0]   mutant_cs_addr;
  logic [63:0]  mutant_cs_wdata;
  logic [63:0]  mutant_cs_rdata;
  logic         mutant_tw_ce;
  logic         mutant_tw_we;
  logic [7:0]   mutant_tw_addr;
  logic [255:0] mutant_tw_wdata;
  logic         mutant_tp_valid;
  logic [7:0]   mutant_tp_value;
  logic         mutant_busy;

  downscaler original (
    .clk, .rst_n, .scan_en, .px_valid, .px_x, .px_y, .px_luma, .px_last, .ev_sof, .geo_width, .geo_height,
    .geo_scale, .geo_thumb_w, .geo_thumb_h, .tw_rdata,
    .cs_ce    (original_cs_ce),
    .cs_we    (original_cs_we),
    .cs_addr  (original_cs_addr),
    .cs_wdata (original_cs_wdata),
    .cs_rdata (original_cs_rdata),
    .tw_ce    (original_tw_ce),
    .tw_we    (original_tw_we),
    .tw_addr  (original_tw_addr),
    .tw_wdata (original_tw_wdata),
    .tp_valid (original_tp_valid),
    .tp_value (original_tp_value),
    .busy     (original_busy)
  );

  downscaler_mutant mutant (
    .clk, .rst_n, .scan_en, .px_valid, .px_x, .px_y, .px_luma, .px_last, .ev_sof, .geo_width, .geo_height,
    .geo_scale, .geo_thumb_w, .geo_thumb_h, .tw_rdata,
    .cs_ce    (mutant_cs_ce),
    .cs_we    (mutant_cs_we),
    .cs_addr  (mutant_cs_addr),
    .cs_wdata (mutant_cs_wdata),
    .cs_rdata (mutant_cs_rdata),
    .tw_ce    (mutant_tw_ce),
    .tw_we    (mutant_tw_we),
    .tw_addr  (mutant_tw_addr),
    .tw_wdata (mutant_tw_wdata),
    .tp_valid (mutant_tp_valid),
    .tp_value (mutant_tp_value),
    .busy     (mutant_busy)
  );

  // COLUMN SUM MACROS
  // Each copy has its own macro, of which one word is kept: the one at watch, an arbitrary constant address,
  // so the proof covers every address. A read of any other address returns stored_word, which is free, to both
  // copies when both read it, and a free word of its own to a copy that reads alone. A write cycle leaves free
  // read data, as the macro does.
  logic [6:0]  watch;
  logic [63:0] original_word;
  logic [63:0] mutant_word;
  logic        original_read;
  logic        mutant_read;

  assign original_read = original_cs_ce & ~original_cs_we;
  assign mutant_read = mutant_cs_ce & ~mutant_cs_we;

  always_ff @(posedge clk) begin
    watch <= watch;
    if (original_cs_ce & original_cs_we) begin
      if (original_cs_addr == watch) begin
        original_word <= original_cs_wdata;
      end
      original_cs_rdata <= original_other;
    end else if (original_read) begin
      original_cs_rdata <= (original_cs_addr == watch) ? original_word : stored_word;
    end
    if (mutant_cs_ce & mutant_cs_we) begin
      if (mutant_cs_addr == watch) begin
        mutant_word <= mutant_cs_wdata;
      end
      mutant_cs_rdata <= mutant_other;
    end else if (mutant_read) begin
      if (mutant_cs_addr == watch) begin
        mutant_cs_rdata <= mutant_word;
      end else begin
        mutant_cs_rdata <= (original_read && original_cs_addr == mutant_cs_addr) ? stored_word : mutant_other;
      end
    end
  end

  // START
  // Both copies power up in the same state, whatever it is, and the first clock edge resets them.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // FRAME GEOMETRY
  // The pixel port takes only 7 s < W <= 120 s and 7 s < H <= 68 s, so a line has at least eight box columns.
  function automatic logic [5:0] mask_of (input logic [2:0] scale);
    mask_of = 6'((7'd1 << scale) - 7'd1);
  endfunction

  function automatic logic geometry_ok (input logic [12:0] width, input logic [12:0] height, input logic [2:0] scale,
                                        input logic [6:0] thumb_w, input logic [6:0] thumb_h);
    logic [5:0] mask;
    mask = mask_of(scale);
    geometry_ok = (scale != 3'd7) && ({3'd0, width} <= (16'd120 << scale)) && ({3'd0, width} > (16'd7 << scale)) &&
                  ({3'd0, height} <= (16'd68 << scale)) && ({3'd0, height} > (16'd7 << scale)) &&
                  (thumb_w == 7'(width >> scale) + {6'd0, (width[5:0] & mask) != 6'd0}) &&
                  (thumb_h == 7'(height >> scale) + {6'd0, (height[5:0] & mask) != 6'd0});
  endfunction

  // The downscaler takes the geometry at the edge after the start of frame, when the accepted beat keeps it busy.
  logic loaded;

  always_ff @(posedge clk) begin
    loaded <= rst_n & (loaded | ev_sof);
  end

  logic        live;
  logic        open_frame;
  logic [2:0]  scale;
  logic [5:0]  mask;
  logic [12:0] width_m1;
  logic [12:0] height_m1;
  logic [6:0]  thumb_w_m1;

  assign live = loaded & ~ev_sof;
  assign open_frame = u_pix.state == OPEN;
  assign scale = original.scale;
  assign mask = original.box_mask;
  assign width_m1 = original.width_m1;
  assign height_m1 = original.height_m1;
  assign thumb_w_m1 = original.thumb_w_m1;

  // PLACES IN THE FRAME
  // A column operation is known by its line and box column, a pixel by its line and column.
  typedef struct packed {
    logic [12:0] line;
    logic [6:0]  column;
  } operation_t;

  typedef struct packed {
    logic [12:0] line;
    logic [12:0] column;
  } pixel_t;

  function automatic operation_t next_operation (input operation_t place, input logic [6:0] last_column);
    next_operation = (place.column == last_column) ? '{place.line + 13'd1, 7'd0} : '{place.line, place.column + 7'd1};
  endfunction

  function automatic pixel_t next_pixel (input pixel_t place, input logic [12:0] last_column);
    next_pixel = (place.column == last_column) ? '{place.line + 13'd1, 13'd0} : '{place.line, place.column + 13'd1};
  endfunction

  function automatic operation_t operation_of (input pixel_t place, input logic [2:0] scale);
    operation_of = '{place.line, 7'(place.column >> scale)};
  endfunction

  function automatic logic line_first (input logic [12:0] line, input logic [5:0] mask);
    line_first = (line[5:0] & mask) == 6'd0;
  endfunction

  function automatic logic line_last (input logic [12:0] line, input logic [5:0] mask, input logic [12:0] height_m1);
    line_last = ((line[5:0] & mask) == mask) || (line == height_m1);
  endfunction

  // LINES OF THE OPERATIONS IN FLIGHT
  // Shadows of the original's operation stage, queue and column sum pipeline that add the line, on the same
  // gated clock. An issued operation is followed even where it leaves no valid stage behind.
  logic [12:0] op_line;
  logic [12:0] queue_line [2];
  logic [12:0] c1_line;
  logic [12:0] c2_line;
  logic [12:0] c3_line;
  logic        c1_issued;
  logic        c2_issued;
  logic        c3_issued;

  always_ff @(posedge original.gated_clk) begin
    op_line <= original.in_y;
    if (original.issue | ~original.queue_valid[0]) begin
      queue_line[0] <= original.queue_valid[1] ? queue_line[1] : op_line;
    end
    if (original.op_valid) begin
      queue_line[1] <= op_line;
    end
    c1_line <= queue_line[0];
    c2_line <= c1_line;
    c3_line <= c2_line;
  end

  always_ff @(posedge clk) begin
    c1_issued <= rst_n & ~ev_sof & original.issue;
    c2_issued <= rst_n & ~ev_sof & original_busy & c1_issued;
    c3_issued <= rst_n & ~ev_sof & original_busy & c2_issued;
  end

  operation_t op_place;
  operation_t queue_place [2];
  operation_t c1_place;
  operation_t c2_place;
  operation_t c3_place;
  pixel_t     in_pixel;
  pixel_t     px_pixel;
  pixel_t     next_pixel_in;

  assign op_place = '{op_line, original.op_col};
  assign queue_place[0] = '{queue_line[0], original.queue_col[0]};
  assign queue_place[1] = '{queue_line[1], original.queue_col[1]};
  assign c1_place = '{c1_line, original.c1_col};
  assign c2_place = '{c2_line, original.c2_col};
  assign c3_place = '{c3_line, original.c3_col};
  assign in_pixel = '{original.in_y, original.in_x};
  assign px_pixel = '{px_y, px_x};
  assign next_pixel_in = '{u_pix.y, u_pix.x};

  // AGES OF THE OPERATIONS IN FLIGHT
  // Cycles since each operation left the operation stage, up to 15.
  logic [3:0] queue_age [2];
  logic [3:0] c1_age;
  logic [3:0] c2_age;
  logic [3:0] c3_age;

  function automatic logic [3:0] older (input logic [3:0] age);
    older = (age == 4'd15) ? age : age + 4'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (original.issue | ~original.queue_valid[0]) begin
      queue_age[0] <= original.queue_valid[1] ? older(queue_age[1]) : 4'd1;
    end else begin
      queue_age[0] <= older(queue_age[0]);
    end
    queue_age[1] <= original.op_valid ? 4'd1 : older(queue_age[1]);
    c1_age <= older(queue_age[0]);
    c2_age <= older(c1_age);
    c3_age <= older(c2_age);
  end

  // ORDER OF THE STREAM
  // The operations in flight, oldest first, and then the pixels not yet summed into one, are consecutive. From
  // scale 2 on, where a line of a box row can be read, modified and written, an operation follows the one before
  // it by at least four cycles, or by one if it is the narrow right box column.
  logic       operations_in_order;
  logic       operations_spaced;
  logic       pixels_in_order;
  operation_t prior;
  logic [3:0] prior_age;
  logic       have_prior;
  logic       in_pending;
  logic       px_pending;
  logic       next_pending;
  logic       wide_boxes;

  assign in_pending = original.in_valid & live;
  assign px_pending = px_valid & live;
  assign next_pending = open_frame & live;
  assign wide_boxes = scale >= 3'd2;

  function automatic logic [4:0] limit (input logic [12:0] cycles);
    limit = (cycles > 13'd15) ? 5'd15 : 5'(cycles);
  endfunction

  function automatic logic spaced (input logic [3:0] older_age, input logic [3:0] younger_age,
                                   input logic [6:0] column, input logic [6:0] last_column);
    spaced = {1'b0, older_age} >= limit(13'(younger_age) + ((column == last_column) ? 13'd1 : 13'd4));
  endfunction

  always_comb begin
    operations_in_order = 1'b1;
    operations_spaced = 1'b1;
    have_prior = 1'b0;
    prior = c3_place;
    prior_age = c3_age;
    if (c3_issued) begin
      have_prior = 1'b1;
    end
    if (c2_issued) begin
      if (have_prior && c2_place != next_operation(prior, thumb_w_m1)) operations_in_order = 1'b0;
      if (have_prior && !spaced(prior_age, c2_age, c2_place.column, thumb_w_m1)) operations_spaced = 1'b0;
      prior = c2_place;
      prior_age = c2_age;
      have_prior = 1'b1;
    end
    if (c1_issued) begin
      if (have_prior && c1_place != next_operation(prior, thumb_w_m1)) operations_in_order = 1'b0;
      if (have_prior && !spaced(prior_age, c1_age, c1_place.column, thumb_w_m1)) operations_spaced = 1'b0;
      prior = c1_place;
      prior_age = c1_age;
      have_prior = 1'b1;
    end
    if (original.queue_valid[0]) begin
      if (have_prior && queue_place[0] != next_operation(prior, thumb_w_m1)) operations_in_order = 1'b0;
      if (have_prior && !spaced(prior_age, queue_age[0], queue_place[0].column, thumb_w_m1)) operations_spaced = 1'b0;
      prior = queue_place[0];
      prior_age = queue_age[0];
      have_prior = 1'b1;
    end
    if (original.queue_valid[1]) begin
      if (have_prior && queue_place[1] != next_operation(prior, thumb_w_m1)) operations_in_order = 1'b0;
      if (have_prior && !spaced(prior_age, queue_age[1], queue_place[1].column, thumb_w_m1)) operations_spaced = 1'b0;
      prior = queue_place[1];
      prior_age = queue_age[1];
      have_prior = 1'b1;
    end
    if (original.op_valid) begin
      if (have_prior && op_place != next_operation(prior, thumb_w_m1)) operations_in_order = 1'b0;
      if (have_prior && !spaced(prior_age, 4'd0, op_place.column, thumb_w_m1)) operations_spaced = 1'b0;
      prior = op_place;
      prior_age = 4'd0;
      have_prior = 1'b1;
    end
    if (have_prior) begin
      if (in_pending) begin
        if (operation_of(in_pixel, scale) != next_operation(prior, thumb_w_m1)) operations_in_order = 1'b0;
      end else if (px_pending) begin
        if (operation_of(px_pixel, scale) != next_operation(prior, thumb_w_m1)) operations_in_order = 1'b0;
      end else if (next_pending) begin
        if (operation_of(next_pixel_in, scale) != next_operation(prior, thumb_w_m1)) operations_in_order = 1'b0;
      end
      // Pixels of the next box came in at most one a cycle since the last operation.
      if (in_pending && operation_of(in_pixel, scale) == next_operation(prior, thumb_w_m1) &&
          {1'b0, prior_age} < limit(original.in_x - 13'(next_operation(prior, thumb_w_m1).column << scale)))
        operations_spaced = 1'b0;
      if (px_pending && operation_of(px_pixel, scale) == next_operation(prior, thumb_w_m1) &&
          {1'b0, prior_age} + 5'd1 < limit(px_x - 13'(next_operation(prior, thumb_w_m1).column << scale)))
        operations_spaced = 1'b0;
      if (next_pending && operation_of(next_pixel_in, scale) == next_operation(prior, thumb_w_m1) &&
          {1'b0, prior_age} + 5'd2 < limit(u_pix.x - 13'(next_operation(prior, thumb_w_m1).column << scale)))
        operations_spaced = 1'b0;
    end
  end

  // An operation issues one or two cycles after it enters the queue, so the second entry holds one only for the
  // cycle in which the first issues.
  logic queue_timely;

  assign queue_timely = (!original.queue_valid[0] ||
                         ((queue_age[0] == 4'd1 || queue_age[0] == 4'd2) && (queue_age[0] != 4'd2 || original.issue))) &&
                        (!original.queue_valid[1] ||
                         (queue_age[1] == 4'd1 && queue_age[0] == 4'd2 && !original.op_valid)) &&
                        (!c1_issued || c1_age == 4'd2 || c1_age == 4'd3) &&
                        (!c2_issued || c2_age == 4'd3 || c2_age == 4'd4) &&
                        (!c3_issued || c3_age == 4'd4 || c3_age == 4'd5);

  always_comb begin
    pixels_in_order = 1'b1;
    if (in_pending && px_pending && px_pixel != next_pixel(in_pixel, width_m1)) pixels_in_order = 1'b0;
    if (in_pending && !px_valid && next_pending && next_pixel_in != next_pixel(in_pixel, width_m1)) pixels_in_order = 1'b0;
    if (px_pending && next_pending && next_pixel_in != next_pixel(px_pixel, width_m1)) pixels_in_order = 1'b0;
  end

  // Every operation in flight agrees with its line.
  function automatic logic operation_ok (input operation_t place, input logic [12:0] height_m1,
                                         input logic [6:0] thumb_w_m1);
    operation_ok = (place.line <= height_m1) && (place.column <= thumb_w_m1);
  endfunction

  function automatic logic middle_line (input logic [12:0] line, input logic [5:0] mask, input logic [12:0] height_m1);
    middle_line = !line_first(line, mask) && !line_last(line, mask, height_m1);
  endfunction

  logic operations_ok;

  always_comb begin
    operations_ok = 1'b1;
    if (original.op_valid && !(operation_ok(op_place, height_m1, thumb_w_m1) &&
                               original.op_first == line_first(op_line, mask) &&
                               original.op_last == line_last(op_line, mask, height_m1))) operations_ok = 1'b0;
    for (int entry = 0; entry < 2; entry++) begin
      if (original.queue_valid[entry] &&
          !(operation_ok(queue_place[entry], height_m1, thumb_w_m1) &&
            original.queue_first[entry] == line_first(queue_line[entry], mask) &&
            original.queue_last[entry] == line_last(queue_line[entry], mask, height_m1))) operations_ok = 1'b0;
    end
    if (c1_issued && !(operation_ok(c1_place, height_m1, thumb_w_m1) &&
                       original.c1_read == !line_first(c1_line, mask) &&
                       original.c1_rmw == middle_line(c1_line, mask, height_m1))) operations_ok = 1'b0;
    if (c2_issued && !(operation_ok(c2_place, height_m1, thumb_w_m1) &&
                       original.c2_rmw == middle_line(c2_line, mask, height_m1))) operations_ok = 1'b0;
    if (c3_issued && !(operation_ok(c3_place, height_m1, thumb_w_m1) &&
                       original.c3_rmw == middle_line(c3_line, mask, height_m1))) operations_ok = 1'b0;
  end

  // FIRST ACCESS TO THE WATCHED WORD
  // While the copies hold different words at watch, the next access to it in stream order must be the write of
  // the first line of a box row, never a read. A start of frame drops all but the queue, and the new frame begins
  // with such a line.
  logic safe;
  logic decided;

  always_comb begin
    safe = 1'b1;
    decided = 1'b0;
    for (int entry = 0; entry < 2; entry++) begin
      if (!decided && original.queue_valid[entry] && original.queue_col[entry] == watch) begin
        decided = 1'b1;
        safe = original.queue_first[entry];
      end
    end
    if (!ev_sof) begin
      if (!decided && original.op_valid && original.op_col == watch) begin
        decided = 1'b1;
        safe = original.op_first;
      end
      if (!decided && original.in_valid && 7'(original.in_x >> scale) == watch) begin
        decided = 1'b1;
        safe = line_first(original.in_y, mask);
      end
      if (!decided && px_valid && 7'(px_x >> scale) == watch) begin
        decided = 1'b1;
        safe = line_first(px_y, mask);
      end
      if (!decided && open_frame && watch <= thumb_w_m1) begin
        if (7'(u_pix.x >> scale) <= watch) begin
          safe = line_first(u_pix.y, mask);
        end else if (u_pix.y < height_m1) begin
          safe = line_first(u_pix.y + 13'd1, mask);
        end
      end
    end
  end

`define SAME(name) (original.name == mutant.name)

  logic same_geometry;
  logic same_stream;
  logic same_queue;
  logic same_sums;
  logic same_tiles;

  assign same_geometry = `SAME(scale) && `SAME(box_mask) && `SAME(width_m1) && `SAME(height_m1) &&
                         `SAME(thumb_w_m1) && `SAME(thumb_h_m1) && `SAME(edge_col_log) && `SAME(edge_row_log);
  assign same_stream = `SAME(in_valid) && `SAME(in_x) && `SAME(in_y) && `SAME(in_luma) && `SAME(op_valid) &&
                       `SAME(op_col) && `SAME(op_row) && `SAME(op_first) && `SAME(op_last) && `SAME(hsum);
  assign same_queue = `SAME(queue_valid) &&
                      (!original.queue_valid[0] || (`SAME(queue_col[0]) && `SAME(queue_row[0]) &&
                                                    `SAME(queue_hsum[0]) && `SAME(queue_first[0]) &&
                                                    `SAME(queue_last[0]))) &&
                      (!original.queue_valid[1] || (`SAME(queue_col[1]) && `SAME(queue_row[1]) &&
                                                    `SAME(queue_hsum[1]) && `SAME(queue_first[1]) &&
                                                    `SAME(queue_last[1])));
  assign same_sums = `SAME(c1_valid) && `SAME(c2_valid) && `SAME(c3_valid) && `SAME(c4_valid) && `SAME(tp_valid) &&
                     (!c1_issued || (`SAME(c1_read) && `SAME(c1_rmw) && `SAME(c1_col) && `SAME(c1_row) &&
                                     `SAME(c1_hsum))) &&
                     (!c2_issued || (`SAME(c2_rmw) && `SAME(c2_col) && `SAME(c2_row) && `SAME(c2_hsum))) &&
                     (!c3_issued || (`SAME(c3_rmw) && `SAME(c3_col) && `SAME(c3_row) && `SAME(c3_shift))) &&
                     (!original.c2_valid || `SAME(c2_stored)) && (!original.c3_valid || `SAME(c3_total)) &&
                     (!original.c4_valid || (`SAME(c4_rounded) && `SAME(c4_shift) && `SAME(c4_col) &&
                                             `SAME(c4_row))) &&
                     (!original.tp_valid || (`SAME(tp_value) && `SAME(tp_col) && `SAME(tp_row)));
  assign same_tiles = `SAME(slice) && `SAME(t0_valid) && `SAME(t1_valid) && `SAME(t2_valid) && `SAME(t0_addr) &&
                      `SAME(t0_row) && `SAME(t0_slice) && `SAME(t1_addr) && `SAME(t1_row) && `SAME(t1_slice) &&
                      `SAME(t2_addr) && `SAME(t2_word) && `SAME(u_gate.u_icg.enable_latched);

  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (same_geometry && same_stream && same_tiles && `SAME(queue_valid) && `SAME(queue_col[0]) &&
              `SAME(queue_col[1]) && `SAME(queue_row[0]) && `SAME(queue_row[1]) && `SAME(queue_hsum[0]) &&
              `SAME(queue_hsum[1]) && `SAME(queue_first[0]) && `SAME(queue_first[1]) && `SAME(queue_last[0]) &&
              `SAME(queue_last[1]) && `SAME(c1_valid) && `SAME(c2_valid) && `SAME(c3_valid) && `SAME(c1_read) &&
              `SAME(c1_rmw) && `SAME(c1_col) && `SAME(c1_row) && `SAME(c1_hsum) && `SAME(c2_rmw) &&
              `SAME(c2_col) && `SAME(c2_row) && `SAME(c2_hsum) && `SAME(c2_stored) && `SAME(c3_rmw) &&
              `SAME(c3_col) && `SAME(c3_row) && `SAME(c3_total) && `SAME(c3_shift) && `SAME(c4_valid) &&
              `SAME(tp_valid) && `SAME(c4_rounded) && `SAME(c4_shift) && `SAME(c4_col) && `SAME(c4_row) &&
              `SAME(tp_value) && `SAME(tp_col) && `SAME(tp_row));
      assume (original_word == mutant_word);
    end
  end

  // STREAM
  // Facts of the original copy alone, proved by the task stream (STREAM set) and taken as given by the miter.
  logic port_ok;
  logic geometry_ok_now;
  logic pixels_ok;
  logic stream_ok;
  logic stall_free;

  assign port_ok = (!u_pix.new_ok ||
                    (geometry_ok(u_pix.new_width, u_pix.new_height, u_pix.new_scale, u_pix.new_thumb_w,
                                 u_pix.new_thumb_h) &&
                     u_pix.new_width_m1 == u_pix.new_width - 13'd1 &&
                     u_pix.new_height_m1 == u_pix.new_height - 13'd1)) &&
                   (!open_frame ||
                    (geometry_ok(geo_width, geo_height, geo_scale, geo_thumb_w, geo_thumb_h) &&
                     u_pix.width_m1 == geo_width - 13'd1 && u_pix.height_m1 == geo_height - 13'd1 &&
                     u_pix.x <= u_pix.width_m1 && u_pix.y <= u_pix.height_m1)) &&
                   (!ev_sof || (px_valid && px_x == 13'd0 && px_y == 13'd0 && open_frame &&
                                u_pix.x == 13'd1 && u_pix.y == 13'd0)) &&
                   u_pix.state != 2'd3;
  assign geometry_ok_now = (!loaded ||
                            (geometry_ok(width_m1 + 13'd1, height_m1 + 13'd1, scale, thumb_w_m1 + 7'd1,
                                         original.thumb_h_m1 + 7'd1) && mask == mask_of(scale))) &&
                           (!live || (scale == geo_scale && width_m1 == geo_width - 13'd1 &&
                                      height_m1 == geo_height - 13'd1 && thumb_w_m1 == geo_thumb_w - 7'd1 &&
                                      original.thumb_h_m1 == geo_thumb_h - 7'd1)) &&
                           (ev_sof || loaded || !(open_frame || px_valid || original.in_valid ||
                                                  original.op_valid || original.queue_valid[0] ||
                                                  c1_issued || c2_issued || c3_issued));
  assign pixels_ok = (!in_pending || (original.in_x <= width_m1 && original.in_y <= height_m1)) &&
                     (!px_pending || (px_x <= width_m1 && px_y <= height_m1)) && pixels_in_order;
  assign stream_ok = (!loaded || (operations_ok && operations_in_order && (!wide_boxes || operations_spaced))) &&
                     queue_timely && (!original.queue_valid[1] || original.queue_valid[0]) &&
                     (!original.c1_valid || c1_issued) && (!original.c2_valid || c2_issued) &&
                     (!original.c3_valid || c3_issued);

  // The original never holds up a box row of one line for a write-back, so the mutant issues in the same cycles.
  assign stall_free = !(original.c3_valid && original.c3_rmw) ||
                      !(original.queue_valid[0] && original.queue_first[0] && original.queue_last[0]);

  // The thumbnail pixel is compared where it is valid, the only time the histogram engine and the tile port
  // take it. Both copies drive unknown values there at other times, from the macro's read data of a write cycle.
  // The state of the miter is asserted as well, so that the property is inductive.
  always_comb begin
    if (STREAM) begin
      pixel_port: assert (first || port_ok);
      geometry: assert (first || geometry_ok_now);
      pixels: assert (first || pixels_ok);
      operations: assert (first || stream_ok);
      no_stall: assert (first || stall_free);
    end else begin
      if (!first) begin
        assume (port_ok && geometry_ok_now && pixels_ok && stream_ok && stall_free);
      end
      thumbnail: assert (first || (original_tp_valid == mutant_tp_valid &&
                                   (!original_tp_valid || original_tp_value == mutant_tp_value)));
      tiles: assert (first || (original_tw_ce == mutant_tw_ce && original_tw_we == mutant_tw_we &&
                               (!original_tw_ce || original_tw_addr == mutant_tw_addr) &&
                               (!original_tw_we || original_tw_wdata == mutant_tw_wdata)));
      busy: assert (first || original_busy == mutant_busy);
      column_reads: assert (first || (original_read == mutant_read &&
                                      (!original_read || original_cs_addr == mutant_cs_addr)));
      column_writes: assert (first || !(original_cs_ce && original_cs_we) ||
                             (mutant_cs_ce && mutant_cs_we && original_cs_addr == mutant_cs_addr &&
                              original_cs_wdata == mutant_cs_wdata));
      extra_writes: assert (first || !(mutant_cs_ce && mutant_cs_we) || (original_cs_ce && original_cs_we) ||
                            (original.queue_valid[0] && original.queue_first[0] && original.queue_last[0] &&
                             original.issue && !original_cs_ce));
      column_data: assert (first || !(original.c1_valid && original.c1_read) ||
                           original_cs_rdata == mutant_cs_rdata);
      memory: assert (first || original_word == mutant_word || safe);
      same_state: assert (first || (same_geometry && same_stream && same_queue && same_sums && same_tiles));
    end
  end

endmodule
