// One stream that reaches a queue head held by a write-back: scale 2, 31 by 29, a beat in every cycle.
module lp_head_load_stream_fixed (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tvalid,
  input  logic        tuser,
  input  logic [15:0] width,
  input  logic [15:0] height,
  input  logic [2:0]  scale
);

  // The right box column is three pixels wide, so in a middle line its operation reaches the head in the cycle
  // of its neighbour's write-back.
  logic [7:0] cycles = 8'd0;

  always_ff @(posedge clk) begin
    cycles <= (cycles == 8'd255) ? cycles : cycles + 8'd1;
  end

  always_comb begin
    if (cycles != 8'd0) begin
      one_reset: assume (rst_n);
    end
    every_cycle: assume (tvalid);
    one_start: assume (tuser == (cycles == 8'd1));
    fixed_width: assume (width == 16'd31);
    fixed_height: assume (height == 16'd29);
    fixed_scale: assume (scale == 3'd2);
  end

endmodule

bind lp_head_load_top lp_head_load_stream_fixed stream_fixed (
  .clk, .rst_n, .tvalid(s_axis_pix_tvalid), .tuser(s_axis_pix_tuser), .width(set_width), .height(set_height),
  .scale(set_scale)
);
