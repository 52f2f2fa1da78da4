// Frame index and history, settings copies, analysis sequencing, status events and counters.
module frame_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        s_axis_pix_tvalid,
  input  logic        s_axis_pix_tuser,

  input  logic [21:0] set_cut_sad_thr,
  input  logic [25:0] set_cut_hd_thr,
  input  logic [21:0] set_flash_sad_thr,
  input  logic [6:0]  set_fade_w_thr,
  input  logic [6:0]  set_fade_o_thr,
  input  logic [6:0]  set_weight_floor,
  input  logic [15:0] set_key_interval,
  input  logic [7:0]  set_key_window,
  input  logic [2:0]  set_max_b,

  input  logic        px_valid,
  input  logic        ev_sof,
  input  logic        ev_reject,
  input  logic        ev_close,
  input  logic        ev_short,
  input  logic        frame_bad,
  input  logic        geo_changed,
  input  logic        ev_line,
  input  logic        ev_excess,

  input  logic        ds_busy,

  output logic [1:0]  idx_open,
  input  logic [20:0] mom_s,
  input  logic [29:0] mom_q,
  input  logic        count_busy,
  output logic        hd_start,
  output logic [1:0]  hd_idx_n,
  output logic [1:0]  hd_idx_p,
  input  logic        hd_done,
  output logic        clr_start,
  output logic [1:0]  clr_idx,
  input  logic        clr_busy,
  output logic        hist_abort,

  output logic        se_start,
  output logic        se_abort,
  output logic [1:0]  se_idx_n,
  output logic [1:0]  se_idx_p1,
  output logic [1:0]  se_idx_p2,
  output logic [20:0] s_n,
  output logic [20:0] s_p,
  output logic [29:0] q_n,
  output logic [29:0] q_p,
  output logic [6:0]  weight_floor,
  input  logic        se_busy,
  input  logic        se_done,
  input  logic [15:0] mv_sum_x,
  input  logic [15:0] mv_sum_y,
  input  logic        cand_event,
  input  logic        sweep_active,

  output logic        fq_valid,
  output logic [1:0]  fq_kind,
  output logic [15:0] fq_frame,
  output logic        fq_h0,
  input  logic        fq_pop,
  output logic [21:0] thr_cut_sad,
  output logic [25:0] thr_cut_hd,
  output logic [21:0] thr_flash_sad,
  output logic [6:0]  thr_fade_w,
  output logic [6:0]  thr_fade_o,
  output logic [15:0] key_interval,
  output logic [7:0]  key_window,
  output logic [2:0]  max_b,
  input  logic        marks_done,

  input  logic        rec_sent,
  input  logic        rec_discard,

  output logic [5:0]  status_events,
  output logic [31:0] cnt_frames,
  output logic [31:0] cnt_pixels,
  output logic [31:0] cnt_analysis_last,
  output logic [31:0] cnt_analysis_max,
  output logic [31:0] cnt_candidates,
  output logic [31:0] cnt_search_cycles,
  output logic [31:0] cnt_records,
  output logic [31:0] mv_sum
);

  localparam logic [1:0] KIND_FLAGGED  = 2'd0;
  localparam logic [1:0] KIND_PLAIN    = 2'd1;
  localparam logic [1:0] KIND_ANALYSED = 2'd2;

  typedef struct packed {
    logic [21:0] cut_sad;
    logic [25:0] cut_hd;
    logic [21:0] flash_sad;
    logic [6:0]  fade_w;
    logic [6:0]  fade_o;
    logic [6:0]  floor;
    logic [15:0] key_interval;
    logic [7:0]  key_window;
    logic [2:0]  max_b;
  } settings_t;

  logic sof_any;

  assign sof_any = ev_sof | ev_reject;

  // SETTINGS COPIES
  // The register levels are sampled every cycle, so the snapshot taken for a start-of-frame beat holds the
  // settings as they stood at the edge that took the beat, even when a write lands at that same edge. The
  // pixel port reports the start two cycles after that edge, when the snapshot is already in place.
  settings_t set_sample;
  settings_t set_snap;
  settings_t set_open;
  settings_t set_closed;
  logic      beat_q;

  always_ff @(posedge clk) begin
    set_sample.cut_sad <= set_cut_sad_thr;
    set_sample.cut_hd <= set_cut_hd_thr;
    set_sample.flash_sad <= set_flash_sad_thr;
    set_sample.fade_w <= set_fade_w_thr;
    set_sample.fade_o <= set_fade_o_thr;
    set_sample.floor <= set_weight_floor;
    set_sample.key_interval <= set_key_interval;
    set_sample.key_window <= set_key_window;
    set_sample.max_b <= set_max_b;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_q <= 1'b0;
    end else begin
      beat_q <= s_axis_pix_tvalid & s_axis_pix_tuser;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_q) begin
      set_snap <= set_sample;
    end
    if (sof_any) begin
      set_open <= set_snap;
    end
    if (ev_close) begin
      set_closed <= set_open;
    end
  end

  assign thr_cut_sad = set_closed.cut_sad;
  assign thr_cut_hd = set_closed.cut_hd;
  assign thr_flash_sad = set_closed.flash_sad;
  assign thr_fade_w = set_closed.fade_w;
  assign thr_fade_o = set_closed.fade_o;
  assign weight_floor = set_closed.floor;
  assign key_interval = set_closed.key_interval;
  assign key_window = set_closed.key_window;
  assign max_b = set_closed.max_b;

  // FRAME INDEX AND NUMBER
  logic [1:0]  idx_next;
  logic [15:0] frame_next;
  logic [15:0] frame_open;

  assign idx_next = (idx_open == 2'd2) ? 2'd0 : idx_open + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idx_open <= 2'd0;
      frame_next <= 16'd0;
      frame_open <= 16'd0;
    end else if (sof_any) begin
      idx_open <= idx_next;
      frame_next <= frame_next + 16'd1;
      frame_open <= frame_next;
    end
  end

  // ANALYSIS SEQUENCE
  typedef enum logic [1:0] {
    SEQ_IDLE,
    SEQ_DRAIN,
    SEQ_RUN
  } seq_state_t;

  seq_state_t  seq_state;
  logic        seq_analyse;
  logic        seq_h0;
  logic [15:0] seq_frame;
  logic [1:0]  seq_idx;
  logic [1:0]  drain_guard;
  logic        drained;
  logic        search_finished;
  logic        diff_finished;
  logic        overrun;
  logic        drain_cut;
  logic        launch;
  logic        plain_done;
  logic        analysis_done;
  logic [1:0]  h_open;
  logic        clear_running;

  assign drained = (drain_guard == 2'd0) & ~ds_busy & ~count_busy & ~(seq_analyse & se_busy);
  assign overrun = sof_any & seq_analyse & ((seq_state == SEQ_DRAIN) | (seq_state == SEQ_RUN));
  assign drain_cut = sof_any & ~seq_analyse & (seq_state == SEQ_DRAIN);
  assign launch = (seq_state == SEQ_DRAIN) & ~sof_any & drained & seq_analyse;
  assign plain_done = (seq_state == SEQ_DRAIN) & ~sof_any & drained & ~seq_analyse;
  assign analysis_done = (seq_state == SEQ_RUN) & ~sof_any & search_finished & diff_finished;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_state <= SEQ_IDLE;
      seq_analyse <= 1'b0;
      drain_guard <= 2'd0;
      search_finished <= 1'b0;
      diff_finished <= 1'b0;
    end else begin
      if (drain_guard != 2'd0) begin
        drain_guard <= drain_guard - 2'd1;
      end
      if (ev_close) begin
        seq_state <= frame_bad ? SEQ_IDLE : SEQ_DRAIN;
        seq_analyse <= ~frame_bad & (h_open == 2'd2);
        drain_guard <= 2'd2;
      end else if (overrun | drain_cut | plain_done | analysis_done) begin
        seq_state <= SEQ_IDLE;
        seq_analyse <= 1'b0;
      end else if (launch) begin
        seq_state <= SEQ_RUN;
      end
      if (launch) begin
        search_finished <= 1'b0;
        diff_finished <= 1'b0;
      end else begin
        if (se_done) begin
          search_finished <= 1'b1;
        end
        if (hd_done) begin
          diff_finished <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ev_close) begin
      seq_h0 <= h_open == 2'd0;
      seq_frame <= frame_open;
      seq_idx <= idx_open;
    end
  end

  // Indices of n-1 and n-2, modulo 3
  always_ff @(posedge clk) begin
    if (launch) begin
      se_idx_n <= seq_idx;
      se_idx_p1 <= (seq_idx == 2'd0) ? 2'd2 : seq_idx - 2'd1;
      se_idx_p2 <= (seq_idx == 2'd2) ? 2'd0 : seq_idx + 2'd1;
    end
  end

  assign hd_idx_n = se_idx_n;
  assign hd_idx_p = se_idx_p1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      se_start <= 1'b0;
      hd_start <= 1'b0;
      se_abort <= 1'b0;
      hist_abort <= 1'b0;
      clr_start <= 1'b0;
    end else begin
      se_start <= launch;
      hd_start <= launch;
      se_abort <= overrun;
      hist_abort <= overrun | (sof_any & clear_running);
      clr_start <= ev_close;
    end
  end

  // MOMENTS
  // Each drained frame keeps its moments for the analysis of the next one.
  always_ff @(posedge clk) begin
    if (launch | plain_done) begin
      s_p <= s_n;
      q_p <= q_n;
      s_n <= mom_s;
      q_n <= mom_q;
    end
  end

  // HISTOGRAM CLEAR
  always_ff @(posedge clk) begin
    if (ev_close) begin
      clr_idx <= idx_next;
    end
  end

  assign clear_running = clr_start | clr_busy;

  // HISTORY
  logic       last_valid;
  logic [1:0] h_last;
  logic       history_kept;

  assign history_kept = last_valid & ~geo_changed & ~clear_running & ~overrun & ~drain_cut & ~ev_short;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h_open <= 2'd0;
      h_last <= 2'd0;
      last_valid <= 1'b0;
    end else begin
      if (ev_sof) begin
        h_open <= ~history_kept ? 2'd0 : ((h_last == 2'd2) ? 2'd2 : h_last + 2'd1);
      end
      if (ev_close) begin
        last_valid <= ~frame_bad;
        h_last <= h_open;
      end else if (sof_any) begin
        last_valid <= 1'b0;
      end
    end
  end

  // FRAME QUEUE
  // Entries leave in frame order. A start of frame can close two frames at once: the one before it and,
  // when rejected, itself. The queue drops what does not fit and reports it as FULL.
  logic        push_a;
  logic [1:0]  push_a_kind;
  logic [15:0] push_a_frame;
  logic        push_a_h0;
  logic        push_b;
  logic        take_a;
  logic        take_b;
  logic        queue_drop;
  logic [2:0]  queue_count;
  logic [1:0]  queue_wr;
  logic [1:0]  queue_rd;
  logic [1:0]  queue_kind [4];
  logic [15:0] queue_frame [4];
  logic        queue_h0 [4];

  always_comb begin
    push_a = 1'b1;
    push_a_kind = KIND_FLAGGED;
    push_a_frame = seq_frame;
    push_a_h0 = seq_h0;
    if (ev_short | (ev_close & frame_bad)) begin
      push_a_frame = frame_open;
    end else if (drain_cut | plain_done) begin
      push_a_kind = KIND_PLAIN;
    end else if (analysis_done) begin
      push_a_kind = KIND_ANALYSED;
    end else if (!overrun) begin
      push_a = 1'b0;
    end
  end

  assign push_b = ev_reject;
  assign take_a = push_a & (queue_count != 3'd4);
  assign take_b = push_b & ((queue_count + {2'd0, take_a}) < 3'd4);
  assign queue_drop = (push_a & ~take_a) | (push_b & ~take_b);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 3'd0;
      queue_wr <= 2'd0;
      queue_rd <= 2'd0;
    end else begin
      queue_count <= queue_count + {2'd0, take_a} + {2'd0, take_b} - {2'd0, fq_pop};
      queue_wr <= queue_wr + {1'b0, take_a} + {1'b0, take_b};
      if (fq_pop) begin
        queue_rd <= queue_rd + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_a) begin
      queue_kind[queue_wr] <= push_a_kind;
      queue_frame[queue_wr] <= push_a_frame;
      queue_h0[queue_wr] <= push_a_h0;
    end
    if (take_b) begin
      queue_kind[queue_wr + {1'b0, take_a}] <= KIND_FLAGGED;
      queue_frame[queue_wr + {1'b0, take_a}] <= frame_next;
      queue_h0[queue_wr + {1'b0, take_a}] <= 1'b1;
    end
  end

  assign fq_valid = queue_count != 3'd0;
  assign fq_kind = queue_kind[queue_rd];
  assign fq_frame = queue_frame[queue_rd];
  assign fq_h0 = queue_h0[queue_rd];

  // STATUS EVENTS
  // Two core cycles cover exactly one clk_cfg edge at either phase.
  logic [5:0] event_now;
  logic [5:0] event_q;

  assign event_now = {rec_discard | queue_drop, overrun, ev_reject, ev_excess, ev_line, ev_short};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= 6'd0;
      status_events <= 6'd0;
    end else begin
      event_q <= event_now;
      status_events <= event_now | event_q;
    end
  end

  // ANALYSIS TIME
  logic        timing_run;
  logic [31:0] timing_count;
  logic        last_updated;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timing_run <= 1'b0;
      timing_count <= 32'd0;
      last_updated <= 1'b0;
      cnt_analysis_last <= 32'd0;
      cnt_analysis_max <= 32'd0;
    end else begin
      last_updated <= timing_run & marks_done;
      if (ev_close) begin
        timing_run <= ~frame_bad & (h_open == 2'd2);
      end else if (overrun | marks_done) begin
        timing_run <= 1'b0;
      end
      if (ev_close) begin
        timing_count <= 32'd1;
      end else if (timing_run) begin
        timing_count <= timing_count + 32'd1;
      end
      if (timing_run & marks_done) begin
        cnt_analysis_last <= timing_count;
      end
      if (last_updated & (cnt_analysis_last > cnt_analysis_max)) begin
        cnt_analysis_max <= cnt_analysis_last;
      end
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_frames <= 32'd0;
      cnt_pixels <= 32'd0;
      cnt_candidates <= 32'd0;
      cnt_search_cycles <= 32'd0;
      cnt_records <= 32'd0;
      mv_sum <= 32'd0;
    end else begin
      if (sof_any) begin
        cnt_frames <= cnt_frames + 32'd1;
      end
      if (px_valid) begin
        cnt_pixels <= cnt_pixels + 32'd1;
      end
      if (cand_event) begin
        cnt_candidates <= cnt_candidates + 32'd1;
      end
      if (sweep_active) begin
        cnt_search_cycles <= cnt_search_cycles + 32'd1;
      end
      if (rec_sent) begin
        cnt_records <= cnt_records + 32'd1;
      end
      if (analysis_done) begin
        mv_sum <= {mv_sum_y, mv_sum_x};
      end
    end
  end

endmodule
