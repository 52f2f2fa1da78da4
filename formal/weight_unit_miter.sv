module weight_unit_miter (
  input  logic        clk,
  input  logic        gate_enable,
  input  logic        rst_n,
  input  logic        launch,
  input  logic        cancel,
  input  logic [6:0]  thumb_w,
  input  logic [6:0]  thumb_h,
  input  logic [20:0] s_n,
  input  logic [20:0] s_p,
  input  logic [29:0] q_n,
  input  logic [29:0] q_p,
  input  logic [6:0]  weight_floor
);

  // CLOCK GATE
  logic gated_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  // UNITS
  logic       original_done;
  logic [6:0] original_w_derived;
  logic [6:0] original_w_used;
  logic [7:0] original_offset;
  logic       mutant_done;
  logic [6:0] mutant_w_derived;
  logic [6:0] mutant_w_used;
  logic [7:0] mutant_offset;

  weight_unit original (
    .clk, .gated_clk, .rst_n, .launch, .cancel, .thumb_w, .thumb_h, .s_n, .s_p, .q_n, .q_p, .weight_floor,
    .done      (original_done),
    .w_derived (original_w_derived),
    .w_used    (original_w_used),
    .offset    (original_offset)
  );

  weight_unit_mutant mutant (
    .clk, .gated_clk, .rst_n, .launch, .cancel, .thumb_w, .thumb_h, .s_n, .s_p, .q_n, .q_p, .weight_floor,
    .done      (mutant_done),
    .w_derived (mutant_w_derived),
    .w_used    (mutant_w_used),
    .offset    (mutant_offset)
  );

  // START
  // Both units power up in the same state, whatever it is, and the first clock edge resets them.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

`define SAME(name) (original.name == mutant.name)

  logic same_control;
  logic same_datapath;
  logic same_search;
  logic same_results;

  assign same_control = `SAME(phase) && `SAME(step) && `SAME(load_q) && `SAME(multiply_q) && `SAME(subtract_q) &&
                        `SAME(divide_q) && `SAME(search_q) && `SAME(sum_q) && `SAME(compare_q);
  assign same_datapath = `SAME(acc) && `SAME(mcand) && `SAME(mplier) && `SAME(area) && `SAME(var_n);
  assign same_search = `SAME(trial_a) && `SAME(trial_vs) && `SAME(trial) && `SAME(raised_ub) && `SAME(best_m) &&
                       `SAME(flat_ref) && `SAME(below);
  assign same_results = `SAME(w_derived) && `SAME(w_used) && `SAME(offset) && `SAME(done);

  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (same_control && same_datapath && same_search && same_results && `SAME(trial_ub));
    end
  end

  // GATE ENABLE
  // After reset the search engine keeps the gate open while the unit is out of IDLE, proved on its own.
  logic search;

  assign search = 4'(original.phase) == 4'd6;

  always_comb begin
    if (!first && 4'(original.phase) != 4'd0) begin
      assume (gate_enable);
    end
  end

  // TRIAL BOUND
  // At the reset edge trial_ub can take the sum step in one unit and the compare step in the other, if
  // both controls power up high. It is reloaded at the first search step, before any sum reads it.
  logic loaded = 1'b0;

  always_ff @(posedge gated_clk) begin
    if (original.search_q) begin
      loaded <= 1'b1;
    end
  end

  // OUTPUTS
  always_comb begin
    done_flag: assert (original_done == mutant_done);
    derived_weight: assert (original_w_derived == mutant_w_derived);
    used_weight: assert (original_w_used == mutant_w_used);
    offset_value: assert (original_offset == mutant_offset);
  end

  // STATE
  // Asserted as well, so that the property is inductive.
  always_comb begin
    control_state: assert (same_control);
    datapath_state: assert (same_datapath);
    search_state: assert (same_search);
    trial_bound: assert (!loaded || `SAME(trial_ub));
    loaded_after_reset: assert (!first || !loaded);
    search_step: assert (first || original.search_q == (search && original.step == 5'd0));
    sum_step: assert (first || original.sum_q == (search && original.step[0] && original.step <= 5'd13));
    compare_step: assert (first || original.compare_q == (search && !original.step[0] && original.step != 5'd0 &&
                                                          original.step <= 5'd14));
    loaded_in_search: assert (first || loaded || !search || original.step == 5'd0);
  end

endmodule
