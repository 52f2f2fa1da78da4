// Luma weight and offset of frame n against frame n-1, computed with one shift-add datapath.
module weight_unit (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic        launch,
  input  logic        cancel,
  input  logic [6:0]  thumb_w,
  input  logic [6:0]  thumb_h,
  input  logic [20:0] s_n,
  input  logic [20:0] s_p,
  input  logic [29:0] q_n,
  input  logic [29:0] q_p,
  input  logic [6:0]  weight_floor,
  output logic        done,
  output logic [6:0]  w_derived,
  output logic [6:0]  w_used,
  output logic [7:0]  offset
);

  // PHASES
  // Every phase loads its operands at step 0 and works from step 1 to its last step.
  typedef enum logic [3:0] {
    IDLE,
    AREA,
    MOMENT_N,
    SQUARE_N,
    MOMENT_P,
    SQUARE_P,
    SEARCH,
    PRODUCT,
    DIVIDE
  } phase_t;

  phase_t     phase;
  phase_t     phase_next;
  logic [4:0] step;
  logic [4:0] step_next;
  logic [4:0] last_step;
  phase_t     following;

  always_comb begin
    case (phase)
      AREA:     last_step = 5'd7;
      MOMENT_N: last_step = 5'd13;
      SQUARE_N: last_step = 5'd21;
      MOMENT_P: last_step = 5'd13;
      SQUARE_P: last_step = 5'd21;
      SEARCH:   last_step = 5'd16;
      PRODUCT:  last_step = 5'd7;
      default:  last_step = 5'd10;
    endcase
  end

  always_comb begin
    case (phase)
      AREA:     following = MOMENT_N;
      MOMENT_N: following = SQUARE_N;
      SQUARE_N: following = MOMENT_P;
      MOMENT_P: following = SQUARE_P;
      SQUARE_P: following = SEARCH;
      SEARCH:   following = PRODUCT;
      PRODUCT:  following = DIVIDE;
      default:  following = IDLE;
    endcase
  end

  always_comb begin
    phase_next = phase;
    step_next = step + 5'd1;
    if (cancel) begin
      phase_next = IDLE;
      step_next = '0;
    end else if (phase == IDLE) begin
      if (launch) begin
        phase_next = AREA;
      end
      step_next = '0;
    end else if (step == last_step) begin
      phase_next = following;
      step_next = '0;
    end
  end

  // STEP CONTROLS
  // Decoded a cycle ahead, so the wide adders see them straight from flip-flops.
  logic load_q;
  logic multiply_q;
  logic subtract_q;
  logic divide_q;
  logic search_q;
  logic sum_q;
  logic compare_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      step <= '0;
      load_q <= 1'b0;
      multiply_q <= 1'b0;
      subtract_q <= 1'b0;
      divide_q <= 1'b0;
      search_q <= 1'b0;
      sum_q <= 1'b0;
      compare_q <= 1'b0;
    end else begin
      phase <= phase_next;
      step <= step_next;
      load_q <= phase_next != IDLE && step_next == 5'd0;
      multiply_q <= step_next != 5'd0 && (phase_next == AREA || phase_next == MOMENT_N || phase_next == SQUARE_N ||
                                          phase_next == MOMENT_P || phase_next == SQUARE_P || phase_next == PRODUCT);
      subtract_q <= phase_next == SQUARE_N || phase_next == SQUARE_P || phase_next == PRODUCT;
      divide_q <= phase_next == DIVIDE && step_next != 5'd0 && step_next <= 5'd9;
      search_q <= phase_next == SEARCH && step_next == 5'd0;
      sum_q <= phase_next == SEARCH && step_next[0] && step_next <= 5'd13;
      compare_q <= phase_next == SEARCH && !step_next[0] && step_next != 5'd0 && step_next <= 5'd14;
    end
  end

  // SHIFT-ADD DATAPATH
  // acc, mcand and mplier multiply from AREA to PRODUCT and divide in DIVIDE.
  logic [43:0] acc;
  logic [43:0] mcand;
  logic [20:0] mplier;
  logic [12:0] area;
  logic [42:0] var_n;
  logic [43:0] sum;
  logic [43:0] difference;
  logic [29:0] base;

  assign sum = acc + mcand;
  assign difference = acc - mcand;

  // PRODUCT leaves 128 S_n + 64 N + 16384 N - 2 w S_p in acc: the rounded offset plus 128, times 128 N
  assign base = {2'b00, s_n, 7'b0000000} + {3'b000, area, 14'b0} + {11'b0, area, 6'b000000};

  always_ff @(posedge gated_clk) begin
    if (load_q) begin
      case (phase)
        AREA: begin
          acc <= '0;
          mcand <= {37'd0, thumb_w};
          mplier <= {14'd0, thumb_h};
        end
        MOMENT_N: begin
          area <= acc[12:0];
          acc <= '0;
          mcand <= {14'd0, q_n};
          mplier <= {8'd0, acc[12:0]};
        end
        SQUARE_N: begin
          mcand <= {23'd0, s_n};
          mplier <= s_n;
        end
        MOMENT_P: begin
          var_n <= acc[42:0];
          acc <= '0;
          mcand <= {14'd0, q_p};
          mplier <= {8'd0, area};
        end
        SQUARE_P: begin
          mcand <= {23'd0, s_p};
          mplier <= s_p;
        end
        PRODUCT: begin
          acc <= {14'd0, base};
          mcand <= {22'd0, s_p, 1'b0};
          mplier <= {14'd0, w_used};
        end
        DIVIDE: begin
          mcand <= {16'd0, area, 15'd0};
          mplier <= '0;
        end
        default: begin
        end
      endcase
    end else if (multiply_q) begin
      if (mplier[0]) begin
        acc <= subtract_q ? difference : sum;
      end
      mcand <= {mcand[42:0], 1'b0};
      mplier <= {1'b0, mplier[20:1]};
    end else if (divide_q) begin
      if (!difference[43]) begin
        acc <= difference;
      end
      mcand <= {1'b0, mcand[43:1]};
      mplier <= {mplier[19:0], !difference[43]};
    end
  end

  // WEIGHT SEARCH
  // Bit by bit from the top, the largest m with (2m + 1)^2 V_p <= 16384 V_n, then w = m + 1.
  // At trial bit i: a = (2m + 1)^2 V_p, ub = (2m + 1) V_p << (i + 2), vs = V_p << (2i + 2).
  // Each bit takes two steps: the sums, then the compare and the update.
  logic [56:0] trial_a;
  logic [59:0] trial_ub;
  logic [56:0] trial_vs;
  logic [59:0] trial;
  logic [59:0] raised_ub;
  logic [56:0] limit;
  logic        accept;
  logic [6:0]  best_m;
  logic        flat_ref;
  logic        below;

  assign limit = {var_n, 14'd0};
  assign accept = trial <= {3'b000, limit};

  always_ff @(posedge gated_clk) begin
    if (search_q) begin
      flat_ref <= acc[42:0] == 43'd0;
      below <= {14'd0, acc[42:0]} > limit;
      trial_a <= {14'd0, acc[42:0]};
      trial_ub <= {9'd0, acc[42:0], 8'd0};
      trial_vs <= {acc[42:0], 14'd0};
    end else if (sum_q) begin
      trial <= {3'b000, trial_a} + trial_ub + {3'b000, trial_vs};
      raised_ub <= {1'b0, trial_ub[59:1]} + {3'b000, trial_vs};
    end else if (compare_q) begin
      if (accept) begin
        trial_a <= trial[56:0];
        trial_ub <= raised_ub;
      end else begin
        trial_ub <= {1'b0, trial_ub[59:1]};
      end
      trial_vs <= {2'b00, trial_vs[56:2]};
      best_m <= {best_m[5:0], accept};
    end
  end

  // RESULTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_derived <= 7'd64;
      w_used <= 7'd64;
      offset <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (!cancel) begin
        if (phase == SEARCH && step == 5'd15) begin
          if (flat_ref) begin
            w_derived <= 7'd64;
          end else if (below) begin
            w_derived <= 7'd0;
          end else if (best_m == 7'd127) begin
            w_derived <= 7'd127;
          end else begin
            w_derived <= best_m + 7'd1;
          end
        end
        if (phase == SEARCH && step == 5'd16) begin
          w_used <= (w_derived < weight_floor) ? 7'd64 : w_derived;
        end
        if (phase == DIVIDE && step == 5'd10) begin
          done <= 1'b1;
          if (acc[43]) begin
            offset <= 8'h80;
          end else if (mplier[8]) begin
            offset <= 8'h7f;
          end else begin
            offset <= {!mplier[7], mplier[6:0]};
          end
        end
      end
    end
  end

endmodule
