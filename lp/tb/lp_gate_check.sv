// One memory's gated clock pin held to the memory's reads and writes, cycle by cycle.
module lp_gate_check (
  input  logic memory_clock,
  input  logic access
);

  // The bind targets the memory wrappers, which only the RTL has, so a netlist of scd runs the bench without it.
  // The core clock, the core reset and scan_en are taken from the enclosing scd.
  string memory_name;

  // The memory's instance name is the scope name just above this instance's.
  initial begin
    string path;
    int    finish;
    int    start;
    path = $sformatf("%m");
    finish = 0;
    for (int index = 0; index + 11 <= path.len(); index++) begin
      if (path.substr(index, index + 10) == ".gate_check") finish = index - 1;
    end
    start = finish;
    while (start > 0 && path[start - 1] != ".") start--;
    memory_name = path.substr(start, finish);
  end

  // COUNTS
  // Checked and counted from the first clk_core edge in core reset on, since the state before it is arbitrary
  bit     armed = 1'b0;
  bit     live = 1'b0;                // armed since the last falling clk_core edge
  bit     sampled = 1'b0;
  bit     access_sampled;
  bit     scan_sampled;
  bit     pulsed = 1'b0;
  longint cycles = 0;
  longint access_cycles = 0;
  longint open_cycles = 0;
  int     failures = 0;

  task automatic fail(input string label, input string text);
    failures++;
    $error("GATE %s %s: %s in cycle %0d", label, memory_name, text, cycles);
  endtask

  always @(posedge scd.clk_core) begin
    sampled = armed;
    if (armed) begin
      cycles++;
      if ($isunknown(access)) begin
        fail("access_known", "read or write enable unknown after reset");
      end
      access_sampled = (access === 1'b1);
      scan_sampled = (scd.scan_en === 1'b1);
      access_cycles += longint'(access_sampled);
    end
    if (scd.rst_core_n === 1'b0) begin
      armed = 1'b1;
    end
  end

  always @(posedge memory_clock) begin
    pulsed = 1'b1;
    if (live && $isunknown(memory_clock)) begin
      fail("clock_known", "clock pin unknown after reset");
    end
  end

  // BOTH DIRECTIONS
  // A read or write needs a pulse on the memory's clock pin in its cycle, and a pulse needs a read or write
  // unless scan_en opens the gate.
  always @(negedge scd.clk_core) begin
    if (sampled) begin
      open_cycles += longint'(pulsed);
      if (access_sampled && !pulsed) begin
        fail("access_clock_pulse", "read or write without a clock pulse");
      end else if (pulsed && !access_sampled && !scan_sampled) begin
        fail("clock_pulse_access", "clock pulse without a read or write");
      end
    end
    pulsed = 1'b0;
    live = armed;
  end

  // REPORT
  // The counts are added to the file named by +gate_counts, so that the bench's own log stays as release 1.3's.
  final begin
    string path;
    int    file;
    if ($value$plusargs("gate_counts=%s", path)) begin
      file = $fopen(path, "a");
      if (file == 0) begin
        $display("GATE cannot write %s", path);
      end else begin
        $fdisplay(file, "GATE %s cycles %0d access %0d open %0d failures %0d", memory_name, cycles, access_cycles,
                  open_cycles, failures);
        $fclose(file);
      end
    end
  end

endmodule

bind sram_128x64 lp_gate_check gate_check (.memory_clock(clk), .access(ce));
bind sram_256x256 lp_gate_check gate_check (.memory_clock(clk), .access(ce));
bind sram_256x64 lp_gate_check gate_check (.memory_clock(clk), .access(ce));
bind regfile_128x64 lp_gate_check gate_check (.memory_clock(clk), .access(ren | wen));
