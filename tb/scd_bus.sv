interface scd_bus;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  longint cycle = 0;                // index of the latest clk_core rising edge

  // PIXEL STREAM
  logic [15:0] s_axis_pix_tdata = 16'h0;
  logic s_axis_pix_tvalid = 1'b0;
  logic s_axis_pix_tuser = 1'b0;
  logic s_axis_pix_tlast = 1'b0;

  // RECORD STREAM
  logic [127:0] m_axis_rec_tdata;
  logic m_axis_rec_tvalid;
  logic m_axis_rec_tlast;
  logic m_axis_rec_tready = 1'b0;

  // AXI4-LITE
  logic [11:0] s_axil_awaddr = 12'h0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = 32'h0;
  logic [3:0] s_axil_wstrb = 4'h0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = 12'h0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;

  // SCAN
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h0;
  logic [7:0] scan_out;

endinterface
