// Absolute differences of the SAD lanes and their pipelined adder tree, three cycles deep.
module sad_tree #(
  parameter int LANES = 64
) (
  input  logic                                gated_clk,
  input  logic [LANES-1:0][7:0]               cur_px,
  input  logic [LANES-1:0][7:0]               ref_px,
  output logic [$clog2(LANES * 255 + 1)-1:0]  sad
);

  localparam int PAIRS = LANES / 2;
  localparam int GROUPS = LANES / 8;

  function automatic logic [7:0] distance(input logic [7:0] a, input logic [7:0] b);
    distance = (a >= b) ? a - b : b - a;
  endfunction

  // LANES AND PAIR SUMS
  logic [PAIRS-1:0][8:0] pair_sum;

  always_ff @(posedge gated_clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      pair_sum[p] <= {1'b0, distance(cur_px[2*p], ref_px[2*p])} + {1'b0, distance(cur_px[2*p+1], ref_px[2*p+1])};
    end
  end

  // GROUPS OF FOUR PAIRS
  logic [GROUPS-1:0][10:0] group_sum;

  always_ff @(posedge gated_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_sum[g] <= {2'b00, pair_sum[4*g]} + {2'b00, pair_sum[4*g+1]} + {2'b00, pair_sum[4*g+2]}
                      + {2'b00, pair_sum[4*g+3]};
    end
  end

  // TOTAL
  logic [$clog2(LANES * 255 + 1)-1:0] total;

  always_comb begin
    total = '0;
    for (int g = 0; g < GROUPS; g++) begin
      total = total + ($clog2(LANES * 255 + 1))'(group_sum[g]);
    end
  end

  always_ff @(posedge gated_clk) begin
    sad <= total;
  end

endmodule
