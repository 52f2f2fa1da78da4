// Pixel stream input with frame tracking and the geometry check at start of frame.
module pix_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] s_axis_pix_tdata,
  input  logic        s_axis_pix_tvalid,
  input  logic        s_axis_pix_tuser,
  input  logic        s_axis_pix_tlast,
  input  logic [15:0] set_width,
  input  logic [15:0] set_height,
  input  logic [2:0]  set_scale,
  output logic        px_valid,
  output logic [12:0] px_x,
  output logic [12:0] px_y,
  output logic [9:0]  px_luma,
  output logic        px_last,
  output logic [12:0] geo_width,
  output logic [12:0] geo_height,
  output logic [2:0]  geo_scale,
  output logic [6:0]  geo_thumb_w,
  output logic [6:0]  geo_thumb_h,
  output logic        ev_sof,
  output logic        ev_reject,
  output logic        ev_close,
  output logic        ev_short,
  output logic        frame_bad,
  output logic        geo_changed,
  output logic        ev_line,
  output logic        ev_excess
);

  typedef enum logic [1:0] {
    NO_FRAME = 2'd0,
    OPEN     = 2'd1,
    REJECTED = 2'd2
  } frame_state_t;

  // BOUNDARY REGISTERS
  // The settings are taken at the same edge as the beat, so a register written at that edge acts one frame later.
  logic        in_valid;
  logic        in_user;
  logic        in_last;
  logic [9:0]  in_luma;
  logic [15:0] in_width;
  logic [15:0] in_height;
  logic [2:0]  in_scale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= s_axis_pix_tvalid;
    end
  end

  always_ff @(posedge clk) begin
    in_user <= s_axis_pix_tuser;
    in_last <= s_axis_pix_tlast;
    in_luma <= s_axis_pix_tdata[9:0];
    in_width <= set_width;
    in_height <= set_height;
    in_scale <= set_scale;
  end

  // GEOMETRY CHECK
  // 7 s < W <= 120 s and 7 s < H <= 68 s are the same as 8 <= Wt <= 120 and 8 <= Ht <= 68
  logic [15:0] width_limit;
  logic [15:0] height_limit;
  logic [15:0] size_floor;
  logic [5:0]  box_mask;
  logic [6:0]  width_boxes;
  logic [6:0]  height_boxes;
  logic        width_partial;
  logic        height_partial;
  logic        size_ok;

  always_comb begin
    width_limit = 16'd120 << in_scale;
    height_limit = 16'd68 << in_scale;
    size_floor = 16'd7 << in_scale;
    box_mask = 6'((7'd1 << in_scale) - 7'd1);
    width_boxes = 7'(in_width[12:0] >> in_scale);
    height_boxes = 7'(in_height[12:0] >> in_scale);
    width_partial = (in_width[5:0] & box_mask) != 6'd0;
    height_partial = (in_height[5:0] & box_mask) != 6'd0;
    size_ok = (in_scale != 3'd7)
            & (in_width <= width_limit)
            & (in_width > size_floor)
            & (in_height <= height_limit)
            & (in_height > size_floor);
  end

  logic        beat_valid;
  logic        beat_user;
  logic        beat_last;
  logic [9:0]  beat_luma;
  logic        new_ok;
  logic [12:0] new_width;
  logic [12:0] new_height;
  logic [12:0] new_width_m1;
  logic [12:0] new_height_m1;
  logic [2:0]  new_scale;
  logic [6:0]  new_thumb_w;
  logic [6:0]  new_thumb_h;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_user <= in_user;
    beat_last <= in_last;
    beat_luma <= in_luma;
    new_ok <= size_ok;
    new_width <= in_width[12:0];
    new_height <= in_height[12:0];
    new_width_m1 <= in_width[12:0] - 13'd1;
    new_height_m1 <= in_height[12:0] - 13'd1;
    new_scale <= in_scale;
    new_thumb_w <= width_boxes + {6'd0, width_partial};
    new_thumb_h <= height_boxes + {6'd0, height_partial};
  end

  // FRAME STATE
  frame_state_t state;
  logic [12:0]  x;
  logic [12:0]  y;
  logic [12:0]  width_m1;
  logic [12:0]  height_m1;
  logic         line_bad;

  logic start;
  logic accept;
  logic reject;
  logic in_frame;
  logic pixel;
  logic line_end;
  logic frame_end;
  logic tlast_error;

  always_comb begin
    start = beat_valid & beat_user;
    accept = start & new_ok;
    reject = start & ~new_ok;
    in_frame = (state == OPEN);
    pixel = beat_valid & ~beat_user & in_frame;
    line_end = (x == width_m1);
    frame_end = line_end & (y == height_m1);
    tlast_error = accept ? beat_last : pixel & (beat_last != line_end);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= NO_FRAME;
      x <= 13'd0;
      y <= 13'd0;
      width_m1 <= 13'd0;
      height_m1 <= 13'd0;
      line_bad <= 1'b0;
    end else begin
      if (accept) begin
        state <= OPEN;
        x <= 13'd1;
        y <= 13'd0;
        width_m1 <= new_width_m1;
        height_m1 <= new_height_m1;
        line_bad <= beat_last;
      end else if (reject) begin
        state <= REJECTED;
      end else if (pixel) begin
        line_bad <= line_bad | tlast_error;
        if (frame_end) begin
          state <= NO_FRAME;
        end
        if (line_end) begin
          x <= 13'd0;
          y <= y + 13'd1;
        end else begin
          x <= x + 13'd1;
        end
      end
    end
  end

  // PIXEL OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      px_valid <= 1'b0;
      px_last <= 1'b0;
      px_x <= 13'd0;
      px_y <= 13'd0;
    end else begin
      px_valid <= accept | pixel;
      px_last <= pixel & frame_end;
      px_x <= accept ? 13'd0 : x;
      px_y <= accept ? 13'd0 : y;
    end
  end

  always_ff @(posedge clk) begin
    px_luma <= beat_luma;
  end

  // GEOMETRY OF THE OPEN FRAME
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      geo_width <= 13'd0;
      geo_height <= 13'd0;
      geo_scale <= 3'd0;
      geo_thumb_w <= 7'd0;
      geo_thumb_h <= 7'd0;
      geo_changed <= 1'b0;
    end else begin
      geo_changed <= accept
                   & ((new_width != geo_width) | (new_height != geo_height) | (new_scale != geo_scale));
      if (accept) begin
        geo_width <= new_width;
        geo_height <= new_height;
        geo_scale <= new_scale;
        geo_thumb_w <= new_thumb_w;
        geo_thumb_h <= new_thumb_h;
      end
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_sof <= 1'b0;
      ev_reject <= 1'b0;
      ev_close <= 1'b0;
      ev_short <= 1'b0;
      frame_bad <= 1'b0;
      ev_line <= 1'b0;
      ev_excess <= 1'b0;
    end else begin
      ev_sof <= accept;
      ev_reject <= reject;
      ev_close <= pixel & frame_end;
      ev_short <= start & in_frame;
      frame_bad <= start ? line_bad : line_bad | tlast_error;
      ev_line <= tlast_error;
      ev_excess <= beat_valid & ~beat_user & (state == NO_FRAME);
    end
  end

endmodule
