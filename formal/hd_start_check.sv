module hd_start_check (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             s_axis_pix_tvalid,
  input  logic             s_axis_pix_tuser,
  input  logic [21:0]      set_cut_sad_thr,
  input  logic [25:0]      set_cut_hd_thr,
  input  logic [21:0]      set_flash_sad_thr,
  input  logic [6:0]       set_fade_w_thr,
  input  logic [6:0]       set_fade_o_thr,
  input  logic [6:0]       set_weight_floor,
  input  logic [15:0]      set_key_interval,
  input  logic [7:0]       set_key_window,
  input  logic [2:0]       set_max_b,
  input  logic [15:0]      set_key_frame,
  input  logic             set_key_arm,
  input  logic             set_key_count,
  input  logic             px_valid,
  input  logic [12:0]      px_x,
  input  logic [12:0]      px_y,
  input  logic [9:0]       px_luma,
  input  logic             ev_sof,
  input  logic             ev_reject,
  input  logic             ev_close,
  input  logic             ev_short,
  input  logic             frame_bad,
  input  logic             geo_changed,
  input  logic             ev_line,
  input  logic             ev_excess,
  input  logic [12:0]      geo_width,
  input  logic [12:0]      geo_height,
  input  logic             ds_busy,
  input  logic             tp_valid,
  input  logic [7:0]       tp_value,
  input  logic [2:0][63:0] rf_rdata,
  input  logic             se_busy,
  input  logic             se_done,
  input  logic [15:0]      mv_sum_x,
  input  logic [15:0]      mv_sum_y,
  input  logic             cand_event,
  input  logic             sweep_active,
  input  logic             fq_pop,
  input  logic             marks_done,
  input  logic             rec_sent,
  input  logic             rec_discard
);

  // FRAME CONTROL AND HISTOGRAM ENGINE
  // Connected as in the block. The search engine, the downscaler, the record path and the register file are
  // left free; the pixel port's frame events follow the order that its own proof shows.
  logic             key_clear;
  logic             key_clear_count;
  logic [1:0]       idx_open;
  logic [20:0]      mom_s;
  logic [29:0]      mom_q;
  logic             count_busy;
  logic             hd_start;
  logic [1:0]       hd_idx_n;
  logic [1:0]       hd_idx_p;
  logic             hd_done;
  logic [25:0]      hd_value;
  logic             clr_start;
  logic [1:0]       clr_idx;
  logic             clr_busy;
  logic             hist_abort;
  logic             se_start;
  logic             se_abort;
  logic [1:0]       se_idx_n;
  logic [1:0]       se_idx_p1;
  logic [1:0]       se_idx_p2;
  logic [20:0]      s_n;
  logic [20:0]      s_p;
  logic [29:0]      q_n;
  logic [29:0]      q_p;
  logic [6:0]       weight_floor;
  logic             fq_valid;
  logic [1:0]       fq_kind;
  logic [15:0]      fq_frame;
  logic             fq_h0;
  logic             fq_forced;
  logic [21:0]      thr_cut_sad;
  logic [25:0]      thr_cut_hd;
  logic [21:0]      thr_flash_sad;
  logic [6:0]       thr_fade_w;
  logic [6:0]       thr_fade_o;
  logic [15:0]      key_interval;
  logic [7:0]       key_window;
  logic [2:0]       max_b;
  logic [5:0]       status_events;
  logic [31:0]      cnt_frames;
  logic [31:0]      cnt_pixels;
  logic [31:0]      cnt_analysis_last;
  logic [31:0]      cnt_analysis_max;
  logic [31:0]      cnt_candidates;
  logic [31:0]      cnt_search_cycles;
  logic [31:0]      cnt_records;
  logic [31:0]      mv_sum;
  logic [2:0]       rf_ren;
  logic [2:0][6:0]  rf_raddr;
  logic [2:0]       rf_wen;
  logic [2:0][6:0]  rf_waddr;
  logic [2:0][63:0] rf_wdata;
  logic [2:0][63:0] rf_wmask;

  frame_ctrl u_frame (
    .clk, .rst_n, .s_axis_pix_tvalid, .s_axis_pix_tuser, .set_cut_sad_thr, .set_cut_hd_thr, .set_flash_sad_thr,
    .set_fade_w_thr, .set_fade_o_thr, .set_weight_floor, .set_key_interval, .set_key_window, .set_max_b,
    .set_key_frame, .set_key_arm, .set_key_count, .key_clear, .key_clear_count, .px_valid, .ev_sof, .ev_reject,
    .ev_close, .ev_short, .frame_bad, .geo_changed, .ev_line, .ev_excess, .ds_busy, .idx_open, .mom_s, .mom_q,
    .count_busy, .hd_start, .hd_idx_n, .hd_idx_p, .hd_done, .clr_start, .clr_idx, .clr_busy, .hist_abort,
    .se_start, .se_abort, .se_idx_n, .se_idx_p1, .se_idx_p2, .s_n, .s_p, .q_n, .q_p, .weight_floor, .se_busy,
    .se_done, .mv_sum_x, .mv_sum_y, .cand_event, .sweep_active, .fq_valid, .fq_kind, .fq_frame, .fq_h0,
    .fq_forced, .fq_pop, .thr_cut_sad, .thr_cut_hd, .thr_flash_sad, .thr_fade_w, .thr_fade_o, .key_interval,
    .key_window, .max_b, .marks_done, .rec_sent, .rec_discard, .status_events, .cnt_frames, .cnt_pixels,
    .cnt_analysis_last, .cnt_analysis_max, .cnt_candidates, .cnt_search_cycles, .cnt_records, .mv_sum
  );

  hist_engine u_hist (
    .clk, .rst_n, .scan_en, .px_valid, .px_x, .px_y, .px_luma, .ev_sof, .geo_width, .geo_height,
    .idx_cur (idx_open),
    .tp_valid, .tp_value, .mom_s, .mom_q, .count_busy, .hd_start, .hd_idx_n, .hd_idx_p, .hd_done, .hd_value,
    .clr_start, .clr_idx, .clr_busy,
    .abort   (hist_abort),
    .rf_ren, .rf_raddr, .rf_rdata, .rf_wen, .rf_waddr, .rf_wdata, .rf_wmask
  );

  // START
  // The first clock edge resets both units, from any state.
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
  // The order that the proof of the pixel port shows.
  logic frame_open;
  logic events_ordered;

  frame_events u_events (
    .clk, .rst_n, .ev_sof, .ev_reject, .ev_close,
    .open    (frame_open),
    .ordered (events_ordered)
  );

  always_comb begin
    if (!first) begin
      assume (events_ordered);
    end
  end

  // DIFFERENCE START
  // Frame control raises hd_start only in an analysis that it runs and while the difference is idle, which is
  // the assumption of the proof of the histogram engine's extra reads.
  localparam logic [1:0] DRAIN = 2'd1;
  localparam logic [1:0] RUN = 2'd2;

  logic difference_busy;
  logic running;
  logic aborting;

  assign difference_busy = u_hist.diff_run | u_hist.e1_valid | u_hist.e2_valid | u_hist.e3_valid;
  assign running = (u_frame.seq_state == RUN) && !u_frame.diff_finished && !hist_abort;
  assign aborting = hist_abort && u_frame.seq_state != RUN;

  always_comb begin
    difference_start: assert (first || !hd_start || (running && !difference_busy && !u_hist.hd_done));
  end

  // SEQUENCE
  // Asserted as well, so that the property is inductive. A difference runs only in the analysis it was started
  // for, or in the cycle in which an overrun aborts it. Draining and analysis end at every start of frame, so no
  // frame is open and none can close while they last.
  always_comb begin
    sequence_state: assert (first || (u_frame.seq_state != 2'd3 &&
                                      (!(u_frame.seq_state == DRAIN || u_frame.seq_state == RUN) ||
                                       !frame_open) &&
                                      (u_frame.seq_state != RUN || u_frame.seq_analyse)));
    difference_run: assert (first || ((!difference_busy || running || aborting) &&
                                      (!u_hist.hd_done || ((running || aborting) && !difference_busy))));
    difference_end: assert (first || ((!(u_hist.e1_valid && u_hist.e1_last) || !u_hist.diff_run) &&
                                      (!(u_hist.e2_valid && u_hist.e2_last) ||
                                       !(u_hist.diff_run || u_hist.e1_valid)) &&
                                      (!(u_hist.e3_valid && u_hist.e3_last) ||
                                       !(u_hist.diff_run || u_hist.e1_valid || u_hist.e2_valid))));
  end

endmodule
