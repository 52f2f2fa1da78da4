// Block search of thumbnail n against weighted n-1 and plain n-2, one candidate a cycle.
module search_engine #(
  parameter int LANES = 64
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              start,
  input  logic              abort,
  input  logic [1:0]        idx_n,
  input  logic [1:0]        idx_p1,
  input  logic [1:0]        idx_p2,
  input  logic [6:0]        thumb_w,
  input  logic [6:0]        thumb_h,
  input  logic [20:0]       s_n,
  input  logic [20:0]       s_p,
  input  logic [29:0]       q_n,
  input  logic [29:0]       q_p,
  input  logic [6:0]        weight_floor,
  output logic              busy,
  output logic              done,
  output logic [21:0]       sad1,
  output logic [21:0]       sad2,
  output logic [12:0]       motion,
  output logic [15:0]       mv_sum_x,
  output logic [15:0]       mv_sum_y,
  output logic [6:0]        w_derived,
  output logic [6:0]        w_used,
  output logic [7:0]        offset,
  output logic              cand_event,
  output logic              sweep_active,
  output logic              ta_ce,
  output logic [1:0]        ta_idx,
  output logic [7:0]        ta_addr,
  output logic              tb_ce,
  output logic [1:0]        tb_idx,
  output logic [7:0]        tb_addr,
  input  logic [2:0][255:0] thumb_rdata
);

  // SIZES
  localparam int RANGE = 16;
  localparam int SWEEP = 2 * RANGE + 1;            // candidates a sweep, sweeps a pass
  localparam int CHUNKS = (8 + 2 * RANGE) / 8;     // window chunks a row
  localparam int BUBBLE = 8 * CHUNKS - SWEEP;      // cycles between two passes
  localparam int TREE_LATENCY = 3;
  localparam int SAD_BITS = $clog2(LANES * 255 + 1);

  if (LANES != 64) begin : g_lanes_check
    $error("search_engine: only LANES = 64 with a range of 16 is implemented");
  end

  // SCHEDULE
  // A window chunk enters the shadow strip 7 cycles after its row command and a block row enters the
  // block register 5 cycles after its command. The 40 chunks of the next window start at the edge
  // that copies the last rows into the working strip and end BUBBLE cycles after the last
  // candidate. The 8 block rows end at the same edge, the first one at the last candidate's edge.
  localparam int ROW_DELAY = 7;
  localparam int BLOCK_DELAY = 5;
  localparam logic [5:0] LAST = 6'(SWEEP - 1);
  localparam logic [5:0] GAP = 6'(SWEEP);
  localparam logic [5:0] PREFILL_AT = 6'(SWEEP - 1 - ROW_DELAY);
  localparam logic [5:0] BLOCK_AT = 6'(SWEEP - 1 - BLOCK_DELAY);
  localparam logic [5:0] LAUNCH_AT = 6'(BUBBLE - 1);

  // CLOCK GATE
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // CONTROL STATE
  typedef enum logic [1:0] {
    IDLE,
    WEIGHT,
    SEARCH,
    DRAIN
  } state_t;

  state_t     state;
  logic       weight_launch;
  logic       weight_done;
  logic       finished;
  logic       accept;
  logic       last_pass;
  logic [1:0] idx_block;
  logic [1:0] idx_ref1;
  logic [1:0] idx_ref2;
  logic [6:0] last_x;
  logic [6:0] last_y;
  logic [5:0] sweep;       // dy + RANGE, GAP between passes
  logic [5:0] column;      // dx + RANGE
  logic       prologue;    // first loads, no candidates
  logic [3:0] bx;
  logic [3:0] by;
  logic       ref2;
  logic [3:0] next_bx;
  logic [3:0] next_by;
  logic       next_ref2;

  assign accept = state == IDLE && start && !abort;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      weight_launch <= 1'b0;
    end else begin
      done <= 1'b0;
      weight_launch <= 1'b0;
      if (abort) begin
        state <= IDLE;
        busy <= 1'b0;
      end else begin
        case (state)
          IDLE: begin
            if (start) begin
              state <= WEIGHT;
              busy <= 1'b1;
              weight_launch <= 1'b1;
            end
          end
          WEIGHT: begin
            if (weight_done) begin
              state <= SEARCH;
            end
          end
          SEARCH: begin
            if (last_pass && sweep == LAST && column == LAST) begin
              state <= DRAIN;
            end
          end
          default: begin
            if (finished) begin
              state <= IDLE;
              busy <= 1'b0;
              done <= 1'b1;
            end
          end
        endcase
      end
    end
  end

  // ANALYSIS SETTINGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idx_block <= '0;
      idx_ref1 <= '0;
      idx_ref2 <= '0;
      last_x <= '0;
      last_y <= '0;
    end else if (accept) begin
      idx_block <= idx_n;
      idx_ref1 <= idx_p1;
      idx_ref2 <= idx_p2;
      last_x <= thumb_w - 7'd1;
      last_y <= thumb_h - 7'd1;
    end
  end

  // PASS SEQUENCE
  // Before the first pass the sequence starts near the end of a pass without candidates, so the
  // first window and block are loaded by the same schedule as all others.
  always_comb begin
    if (prologue) begin
      next_bx = '0;
      next_by = '0;
      next_ref2 = 1'b0;
    end else if (!ref2) begin
      next_bx = bx;
      next_by = by;
      next_ref2 = 1'b1;
    end else if (bx == last_x[6:3]) begin
      next_bx = '0;
      next_by = by + 4'd1;
      next_ref2 = 1'b0;
    end else begin
      next_bx = bx + 4'd1;
      next_by = by;
      next_ref2 = 1'b0;
    end
  end

  assign last_pass = !prologue && ref2 && bx == last_x[6:3] && by == last_y[6:3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep <= '0;
      column <= '0;
      prologue <= 1'b0;
      bx <= '0;
      by <= '0;
      ref2 <= 1'b0;
    end else if (state == WEIGHT) begin
      sweep <= LAST - 6'd1;
      column <= PREFILL_AT;
      prologue <= 1'b1;
    end else if (state == SEARCH) begin
      if (sweep == GAP) begin
        if (column == LAUNCH_AT) begin
          sweep <= '0;
          column <= '0;
          prologue <= 1'b0;
          bx <= next_bx;
          by <= next_by;
          ref2 <= next_ref2;
        end else begin
          column <= column + 6'd1;
        end
      end else if (column == LAST) begin
        column <= '0;
        sweep <= (sweep == LAST) ? GAP : sweep + 6'd1;
      end else begin
        column <= column + 6'd1;
      end
    end
  end

  // LOAD COMMANDS
  logic       row_in_pass;
  logic       row_prefill;
  logic       row_start;
  logic [5:0] row_first;
  logic [3:0] row_bx;
  logic [3:0] row_by;
  logic       row_ref2;
  logic       block_start;
  logic       working_load;

  assign row_in_pass = state == SEARCH && !prologue && sweep < LAST && column == '0;
  assign row_prefill = state == SEARCH && !last_pass && sweep == LAST - 6'd1 && column == PREFILL_AT;
  assign row_start = row_in_pass || row_prefill;
  assign row_first = row_prefill ? 6'd0 : sweep + 6'd8;
  assign row_bx = row_prefill ? next_bx : bx;
  assign row_by = row_prefill ? next_by : by;
  assign row_ref2 = row_prefill ? next_ref2 : ref2;
  assign block_start = state == SEARCH && !last_pass && (prologue || ref2) && sweep == LAST && column == BLOCK_AT;

  // Registered a cycle ahead because it selects the input of every working strip register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      working_load <= 1'b0;
    end else begin
      working_load <= state == SEARCH && ((sweep < LAST && column == LAST - 6'd1) ||
                                          (sweep == GAP && column == LAUNCH_AT - 6'd1));
    end
  end

  // WEIGHT UNIT
  weight_unit u_weight (
    .clk          (clk),
    .gated_clk    (gated_clk),
    .rst_n        (rst_n),
    .launch       (weight_launch),
    .cancel       (abort),
    .thumb_w      (thumb_w),
    .thumb_h      (thumb_h),
    .s_n          (s_n),
    .s_p          (s_p),
    .q_n          (q_n),
    .q_p          (q_p),
    .weight_floor (weight_floor),
    .done         (weight_done),
    .w_derived    (w_derived),
    .w_used       (w_used),
    .offset       (offset)
  );

  // WINDOW LOADER
  logic                 chunk_valid;
  logic [7:0][7:0]      chunk;
  logic                 block_valid;
  logic [7:0][7:0]      block_row;

  window_loader #(
    .RANGE (RANGE)
  ) u_loader (
    .clk         (clk),
    .gated_clk   (gated_clk),
    .rst_n       (rst_n),
    .cancel      (abort),
    .last_x      (last_x),
    .last_y      (last_y),
    .idx_block   (idx_block),
    .idx_ref1    (idx_ref1),
    .idx_ref2    (idx_ref2),
    .weight      (w_used),
    .offset      (offset),
    .row_start   (row_start),
    .row_prefill (row_prefill),
    .row_first   (row_first),
    .row_bx      (row_bx),
    .row_by      (row_by),
    .row_ref2    (row_ref2),
    .block_start (block_start),
    .block_bx    (next_bx),
    .block_by    (next_by),
    .ta_ce       (ta_ce),
    .ta_idx      (ta_idx),
    .ta_addr     (ta_addr),
    .tb_ce       (tb_ce),
    .tb_idx      (tb_idx),
    .tb_addr     (tb_addr),
    .thumb_rdata (thumb_rdata),
    .chunk_valid (chunk_valid),
    .chunk       (chunk),
    .block_valid (block_valid),
    .block_row   (block_row)
  );

  // STRIPS
  logic [7:0][7:0][7:0] ref_px;
  logic [7:0][7:0][7:0] cur_px;

  window_strips #(
    .RANGE (RANGE)
  ) u_strips (
    .gated_clk    (gated_clk),
    .chunk_valid  (chunk_valid),
    .chunk        (chunk),
    .working_load (working_load),
    .block_valid  (block_valid),
    .block_row    (block_row),
    .ref_px       (ref_px),
    .cur_px       (cur_px)
  );

  // SAD LANES
  logic [SAD_BITS-1:0] sad;

  sad_tree #(
    .LANES (LANES)
  ) u_sad (
    .gated_clk (gated_clk),
    .cur_px    (cur_px),
    .ref_px    (ref_px),
    .sad       (sad)
  );

  // RUNNING MINIMUM
  // Candidates of a pass follow each other without a gap, so the sweep is active exactly while
  // candidates arrive.
  logic              cand_valid;
  logic              cand_first;
  logic              cand_last;
  logic signed [5:0] cand_dx;
  logic signed [5:0] cand_dy;

  assign cand_valid = state == SEARCH && !prologue && sweep != GAP;
  assign cand_first = sweep == '0 && column == '0;
  assign cand_last = sweep == LAST && column == LAST;
  assign cand_dx = column - 6'(RANGE);
  assign cand_dy = sweep - 6'(RANGE);

  best_candidate #(
    .LATENCY  (TREE_LATENCY),
    .SAD_BITS (SAD_BITS)
  ) u_best (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (weight_launch),
    .cancel     (abort),
    .cand_valid (cand_valid),
    .cand_first (cand_first),
    .cand_last  (cand_last),
    .cand_final (last_pass),
    .cand_ref2  (ref2),
    .cand_dx    (cand_dx),
    .cand_dy    (cand_dy),
    .sad        (sad),
    .cand_event (cand_event),
    .finished   (finished),
    .sad1       (sad1),
    .sad2       (sad2),
    .motion     (motion),
    .mv_sum_x   (mv_sum_x),
    .mv_sum_y   (mv_sum_y)
  );

  assign sweep_active = cand_event;

endmodule
