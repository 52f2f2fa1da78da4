// AXI4-Lite register file on clk_cfg, with the sticky status bits and the core counter reads.
module cfg_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic [15:0] set_width,
  output logic [15:0] set_height,
  output logic [2:0]  set_scale,
  output logic [21:0] set_cut_sad_thr,
  output logic [25:0] set_cut_hd_thr,
  output logic [21:0] set_flash_sad_thr,
  output logic [6:0]  set_fade_w_thr,
  output logic [6:0]  set_fade_o_thr,
  output logic [6:0]  set_weight_floor,
  output logic [15:0] set_key_interval,
  output logic [7:0]  set_key_window,
  output logic [2:0]  set_max_b,

  input  logic [5:0]  status_events,      // clk_core, each event two cycles long
  input  logic [31:0] cnt_frames,         // clk_core counters from here on
  input  logic [31:0] cnt_pixels,
  input  logic [31:0] cnt_analysis_last,
  input  logic [31:0] cnt_analysis_max,
  input  logic [31:0] cnt_candidates,
  input  logic [31:0] cnt_search_cycles,
  input  logic [31:0] cnt_records,
  input  logic [31:0] mv_sum
);

  // ADDRESS MAP
  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_STATUS        = 12'h004;
  localparam logic [11:0] ADDR_FRAME_SIZE    = 12'h008;
  localparam logic [11:0] ADDR_SCALE         = 12'h00C;
  localparam logic [11:0] ADDR_CUT_SAD_THR   = 12'h010;
  localparam logic [11:0] ADDR_CUT_HD_THR    = 12'h014;
  localparam logic [11:0] ADDR_FLASH_SAD_THR = 12'h018;
  localparam logic [11:0] ADDR_FADE_THR      = 12'h01C;
  localparam logic [11:0] ADDR_WEIGHT_FLOOR  = 12'h020;
  localparam logic [11:0] ADDR_GOP           = 12'h024;
  localparam logic [11:0] ADDR_FRAMES        = 12'h040;
  localparam logic [11:0] ADDR_PIXELS        = 12'h044;
  localparam logic [11:0] ADDR_ANALYSIS_LAST = 12'h048;
  localparam logic [11:0] ADDR_ANALYSIS_MAX  = 12'h04C;
  localparam logic [11:0] ADDR_CANDIDATES    = 12'h050;
  localparam logic [11:0] ADDR_SEARCH_CYCLES = 12'h054;
  localparam logic [11:0] ADDR_RECORDS       = 12'h058;
  localparam logic [11:0] ADDR_MV_SUM        = 12'h05C;

  localparam logic [31:0] BLOCK_ID = 32'h5343_4401;

  // RESET VALUES
  localparam logic [31:0] RESET_FRAME_SIZE = 32'h0870_0F00;
  localparam logic [31:0] RESET_SCALE      = 32'h0000_0005;
  localparam logic [31:0] RESET_CUT_SAD    = 32'h0001_8000;
  localparam logic [31:0] RESET_CUT_HD     = 32'h0040_0000;
  localparam logic [31:0] RESET_FLASH_SAD  = 32'h0000_8000;
  localparam logic [31:0] RESET_FADE       = 32'h0000_0804;
  localparam logic [31:0] RESET_FLOOR      = 32'h0000_0010;
  localparam logic [31:0] RESET_GOP        = 32'h031E_0078;

  logic [5:0] status;

  // REGISTER VIEWS
  logic [31:0] word_frame_size;
  logic [31:0] word_scale;
  logic [31:0] word_cut_sad;
  logic [31:0] word_cut_hd;
  logic [31:0] word_flash_sad;
  logic [31:0] word_fade;
  logic [31:0] word_floor;
  logic [31:0] word_gop;

  assign word_frame_size = {set_height, set_width};
  assign word_scale = {29'd0, set_scale};
  assign word_cut_sad = {10'd0, set_cut_sad_thr};
  assign word_cut_hd = {6'd0, set_cut_hd_thr};
  assign word_flash_sad = {10'd0, set_flash_sad_thr};
  assign word_fade = {17'd0, set_fade_o_thr, 1'b0, set_fade_w_thr};
  assign word_floor = {25'd0, set_weight_floor};
  assign word_gop = {5'd0, set_max_b, set_key_window, set_key_interval};

  // WRITE CHANNELS
  logic        aw_full;
  logic        w_full;
  logic [11:0] aw_addr;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        aw_take;
  logic        w_take;
  logic        write_now;
  logic        aw_full_next;
  logic        w_full_next;
  logic        bvalid_next;

  assign aw_take = s_axil_awvalid & s_axil_awready;
  assign w_take = s_axil_wvalid & s_axil_wready;
  assign write_now = aw_full & w_full;
  assign aw_full_next = aw_take | (aw_full & ~write_now);
  assign w_full_next = w_take | (w_full & ~write_now);
  assign bvalid_next = write_now | (s_axil_bvalid & ~s_axil_bready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_bvalid <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      s_axil_awready <= ~aw_full_next & ~bvalid_next;
      s_axil_wready <= ~w_full_next & ~bvalid_next;
      s_axil_bvalid <= bvalid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_take) begin
      aw_addr <= s_axil_awaddr;
    end
    if (w_take) begin
      w_data <= s_axil_wdata;
      w_strb <= s_axil_wstrb;
    end
  end

  assign s_axil_bresp = 2'b00;

  // BYTE MERGE
  logic [31:0] write_old;
  logic [31:0] write_new;

  always_comb begin
    case (aw_addr)
      ADDR_FRAME_SIZE:    write_old = word_frame_size;
      ADDR_SCALE:         write_old = word_scale;
      ADDR_CUT_SAD_THR:   write_old = word_cut_sad;
      ADDR_CUT_HD_THR:    write_old = word_cut_hd;
      ADDR_FLASH_SAD_THR: write_old = word_flash_sad;
      ADDR_FADE_THR:      write_old = word_fade;
      ADDR_WEIGHT_FLOOR:  write_old = word_floor;
      ADDR_GOP:           write_old = word_gop;
      default:            write_old = '0;
    endcase
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      write_new[8*lane +: 8] = w_strb[lane] ? w_data[8*lane +: 8] : write_old[8*lane +: 8];
    end
  end

  // SETTINGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_width <= RESET_FRAME_SIZE[15:0];
      set_height <= RESET_FRAME_SIZE[31:16];
      set_scale <= RESET_SCALE[2:0];
      set_cut_sad_thr <= RESET_CUT_SAD[21:0];
      set_cut_hd_thr <= RESET_CUT_HD[25:0];
      set_flash_sad_thr <= RESET_FLASH_SAD[21:0];
      set_fade_w_thr <= RESET_FADE[6:0];
      set_fade_o_thr <= RESET_FADE[14:8];
      set_weight_floor <= RESET_FLOOR[6:0];
      set_key_interval <= RESET_GOP[15:0];
      set_key_window <= RESET_GOP[23:16];
      set_max_b <= RESET_GOP[26:24];
    end else if (write_now) begin
      case (aw_addr)
        ADDR_FRAME_SIZE: begin
          set_width <= write_new[15:0];
          set_height <= write_new[31:16];
        end
        ADDR_SCALE: begin
          set_scale <= write_new[2:0];
        end
        ADDR_CUT_SAD_THR: begin
          set_cut_sad_thr <= write_new[21:0];
        end
        ADDR_CUT_HD_THR: begin
          set_cut_hd_thr <= write_new[25:0];
        end
        ADDR_FLASH_SAD_THR: begin
          set_flash_sad_thr <= write_new[21:0];
        end
        ADDR_FADE_THR: begin
          set_fade_w_thr <= write_new[6:0];
          set_fade_o_thr <= write_new[14:8];
        end
        ADDR_WEIGHT_FLOOR: begin
          set_weight_floor <= write_new[6:0];
        end
        ADDR_GOP: begin
          set_key_interval <= write_new[15:0];
          set_key_window <= write_new[23:16];
          set_max_b <= write_new[26:24];
        end
        default: begin
        end
      endcase
    end
  end

  // STICKY STATUS
  // An event at the clearing edge keeps its bit.
  logic [5:0] status_clear;

  assign status_clear = (write_now && aw_addr == ADDR_STATUS && w_strb[0]) ? w_data[5:0] : 6'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= 6'd0;
    end else begin
      status <= (status & ~status_clear) | status_events;
    end
  end

  // READ CHANNEL
  // The read select takes the address port directly, because the data must be the register as it stood
  // at the edge that takes the address. Counters are core flops read as plain synchronous paths.
  logic        ar_take;
  logic        rvalid_next;
  logic [31:0] read_word;

  assign ar_take = s_axil_arvalid & s_axil_arready;
  assign rvalid_next = ar_take | (s_axil_rvalid & ~s_axil_rready);

  always_comb begin
    case (s_axil_araddr)
      ADDR_ID:            read_word = BLOCK_ID;
      ADDR_STATUS:        read_word = {26'd0, status};
      ADDR_FRAME_SIZE:    read_word = word_frame_size;
      ADDR_SCALE:         read_word = word_scale;
      ADDR_CUT_SAD_THR:   read_word = word_cut_sad;
      ADDR_CUT_HD_THR:    read_word = word_cut_hd;
      ADDR_FLASH_SAD_THR: read_word = word_flash_sad;
      ADDR_FADE_THR:      read_word = word_fade;
      ADDR_WEIGHT_FLOOR:  read_word = word_floor;
      ADDR_GOP:           read_word = word_gop;
      ADDR_FRAMES:        read_word = cnt_frames;
      ADDR_PIXELS:        read_word = cnt_pixels;
      ADDR_ANALYSIS_LAST: read_word = cnt_analysis_last;
      ADDR_ANALYSIS_MAX:  read_word = cnt_analysis_max;
      ADDR_CANDIDATES:    read_word = cnt_candidates;
      ADDR_SEARCH_CYCLES: read_word = cnt_search_cycles;
      ADDR_RECORDS:       read_word = cnt_records;
      ADDR_MV_SUM:        read_word = mv_sum;
      default:            read_word = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axil_arready <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_rdata <= '0;
    end else begin
      s_axil_arready <= ~rvalid_next;
      s_axil_rvalid <= rvalid_next;
      if (ar_take) begin
        s_axil_rdata <= read_word;
      end
    end
  end

  assign s_axil_rresp = 2'b00;

endmodule
