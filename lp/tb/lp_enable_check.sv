// Enable registers of the memory clock gates held to the reads and writes of scd's RTL, cycle by cycle.
module lp_enable_check (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       scan_en,
  input  logic       cs_ce,
  input  logic [2:0] rf_ren,
  input  logic [2:0] rf_wen,
  input  logic [2:0] thumb_ce,
  input  logic       rs_ce,
  input  logic       colsum_gate_enable,
  input  logic [2:0] hist_gate_enable,
  input  logic [2:0] thumb_gate_enable,
  input  logic       records_gate_enable
);

  // This one names registers of the RTL, so it is bound into the respin's own runs alone and never into a netlist.
  localparam int MEMORIES = 8;

  string memory_name [MEMORIES] = '{"u_colsum", "u_hist_0", "u_hist_1", "u_hist_2", "u_thumb_0", "u_thumb_1",
                                    "u_thumb_2", "u_records"};
  logic [MEMORIES-1:0] access;
  logic [MEMORIES-1:0] enable;

  assign access = {rs_ce, thumb_ce, rf_ren | rf_wen, cs_ce};
  assign enable = {records_gate_enable, thumb_gate_enable, hist_gate_enable, colsum_gate_enable};

  // BOTH DIRECTIONS
  // From the first clk_core edge in core reset on, every enable is known, a read or write needs its enable or
  // scan_en, and an enable needs a read or write.
  bit     armed = 1'b0;
  longint cycles = 0;

  always @(posedge clk_core) begin
    if (armed) begin
      cycles++;
      for (int memory = 0; memory < MEMORIES; memory++) begin
        if ($isunknown(enable[memory])) begin
          $error("GATE enable_known %s: enable unknown after reset in cycle %0d", memory_name[memory], cycles);
        end else if (access[memory] === 1'b1 && !(enable[memory] || scan_en)) begin
          $error("GATE access_enable_open %s: read or write with the enable low in cycle %0d", memory_name[memory],
                 cycles);
        end else if (enable[memory] && access[memory] !== 1'b1) begin
          $error("GATE enable_open_access %s: enable high without a read or write in cycle %0d", memory_name[memory],
                 cycles);
        end
      end
    end
    if (rst_core_n === 1'b0) begin
      armed = 1'b1;
    end
  end

endmodule

bind scd lp_enable_check enable_check (
  .clk_core           (clk_core),
  .rst_core_n         (rst_core_n),
  .scan_en            (scan_en),
  .cs_ce              (cs_ce),
  .rf_ren             (rf_ren),
  .rf_wen             (rf_wen),
  .thumb_ce           (thumb_ce),
  .rs_ce              (rs_ce),
  .colsum_gate_enable (colsum_gate_enable),
  .hist_gate_enable   (hist_gate_enable),
  .thumb_gate_enable  (thumb_gate_enable),
  .records_gate_enable(records_gate_enable)
);
