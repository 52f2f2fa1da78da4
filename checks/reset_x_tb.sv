// Four-state test that no control output of scd is unknown after both resets.
module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD_NS = 0.8417;
  localparam int RESET_CFG_CYCLES = 6;
  localparam int WATCH_CORE_CYCLES = 400;

  logic         clk_core = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_cfg_n = 1'b0;
  logic [15:0]  s_axis_pix_tdata = '0;
  logic         s_axis_pix_tvalid = 1'b0;
  logic         s_axis_pix_tuser = 1'b0;
  logic         s_axis_pix_tlast = 1'b0;
  logic [127:0] m_axis_rec_tdata;
  logic         m_axis_rec_tvalid;
  logic         m_axis_rec_tlast;
  logic         m_axis_rec_tready = 1'b0;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  scd dut (.*);

  // CLOCKS
  // clk_cfg rises with every second clk_core edge, in the same time step.
  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #(CORE_PERIOD_NS / 2.0);
      clk_core = 1'b0;
    end
  end

  // CONTROL OUTPUTS
  // Everything but m_axis_rec_tdata and s_axil_rdata, which only count while their valid is high.
  localparam int CONTROL_COUNT = 10;
  string control_name [CONTROL_COUNT] = '{"m_axis_rec_tvalid", "m_axis_rec_tlast", "s_axil_awready",
                                          "s_axil_wready", "s_axil_bresp", "s_axil_bvalid", "s_axil_arready",
                                          "s_axil_rresp", "s_axil_rvalid", "scan_out"};
  logic [7:0] control_value [CONTROL_COUNT];
  int first_unknown [CONTROL_COUNT];
  // In a laid-out netlist scan_out is the last flop of a chain, a register that may have no reset.
  bit scan_out_free = $test$plusargs("scan_out_free");
  int data_unknown = 0;
  int unknown_outputs = 0;
  int watched = 0;

  always_comb begin
    control_value[0] = 8'(m_axis_rec_tvalid);
    control_value[1] = 8'(m_axis_rec_tlast);
    control_value[2] = 8'(s_axil_awready);
    control_value[3] = 8'(s_axil_wready);
    control_value[4] = 8'(s_axil_bresp);
    control_value[5] = 8'(s_axil_bvalid);
    control_value[6] = 8'(s_axil_arready);
    control_value[7] = 8'(s_axil_rresp);
    control_value[8] = 8'(s_axil_rvalid);
    control_value[9] = scan_out;
  end

  // SEQUENCE
  // Both resets low from power-up with the clocks running, released mid-cycle, then the outputs are
  // sampled at every falling clk_core edge.
  initial begin
    foreach (first_unknown[index]) first_unknown[index] = -1;
    repeat (RESET_CFG_CYCLES) @(posedge clk_cfg);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (WATCH_CORE_CYCLES) begin
      @(negedge clk_core);
      watched++;
      foreach (control_value[index]) begin
        if (scan_out_free && control_name[index] == "scan_out") continue;
        if ($isunknown(control_value[index]) && first_unknown[index] < 0) first_unknown[index] = watched;
      end
      if (m_axis_rec_tvalid === 1'b1 && $isunknown(m_axis_rec_tdata)) data_unknown++;
      if (s_axil_rvalid === 1'b1 && $isunknown(s_axil_rdata)) data_unknown++;
    end

    foreach (first_unknown[index]) begin
      if (first_unknown[index] >= 0) begin
        $display("reset-x      FAIL  %s unknown in cycle %0d after the reset release", control_name[index],
                 first_unknown[index]);
        unknown_outputs++;
      end
    end
    if (data_unknown > 0) $display("reset-x      FAIL  data unknown in %0d cycles with its valid high", data_unknown);
    $display("FIGURE reset_x_unknown_outputs %0d", unknown_outputs);
    $display("FIGURE reset_x_watched_cycles %0d", watched);
    if (unknown_outputs + data_unknown == 0) begin
      $display("reset-x      pass  %0d control outputs known for %0d clk_core cycles after both resets",
               CONTROL_COUNT - int'(scan_out_free), watched);
      $display("RESET X CHECK PASS");
    end else begin
      $display("RESET X CHECK FAIL (%0d)", unknown_outputs + data_unknown);
    end
    $finish;
  end

endmodule
