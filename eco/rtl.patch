diff -ruN a/rtl/cfg_regs.sv b/rtl/cfg_regs.sv
--- a/rtl/cfg_regs.sv	2026-12-21 18:21:53.877088074 +0000
+++ b/rtl/cfg_regs.sv	2026-12-21 18:21:54.058311994 +0000
@@ -33,6 +33,12 @@
   output logic [15:0] set_key_interval,
   output logic [7:0]  set_key_window,
   output logic [2:0]  set_max_b,
+  output logic [15:0] set_key_frame,
+  output logic        set_key_arm,
+  output logic        set_key_count,      // toggles at each write of KEY_AT that the self-clear counts
+
+  input  logic        key_clear,          // clk_core, ARM's self-clear
+  input  logic        key_clear_count,    // set_key_count as the core copied it
 
   input  logic [5:0]  status_events,      // clk_core, each event two cycles long
   input  logic [31:0] cnt_frames,         // clk_core counters from here on
@@ -56,6 +62,7 @@
   localparam logic [11:0] ADDR_FADE_THR      = 12'h01C;
   localparam logic [11:0] ADDR_WEIGHT_FLOOR  = 12'h020;
   localparam logic [11:0] ADDR_GOP           = 12'h024;
+  localparam logic [11:0] ADDR_KEY_AT        = 12'h028;
   localparam logic [11:0] ADDR_FRAMES        = 12'h040;
   localparam logic [11:0] ADDR_PIXELS        = 12'h044;
   localparam logic [11:0] ADDR_ANALYSIS_LAST = 12'h048;
@@ -88,6 +95,7 @@
   logic [31:0] word_fade;
   logic [31:0] word_floor;
   logic [31:0] word_gop;
+  logic [31:0] word_key_at;
 
   assign word_frame_size = {set_height, set_width};
   assign word_scale = {29'd0, set_scale};
@@ -97,6 +105,7 @@
   assign word_fade = {17'd0, set_fade_o_thr, 1'b0, set_fade_w_thr};
   assign word_floor = {25'd0, set_weight_floor};
   assign word_gop = {5'd0, set_max_b, set_key_window, set_key_interval};
+  assign word_key_at = {set_key_arm, 15'd0, set_key_frame};
 
   // WRITE CHANNELS
   logic        aw_full;
@@ -160,6 +169,7 @@
       ADDR_FADE_THR:      write_old = word_fade;
       ADDR_WEIGHT_FLOOR:  write_old = word_floor;
       ADDR_GOP:           write_old = word_gop;
+      ADDR_KEY_AT:        write_old = word_key_at;
       default:            write_old = '0;
     endcase
   end
@@ -221,6 +231,33 @@
     end
   end
 
+  // SPLICE POINT
+  // A write that sets FRAME or ARM bytes is counted, and the core's self-clear only acts on the count it
+  // copied, so a write between the core's copy and the clear is never undone.
+  logic key_write;
+  logic key_counted;
+
+  assign key_write = write_now && aw_addr == ADDR_KEY_AT;
+  assign key_counted = key_write & (w_strb[0] | w_strb[1] | w_strb[3]);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      set_key_frame <= 16'd0;
+      set_key_arm <= 1'b0;
+      set_key_count <= 1'b0;
+    end else begin
+      if (key_write) begin
+        set_key_frame <= write_new[15:0];
+      end
+      if (key_counted) begin
+        set_key_arm <= write_new[31];
+        set_key_count <= ~set_key_count;
+      end else if (key_clear & (key_clear_count == set_key_count)) begin
+        set_key_arm <= 1'b0;
+      end
+    end
+  end
+
   // STICKY STATUS
   // An event at the clearing edge keeps its bit.
   logic [5:0] status_clear;
@@ -257,6 +294,7 @@
       ADDR_FADE_THR:      read_word = word_fade;
       ADDR_WEIGHT_FLOOR:  read_word = word_floor;
       ADDR_GOP:           read_word = word_gop;
+      ADDR_KEY_AT:        read_word = word_key_at;
       ADDR_FRAMES:        read_word = cnt_frames;
       ADDR_PIXELS:        read_word = cnt_pixels;
       ADDR_ANALYSIS_LAST: read_word = cnt_analysis_last;
diff -ruN a/rtl/classifier.sv b/rtl/classifier.sv
--- a/rtl/classifier.sv	2026-12-21 18:21:53.877148036 +0000
+++ b/rtl/classifier.sv	2026-12-21 18:21:54.059100821 +0000
@@ -7,6 +7,7 @@
   input  logic [1:0]   fq_kind,
   input  logic [15:0]  fq_frame,
   input  logic         fq_h0,
+  input  logic         fq_forced,
   output logic         fq_pop,
 
   input  logic [21:0]  thr_cut_sad,
@@ -59,6 +60,7 @@
   logic [1:0] cur_kind;
   logic [15:0] cur_frame;
   logic       cur_h0;
+  logic       cur_forced;
   logic       deciding;
 
   assign take = fq_valid & ~deciding;
@@ -69,6 +71,7 @@
       cur_kind <= fq_kind;
       cur_frame <= fq_frame;
       cur_h0 <= fq_h0;
+      cur_forced <= fq_forced;
       hd_over <= hd_value > thr_cut_hd;
       sad1_over <= sad1 > thr_cut_sad;
       sad2_under <= sad2 < thr_flash_sad;
@@ -83,6 +86,7 @@
   logic        pend_cut_cand;
   logic        pend_fade;
   logic        pend_h0;
+  logic        pend_forced;
   logic [15:0] pend_frame;
   logic [6:0]  pend_weight;
   logic [7:0]  pend_offset;
@@ -137,6 +141,7 @@
       pend_analysed <= cur_kind == KIND_ANALYSED;
       pend_hd_over <= hd_over;
       pend_h0 <= cur_h0;
+      pend_forced <= cur_forced;
       pend_frame <= cur_frame;
       pend_key_interval <= key_interval;
       pend_key_window <= key_window;
@@ -169,9 +174,9 @@
   logic [127:18] flagged_fields;
 
   assign pending_fields = {5'd0, pend_motion, pend_sad2, pend_sad1, pend_hd, pend_offset, 1'b0, pend_weight,
-                           1'b0, pend_analysed, 1'b0, pend_fade & ~flash_prev, flash_prev,
+                           pend_forced, pend_analysed, 1'b0, pend_fade & ~flash_prev, flash_prev,
                            pend_cut_cand & ~flash_prev};
-  assign flagged_fields = {88'd0, 8'd0, 1'b0, UNIT_WEIGHT, 1'b0, 1'b0, 1'b1, 3'd0};
+  assign flagged_fields = {88'd0, 8'd0, 1'b0, UNIT_WEIGHT, cur_forced, 1'b0, 1'b1, 3'd0};
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff -ruN a/rtl/frame_ctrl.sv b/rtl/frame_ctrl.sv
--- a/rtl/frame_ctrl.sv	2026-12-21 18:21:53.877340537 +0000
+++ b/rtl/frame_ctrl.sv	2026-12-21 18:21:54.058823642 +0000
@@ -15,6 +15,11 @@
   input  logic [15:0] set_key_interval,
   input  logic [7:0]  set_key_window,
   input  logic [2:0]  set_max_b,
+  input  logic [15:0] set_key_frame,
+  input  logic        set_key_arm,
+  input  logic        set_key_count,
+  output logic        key_clear,
+  output logic        key_clear_count,
 
   input  logic        px_valid,
   input  logic        ev_sof,
@@ -62,6 +67,7 @@
   output logic [1:0]  fq_kind,
   output logic [15:0] fq_frame,
   output logic        fq_h0,
+  output logic        fq_forced,
   input  logic        fq_pop,
   output logic [21:0] thr_cut_sad,
   output logic [25:0] thr_cut_hd,
@@ -178,6 +184,52 @@
     end
   end
 
+  // SPLICE POINT
+  // KEY_AT is copied through one stage per cycle from the beat's edge to the start, so that starts in
+  // adjacent cycles each meet KEY_AT as it stood at their own beat.
+  typedef struct packed {
+    logic [15:0] frame;
+    logic        arm;
+    logic        count;
+  } key_copy_t;
+
+  key_copy_t key_beat;
+  key_copy_t key_next;
+  key_copy_t key_start;
+  logic      hit;
+  logic      open_forced;
+  logic      clear_first;
+  logic      clear_second;
+
+  always_ff @(posedge clk) begin
+    key_beat.frame <= set_key_frame;
+    key_beat.arm <= set_key_arm;
+    key_beat.count <= set_key_count;
+    key_next <= key_beat;
+    key_start <= key_next;
+  end
+
+  assign hit = sof_any & rst_n & key_start.arm & (key_start.frame == frame_next);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      open_forced <= 1'b0;
+    end else if (sof_any) begin
+      open_forced <= hit;
+    end
+  end
+
+  // The clear has no reset: once a start is forced it must reach the register file, a core reset or not.
+  always_ff @(posedge clk) begin
+    clear_first <= hit;
+    clear_second <= clear_first;
+    if (hit) begin
+      key_clear_count <= key_start.count;
+    end
+  end
+
+  assign key_clear = clear_first | clear_second;
+
   // ANALYSIS SEQUENCE
   typedef enum logic [1:0] {
     SEQ_IDLE,
@@ -188,6 +240,7 @@
   seq_state_t  seq_state;
   logic        seq_analyse;
   logic        seq_h0;
+  logic        seq_forced;
   logic [15:0] seq_frame;
   logic [1:0]  seq_idx;
   logic [1:0]  drain_guard;
@@ -247,6 +300,7 @@
   always_ff @(posedge clk) begin
     if (ev_close) begin
       seq_h0 <= h_open == 2'd0;
+      seq_forced <= open_forced;
       seq_frame <= frame_open;
       seq_idx <= idx_open;
     end
@@ -332,6 +386,7 @@
   logic [1:0]  push_a_kind;
   logic [15:0] push_a_frame;
   logic        push_a_h0;
+  logic        push_a_forced;
   logic        push_b;
   logic        take_a;
   logic        take_b;
@@ -342,14 +397,17 @@
   logic [1:0]  queue_kind [4];
   logic [15:0] queue_frame [4];
   logic        queue_h0 [4];
+  logic        queue_forced [4];
 
   always_comb begin
     push_a = 1'b1;
     push_a_kind = KIND_FLAGGED;
     push_a_frame = seq_frame;
     push_a_h0 = seq_h0;
+    push_a_forced = seq_forced;
     if (ev_short | (ev_close & frame_bad)) begin
       push_a_frame = frame_open;
+      push_a_forced = open_forced;
     end else if (drain_cut | plain_done) begin
       push_a_kind = KIND_PLAIN;
     end else if (analysis_done) begin
@@ -383,11 +441,13 @@
       queue_kind[queue_wr] <= push_a_kind;
       queue_frame[queue_wr] <= push_a_frame;
       queue_h0[queue_wr] <= push_a_h0;
+      queue_forced[queue_wr] <= push_a_forced;
     end
     if (take_b) begin
       queue_kind[queue_wr + {1'b0, take_a}] <= KIND_FLAGGED;
       queue_frame[queue_wr + {1'b0, take_a}] <= frame_next;
       queue_h0[queue_wr + {1'b0, take_a}] <= 1'b1;
+      queue_forced[queue_wr + {1'b0, take_a}] <= hit;
     end
   end
 
@@ -395,6 +455,7 @@
   assign fq_kind = queue_kind[queue_rd];
   assign fq_frame = queue_frame[queue_rd];
   assign fq_h0 = queue_h0[queue_rd];
+  assign fq_forced = queue_forced[queue_rd];
 
   // STATUS EVENTS
   // Two core cycles cover exactly one clk_cfg edge at either phase.
diff -ruN a/rtl/gop_restructurer.sv b/rtl/gop_restructurer.sv
--- a/rtl/gop_restructurer.sv	2026-12-21 18:21:53.877402673 +0000
+++ b/rtl/gop_restructurer.sv	2026-12-21 18:21:54.059285778 +0000
@@ -86,6 +86,7 @@
   logic        is_error;
   logic        is_cut;
   logic        is_flash;
+  logic        is_forced;
   logic        is_key;
   logic        is_intra;
   logic [2:0]  b_limit;
@@ -98,7 +99,8 @@
   assign is_error = rec_fields[21];
   assign is_cut = rec_fields[18];
   assign is_flash = rec_fields[19];
-  assign is_key = is_error | rec_h0 | (is_cut & cut_in_window) | (key_due & ~is_flash);
+  assign is_forced = rec_fields[23];
+  assign is_key = is_forced | is_error | rec_h0 | (is_cut & cut_in_window) | (key_due & ~is_flash);
   assign is_intra = is_cut & ~is_key;
   assign b_limit = (rec_max_b > 3'd4) ? 3'd4 : rec_max_b;
   assign group_full = group_count >= b_limit;
diff -ruN a/rtl/scd.sv b/rtl/scd.sv
--- a/rtl/scd.sv	2026-12-21 18:21:53.877659083 +0000
+++ b/rtl/scd.sv	2026-12-21 18:21:57.491509943 +0000
@@ -57,6 +57,9 @@
   logic [15:0] set_key_interval;
   logic [7:0]  set_key_window;
   logic [2:0]  set_max_b;
+  logic [15:0] set_key_frame;
+  logic        set_key_arm;
+  logic        set_key_count;
 
   // PIXEL PORT
   logic        px_valid;
@@ -386,6 +389,9 @@
   logic [1:0]  fq_kind;
   logic [15:0] fq_frame;
   logic        fq_h0;
+  logic        fq_forced;
+  logic        key_clear;
+  logic        key_clear_count;
   logic        fq_pop;
   logic [21:0] thr_cut_sad;
   logic [25:0] thr_cut_hd;
@@ -422,6 +428,11 @@
     .set_key_interval  (set_key_interval),
     .set_key_window    (set_key_window),
     .set_max_b         (set_max_b),
+    .set_key_frame     (set_key_frame),
+    .set_key_arm       (set_key_arm),
+    .set_key_count     (set_key_count),
+    .key_clear         (key_clear),
+    .key_clear_count   (key_clear_count),
     .px_valid          (px_valid),
     .ev_sof            (ev_sof),
     .ev_reject         (ev_reject),
@@ -464,6 +475,7 @@
     .fq_kind           (fq_kind),
     .fq_frame          (fq_frame),
     .fq_h0             (fq_h0),
+    .fq_forced         (fq_forced),
     .fq_pop            (fq_pop),
     .thr_cut_sad       (thr_cut_sad),
     .thr_cut_hd        (thr_cut_hd),
@@ -504,6 +516,7 @@
     .fq_kind         (fq_kind),
     .fq_frame        (fq_frame),
     .fq_h0           (fq_h0),
+    .fq_forced       (fq_forced),
     .fq_pop          (fq_pop),
     .thr_cut_sad     (thr_cut_sad),
     .thr_cut_hd      (thr_cut_hd),
@@ -605,6 +618,11 @@
     .set_key_interval (set_key_interval),
     .set_key_window   (set_key_window),
     .set_max_b        (set_max_b),
+    .set_key_frame    (set_key_frame),
+    .set_key_arm      (set_key_arm),
+    .set_key_count    (set_key_count),
+    .key_clear        (key_clear),
+    .key_clear_count  (key_clear_count),
     .status_events    (status_events),
     .cnt_frames       (cnt_frames),
     .cnt_pixels       (cnt_pixels),
