// Cut, flash and fade marks with a one-frame look-ahead, and the frame record fields.
module classifier (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         fq_valid,
  input  logic [1:0]   fq_kind,
  input  logic [15:0]  fq_frame,
  input  logic         fq_h0,
  output logic         fq_pop,

  input  logic [21:0]  thr_cut_sad,
  input  logic [25:0]  thr_cut_hd,
  input  logic [21:0]  thr_flash_sad,
  input  logic [6:0]   thr_fade_w,
  input  logic [6:0]   thr_fade_o,
  input  logic [15:0]  key_interval,
  input  logic [7:0]   key_window,
  input  logic [2:0]   max_b,

  input  logic [25:0]  hd_value,
  input  logic [21:0]  sad1,
  input  logic [21:0]  sad2,
  input  logic [12:0]  motion,
  input  logic [6:0]   w_derived,
  input  logic [6:0]   w_used,
  input  logic [7:0]   offset,

  output logic         marks_done,

  output logic         rec_valid,
  output logic [127:18] rec_fields,
  output logic [15:0]  rec_frame,
  output logic         rec_h0,
  output logic [15:0]  rec_key_interval,
  output logic [7:0]   rec_key_window,
  output logic [2:0]   rec_max_b,
  input  logic         rec_ack
);

  localparam logic [1:0] KIND_FLAGGED  = 2'd0;
  localparam logic [1:0] KIND_PLAIN    = 2'd1;
  localparam logic [1:0] KIND_ANALYSED = 2'd2;

  localparam logic [6:0] UNIT_WEIGHT = 7'd64;

  // THRESHOLD TESTS
  logic [6:0] weight_dev;
  logic [7:0] offset_mag;

  assign weight_dev = (w_derived >= UNIT_WEIGHT) ? (w_derived - UNIT_WEIGHT) : (UNIT_WEIGHT - w_derived);
  assign offset_mag = offset[7] ? (8'd0 - offset) : offset;

  logic       take;
  logic       hd_over;
  logic       sad1_over;
  logic       sad2_under;
  logic       fade_over;
  logic [1:0] cur_kind;
  logic [15:0] cur_frame;
  logic       cur_h0;
  logic       deciding;

  assign take = fq_valid & ~deciding;
  assign fq_pop = take;

  always_ff @(posedge clk) begin
    if (take) begin
      cur_kind <= fq_kind;
      cur_frame <= fq_frame;
      cur_h0 <= fq_h0;
      hd_over <= hd_value > thr_cut_hd;
      sad1_over <= sad1 > thr_cut_sad;
      sad2_under <= sad2 < thr_flash_sad;
      fade_over <= (weight_dev > thr_fade_w) | (offset_mag > {1'b0, thr_fade_o});
    end
  end

  // PENDING FRAME
  logic        pend_valid;
  logic        pend_analysed;
  logic        pend_hd_over;
  logic        pend_cut_cand;
  logic        pend_fade;
  logic        pend_h0;
  logic [15:0] pend_frame;
  logic [6:0]  pend_weight;
  logic [7:0]  pend_offset;
  logic [25:0] pend_hd;
  logic [21:0] pend_sad1;
  logic [21:0] pend_sad2;
  logic [12:0] pend_motion;
  logic [15:0] pend_key_interval;
  logic [7:0]  pend_key_window;
  logic [2:0]  pend_max_b;

  // DECISION
  logic flash_prev;
  logic cut_cand_new;
  logic fade_new;
  logic out_free;
  logic emit_pending;
  logic emit_flagged;
  logic load_pending;

  assign flash_prev = (cur_kind == KIND_ANALYSED) & pend_valid & pend_analysed & pend_hd_over & sad2_under;
  assign cut_cand_new = sad1_over & hd_over & ~flash_prev;
  assign fade_new = ~cut_cand_new & fade_over & ~flash_prev;
  assign out_free = ~rec_valid;
  assign emit_pending = deciding & out_free & pend_valid;
  assign emit_flagged = deciding & out_free & ~pend_valid & (cur_kind == KIND_FLAGGED);
  assign load_pending = deciding & out_free & ((cur_kind == KIND_PLAIN) | (cur_kind == KIND_ANALYSED));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deciding <= 1'b0;
      pend_valid <= 1'b0;
      marks_done <= 1'b0;
    end else begin
      marks_done <= load_pending & (cur_kind == KIND_ANALYSED);
      if (take) begin
        deciding <= 1'b1;
      end else if (load_pending | emit_flagged) begin
        deciding <= 1'b0;
      end
      if (load_pending) begin
        pend_valid <= 1'b1;
      end else if (emit_pending) begin
        pend_valid <= 1'b0;
      end
    end
  end

  // A frame that is not analysed enters with no marks, unit weight and zero figures.
  always_ff @(posedge clk) begin
    if (load_pending) begin
      pend_analysed <= cur_kind == KIND_ANALYSED;
      pend_hd_over <= hd_over;
      pend_h0 <= cur_h0;
      pend_frame <= cur_frame;
      pend_key_interval <= key_interval;
      pend_key_window <= key_window;
      pend_max_b <= max_b;
      if (cur_kind == KIND_ANALYSED) begin
        pend_cut_cand <= cut_cand_new;
        pend_fade <= fade_new;
        pend_weight <= w_used;
        pend_offset <= offset;
        pend_hd <= hd_value;
        pend_sad1 <= sad1;
        pend_sad2 <= sad2;
        pend_motion <= motion;
      end else begin
        pend_cut_cand <= 1'b0;
        pend_fade <= 1'b0;
        pend_weight <= UNIT_WEIGHT;
        pend_offset <= 8'd0;
        pend_hd <= 26'd0;
        pend_sad1 <= 22'd0;
        pend_sad2 <= 22'd0;
        pend_motion <= 13'd0;
      end
    end
  end

  // RECORD OUTPUT
  // The marks of the pending frame are final here: a flash found by the new frame cancels its cut and fade.
  logic [127:18] pending_fields;
  logic [127:18] flagged_fields;

  assign pending_fields = {5'd0, pend_motion, pend_sad2, pend_sad1, pend_hd, pend_offset, 1'b0, pend_weight,
                           1'b0, pend_analysed, 1'b0, pend_fade & ~flash_prev, flash_prev,
                           pend_cut_cand & ~flash_prev};
  assign flagged_fields = {88'd0, 8'd0, 1'b0, UNIT_WEIGHT, 1'b0, 1'b0, 1'b1, 3'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else if (emit_pending | emit_flagged) begin
      rec_valid <= 1'b1;
    end else if (rec_ack) begin
      rec_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_pending) begin
      rec_fields <= pending_fields;
      rec_frame <= pend_frame;
      rec_h0 <= pend_h0;
      rec_key_interval <= pend_key_interval;
      rec_key_window <= pend_key_window;
      rec_max_b <= pend_max_b;
    end else if (emit_flagged) begin
      rec_fields <= flagged_fields;
      rec_frame <= cur_frame;
      rec_h0 <= 1'b1;
      rec_key_interval <= key_interval;
      rec_key_window <= key_window;
      rec_max_b <= max_b;
    end
  end

endmodule
