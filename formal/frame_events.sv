module frame_events (
  input  logic clk,
  input  logic rst_n,
  input  logic ev_sof,
  input  logic ev_reject,
  input  logic ev_close,
  output logic open,
  output logic ordered
);

  // A frame is open from its start of frame until it closes, the next start rejects it, or the core resets.
  always_ff @(posedge clk) begin
    open <= rst_n & (ev_sof | (open & ~ev_close & ~ev_reject));
  end

  // Only an open frame closes, and one event at most comes in a cycle.
  assign ordered = (!ev_close || open) && ({1'b0, ev_sof} + {1'b0, ev_reject} + {1'b0, ev_close} <= 2'd1);

endmodule
