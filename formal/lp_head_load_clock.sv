// Free-running clock for the proofs behind the pixel port, one edge in every step.
module lp_head_load_clock (
  input logic clk
);

  // Without this the solver may hold the clock for any number of steps, so that k steps of induction cover
  // far fewer cycles. Every trace with a held clock has the same cycles as one without.
  logic clk_before;

  always @($global_clock) begin
    clk_before <= clk;
  end

  always @* begin
    toggle: assume (clk != clk_before);
  end

endmodule
