// Scene-cut and fade detector with GOP restructurer, top level.
module scd #(
  parameter int LANES = 64
) (
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,

  input  logic [15:0]  s_axis_pix_tdata,
  input  logic         s_axis_pix_tvalid,
  input  logic         s_axis_pix_tuser,
  input  logic         s_axis_pix_tlast,

  output logic [127:0] m_axis_rec_tdata,
  output logic         m_axis_rec_tvalid,
  output logic         m_axis_rec_tlast,
  input  logic         m_axis_rec_tready,

  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // SCAN
  // The chains are stitched after placement, which drives scan_out and reads scan_in.
  assign scan_out = 8'd0;

  // SETTINGS
  logic [15:0] set_width;
  logic [15:0] set_height;
  logic [2:0]  set_scale;
  logic [21:0] set_cut_sad_thr;
  logic [25:0] set_cut_hd_thr;
  logic [21:0] set_flash_sad_thr;
  logic [6:0]  set_fade_w_thr;
  logic [6:0]  set_fade_o_thr;
  logic [6:0]  set_weight_floor;
  logic [15:0] set_key_interval;
  logic [7:0]  set_key_window;
  logic [2:0]  set_max_b;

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
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .s_axis_pix_tdata (s_axis_pix_tdata),
    .s_axis_pix_tvalid(s_axis_pix_tvalid),
    .s_axis_pix_tuser (s_axis_pix_tuser),
    .s_axis_pix_tlast (s_axis_pix_tlast),
    .set_width        (set_width),
    .set_height       (set_height),
    .set_scale        (set_scale),
    .px_valid         (px_valid),
    .px_x             (px_x),
    .px_y             (px_y),
    .px_luma          (px_luma),
    .px_last          (px_last),
    .geo_width        (geo_width),
    .geo_height       (geo_height),
    .geo_scale        (geo_scale),
    .geo_thumb_w      (geo_thumb_w),
    .geo_thumb_h      (geo_thumb_h),
    .ev_sof           (ev_sof),
    .ev_reject        (ev_reject),
    .ev_close         (ev_close),
    .ev_short         (ev_short),
    .frame_bad        (frame_bad),
    .geo_changed      (geo_changed),
    .ev_line          (ev_line),
    .ev_excess        (ev_excess)
  );

  // DOWNSCALER
  logic         cs_ce;
  logic         cs_we;
  logic [6:0]   cs_addr;
  logic [63:0]  cs_wdata;
  logic [63:0]  cs_rdata;
  logic         tw_ce;
  logic         tw_we;
  logic [7:0]   tw_addr;
  logic [255:0] tw_wdata;
  logic [255:0] tw_rdata;
  logic         tp_valid;
  logic [7:0]   tp_value;
  logic         ds_busy;

  downscaler u_ds (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .px_valid   (px_valid),
    .px_x       (px_x),
    .px_y       (px_y),
    .px_luma    (px_luma),
    .px_last    (px_last),
    .ev_sof     (ev_sof),
    .geo_width  (geo_width),
    .geo_height (geo_height),
    .geo_scale  (geo_scale),
    .geo_thumb_w(geo_thumb_w),
    .geo_thumb_h(geo_thumb_h),
    .cs_ce      (cs_ce),
    .cs_we      (cs_we),
    .cs_addr    (cs_addr),
    .cs_wdata   (cs_wdata),
    .cs_rdata   (cs_rdata),
    .tw_ce      (tw_ce),
    .tw_we      (tw_we),
    .tw_addr    (tw_addr),
    .tw_wdata   (tw_wdata),
    .tw_rdata   (tw_rdata),
    .tp_valid   (tp_valid),
    .tp_value   (tp_value),
    .busy       (ds_busy)
  );

  sram_128x64 u_colsum (
    .clk  (clk_core),
    .ce   (cs_ce),
    .we   (cs_we),
    .addr (cs_addr),
    .wdata(cs_wdata),
    .rdata(cs_rdata)
  );

  // HISTOGRAM ENGINE
  logic [1:0]        idx_open;
  logic [20:0]       mom_s;
  logic [29:0]       mom_q;
  logic              count_busy;
  logic              hd_start;
  logic [1:0]        hd_idx_n;
  logic [1:0]        hd_idx_p;
  logic              hd_done;
  logic [25:0]       hd_value;
  logic              clr_start;
  logic [1:0]        clr_idx;
  logic              clr_busy;
  logic              hist_abort;
  logic [2:0]        rf_ren;
  logic [2:0][6:0]   rf_raddr;
  logic [2:0][63:0]  rf_rdata;
  logic [2:0]        rf_wen;
  logic [2:0][6:0]   rf_waddr;
  logic [2:0][63:0]  rf_wdata;
  logic [2:0][63:0]  rf_wmask;

  hist_engine u_hist (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .px_valid   (px_valid),
    .px_x       (px_x),
    .px_y       (px_y),
    .px_luma    (px_luma),
    .ev_sof     (ev_sof),
    .geo_width  (geo_width),
    .geo_height (geo_height),
    .idx_cur    (idx_open),
    .tp_valid   (tp_valid),
    .tp_value   (tp_value),
    .mom_s      (mom_s),
    .mom_q      (mom_q),
    .count_busy (count_busy),
    .hd_start   (hd_start),
    .hd_idx_n   (hd_idx_n),
    .hd_idx_p   (hd_idx_p),
    .hd_done    (hd_done),
    .hd_value   (hd_value),
    .clr_start  (clr_start),
    .clr_idx    (clr_idx),
    .clr_busy   (clr_busy),
    .abort      (hist_abort),
    .rf_ren     (rf_ren),
    .rf_raddr   (rf_raddr),
    .rf_rdata   (rf_rdata),
    .rf_wen     (rf_wen),
    .rf_waddr   (rf_waddr),
    .rf_wdata   (rf_wdata),
    .rf_wmask   (rf_wmask)
  );

  regfile_128x64 u_hist_0 (
    .clk  (clk_core),
    .ren  (rf_ren[0]),
    .raddr(rf_raddr[0]),
    .rdata(rf_rdata[0]),
    .wen  (rf_wen[0]),
    .waddr(rf_waddr[0]),
    .wdata(rf_wdata[0]),
    .wmask(rf_wmask[0])
  );

  regfile_128x64 u_hist_1 (
    .clk  (clk_core),
    .ren  (rf_ren[1]),
    .raddr(rf_raddr[1]),
    .rdata(rf_rdata[1]),
    .wen  (rf_wen[1]),
    .waddr(rf_waddr[1]),
    .wdata(rf_wdata[1]),
    .wmask(rf_wmask[1])
  );

  regfile_128x64 u_hist_2 (
    .clk  (clk_core),
    .ren  (rf_ren[2]),
    .raddr(rf_raddr[2]),
    .rdata(rf_rdata[2]),
    .wen  (rf_wen[2]),
    .waddr(rf_waddr[2]),
    .wdata(rf_wdata[2]),
    .wmask(rf_wmask[2])
  );

  // SEARCH ENGINE
  logic              se_start;
  logic              se_abort;
  logic [1:0]        se_idx_n;
  logic [1:0]        se_idx_p1;
  logic [1:0]        se_idx_p2;
  logic [20:0]       s_n;
  logic [20:0]       s_p;
  logic [29:0]       q_n;
  logic [29:0]       q_p;
  logic [6:0]        weight_floor;
  logic              se_busy;
  logic              se_done;
  logic [21:0]       sad1;
  logic [21:0]       sad2;
  logic [12:0]       motion;
  logic [15:0]       mv_sum_x;
  logic [15:0]       mv_sum_y;
  logic [6:0]        w_derived;
  logic [6:0]        w_used;
  logic [7:0]        offset;
  logic              cand_event;
  logic              sweep_active;
  logic              ta_ce;
  logic [1:0]        ta_idx;
  logic [7:0]        ta_addr;
  logic              tb_ce;
  logic [1:0]        tb_idx;
  logic [7:0]        tb_addr;
  logic [2:0][255:0] thumb_rdata;

  search_engine #(
    .LANES(LANES)
  ) u_search (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .start        (se_start),
    .abort        (se_abort),
    .idx_n        (se_idx_n),
    .idx_p1       (se_idx_p1),
    .idx_p2       (se_idx_p2),
    .thumb_w      (geo_thumb_w),
    .thumb_h      (geo_thumb_h),
    .s_n          (s_n),
    .s_p          (s_p),
    .q_n          (q_n),
    .q_p          (q_p),
    .weight_floor (weight_floor),
    .busy         (se_busy),
    .done         (se_done),
    .sad1         (sad1),
    .sad2         (sad2),
    .motion       (motion),
    .mv_sum_x     (mv_sum_x),
    .mv_sum_y     (mv_sum_y),
    .w_derived    (w_derived),
    .w_used       (w_used),
    .offset       (offset),
    .cand_event   (cand_event),
    .sweep_active (sweep_active),
    .ta_ce        (ta_ce),
    .ta_idx       (ta_idx),
    .ta_addr      (ta_addr),
    .tb_ce        (tb_ce),
    .tb_idx       (tb_idx),
    .tb_addr      (tb_addr),
    .thumb_rdata  (thumb_rdata)
  );

  // THUMBNAIL MACROS
  // Thumbnail i serves the downscaler while it holds the open frame, else search port A, else port B.
  logic [2:0]       thumb_ce;
  logic [2:0]       thumb_we;
  logic [2:0][7:0]  thumb_addr;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      if (tw_ce && idx_open == 2'(i)) begin
        thumb_ce[i] = 1'b1;
        thumb_we[i] = tw_we;
        thumb_addr[i] = tw_addr;
      end else if (ta_ce && ta_idx == 2'(i)) begin
        thumb_ce[i] = 1'b1;
        thumb_we[i] = 1'b0;
        thumb_addr[i] = ta_addr;
      end else begin
        thumb_ce[i] = tb_ce && tb_idx == 2'(i);
        thumb_we[i] = 1'b0;
        thumb_addr[i] = tb_addr;
      end
    end
  end

  always_comb begin
    case (idx_open)
      2'd1:    tw_rdata = thumb_rdata[1];
      2'd2:    tw_rdata = thumb_rdata[2];
      default: tw_rdata = thumb_rdata[0];
    endcase
  end

  sram_256x256 u_thumb_0 (
    .clk  (clk_core),
    .ce   (thumb_ce[0]),
    .we   (thumb_we[0]),
    .addr (thumb_addr[0]),
    .wdata(tw_wdata),
    .rdata(thumb_rdata[0])
  );

  sram_256x256 u_thumb_1 (
    .clk  (clk_core),
    .ce   (thumb_ce[1]),
    .we   (thumb_we[1]),
    .addr (thumb_addr[1]),
    .wdata(tw_wdata),
    .rdata(thumb_rdata[1])
  );

  sram_256x256 u_thumb_2 (
    .clk  (clk_core),
    .ce   (thumb_ce[2]),
    .we   (thumb_we[2]),
    .addr (thumb_addr[2]),
    .wdata(tw_wdata),
    .rdata(thumb_rdata[2])
  );

  // FRAME CONTROL
  logic        fq_valid;
  logic [1:0]  fq_kind;
  logic [15:0] fq_frame;
  logic        fq_h0;
  logic        fq_pop;
  logic [21:0] thr_cut_sad;
  logic [25:0] thr_cut_hd;
  logic [21:0] thr_flash_sad;
  logic [6:0]  thr_fade_w;
  logic [6:0]  thr_fade_o;
  logic [15:0] key_interval;
  logic [7:0]  key_window;
  logic [2:0]  max_b;
  logic        marks_done;
  logic        rec_sent;
  logic        rec_discard;
  logic [5:0]  status_events;
  logic [31:0] cnt_frames;
  logic [31:0] cnt_pixels;
  logic [31:0] cnt_analysis_last;
  logic [31:0] cnt_analysis_max;
  logic [31:0] cnt_candidates;
  logic [31:0] cnt_search_cycles;
  logic [31:0] cnt_records;
  logic [31:0] mv_sum;

  frame_ctrl u_ctrl (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .s_axis_pix_tvalid (s_axis_pix_tvalid),
    .s_axis_pix_tuser  (s_axis_pix_tuser),
    .set_cut_sad_thr   (set_cut_sad_thr),
    .set_cut_hd_thr    (set_cut_hd_thr),
    .set_flash_sad_thr (set_flash_sad_thr),
    .set_fade_w_thr    (set_fade_w_thr),
    .set_fade_o_thr    (set_fade_o_thr),
    .set_weight_floor  (set_weight_floor),
    .set_key_interval  (set_key_interval),
    .set_key_window    (set_key_window),
    .set_max_b         (set_max_b),
    .px_valid          (px_valid),
    .ev_sof            (ev_sof),
    .ev_reject         (ev_reject),
    .ev_close          (ev_close),
    .ev_short          (ev_short),
    .frame_bad         (frame_bad),
    .geo_changed       (geo_changed),
    .ev_line           (ev_line),
    .ev_excess         (ev_excess),
    .ds_busy           (ds_busy),
    .idx_open          (idx_open),
    .mom_s             (mom_s),
    .mom_q             (mom_q),
    .count_busy        (count_busy),
    .hd_start          (hd_start),
    .hd_idx_n          (hd_idx_n),
    .hd_idx_p          (hd_idx_p),
    .hd_done           (hd_done),
    .clr_start         (clr_start),
    .clr_idx           (clr_idx),
    .clr_busy          (clr_busy),
    .hist_abort        (hist_abort),
    .se_start          (se_start),
    .se_abort          (se_abort),
    .se_idx_n          (se_idx_n),
    .se_idx_p1         (se_idx_p1),
    .se_idx_p2         (se_idx_p2),
    .s_n               (s_n),
    .s_p               (s_p),
    .q_n               (q_n),
    .q_p               (q_p),
    .weight_floor      (weight_floor),
    .se_busy           (se_busy),
    .se_done           (se_done),
    .mv_sum_x          (mv_sum_x),
    .mv_sum_y          (mv_sum_y),
    .cand_event        (cand_event),
    .sweep_active      (sweep_active),
    .fq_valid          (fq_valid),
    .fq_kind           (fq_kind),
    .fq_frame          (fq_frame),
    .fq_h0             (fq_h0),
    .fq_pop            (fq_pop),
    .thr_cut_sad       (thr_cut_sad),
    .thr_cut_hd        (thr_cut_hd),
    .thr_flash_sad     (thr_flash_sad),
    .thr_fade_w        (thr_fade_w),
    .thr_fade_o        (thr_fade_o),
    .key_interval      (key_interval),
    .key_window        (key_window),
    .max_b             (max_b),
    .marks_done        (marks_done),
    .rec_sent          (rec_sent),
    .rec_discard       (rec_discard),
    .status_events     (status_events),
    .cnt_frames        (cnt_frames),
    .cnt_pixels        (cnt_pixels),
    .cnt_analysis_last (cnt_analysis_last),
    .cnt_analysis_max  (cnt_analysis_max),
    .cnt_candidates    (cnt_candidates),
    .cnt_search_cycles (cnt_search_cycles),
    .cnt_records       (cnt_records),
    .mv_sum            (mv_sum)
  );

  // CLASSIFIER
  logic          rec_valid;
  logic [127:18] rec_fields;
  logic [15:0]   rec_frame;
  logic          rec_h0;
  logic [15:0]   rec_key_interval;
  logic [7:0]    rec_key_window;
  logic [2:0]    rec_max_b;
  logic          rec_ack;

  classifier u_class (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .fq_valid        (fq_valid),
    .fq_kind         (fq_kind),
    .fq_frame        (fq_frame),
    .fq_h0           (fq_h0),
    .fq_pop          (fq_pop),
    .thr_cut_sad     (thr_cut_sad),
    .thr_cut_hd      (thr_cut_hd),
    .thr_flash_sad   (thr_flash_sad),
    .thr_fade_w      (thr_fade_w),
    .thr_fade_o      (thr_fade_o),
    .key_interval    (key_interval),
    .key_window      (key_window),
    .max_b           (max_b),
    .hd_value        (hd_value),
    .sad1            (sad1),
    .sad2            (sad2),
    .motion          (motion),
    .w_derived       (w_derived),
    .w_used          (w_used),
    .offset          (offset),
    .marks_done      (marks_done),
    .rec_valid       (rec_valid),
    .rec_fields      (rec_fields),
    .rec_frame       (rec_frame),
    .rec_h0          (rec_h0),
    .rec_key_interval(rec_key_interval),
    .rec_key_window  (rec_key_window),
    .rec_max_b       (rec_max_b),
    .rec_ack         (rec_ack)
  );

  // GOP RESTRUCTURER
  logic        rs_ce;
  logic        rs_we;
  logic [7:0]  rs_addr;
  logic [63:0] rs_wdata;
  logic [63:0] rs_rdata;

  gop_restructurer u_gop (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .scan_en          (scan_en),
    .rec_valid        (rec_valid),
    .rec_fields       (rec_fields),
    .rec_frame        (rec_frame),
    .rec_h0           (rec_h0),
    .rec_key_interval (rec_key_interval),
    .rec_key_window   (rec_key_window),
    .rec_max_b        (rec_max_b),
    .rec_ack          (rec_ack),
    .mem_ce           (rs_ce),
    .mem_we           (rs_we),
    .mem_addr         (rs_addr),
    .mem_wdata        (rs_wdata),
    .mem_rdata        (rs_rdata),
    .m_axis_rec_tdata (m_axis_rec_tdata),
    .m_axis_rec_tvalid(m_axis_rec_tvalid),
    .m_axis_rec_tlast (m_axis_rec_tlast),
    .m_axis_rec_tready(m_axis_rec_tready),
    .rec_sent         (rec_sent),
    .rec_discard      (rec_discard)
  );

  sram_256x64 u_records (
    .clk  (clk_core),
    .ce   (rs_ce),
    .we   (rs_we),
    .addr (rs_addr),
    .wdata(rs_wdata),
    .rdata(rs_rdata)
  );

  // REGISTER FILE
  cfg_regs u_cfg (
    .clk              (clk_cfg),
    .rst_n            (rst_cfg_n),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .set_width        (set_width),
    .set_height       (set_height),
    .set_scale        (set_scale),
    .set_cut_sad_thr  (set_cut_sad_thr),
    .set_cut_hd_thr   (set_cut_hd_thr),
    .set_flash_sad_thr(set_flash_sad_thr),
    .set_fade_w_thr   (set_fade_w_thr),
    .set_fade_o_thr   (set_fade_o_thr),
    .set_weight_floor (set_weight_floor),
    .set_key_interval (set_key_interval),
    .set_key_window   (set_key_window),
    .set_max_b        (set_max_b),
    .status_events    (status_events),
    .cnt_frames       (cnt_frames),
    .cnt_pixels       (cnt_pixels),
    .cnt_analysis_last(cnt_analysis_last),
    .cnt_analysis_max (cnt_analysis_max),
    .cnt_candidates   (cnt_candidates),
    .cnt_search_cycles(cnt_search_cycles),
    .cnt_records      (cnt_records),
    .mv_sum           (mv_sum)
  );

endmodule
