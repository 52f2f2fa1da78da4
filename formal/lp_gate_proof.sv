module lp_gate_proof #(
  parameter int WIDTH = 1,
  parameter bit AHEAD = 1'b0            // enable given a cycle early, as the next cycle's access
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] enable,
  input  logic [WIDTH-1:0] access
);

  // START
  // The first clock edge resets the unit, from any state. Every other input stays free.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // ENABLE
  logic [WIDTH-1:0] enable_now;
  logic [WIDTH-1:0] enable_early;

  always_ff @(posedge clk) begin
    enable_early <= enable;
  end

  assign enable_now = AHEAD ? enable_early : enable;

  // BOTH DIRECTIONS
  // In every state reached after the reset, reset cycles included, the enable is high exactly when the memory is
  // read or written.
  always_comb begin
    if (first) begin
      assume (!rst_n);
    end else begin
      enable_access: assert (enable_now == access);
    end
  end

endmodule

module lp_gate_invariant (
  input  logic clk,
  input  logic holds
);

  // A fact of the unit's reachable states that the induction needs, proved with the enables.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (!first) begin
      invariant: assert (holds);
    end
  end

endmodule
