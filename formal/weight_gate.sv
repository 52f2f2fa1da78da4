module weight_gate (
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
  input  logic [2:0][255:0] thumb_rdata
);

  search_engine #(
    .LANES (64)
  ) engine (
    .clk, .rst_n, .scan_en, .start, .abort, .idx_n, .idx_p1, .idx_p2, .thumb_w, .thumb_h, .s_n, .s_p, .q_n, .q_p,
    .weight_floor, .thumb_rdata,
    .busy         (),
    .done         (),
    .sad1         (),
    .sad2         (),
    .motion       (),
    .mv_sum_x     (),
    .mv_sum_y     (),
    .w_derived    (),
    .w_used       (),
    .offset       (),
    .cand_event   (),
    .sweep_active (),
    .ta_ce        (),
    .ta_idx       (),
    .ta_addr      (),
    .tb_ce        (),
    .tb_idx       (),
    .tb_addr      ()
  );

  // START
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
  end

  // GATE OVER THE WEIGHT UNIT
  // busy is the enable of the engine's clock gate. The state relations below make the property inductive.
  logic weighing;
  logic weight_state;

  assign weighing = 4'(engine.u_weight.phase) != 4'd0;
  assign weight_state = 2'(engine.state) == 2'd1;

  always_comb begin
    gate_open: assert (first || !weighing || engine.busy);
    weight_state_held: assert (first || !weighing || weight_state);
    busy_state: assert (first || engine.busy == (2'(engine.state) != 2'd0));
    launch_state: assert (first || !engine.weight_launch || (weight_state && !weighing && !engine.weight_done));
    done_state: assert (first || !engine.weight_done || !weighing);
  end

endmodule
