module window_loader_miter (
  input  logic              clk,
  input  logic              gate_enable,
  input  logic              rst_n,
  input  logic              cancel,
  input  logic [6:0]        last_x,
  input  logic [6:0]        last_y,
  input  logic [1:0]        idx_block,
  input  logic [1:0]        idx_ref1,
  input  logic [1:0]        idx_ref2,
  input  logic [6:0]        weight,
  input  logic [7:0]        offset,
  input  logic              row_start,
  input  logic              row_prefill,
  input  logic [5:0]        row_first,
  input  logic [3:0]        row_bx,
  input  logic [3:0]        row_by,
  input  logic              row_ref2,
  input  logic              block_start,
  input  logic [3:0]        block_bx,
  input  logic [3:0]        block_by,
  input  logic [2:0][255:0] thumb_rdata,
  input  logic              working_load,
  input  logic              tw_ce,
  input  logic              tw_we,
  input  logic [7:0]        tw_addr,
  input  logic [1:0]        idx_open
);

  // CLOCK GATE
  logic gated_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  // LOADERS
  logic                 original_ta_ce;
  logic [1:0]           original_ta_idx;
  logic [7:0]           original_ta_addr;
  logic                 original_tb_ce;
  logic [1:0]           original_tb_idx;
  logic [7:0]           original_tb_addr;
  logic                 original_chunk_valid;
  logic [7:0][7:0]      original_chunk;
  logic                 original_block_valid;
  logic [7:0][7:0]      original_block_row;
  logic                 mutant_ta_ce;
  logic [1:0]           mutant_ta_idx;
  logic [7:0]           mutant_ta_addr;
  logic                 mutant_tb_ce;
  logic [1:0]           mutant_tb_idx;
  logic [7:0]           mutant_tb_addr;
  logic                 mutant_chunk_valid;
  logic [7:0][7:0]      mutant_chunk;
  logic                 mutant_block_valid;
  logic [7:0][7:0]      mutant_block_row;

  window_loader #(
    .RANGE (16)
  ) original (
    .clk, .gated_clk, .rst_n, .cancel, .last_x, .last_y, .idx_block, .idx_ref1, .idx_ref2, .weight, .offset,
    .row_start, .row_prefill, .row_first, .row_bx, .row_by, .row_ref2, .block_start, .block_bx, .block_by,
    .thumb_rdata,
    .ta_ce       (original_ta_ce),
    .ta_idx      (original_ta_idx),
    .ta_addr     (original_ta_addr),
    .tb_ce       (original_tb_ce),
    .tb_idx      (original_tb_idx),
    .tb_addr     (original_tb_addr),
    .chunk_valid (original_chunk_valid),
    .chunk       (original_chunk),
    .block_valid (original_block_valid),
    .block_row   (original_block_row)
  );

  window_loader_mutant #(
    .RANGE (16)
  ) mutant (
    .clk, .gated_clk, .rst_n, .cancel, .last_x, .last_y, .idx_block, .idx_ref1, .idx_ref2, .weight, .offset,
    .row_start, .row_prefill, .row_first, .row_bx, .row_by, .row_ref2, .block_start, .block_bx, .block_by,
    .thumb_rdata,
    .ta_ce       (mutant_ta_ce),
    .ta_idx      (mutant_ta_idx),
    .ta_addr     (mutant_ta_addr),
    .tb_ce       (mutant_tb_ce),
    .tb_idx      (mutant_tb_idx),
    .tb_addr     (mutant_tb_addr),
    .chunk_valid (mutant_chunk_valid),
    .chunk       (mutant_chunk),
    .block_valid (mutant_block_valid),
    .block_row   (mutant_block_row)
  );

  // READERS
  // ta_addr is read only by the macro select of the top level and block_row only by the strips. The
  // outputs that blk_y cannot reach (chunk, and ref_px of the strips) are left to the cone check, because
  // the multipliers in their path make the solver stall.
  logic [2:0]           original_thumb_ce;
  logic [2:0]           original_thumb_we;
  logic [2:0][7:0]      original_thumb_addr;
  logic [7:0][7:0][7:0] original_ref_px;
  logic [7:0][7:0][7:0] original_cur_px;
  logic [2:0]           mutant_thumb_ce;
  logic [2:0]           mutant_thumb_we;
  logic [2:0][7:0]      mutant_thumb_addr;
  logic [7:0][7:0][7:0] mutant_ref_px;
  logic [7:0][7:0][7:0] mutant_cur_px;

  thumb_select original_select (
    .tw_ce, .tw_we, .tw_addr, .idx_open,
    .ta_ce   (original_ta_ce),
    .ta_idx  (original_ta_idx),
    .ta_addr (original_ta_addr),
    .tb_ce   (original_tb_ce),
    .tb_idx  (original_tb_idx),
    .tb_addr (original_tb_addr),
    .ce      (original_thumb_ce),
    .we      (original_thumb_we),
    .addr    (original_thumb_addr)
  );

  thumb_select mutant_select (
    .tw_ce, .tw_we, .tw_addr, .idx_open,
    .ta_ce   (mutant_ta_ce),
    .ta_idx  (mutant_ta_idx),
    .ta_addr (mutant_ta_addr),
    .tb_ce   (mutant_tb_ce),
    .tb_idx  (mutant_tb_idx),
    .tb_addr (mutant_tb_addr),
    .ce      (mutant_thumb_ce),
    .we      (mutant_thumb_we),
    .addr    (mutant_thumb_addr)
  );

  window_strips #(
    .RANGE (16)
  ) original_strips (
    .gated_clk, .working_load,
    .chunk_valid (original_chunk_valid),
    .chunk       (original_chunk),
    .block_valid (original_block_valid),
    .block_row   (original_block_row),
    .ref_px      (original_ref_px),
    .cur_px      (original_cur_px)
  );

  window_strips #(
    .RANGE (16)
  ) mutant_strips (
    .gated_clk, .working_load,
    .chunk_valid (mutant_chunk_valid),
    .chunk       (mutant_chunk),
    .block_valid (mutant_block_valid),
    .block_row   (mutant_block_row),
    .ref_px      (mutant_ref_px),
    .cur_px      (mutant_cur_px)
  );

  // START
  // Both sides power up in the same state, whatever it is, and the first clock edge resets them.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

`define SAME(name) (original.name == mutant.name)

  logic same_window;
  logic same_block;
  logic same_ports;
  logic same_strip;
  logic same_rows;

  assign same_window = `SAME(win_busy) && `SAME(win_rows_left) && `SAME(win_chunk) && `SAME(win_y) &&
                       `SAME(win_tile) && `SAME(win_tile_first) && `SAME(win_idx) && `SAME(win_weighted) &&
                       `SAME(b1_valid) && `SAME(b1_tile_row) && `SAME(b1_tile_col) && `SAME(b1_row) &&
                       `SAME(b1_mode) && `SAME(b1_idx) && `SAME(b1_weighted) && `SAME(b2_row) && `SAME(b2_mode) &&
                       `SAME(b2_weighted) && `SAME(b3_valid) && `SAME(b3_select) && `SAME(b3_row) &&
                       `SAME(b3_mode) && `SAME(b3_weighted) && `SAME(b4_valid) && `SAME(b4_row) && `SAME(b4_mode) &&
                       `SAME(b4_weighted) && `SAME(b5_valid) && `SAME(b5_weighted) && `SAME(b5_factor) &&
                       `SAME(b6_valid) && `SAME(b6_bias) && `SAME(tile_b);
  assign same_block = `SAME(blk_busy) && `SAME(blk_row) && `SAME(blk_tile) && `SAME(a1_valid) &&
                      `SAME(a1_tile_col) && `SAME(a1_edge) && `SAME(a2_edge) && `SAME(a3_valid) && `SAME(a3_select) &&
                      `SAME(a3_edge) && `SAME(a4_valid) && `SAME(a4_edge) && `SAME(tile_a);
  assign same_ports = `SAME(ta_ce) && `SAME(ta_idx) && `SAME(tb_ce) && `SAME(tb_idx) && `SAME(tb_addr);
  assign same_strip = original_strips.block == mutant_strips.block;
  assign same_rows = `SAME(blk_y) && `SAME(a1_tile_row) && `SAME(a1_row) && `SAME(ta_addr) && `SAME(a2_row) &&
                     `SAME(a3_row) && `SAME(a4_row);

  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (same_window && same_block && same_ports && same_strip && same_rows);
    end
  end

  // OUTPUTS
  always_comb begin
    read_ports: assert (original_ta_ce == mutant_ta_ce && original_ta_idx == mutant_ta_idx &&
                        original_tb_ce == mutant_tb_ce && original_tb_idx == mutant_tb_idx &&
                        original_tb_addr == mutant_tb_addr);
    valids: assert (original_chunk_valid == mutant_chunk_valid && original_block_valid == mutant_block_valid);
    macro_pins: assert (original_thumb_ce == mutant_thumb_ce && original_thumb_we == mutant_thumb_we &&
                        original_thumb_addr == mutant_thumb_addr);
    block_pixels: assert (original_cur_px == mutant_cur_px);
  end

  // STATE
  // Asserted as well, so that the property is inductive. The registers behind blk_y are equal only
  // while their stage is valid.
  always_comb begin
    window_state: assert (same_window);
    block_state: assert (same_block);
    strip_state: assert (same_strip);
    block_rows: assert (!original.blk_busy || `SAME(blk_y));
    stage_1_rows: assert (!original.a1_valid || (`SAME(a1_tile_row) && `SAME(a1_row)));
    stage_2_rows: assert (!original.ta_ce || (`SAME(ta_addr) && `SAME(a2_row)));
    stage_3_rows: assert (!original.a3_valid || `SAME(a3_row));
    stage_4_rows: assert (!original.a4_valid || `SAME(a4_row));
  end

endmodule
