// Histogram engine: region bin counts, thumbnail moments, histogram difference and clear.
module hist_engine (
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
  output logic [20:0]      mom_s,
  output logic [29:0]      mom_q,
  output logic             count_busy,
  input  logic             hd_start,
  input  logic [1:0]       hd_idx_n,
  input  logic [1:0]       hd_idx_p,
  output logic             hd_done,
  output logic [25:0]      hd_value,
  input  logic             clr_start,
  input  logic [1:0]       clr_idx,
  output logic             clr_busy,
  input  logic             abort,
  output logic [2:0]       rf_ren,
  output logic [2:0][6:0]  rf_raddr,
  input  logic [2:0][63:0] rf_rdata,
  output logic [2:0]       rf_wen,
  output logic [2:0][6:0]  rf_waddr,
  output logic [2:0][63:0] rf_wdata,
  output logic [2:0][63:0] rf_wmask
);

  // CLOCK GATE
  logic s0_valid;
  logic s1_valid;
  logic s2_valid;
  logic wr_valid;
  logic square_valid;
  logic diff_run;
  logic e1_valid;
  logic e2_valid;
  logic e3_valid;
  logic clear_run;
  logic gate_enable;
  logic gated_clk;

  // The last write is presented in the cycle that this falls, so a read issued from then on sees it
  assign count_busy = px_valid | s0_valid | s1_valid | s2_valid | tp_valid | square_valid;

  // Open in reset too, so the gated accumulators take their reset value
  assign gate_enable = ~rst_n | count_busy | hd_start | diff_run | e1_valid | e2_valid | e3_valid | clr_start
                     | clear_run;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // REGION AND BIN
  // Region rx counts the boundaries W, 2W and 3W that 4x reaches, and ry those of H against 4y
  logic [12:0] s0_x;
  logic [12:0] s0_y;
  logic [3:0]  s0_bin;
  logic [14:0] width_x3;
  logic [14:0] height_x3;
  logic [14:0] x_scaled;
  logic [14:0] y_scaled;
  logic [1:0]  region_x;
  logic [1:0]  region_y;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= px_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    s0_x <= px_x;
    s0_y <= px_y;
    s0_bin <= px_luma[9:6];
    width_x3 <= {2'd0, geo_width} + {1'b0, geo_width, 1'b0};
    height_x3 <= {2'd0, geo_height} + {1'b0, geo_height, 1'b0};
  end

  always_comb begin
    x_scaled = {s0_x, 2'd0};
    y_scaled = {s0_y, 2'd0};
    region_x = 2'(x_scaled >= {2'd0, geo_width})
             + 2'(x_scaled >= {1'b0, geo_width, 1'b0})
             + 2'(x_scaled >= width_x3);
    region_y = 2'(y_scaled >= {2'd0, geo_height})
             + 2'(y_scaled >= {1'b0, geo_height, 1'b0})
             + 2'(y_scaled >= height_x3);
  end

  // COUNT PIPELINE
  // Word 8 region + bin / 2 holds the even bin in bits 21:0 and the odd bin in bits 43:22. A read misses the
  // writes of the two pixels ahead of it, so their words come from the write stage, and the last one loops back
  // to the increment within one cycle. The compare leaves out the macro index, because pixels of two frames only
  // meet here when the new frame's histogram is never read.
  // The macro index is taken in the cycle after the pixel arrives, when frame control already shows the index of
  // a frame that starts with that pixel.
  logic [6:0]  s1_addr;
  logic        s1_odd;
  logic [1:0]  s1_idx;
  logic        near_hit;
  logic        far_hit;
  logic [6:0]  s2_addr;
  logic        s2_odd;
  logic [1:0]  s2_idx;
  logic        s2_near;
  logic        s2_far;
  logic [43:0] macro_word;
  logic [43:0] word;
  logic [21:0] even_next;
  logic [21:0] odd_next;
  logic [6:0]  wr_addr;
  logic        wr_odd;
  logic [1:0]  wr_idx;
  logic [43:0] wr_word;
  logic [43:0] wr2_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      wr_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
      wr_valid <= s2_valid;
    end
  end

  always_comb begin
    near_hit = s2_valid & (s1_addr == s2_addr);
    far_hit = wr_valid & (s1_addr == wr_addr);
  end

  always_comb begin
    case (s2_idx)
      2'd1:    macro_word = rf_rdata[1][43:0];
      2'd2:    macro_word = rf_rdata[2][43:0];
      default: macro_word = rf_rdata[0][43:0];
    endcase
    if (s2_near) begin
      word = wr_word;
    end else if (s2_far) begin
      word = wr2_word;
    end else begin
      word = macro_word;
    end
    even_next = word[21:0] + 22'd1;
    odd_next = word[43:22] + 22'd1;
  end

  always_ff @(posedge gated_clk) begin
    s1_addr <= {region_y, region_x, s0_bin[3:1]};
    s1_odd <= s0_bin[0];
    s1_idx <= idx_cur;
    s2_addr <= s1_addr;
    s2_odd <= s1_odd;
    s2_idx <= s1_idx;
    s2_near <= near_hit;
    s2_far <= far_hit;
    wr_addr <= s2_addr;
    wr_odd <= s2_odd;
    wr_idx <= s2_idx;
    wr_word <= s2_odd ? {odd_next, word[21:0]} : {word[43:22], even_next};
    wr2_word <= wr_word;
  end

  // THUMBNAIL MOMENTS
  logic [15:0] square;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= tp_valid & ~ev_sof;
    end
  end

  always_ff @(posedge gated_clk) begin
    square <= tp_value * tp_value;
    if (!rst_n | ev_sof) begin
      mom_s <= 21'd0;
      mom_q <= 30'd0;
    end else begin
      if (tp_valid) begin
        mom_s <= mom_s + {13'd0, tp_value};
      end
      if (square_valid) begin
        mom_q <= mom_q + {14'd0, square};
      end
    end
  end

  // HISTOGRAM DIFFERENCE
  // Words of n and n-1 are read together, one address a cycle, and both counts of a word are compared.
  logic [6:0]  diff_addr;
  logic [1:0]  diff_idx_n;
  logic [1:0]  diff_idx_p;
  logic        e1_last;
  logic        e2_last;
  logic        e3_last;
  logic [43:0] word_n;
  logic [43:0] word_p;
  logic [21:0] even_diff;
  logic [21:0] odd_diff;

  always_ff @(posedge clk) begin
    if (!rst_n | abort) begin
      diff_run <= 1'b0;
      e1_valid <= 1'b0;
      e2_valid <= 1'b0;
      e3_valid <= 1'b0;
      hd_done <= 1'b0;
    end else begin
      if (hd_start) begin
        diff_run <= 1'b1;
      end else if (diff_addr == 7'd127) begin
        diff_run <= 1'b0;
      end
      e1_valid <= diff_run;
      e2_valid <= e1_valid;
      e3_valid <= e2_valid;
      hd_done <= e3_valid & e3_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (hd_start) begin
      diff_addr <= 7'd0;
      diff_idx_n <= hd_idx_n;
      diff_idx_p <= hd_idx_p;
    end else if (diff_run) begin
      diff_addr <= diff_addr + 7'd1;
    end
    e1_last <= (diff_addr == 7'd127);
    e2_last <= e1_last;
    e3_last <= e2_last;
    case (diff_idx_n)
      2'd1:    word_n <= rf_rdata[1][43:0];
      2'd2:    word_n <= rf_rdata[2][43:0];
      default: word_n <= rf_rdata[0][43:0];
    endcase
    case (diff_idx_p)
      2'd1:    word_p <= rf_rdata[1][43:0];
      2'd2:    word_p <= rf_rdata[2][43:0];
      default: word_p <= rf_rdata[0][43:0];
    endcase
    even_diff <= (word_n[21:0] >= word_p[21:0]) ? word_n[21:0] - word_p[21:0] : word_p[21:0] - word_n[21:0];
    odd_diff <= (word_n[43:22] >= word_p[43:22]) ? word_n[43:22] - word_p[43:22] : word_p[43:22] - word_n[43:22];
    if (!rst_n | hd_start) begin
      hd_value <= 26'd0;
    end else if (e3_valid) begin
      hd_value <= hd_value + {4'd0, even_diff} + {4'd0, odd_diff};
    end
  end

  // HISTOGRAM CLEAR
  logic [6:0] clear_addr;
  logic [1:0] clear_idx;

  assign clr_busy = clear_run;

  always_ff @(posedge clk) begin
    if (!rst_n | abort | ev_sof) begin
      clear_run <= 1'b0;
    end else if (clr_start) begin
      clear_run <= 1'b1;
    end else if (clear_addr == 7'd127) begin
      clear_run <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (clr_start) begin
      clear_addr <= 7'd0;
      clear_idx <= clr_idx;
    end else if (clear_run) begin
      clear_addr <= clear_addr + 7'd1;
    end
  end

  // MACRO PORTS
  // A count write carries the new count in both halves, and its mask lets only its own half through. The clear
  // writes whole words.
  logic [2:0]  count_read;
  logic [2:0]  diff_read;
  logic [2:0]  count_write;
  logic [2:0]  clear_write;
  logic [21:0] count_value;
  logic [63:0] count_mask;

  always_comb begin
    count_value = wr_odd ? wr_word[43:22] : wr_word[21:0];
    count_mask = wr_odd ? {20'd0, {22{1'b1}}, 22'd0} : {42'd0, {22{1'b1}}};
    for (int macro = 0; macro < 3; macro++) begin
      count_read[macro] = s1_valid & (s1_idx == 2'(macro));
      diff_read[macro] = diff_run & ((diff_idx_n == 2'(macro)) | (diff_idx_p == 2'(macro)));
      rf_ren[macro] = count_read[macro] | diff_read[macro];
      rf_raddr[macro] = count_read[macro] ? s1_addr : diff_addr;
      count_write[macro] = wr_valid & (wr_idx == 2'(macro));
      clear_write[macro] = clear_run & (clear_idx == 2'(macro));
      rf_wen[macro] = count_write[macro] | clear_write[macro];
      rf_waddr[macro] = count_write[macro] ? wr_addr : clear_addr;
      rf_wdata[macro] = count_write[macro] ? {20'd0, count_value, count_value} : 64'd0;
      rf_wmask[macro] = count_write[macro] ? count_mask : {64{1'b1}};
    end
  end

endmodule
