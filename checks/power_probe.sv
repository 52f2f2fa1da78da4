// Frame and analysis events of scd, with memory and clock-gate activity counted over each frame's windows.
module power_probe (
  input logic       clk,
  input logic       rst_n,
  input logic       pixel_valid,
  input logic       pixel_user,
  input logic       pixel_last,
  input logic       ev_close,
  input logic       se_start,
  input logic       se_done,
  input logic       hd_start,
  input logic       hd_done,
  input logic       clr_start,
  input logic       clr_busy,
  input logic       cs_ce,
  input logic [2:0] thumb_ce,
  input logic [2:0] rf_ren,
  input logic [2:0] rf_wen,
  input logic       rs_ce,
  input logic [3:0] gate_enable
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int COUNTERS = 16;
  localparam string NAMES [COUNTERS] = '{
    "u_colsum.ce", "u_thumb_0.ce", "u_thumb_1.ce", "u_thumb_2.ce",
    "u_hist_0.ren", "u_hist_1.ren", "u_hist_2.ren", "u_hist_0.wen", "u_hist_1.wen", "u_hist_2.wen",
    "u_records.ce", "u_ds.u_gate", "u_hist.u_gate", "u_search.u_clock_gate", "u_gop.u_clock_gate", "cycles"
  };

  longint pixel_cycles;
  longint blank_cycles;
  longint cycle = 0;
  longint frame = 0;
  longint window_start = -1;
  string  window_kind = "";
  longint window_frame;
  real    window_from_ns;
  longint counts [COUNTERS];
  logic [COUNTERS-1:0] active;

  initial begin
    if (!$value$plusargs("probe_pixel_cycles=%d", pixel_cycles)) pixel_cycles = 0;
    if (!$value$plusargs("probe_blank_cycles=%d", blank_cycles)) blank_cycles = 0;
  end

  assign active = {1'b1, gate_enable[3], gate_enable[2], gate_enable[1], gate_enable[0], rs_ce,
                   rf_wen[2], rf_wen[1], rf_wen[0], rf_ren[2], rf_ren[1], rf_ren[0],
                   thumb_ce[2], thumb_ce[1], thumb_ce[0], cs_ce};

  // EDGE TIMES
  // A window runs from a quarter period before its first rising edge to a quarter period before the rising
  // edge after its last, so that it holds both edges of each of its cycles.
  real period_ns;
  initial if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8417;

  function automatic real boundary_ns();
    return $realtime - period_ns / 4.0;
  endfunction

  task automatic close_window();
    string line;
    line = $sformatf("PROBE window %s frame %0d cycles %0d from_ns %.4f to_ns %.4f", window_kind, window_frame,
                     cycle - window_start, window_from_ns, boundary_ns());
    for (int index = 0; index < COUNTERS - 1; index++) line = {line, $sformatf(" %s=%0d", NAMES[index], counts[index])};
    $display("%s", line);
    window_kind = "";
  endtask

  task automatic open_window(string kind, longint number);
    window_kind = kind;
    window_frame = number;
    window_start = cycle;
    window_from_ns = boundary_ns();
    for (int index = 0; index < COUNTERS; index++) counts[index] = 0;
  endtask

  // EVENTS
  // Edge c is the c-th rising edge of clk_core. Pixel beats are taken at the edge where the port samples them.
  always @(posedge clk) begin
    cycle++;
    if (window_kind == "pixel" && cycle - window_start == pixel_cycles) begin
      close_window();
      open_window("blank", window_frame);
    end else if (window_kind == "blank" && cycle - window_start == blank_cycles) begin
      close_window();
    end
    if (rst_n && pixel_valid && pixel_user) begin
      frame++;
      $display("PROBE first_pixel frame %0d edge %0d ns %.4f", frame, cycle, $realtime);
      if (pixel_cycles > 0) begin
        if (window_kind != "") close_window();
        open_window("pixel", frame);
      end
    end
    if (rst_n && pixel_valid && pixel_last) $display("PROBE line_end frame %0d edge %0d ns %.4f", frame, cycle, $realtime);
    if (ev_close) $display("PROBE close frame %0d edge %0d ns %.4f", frame, cycle, $realtime);
    if (clr_start) $display("PROBE clear_start frame %0d edge %0d ns %.4f", frame, cycle, $realtime);
    if (hd_start) $display("PROBE difference_start frame %0d edge %0d ns %.4f", frame, cycle, $realtime);
    if (hd_done) $display("PROBE difference_done frame %0d edge %0d ns %.4f", frame, cycle, $realtime);
    if (se_start) $display("PROBE search_start frame %0d edge %0d ns %.4f", frame, cycle, $realtime);
    if (se_done) $display("PROBE search_done frame %0d edge %0d ns %.4f", frame, cycle, $realtime);
    if (window_kind != "") begin
      for (int index = 0; index < COUNTERS; index++) counts[index] += longint'(active[index]);
    end
  end

  final begin
    if (window_kind != "") close_window();
    $display("PROBE end edges %0d ns %.4f", cycle, $realtime);
  end

endmodule

bind scd power_probe u_power_probe (
  .clk        (clk_core),
  .rst_n      (rst_core_n),
  .pixel_valid(s_axis_pix_tvalid),
  .pixel_user (s_axis_pix_tuser),
  .pixel_last (s_axis_pix_tlast),
  .ev_close   (ev_close),
  .se_start   (se_start),
  .se_done    (se_done),
  .hd_start   (hd_start),
  .hd_done    (hd_done),
  .clr_start  (clr_start),
  .clr_busy   (clr_busy),
  .cs_ce      (cs_ce),
  .thumb_ce   (thumb_ce),
  .rf_ren     (rf_ren),
  .rf_wen     (rf_wen),
  .rs_ce      (rs_ce),
  .gate_enable({u_gop.u_clock_gate.enable, u_search.u_clock_gate.enable, u_hist.u_gate.enable, u_ds.u_gate.enable})
);
