// Running minimum of the candidate keys of a pass and the frame sums of the best candidates.
module best_candidate #(
  parameter int LATENCY = 3,
  parameter int SAD_BITS = 14
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                clear,
  input  logic                cancel,
  input  logic                cand_valid,
  input  logic                cand_first,
  input  logic                cand_last,
  input  logic                cand_final,      // last candidate of the last pass
  input  logic                cand_ref2,
  input  logic signed [5:0]   cand_dx,
  input  logic signed [5:0]   cand_dy,
  input  logic [SAD_BITS-1:0] sad,             // LATENCY cycles after the candidate
  output logic                cand_event,
  output logic                finished,
  output logic [21:0]         sad1,
  output logic [21:0]         sad2,
  output logic [12:0]         motion,
  output logic [15:0]         mv_sum_x,
  output logic [15:0]         mv_sum_y
);

  // CANDIDATE TAGS
  // Delayed to meet the SAD of the same candidate at the adder tree's output.
  logic [LATENCY-1:0]             tag_valid;
  logic [LATENCY-1:0]             tag_first;
  logic [LATENCY-1:0]             tag_last;
  logic [LATENCY-1:0]             tag_final;
  logic [LATENCY-1:0]             tag_ref2;
  logic [LATENCY-1:0][5:0]        tag_dx;
  logic [LATENCY-1:0][5:0]        tag_dy;
  logic [LATENCY-1:0][5:0]        tag_dist;
  logic [5:0]                     abs_dx;
  logic [5:0]                     abs_dy;

  assign abs_dx = cand_dx[5] ? 6'(-cand_dx) : cand_dx;
  assign abs_dy = cand_dy[5] ? 6'(-cand_dy) : cand_dy;

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[LATENCY-2:0], cand_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_first <= {tag_first[LATENCY-2:0], cand_first};
    tag_last <= {tag_last[LATENCY-2:0], cand_last};
    tag_final <= {tag_final[LATENCY-2:0], cand_final};
    tag_ref2 <= {tag_ref2[LATENCY-2:0], cand_ref2};
    tag_dx <= {tag_dx[LATENCY-2:0], cand_dx};
    tag_dy <= {tag_dy[LATENCY-2:0], cand_dy};
    tag_dist <= {tag_dist[LATENCY-2:0], abs_dx + abs_dy};
  end

  assign cand_event = tag_valid[LATENCY-1];

  // RUNNING MINIMUM
  // Only a strictly lower key (SAD, |dx| + |dy|) replaces the best, so the raster order breaks ties.
  logic [SAD_BITS-1:0] best_sad;
  logic [5:0]          best_dist;
  logic [5:0]          best_dx;
  logic [5:0]          best_dy;
  logic                lower;

  assign lower = {sad, tag_dist[LATENCY-1]} < {best_sad, best_dist};

  always_ff @(posedge clk) begin
    if (tag_valid[LATENCY-1] && (tag_first[LATENCY-1] || lower)) begin
      best_sad <= sad;
      best_dist <= tag_dist[LATENCY-1];
      best_dx <= tag_dx[LATENCY-1];
      best_dy <= tag_dy[LATENCY-1];
    end
  end

  // PASS END
  logic pass_end;
  logic pass_ref2;
  logic pass_final;

  always_ff @(posedge clk) begin
    if (!rst_n || cancel) begin
      pass_end <= 1'b0;
    end else begin
      pass_end <= tag_valid[LATENCY-1] && tag_last[LATENCY-1];
    end
  end

  always_ff @(posedge clk) begin
    pass_ref2 <= tag_ref2[LATENCY-1];
    pass_final <= tag_final[LATENCY-1];
  end

  assign finished = pass_end && pass_final;

  // FRAME SUMS
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      sad1 <= '0;
      sad2 <= '0;
      motion <= '0;
      mv_sum_x <= '0;
      mv_sum_y <= '0;
    end else if (pass_end) begin
      if (pass_ref2) begin
        sad2 <= sad2 + 22'(best_sad);
      end else begin
        sad1 <= sad1 + 22'(best_sad);
        motion <= motion + 13'(best_dist);
        mv_sum_x <= mv_sum_x + {{10{best_dx[5]}}, best_dx};
        mv_sum_y <= mv_sum_y + {{10{best_dy[5]}}, best_dy};
      end
    end
  end

endmodule
