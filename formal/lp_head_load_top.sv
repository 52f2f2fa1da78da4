// The pixel port in front of one downscaler, with the stream, the settings and the memories' data free.
module lp_head_load_top (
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
  input  logic [63:0]  cs_rdata,
  input  logic [255:0] tw_rdata
);

  lp_head_load_clock u_clock (.clk);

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

  // DOWNSCALER
  logic         cs_ce;
  logic         cs_we;
  logic [6:0]   cs_addr;
  logic [63:0]  cs_wdata;
  logic         tw_ce;
  logic         tw_we;
  logic [7:0]   tw_addr;
  logic [255:0] tw_wdata;
  logic         tw_ce_next;
  logic         colsum_gate_enable;
  logic         tp_valid;
  logic [7:0]   tp_value;
  logic         busy;

  downscaler u_ds (
    .clk, .rst_n, .scan_en, .px_valid, .px_x, .px_y, .px_luma, .px_last, .ev_sof, .geo_width, .geo_height,
    .geo_scale, .geo_thumb_w, .geo_thumb_h, .cs_ce, .cs_we, .cs_addr, .cs_wdata, .cs_rdata, .tw_ce, .tw_we,
    .tw_addr, .tw_wdata, .tw_rdata, .tw_ce_next, .colsum_gate_enable, .tp_valid, .tp_value, .busy
  );

endmodule
