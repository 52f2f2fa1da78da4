module frame_events_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] s_axis_pix_tdata,
  input  logic        s_axis_pix_tvalid,
  input  logic        s_axis_pix_tuser,
  input  logic        s_axis_pix_tlast,
  input  logic [15:0] set_width,
  input  logic [15:0] set_height,
  input  logic [2:0]  set_scale
);

  // PIXEL PORT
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

  // START
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
  end

  // FRAME EVENTS
  logic frame_open;
  logic events_ordered;

  frame_events u_events (
    .clk, .rst_n, .ev_sof, .ev_reject, .ev_close,
    .open    (frame_open),
    .ordered (events_ordered)
  );

  always_comb begin
    events: assert (first || events_ordered);
  end

  // STATE
  // Asserted as well, so that the property is inductive.
  always_comb begin
    frame_state: assert (first || ((u_pix.state != 2'd1 || ev_sof || frame_open) &&
                                  (!ev_sof || u_pix.state == 2'd1) && (!ev_close || u_pix.state == 2'd0) &&
                                  (!ev_reject || u_pix.state == 2'd2)));
  end

endmodule
