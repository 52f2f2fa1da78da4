module scd_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import scd_suite_pkg::*;

  scd_bus bus ();

  // DUT INPUTS
  // The bench's writes reach the DUT through nonblocking copies, made at time zero and on every change. With
  // blocking writes straight into the ports, the simulator read stale register selects in a netlist.
  logic rst_core_n;
  logic rst_cfg_n;
  logic [15:0] s_axis_pix_tdata;
  logic s_axis_pix_tvalid;
  logic s_axis_pix_tuser;
  logic s_axis_pix_tlast;
  logic m_axis_rec_tready;
  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_rready;
  logic scan_en;
  logic [7:0] scan_in;

  initial begin : input_copies
    forever begin
      rst_core_n <= bus.rst_core_n;
      rst_cfg_n <= bus.rst_cfg_n;
      s_axis_pix_tdata <= bus.s_axis_pix_tdata;
      s_axis_pix_tvalid <= bus.s_axis_pix_tvalid;
      s_axis_pix_tuser <= bus.s_axis_pix_tuser;
      s_axis_pix_tlast <= bus.s_axis_pix_tlast;
      m_axis_rec_tready <= bus.m_axis_rec_tready;
      s_axil_awaddr <= bus.s_axil_awaddr;
      s_axil_awvalid <= bus.s_axil_awvalid;
      s_axil_wdata <= bus.s_axil_wdata;
      s_axil_wstrb <= bus.s_axil_wstrb;
      s_axil_wvalid <= bus.s_axil_wvalid;
      s_axil_bready <= bus.s_axil_bready;
      s_axil_araddr <= bus.s_axil_araddr;
      s_axil_arvalid <= bus.s_axil_arvalid;
      s_axil_rready <= bus.s_axil_rready;
      scan_en <= bus.scan_en;
      scan_in <= bus.scan_in;
      @(bus.rst_core_n or bus.rst_cfg_n or bus.s_axis_pix_tdata
        or bus.s_axis_pix_tvalid or bus.s_axis_pix_tuser or bus.s_axis_pix_tlast
        or bus.m_axis_rec_tready or bus.s_axil_awaddr or bus.s_axil_awvalid
        or bus.s_axil_wdata or bus.s_axil_wstrb or bus.s_axil_wvalid
        or bus.s_axil_bready or bus.s_axil_araddr or bus.s_axil_arvalid
        or bus.s_axil_rready or bus.scan_en or bus.scan_in);
    end
  end

  scd dut (
    .clk_core(bus.clk_core),
    .clk_cfg(bus.clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .s_axis_pix_tdata(s_axis_pix_tdata),
    .s_axis_pix_tvalid(s_axis_pix_tvalid),
    .s_axis_pix_tuser(s_axis_pix_tuser),
    .s_axis_pix_tlast(s_axis_pix_tlast),
    .m_axis_rec_tdata(bus.m_axis_rec_tdata),
    .m_axis_rec_tvalid(bus.m_axis_rec_tvalid),
    .m_axis_rec_tlast(bus.m_axis_rec_tlast),
    .m_axis_rec_tready(m_axis_rec_tready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(bus.s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(bus.s_axil_wready),
    .s_axil_bresp(bus.s_axil_bresp),
    .s_axil_bvalid(bus.s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(bus.s_axil_arready),
    .s_axil_rdata(bus.s_axil_rdata),
    .s_axil_rresp(bus.s_axil_rresp),
    .s_axil_rvalid(bus.s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(bus.scan_out)
  );

  scd_suite suite;

  // CLOCK GENERATION
  // Edges sit on exact multiples of the half period, so the mean period is the requested one, and
  // clk_cfg rises with every second clk_core edge.
  initial begin : clock_generator
    real period_ns;
    real edge_time;
    longint half_periods = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8417;
    forever begin
      half_periods++;
      edge_time = half_periods * period_ns / 2.0;
      #(edge_time - $realtime);
      if (half_periods % 2 == 1) begin
        bus.cycle = bus.cycle + 1;
        bus.clk_cfg = (bus.cycle % 2 == 0);
        bus.clk_core = 1'b1;
      end else begin
        bus.clk_core = 1'b0;
      end
    end
  end

  // MONITORS AND DRIVERS
  always @(posedge bus.clk_core) begin
    if (suite != null) suite.sample();
  end

  always @(negedge bus.clk_core) begin
    if (suite != null) suite.drive();
  end

  initial begin : main
    suite = new(bus);
    suite.run();
  end

endmodule
