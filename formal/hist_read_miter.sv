module hist_read_miter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             px_valid,
  input  logic [12:0]      px_x,
  input  logic [12:0]      px_y,
  input  logic [9:0]       px_luma,
  input  logic             ev_sof,
  input  logic [12:0]      geo_width,
  input  logic [12:0]      geo_height,
  input  logic [1:0]       idx_cur,
  input  logic             tp_valid,
  input  logic [7:0]       tp_value,
  input  logic             hd_start,
  input  logic [1:0]       hd_idx_n,
  input  logic [1:0]       hd_idx_p,
  input  logic             clr_start,
  input  logic [1:0]       clr_idx,
  input  logic             abort,
  input  logic [2:0][63:0] stored_word,
  input  logic [2:0][63:0] other_word
);

  // ENGINES
  logic [20:0]      original_mom_s;
  logic [29:0]      original_mom_q;
  logic             original_count_busy;
  logic             original_hd_done;
  logic [25:0]      original_hd_value;
  logic             original_clr_busy;
  logic [2:0]       original_ren;
  logic [2:0][6:0]  original_raddr;
  logic [2:0][63:0] original_rdata;
  logic [2:0]       original_wen;
  logic [2:0][6:0]  original_waddr;
  logic [2:0][63:0] original_wdata;
  logic [2:0][63:0] original_wmask;
  logic [20:0]      mutant_mom_s;
  logic [29:0]      mutant_mom_q;
  logic             mutant_count_busy;
  logic             mutant_hd_done;
  logic [25:0]      mutant_hd_value;
  logic             mutant_clr_busy;
  logic [2:0]       mutant_ren;
  logic [2:0][6:0]  mutant_raddr;
  logic [2:0][63:0] mutant_rdata;
  logic [2:0]       mutant_wen;
  logic [2:0][6:0]  mutant_waddr;
  logic [2:0][63:0] mutant_wdata;
  logic [2:0][63:0] mutant_wmask;

  hist_engine original (
    .clk, .rst_n, .scan_en, .px_valid, .px_x, .px_y, .px_luma, .ev_sof, .geo_width, .geo_height, .idx_cur,
    .tp_valid, .tp_value, .hd_start, .hd_idx_n, .hd_idx_p, .clr_start, .clr_idx, .abort,
    .mom_s      (original_mom_s),
    .mom_q      (original_mom_q),
    .count_busy (original_count_busy),
    .hd_done    (original_hd_done),
    .hd_value   (original_hd_value),
    .clr_busy   (original_clr_busy),
    .rf_ren     (original_ren),
    .rf_raddr   (original_raddr),
    .rf_rdata   (original_rdata),
    .rf_wen     (original_wen),
    .rf_waddr   (original_waddr),
    .rf_wdata   (original_wdata),
    .rf_wmask   (original_wmask)
  );

  hist_engine_mutant mutant (
    .clk, .rst_n, .scan_en, .px_valid, .px_x, .px_y, .px_luma, .ev_sof, .geo_width, .geo_height, .idx_cur,
    .tp_valid, .tp_value, .hd_start, .hd_idx_n, .hd_idx_p, .clr_start, .clr_idx, .abort,
    .mom_s      (mutant_mom_s),
    .mom_q      (mutant_mom_q),
    .count_busy (mutant_count_busy),
    .hd_done    (mutant_hd_done),
    .hd_value   (mutant_hd_value),
    .clr_busy   (mutant_clr_busy),
    .rf_ren     (mutant_ren),
    .rf_raddr   (mutant_raddr),
    .rf_rdata   (mutant_rdata),
    .rf_wen     (mutant_wen),
    .rf_waddr   (mutant_waddr),
    .rf_wdata   (mutant_wdata),
    .rf_wmask   (mutant_wmask)
  );

  // HISTOGRAM MACROS
  // The writes are asserted equal below, so both copies hold the same words. A read of one address by both
  // copies in one cycle returns the same word, stored_word, which is free, so any content and any word returned
  // on a read of the address being written are covered. A read by one copy alone returns a free word of its own.
  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 3; macro++) begin
      if (original_ren[macro]) begin
        original_rdata[macro] <= stored_word[macro];
      end
      if (mutant_ren[macro]) begin
        mutant_rdata[macro] <= original_ren[macro] ? stored_word[macro] : other_word[macro];
      end
    end
  end

  // START
  // Both engines power up in the same state, whatever it is, and the first clock edge resets them.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

`define SAME(name) (original.name == mutant.name)

  logic same_count;
  logic same_moments;
  logic same_difference;
  logic same_clear;
  logic same_gate;

  assign same_count = `SAME(s0_valid) && `SAME(s0_x) && `SAME(s0_y) && `SAME(s0_bin) && `SAME(width_x3) &&
                      `SAME(height_x3) && `SAME(s1_valid) && `SAME(s2_valid) && `SAME(wr_valid) && `SAME(s1_addr) &&
                      `SAME(s1_odd) && `SAME(s1_idx) && `SAME(s2_addr) && `SAME(s2_odd) && `SAME(s2_idx) &&
                      `SAME(s2_near) && `SAME(s2_far) && `SAME(wr_addr) && `SAME(wr_odd) && `SAME(wr_idx);
  assign same_moments = `SAME(square_valid) && `SAME(square) && `SAME(mom_s) && `SAME(mom_q);
  assign same_difference = `SAME(diff_run) && `SAME(e1_valid) && `SAME(e2_valid) && `SAME(e3_valid) &&
                           `SAME(hd_done) && `SAME(diff_addr) && `SAME(diff_idx_n) && `SAME(diff_idx_p) &&
                           `SAME(e1_last) && `SAME(e2_last) && `SAME(e3_last) && `SAME(hd_value);
  assign same_clear = `SAME(clear_run) && `SAME(clear_addr) && `SAME(clear_idx);
  assign same_gate = `SAME(u_gate.u_icg.enable_latched);

  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (same_count && same_moments && same_difference && same_clear && same_gate && `SAME(wr_word) &&
              `SAME(wr2_word) && `SAME(word_n) && `SAME(word_p) && `SAME(even_diff) && `SAME(odd_diff));
      assume (original_rdata == mutant_rdata);
    end
  end

  // DIFFERENCE START
  // Frame control raises hd_start one cycle after its launch, which needs a drained frame, so never while a
  // difference is under way or draining. Without this, a start that changes the indices under a running
  // difference would add words read before the start. The proof of frame control's start (hd_start.sby) shows it.
  always_comb begin
    if (!first && (original.diff_run || original.e1_valid || original.e2_valid || original.e3_valid)) begin
      assume (!hd_start);
    end
  end

  // WORDS IN FLIGHT
  // Words that the mutant's extra reads can change are asserted equal only where a valid stage uses them.

  // OUTPUTS
  // The macro ports are compared from the first edge on, which resets both engines.
  always_comb begin
    moments: assert (original_mom_s == mutant_mom_s && original_mom_q == mutant_mom_q);
    busy: assert (original_count_busy == mutant_count_busy && original_clr_busy == mutant_clr_busy);
    difference: assert (original_hd_done == mutant_hd_done && original_hd_value == mutant_hd_value);
    writes: assert (first || (original_wen == mutant_wen && original_waddr == mutant_waddr &&
                              original_wdata == mutant_wdata && original_wmask == mutant_wmask));
    reads: assert (first || (original_ren[0] == mutant_ren[0] && original_ren[2] == mutant_ren[2] &&
                             (!original_ren[1] || mutant_ren[1])));
    read_addresses: assert (first || ((!original_ren[0] || original_raddr[0] == mutant_raddr[0]) &&
                                      (!original_ren[1] || original_raddr[1] == mutant_raddr[1]) &&
                                      (!original_ren[2] || original_raddr[2] == mutant_raddr[2])));
  end

  // STATE
  // Asserted as well, so that the property is inductive.
  always_comb begin
    count_state: assert (same_count && same_gate);
    moment_state: assert (same_moments);
    difference_state: assert (same_difference);
    clear_state: assert (same_clear);
    count_words: assert (first || !original.wr_valid || `SAME(wr_word));
    bypass_words: assert (first || !original.s2_valid || ((!original.s2_near || `SAME(wr_word)) &&
                                                           (!original.s2_far || `SAME(wr2_word))));
    other_reads: assert (first || (original_rdata[0] == mutant_rdata[0] && original_rdata[2] == mutant_rdata[2]));
    count_read: assert (first || !original.s2_valid || original.s2_idx != 2'd1 ||
                        original_rdata[1] == mutant_rdata[1]);
    difference_read: assert (first || !original.e1_valid ||
                             (original.diff_idx_n != 2'd1 && original.diff_idx_p != 2'd1) ||
                             original_rdata[1] == mutant_rdata[1]);
    difference_words: assert (first || !original.e2_valid || (`SAME(word_n) && `SAME(word_p)));
    difference_counts: assert (first || !original.e3_valid || (`SAME(even_diff) && `SAME(odd_diff)));
  end

endmodule
