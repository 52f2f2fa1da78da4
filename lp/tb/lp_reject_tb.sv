// Rejected starts of frame while the downscaler still writes the last tiles of a frame, then frames whose bottom box
// row has one line, with the gate checks bound.
module lp_reject_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD_NS = 0.8417;
  localparam int  SIDE = 64;                 // frame width and height, scale 3
  localparam int  REJECTS = 24;              // start beats in a row after the frame
  localparam int  EDGE_WIDTH = 33;           // scale 2, right box column and bottom box row of one pixel
  localparam int  EDGE_HEIGHT = 33;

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
  logic         m_axis_rec_tready = 1'b1;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = 4'hF;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b1;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b1;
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

  // REGISTER WRITES
  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    int waited;
    bit address_done;
    bit data_done;
    @(negedge clk_cfg);
    s_axil_awaddr <= address;
    s_axil_awvalid <= 1'b1;
    s_axil_wdata <= data;
    s_axil_wvalid <= 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done)) begin
      @(posedge clk_cfg);
      if (s_axil_awready) address_done = 1'b1;
      if (s_axil_wready) data_done = 1'b1;
      @(negedge clk_cfg);
      if (address_done) s_axil_awvalid <= 1'b0;
      if (data_done) s_axil_wvalid <= 1'b0;
      waited++;
      if (waited > 100) $fatal(1, "write to %03h not taken", address);
    end
  endtask

  // OVERLAP
  // A reject in a cycle with a tile access due next moves the open index under that access.
  int overlaps = 0;

  always @(posedge clk_core) begin
    if (rst_core_n && dut.ev_reject && dut.tw_ce_next) overlaps++;
  end

  // SEQUENCE
  // A 64 x 64 frame at scale 3, then a frame size no start accepts, written while the frame runs, and a row of
  // start beats from the cycle after its last pixel.
  initial begin
    repeat (6) @(posedge clk_cfg);
    @(negedge clk_core);
    rst_core_n <= 1'b1;
    rst_cfg_n <= 1'b1;
    write_register(12'h008, {16'(SIDE), 16'(SIDE)});
    write_register(12'h00C, 32'd3);
    repeat (20) @(negedge clk_core);

    fork
      begin
        for (int y = 0; y < SIDE; y++) begin
          for (int x = 0; x < SIDE; x++) begin
            @(negedge clk_core);
            s_axis_pix_tvalid <= 1'b1;
            s_axis_pix_tuser <= (x == 0 && y == 0);
            s_axis_pix_tlast <= (x == SIDE - 1);
            s_axis_pix_tdata <= 16'((x * 13 + y * 7) % 1024);
          end
        end
      end
      begin
        repeat (200) @(negedge clk_core);
        write_register(12'h008, 32'd0);
      end
    join

    repeat (REJECTS) begin
      @(negedge clk_core);
      s_axis_pix_tvalid <= 1'b1;
      s_axis_pix_tuser <= 1'b1;
      s_axis_pix_tlast <= 1'b0;
    end
    @(negedge clk_core);
    s_axis_pix_tvalid <= 1'b0;
    s_axis_pix_tuser <= 1'b0;
    repeat (2000) @(negedge clk_core);

    // A box row of one line at the bottom edge, lines back to back, so that the column queue holds the last
    // operation of one line and the first of the next.
    write_register(12'h008, {16'(EDGE_HEIGHT), 16'(EDGE_WIDTH)});
    write_register(12'h00C, 32'd2);
    repeat (20) @(negedge clk_core);
    repeat (3) begin
      for (int y = 0; y < EDGE_HEIGHT; y++) begin
        for (int x = 0; x < EDGE_WIDTH; x++) begin
          @(negedge clk_core);
          s_axis_pix_tvalid <= 1'b1;
          s_axis_pix_tuser <= (x == 0 && y == 0);
          s_axis_pix_tlast <= (x == EDGE_WIDTH - 1);
          s_axis_pix_tdata <= 16'((x * 5 + y * 11) % 1024);
        end
      end
    end
    @(negedge clk_core);
    s_axis_pix_tvalid <= 1'b0;
    s_axis_pix_tuser <= 1'b0;
    repeat (2000) @(negedge clk_core);

    $display("lp-reject    %0d cycles with a reject and a tile access due next", overlaps);
    if (overlaps > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
