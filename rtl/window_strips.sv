// Working strip, shadow strip and block register that feed the SAD lanes.
module window_strips #(
  parameter int RANGE = 16
) (
  input  logic                 gated_clk,
  input  logic                 chunk_valid,
  input  logic [7:0][7:0]      chunk,
  input  logic                 working_load,
  input  logic                 block_valid,
  input  logic [7:0][7:0]      block_row,
  output logic [7:0][7:0][7:0] ref_px,        // row, column
  output logic [7:0][7:0][7:0] cur_px
);

  localparam int WIDTH = 8 + 2 * RANGE;
  localparam int CHUNKS = WIDTH / 8;

  // SHADOW STRIP
  // Chunks enter at the last slot and move down one slot a chunk, so five chunks move it one row.
  logic [8*CHUNKS-1:0][7:0][7:0] shadow;

  always_ff @(posedge gated_clk) begin
    if (chunk_valid) begin
      shadow <= {chunk, shadow[8*CHUNKS-1:1]};
    end
  end

  // WORKING STRIP
  // Shifts one column a candidate; the lanes read columns 0 to 7 only.
  logic [7:0][WIDTH-1:0][7:0] working;

  always_ff @(posedge gated_clk) begin
    for (int r = 0; r < 8; r++) begin
      if (working_load) begin
        working[r] <= shadow[r*CHUNKS +: CHUNKS];
      end else begin
        working[r] <= {working[r][0], working[r][WIDTH-1:1]};
      end
    end
  end

  // BLOCK REGISTER
  logic [7:0][7:0][7:0] block;

  always_ff @(posedge gated_clk) begin
    if (block_valid) begin
      block <= {block_row, block[7:1]};
    end
  end

  // LANE VIEW
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      ref_px[r] = working[r][7:0];
    end
  end

  assign cur_px = block;

endmodule
