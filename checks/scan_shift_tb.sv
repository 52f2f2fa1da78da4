// Scan shift test through every chain of the stitched scd netlist.
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int TAIL_BITS = 300;

  logic         clk = 1'b0;
  logic [127:0] m_axis_rec_tdata;
  logic         m_axis_rec_tvalid;
  logic         m_axis_rec_tlast;
  logic         s_axil_awready;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  // SHIFT MODE
  // Both clocks run at the shift period with scan_en high throughout and the functional inputs idle.
  scd dut (
    .clk_core(clk),
    .clk_cfg(clk),
    .rst_core_n(1'b1),
    .rst_cfg_n(1'b1),
    .s_axis_pix_tdata(16'd0),
    .s_axis_pix_tvalid(1'b0),
    .s_axis_pix_tuser(1'b0),
    .s_axis_pix_tlast(1'b0),
    .m_axis_rec_tdata(m_axis_rec_tdata),
    .m_axis_rec_tvalid(m_axis_rec_tvalid),
    .m_axis_rec_tlast(m_axis_rec_tlast),
    .m_axis_rec_tready(1'b0),
    .s_axil_awaddr(12'd0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(32'd0),
    .s_axil_wstrb(4'd0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(1'b0),
    .s_axil_araddr(12'd0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(SHIFT_PERIOD_NS / 2.0) clk = ~clk;

  // CHAINS
  // Length and inversion of each chain come from the structure of the stitched database.
  int length [CHAINS];
  bit inverts [CHAINS];
  bit pattern [CHAINS][];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int early [CHAINS];
  int cycles = 0;
  int missing = 0;
  int failed_chains = 0;
  int total_bits = 0;
  int total_mismatches = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])) missing++;
      if (!$value$plusargs($sformatf("chain_inverts_%0d=%%d", chain), inverts[chain])) missing++;
      if (length[chain] > cycles) cycles = length[chain];
    end
    if (missing > 0) begin
      $display("scan-shift   FAIL  %0d chain plusargs missing", missing);
      $display("SCAN SHIFT CHECK FAIL (%0d)", missing);
      $finish;
    end else begin
      shift();
    end
  end

  task automatic shift();
    cycles += TAIL_BITS;

    // PATTERN
    // A different random sequence on each chain, so a link to another chain shows too.
    void'($urandom(20261221));
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles + 1];
      for (int bit_index = 0; bit_index <= cycles; bit_index++) pattern[chain][bit_index] = 1'($urandom);
      first_mismatch[chain] = -1;
    end

    // SHIFT
    // Bit t enters before rising edge t. After edge t the output shows bit t - length + 1.
    for (int edge_index = 1; edge_index <= cycles; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][edge_index];
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_index == length[chain] - 1 && !$isunknown(scan_out[chain])) early[chain]++;
        if (edge_index >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][edge_index - length[chain] + 1] ^ inverts[chain])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) first_mismatch[chain] = edge_index;
          end
        end
      end
    end

    // VERDICT
    for (int chain = 0; chain < CHAINS; chain++) begin
      total_bits += compared[chain];
      total_mismatches += mismatches[chain];
      if (mismatches[chain] == 0 && early[chain] == 0 && compared[chain] > 0) begin
        $display("scan-shift   pass  chain %0d: %0d flops, %s, %0d bits out as shifted in", chain, length[chain],
                 inverts[chain] ? "inverting" : "not inverting", compared[chain]);
      end else begin
        failed_chains++;
        $display("scan-shift   FAIL  chain %0d: %0d flops, %0d of %0d bits wrong, first after edge %0d%s", chain,
                 length[chain], mismatches[chain], compared[chain], first_mismatch[chain],
                 early[chain] ? ", output known before the chain's length" : "");
      end
    end
    $display("FIGURE scan_chains_failed %0d", failed_chains);
    $display("FIGURE scan_bits_compared %0d", total_bits);
    $display("FIGURE scan_bits_wrong %0d", total_mismatches);
    $display("FIGURE scan_shift_cycles %0d", cycles);
    if (failed_chains == 0) $display("SCAN SHIFT CHECK PASS");
    else $display("SCAN SHIFT CHECK FAIL (%0d)", failed_chains);
    $finish;
  endtask

endmodule
