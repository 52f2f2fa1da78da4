package scd_suite_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import scd_model_pkg::*;
  import scd_scene_pkg::*;

  class scd_suite;
    // BENCH STATE
    virtual scd_bus bus;
    scd_model model;
    register_file registers;
    real skew_ns = 0.1;
    real period_ns = 0.8417;
    string test_name = "workload";
    bit verbose = 1'b0;
    int errors = 0;
    longint watchdog_limit = 3_000_000;
    int unsigned random_state = 32'h2545_F491;
    int unsigned ready_state = 32'h1B87_3593;
    int record_ready_percent = 100;     // chance of TREADY high in a cycle
    int response_ready_percent = 100;   // chance of BREADY and RREADY high in a cycle

    function void fail(string message);
      errors++;
      if (errors <= 40) $display("[%0d] ERROR %s", bus.cycle, message);
    endfunction

    function int unsigned random_next();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      return random_state;
    endfunction

    function int random_below(int limit);
      return int'(random_next() % limit);
    endfunction

    function int unsigned ready_next();
      ready_state = ready_state ^ (ready_state << 13);
      ready_state = ready_state ^ (ready_state >> 17);
      ready_state = ready_state ^ (ready_state << 5);
      return ready_state;
    endfunction

    function logic [11:0] address_of(int index);
      return 12'(index * 4);
    endfunction

    // Inputs change one skew after a rising edge, and monitors sample at the edge.
    task core_step();
      @(posedge bus.clk_core);
      #(skew_ns);
    endtask

    task at_cycle(longint target);
      if (bus.cycle > target) fail($sformatf("schedule slipped past cycle %0d", target));
      if (bus.cycle >= target) return;
      while (bus.cycle < target) @(posedge bus.clk_core);
      #(skew_ns);
    endtask

    // Long waits sleep for most of the time and then step to the edge, so the process keeps its phase.
    task wait_cycles(longint cycles);
      longint target = bus.cycle + cycles;
      if (cycles > 8) #((cycles - 2) * period_ns);
      at_cycle(target);
    endtask

    task cfg_step();
      @(posedge bus.clk_cfg);
      #(skew_ns);
    endtask

    // RECORD MONITOR
    expected_t observed[$];
    bit core_checks = 1'b0;
    bit core_reset_before = 1'b1;       // rst_core_n at the previous edge
    bit record_held = 1'b0;
    logic [127:0] held_data = '0;
    logic held_last = 1'b0;
    longint records_seen = 0;           // since the last core reset
    longint records_total = 0;
    longint records_compared = 0;
    longint records_lost = 0;           // expected records that a core reset discarded
    longint beats_presented = 0;        // valid beats since the last core reset

    // discard window of the record store test
    bit full_window = 1'b0;
    int full_first = 0;
    int full_last = -1;
    int full_dropped = 0;
    bit full_resumed = 1'b0;

    function void sample_records();
      expected_t entry;
      if (!core_checks) return;
      if (!core_reset_before && bus.m_axis_rec_tvalid) fail("m_axis_rec_tvalid high after a core reset edge");
      if (record_held && core_reset_before) begin
        if (!bus.m_axis_rec_tvalid) fail("record withdrawn without a transfer");
        else if (bus.m_axis_rec_tdata !== held_data || bus.m_axis_rec_tlast !== held_last)
          fail("record changed while TREADY was low");
      end
      if (bus.m_axis_rec_tvalid && bus.m_axis_rec_tready) begin
        entry.data = bus.m_axis_rec_tdata;
        entry.last = bus.m_axis_rec_tlast;
        entry.frame = int'(bus.m_axis_rec_tdata[15:0]);
        observed.push_back(entry);
        records_seen++;
        records_total++;
        if (verbose) $display("[%0d] record %s", bus.cycle, describe_record(entry.data, entry.last));
      end
      record_held = bus.m_axis_rec_tvalid && !bus.m_axis_rec_tready;
      held_data = bus.m_axis_rec_tdata;
      held_last = bus.m_axis_rec_tlast;
    endfunction

    function bit in_full_window(int frame);
      return full_window && frame >= full_first && frame <= full_last;
    endfunction

    function void compare_records();
      expected_t seen;
      expected_t want;
      while (observed.size() > 0 && model.expected.size() > 0) begin
        seen = observed.pop_front();
        want = model.expected.pop_front();
        if (in_full_window(want.frame) && seen.frame != want.frame) begin
          if (full_resumed) fail($sformatf("frame %0d discarded after later frames of the window were kept", want.frame));
          full_dropped++;
          observed.push_front(seen);
          continue;
        end
        if (in_full_window(want.frame) && full_dropped > 0) full_resumed = 1'b1;
        records_compared++;
        if (seen.data !== want.data || seen.last !== want.last) begin
          fail($sformatf("record mismatch\n    seen     %s\n    expected %s", describe_record(seen.data, seen.last),
                         describe_record(want.data, want.last)));
        end
      end
    endfunction

    // PIXEL MONITOR
    settings_t snapshot;                // settings at the latest TUSER beat

    function void sample_pixels();
      if (!bus.rst_core_n) begin
        if (core_reset_before) begin
          compare_records();
          model.core_reset(bus.cycle);
          compare_records();
          if (observed.size() != 0 && core_checks) fail("record emitted that the model never decided");
          observed.delete();
          records_lost += model.expected.size();
          model.expected.delete();
          records_seen = 0;
          beats_presented = 0;
        end
        core_checks = 1'b1;
      end else begin
        if (bus.s_axis_pix_tvalid) begin
          beats_presented++;
          if (bus.s_axis_pix_tuser) snapshot = registers.settings();
          model.beat(bus.cycle, bus.s_axis_pix_tuser, bus.s_axis_pix_tlast, bus.s_axis_pix_tdata, snapshot);
        end
        model.tick(bus.cycle);
      end
      core_reset_before = bus.rst_core_n;
    endfunction

    // AXI4-LITE MONITOR
    bit cfg_checks = 1'b0;
    bit cfg_reset_before = 1'b1;        // rst_cfg_n at the previous clk_cfg edge
    bit write_address_taken = 1'b0;
    bit write_data_taken = 1'b0;
    logic [11:0] write_address = '0;
    logic [31:0] write_data = '0;
    logic [3:0] write_strobe = '0;
    bit write_effect_due = 1'b0;
    int write_response_state = 0;       // 0 idle, 1 taken, 2 effect, 3 response valid
    int read_state = 0;                 // 0 idle, 1 address taken, 2 response valid
    bit read_known = 1'b0;
    logic [31:0] read_expected = '0;
    logic [31:0] read_first = '0;
    bit address_ready_due_before = 1'b0;
    bit data_ready_due_before = 1'b0;
    bit read_ready_due_before = 1'b0;
    longint writes_taken = 0;
    longint writes_answered = 0;
    longint reads_taken = 0;
    longint reads_answered = 0;
    longint writes_dropped = 0;         // transfers that a register reset cut off
    longint reads_dropped = 0;

    function void sample_axi();
      bit address_ready_due;
      bit data_ready_due;
      bit read_ready_due;
      if (!cfg_reset_before && cfg_checks) begin
        if (bus.s_axil_awready || bus.s_axil_wready || bus.s_axil_arready || bus.s_axil_bvalid || bus.s_axil_rvalid)
          fail("AXI4-Lite ready or valid high in the cycle after a register reset edge");
      end
      if (!bus.rst_cfg_n) begin
        if (read_state != 0) reads_dropped++;
        if (write_response_state != 0) writes_dropped++;
        registers.reset();
        write_address_taken = 1'b0;
        write_data_taken = 1'b0;
        write_effect_due = 1'b0;
        write_response_state = 0;
        read_state = 0;
        address_ready_due_before = 1'b1;
        data_ready_due_before = 1'b1;
        read_ready_due_before = 1'b1;
        cfg_reset_before = 1'b0;
        cfg_checks = 1'b1;
        return;
      end
      if (!cfg_checks) return;

      // A ready must be high once its channel has been idle for a whole cycle.
      address_ready_due = !write_address_taken && write_response_state == 0 && !write_effect_due;
      data_ready_due = !write_data_taken && write_response_state == 0 && !write_effect_due;
      read_ready_due = read_state == 0;

      // read channel
      case (read_state)
        0: if (bus.s_axil_rvalid) fail("RVALID without a read");
        1: begin
          if (!bus.s_axil_rvalid) begin
            fail("RVALID not in the cycle after the read address was taken");
            read_state = 0;
          end else begin
            if (bus.s_axil_rresp != 2'b00) fail("RRESP not OKAY");
            if (read_known && bus.s_axil_rdata !== read_expected)
              fail($sformatf("read data %08h, expected %08h", bus.s_axil_rdata, read_expected));
            read_first = bus.s_axil_rdata;
            read_state = 2;
          end
        end
        default: begin
          if (!bus.s_axil_rvalid) begin
            fail("read response withdrawn without a transfer");
            read_state = 0;
          end else if (bus.s_axil_rdata !== read_first) begin
            fail("read data changed while RREADY was low");
          end
        end
      endcase
      if (read_state == 2 && bus.s_axil_rvalid && bus.s_axil_rready) begin
        read_state = 0;
        reads_answered++;
      end
      if (bus.s_axil_arready && !read_ready_due) fail("ARREADY high while a read response is pending");
      if (!bus.s_axil_arready && read_ready_due && read_ready_due_before && cfg_reset_before)
        fail("ARREADY low while no read response is pending");
      read_ready_due_before = read_ready_due;
      if (bus.s_axil_arvalid && bus.s_axil_arready && read_ready_due) begin
        read_known = registers.known(bus.s_axil_araddr, read_expected);
        read_state = 1;
        reads_taken++;
      end

      // write effect of the previous edge's transfer
      if (write_effect_due) begin
        registers.write(write_address, write_data, write_strobe);
        write_effect_due = 1'b0;
      end

      // write response
      case (write_response_state)
        0: if (bus.s_axil_bvalid) fail("BVALID without a write");
        1: begin
          if (bus.s_axil_bvalid) fail("BVALID before the write took effect");
          write_response_state = 2;
        end
        2: begin
          if (!bus.s_axil_bvalid) begin
            fail("BVALID did not rise with the write's effect");
            write_response_state = 0;
          end else begin
            write_response_state = 3;
          end
        end
        default: begin
          if (!bus.s_axil_bvalid) begin
            fail("write response withdrawn without a transfer");
            write_response_state = 0;
          end
        end
      endcase
      if (write_response_state == 3 && bus.s_axil_bvalid && bus.s_axil_bready) begin
        if (bus.s_axil_bresp != 2'b00) fail("BRESP not OKAY");
        write_response_state = 0;
        writes_answered++;
      end

      // write address and data
      if (bus.s_axil_awready && !address_ready_due)
        fail("AWREADY high while the address is taken or a response is pending");
      if (bus.s_axil_wready && !data_ready_due)
        fail("WREADY high while the data is taken or a response is pending");
      if (!bus.s_axil_awready && address_ready_due && address_ready_due_before && cfg_reset_before)
        fail("AWREADY low while the write channel is idle");
      if (!bus.s_axil_wready && data_ready_due && data_ready_due_before && cfg_reset_before)
        fail("WREADY low while the write channel is idle");
      address_ready_due_before = address_ready_due;
      data_ready_due_before = data_ready_due;
      if (bus.s_axil_awvalid && bus.s_axil_awready) begin
        write_address_taken = 1'b1;
        write_address = bus.s_axil_awaddr;
      end
      if (bus.s_axil_wvalid && bus.s_axil_wready) begin
        write_data_taken = 1'b1;
        write_data = bus.s_axil_wdata;
        write_strobe = bus.s_axil_wstrb;
      end
      if (write_address_taken && write_data_taken) begin
        write_effect_due = 1'b1;
        write_response_state = 1;
        write_address_taken = 1'b0;
        write_data_taken = 1'b0;
        writes_taken++;
      end
      cfg_reset_before = 1'b1;
    endfunction

    // PIXEL DRIVER
    // Beats wait in a queue that the falling clk_core edge drives out, one entry a cycle, so a beat
    // queued one skew after edge c is taken at edge c + 1. Idle cycles carry random TDATA, TUSER and
    // TLAST, which the block must ignore without TVALID.
    beat_t beats[$];

    function void queue_beat(logic [15:0] data, bit valid, bit user, bit last);
      beat_t entry;
      entry.data = data;
      entry.valid = valid;
      entry.user = user;
      entry.last = last;
      beats.push_back(entry);
    endfunction

    function void drive();
      beat_t entry;
      int unsigned noise;
      if (beats.size() > 0) begin
        entry = beats.pop_front();
        bus.s_axis_pix_tdata = entry.data;
        bus.s_axis_pix_tvalid = entry.valid;
        bus.s_axis_pix_tuser = entry.user;
        bus.s_axis_pix_tlast = entry.last;
      end else if (bus.s_axis_pix_tvalid) begin
        noise = random_next();
        bus.s_axis_pix_tdata = noise[15:0];
        bus.s_axis_pix_tvalid = 1'b0;
        bus.s_axis_pix_tuser = noise[16];
        bus.s_axis_pix_tlast = noise[17];
      end
      if (record_ready_percent > 0 && record_ready_percent < 100)
        bus.m_axis_rec_tready = (ready_next() % 100) < record_ready_percent;
      else
        bus.m_axis_rec_tready = record_ready_percent >= 100;
      if (bus.clk_cfg) begin
        if (response_ready_percent > 0 && response_ready_percent < 100) begin
          bus.s_axil_bready = (ready_next() % 100) < response_ready_percent;
          bus.s_axil_rready = (ready_next() % 100) < response_ready_percent;
        end else begin
          bus.s_axil_bready = response_ready_percent >= 100;
          bus.s_axil_rready = response_ready_percent >= 100;
        end
      end
    endfunction

    task pixel_idle(longint cycles);
      wait_cycles(cycles);
    endtask

    task pixel_beat(logic [15:0] data, bit user, bit last);
      queue_beat(data, 1'b1, user, last);
      wait_cycles(1);
    endtask

    task send_frame(scene picture, frame_shape shape);
      int sent = 0;
      int entries = beats.size();
      for (int line = 0; line < shape.height + shape.extra_lines; line++) begin
        int length = shape.width + (line == shape.long_line ? 1 : 0);
        for (int column = 0; column < length; column++) begin
          bit user = line == 0 && column == 0 && !shape.without_user;
          bit last = column == length - 1;
          if (line == shape.missing_last && column == length - 1) last = 1'b0;
          if (line == shape.stray_last_y && column == shape.stray_last_x) last = 1'b1;
          if (shape.stop_after >= 0 && sent >= shape.stop_after) break;
          while (shape.gap_percent > 0 && random_below(100) < shape.gap_percent) queue_beat(16'h0, 1'b0, 1'b0, 1'b0);
          queue_beat(picture.beat(column, line), 1'b1, user, last);
          sent++;
        end
        for (int gap = 0; gap < shape.line_gap; gap++) queue_beat(16'h0, 1'b0, 1'b0, 1'b0);
      end
      wait_cycles(beats.size() - entries);
    endtask

    // At least 200 idle cycles follow every frame, so flagged frames never arrive in a burst that
    // could fill the queue in front of the classifier.
    task settle(longint extra);
      longint wait_for;
      pixel_idle(2);
      wait_for = model.settle_cycles(bus.cycle);
      pixel_idle((wait_for > 200 ? wait_for : 200) + extra);
    endtask

    // MV_SUM is read after every completed analysis, since the record does not carry the vectors.
    longint vectors_checked = 0;

    task play(scene picture, frame_shape shape);
      send_frame(picture, shape);
      settle(0);
      check_vectors();
    endtask

    task check_vectors();
      logic [31:0] value;
      if (model.analyses != vectors_checked) begin
        vectors_checked = model.analyses;
        read_register(REG_MV_SUM, value);
        if (value !== {16'(model.last_mv_sum_y), 16'(model.last_mv_sum_x)})
          fail($sformatf("MV_SUM %0d,%0d, expected %0d,%0d", $signed(value[15:0]), $signed(value[31:16]),
                         model.last_mv_sum_x, model.last_mv_sum_y));
      end
    endtask

    // PROBES
    // Figures of a frame computed ahead of sending it, to set thresholds exactly at them.
    function frame_data probe_frame(scene picture, settings_t settings);
      frame_data frame = new();
      frame.settings = settings;
      frame.thumb_width = (settings.width + (1 << settings.scale) - 1) >> settings.scale;
      frame.thumb_height = (settings.height + (1 << settings.scale) - 1) >> settings.scale;
      frame.luma = new[settings.width * settings.height];
      for (int y = 0; y < settings.height; y++)
        for (int x = 0; x < settings.width; x++) frame.luma[y * settings.width + x] = int'(picture.beat(x, y) & 16'h03FF);
      scd_model::build_thumbnail(frame);
      scd_model::build_histogram(frame);
      return frame;
    endfunction

    function frame_data probe(scene older, scene previous, scene current);
      settings_t settings = registers.settings();
      frame_data result = probe_frame(current, settings);
      scd_model::analyse(result, probe_frame(previous, settings), probe_frame(older, settings));
      return result;
    endfunction

    // A beat that the block takes at the given edge.
    task stray_beat_at(longint target, bit user);
      at_cycle(target - 1);
      pixel_beat(16'h0155, user, 1'b0);
      pixel_idle(0);
    endtask

    // AXI4-LITE MASTER
    bit write_busy = 1'b0;
    bit read_busy = 1'b0;
    bit transfer_dropped = 1'b0;
    longint write_taken_cycle = 0;
    longint read_taken_cycle = 0;

    task axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
      bit address_done = 1'b0;
      bit data_done = 1'b0;
      int waited = 0;
      while (write_busy) cfg_step();
      write_busy = 1'b1;
      cfg_step();
      bus.s_axil_awaddr = address;
      bus.s_axil_awvalid = 1'b1;
      bus.s_axil_wdata = data;
      bus.s_axil_wstrb = strobe;
      bus.s_axil_wvalid = 1'b1;
      transfer_dropped = 1'b0;
      while (!(address_done && data_done)) begin
        @(posedge bus.clk_cfg);
        if (!bus.rst_cfg_n) begin
          transfer_dropped = 1'b1;
          break;
        end
        if (bus.s_axil_awready) address_done = 1'b1;
        if (bus.s_axil_wready) data_done = 1'b1;
        write_taken_cycle = bus.cycle;
        #(skew_ns);
        if (address_done) bus.s_axil_awvalid = 1'b0;
        if (data_done) bus.s_axil_wvalid = 1'b0;
        waited++;
        if (waited > 200) begin
          fail($sformatf("write to %03h not taken", address));
          break;
        end
      end
      if (transfer_dropped || waited > 200) begin
        #(skew_ns);
        bus.s_axil_awvalid = 1'b0;
        bus.s_axil_wvalid = 1'b0;
        write_busy = 1'b0;
        return;
      end
      waited = 0;
      forever begin
        @(posedge bus.clk_cfg);
        if (!bus.rst_cfg_n) begin
          transfer_dropped = 1'b1;
          break;
        end
        if (bus.s_axil_bvalid && bus.s_axil_bready) break;
        waited++;
        if (waited > 2000) begin
          fail($sformatf("no write response for %03h", address));
          break;
        end
      end
      #(skew_ns);
      write_busy = 1'b0;
    endtask

    task axi_read(logic [11:0] address, output logic [31:0] data);
      int waited = 0;
      data = 32'h0;
      while (read_busy) cfg_step();
      read_busy = 1'b1;
      cfg_step();
      bus.s_axil_araddr = address;
      bus.s_axil_arvalid = 1'b1;
      transfer_dropped = 1'b0;
      forever begin
        @(posedge bus.clk_cfg);
        if (!bus.rst_cfg_n) begin
          transfer_dropped = 1'b1;
          break;
        end
        if (bus.s_axil_arready) break;
        waited++;
        if (waited > 200) begin
          fail($sformatf("read of %03h not taken", address));
          break;
        end
      end
      read_taken_cycle = bus.cycle;
      #(skew_ns);
      bus.s_axil_arvalid = 1'b0;
      if (transfer_dropped || waited > 200) begin
        read_busy = 1'b0;
        return;
      end
      waited = 0;
      forever begin
        @(posedge bus.clk_cfg);
        if (!bus.rst_cfg_n) begin
          transfer_dropped = 1'b1;
          break;
        end
        if (bus.s_axil_rvalid && bus.s_axil_rready) begin
          data = bus.s_axil_rdata;
          break;
        end
        waited++;
        if (waited > 2000) begin
          fail($sformatf("no read response for %03h", address));
          break;
        end
      end
      #(skew_ns);
      read_busy = 1'b0;
    endtask

    // A write whose data beat is presented alone, and its address the given number of clk_cfg cycles later.
    task axi_write_data_first(logic [11:0] address, logic [31:0] data, int lead);
      int waited = 0;
      while (write_busy) cfg_step();
      write_busy = 1'b1;
      cfg_step();
      bus.s_axil_wdata = data;
      bus.s_axil_wstrb = 4'hF;
      bus.s_axil_wvalid = 1'b1;
      @(posedge bus.clk_cfg);
      if (!bus.s_axil_wready) fail("write data beat not taken alone");
      #(skew_ns);
      bus.s_axil_wvalid = 1'b0;
      repeat (lead) cfg_step();
      bus.s_axil_awaddr = address;
      bus.s_axil_awvalid = 1'b1;
      @(posedge bus.clk_cfg);
      if (!bus.s_axil_awready) fail("write address beat not taken after its data");
      #(skew_ns);
      bus.s_axil_awvalid = 1'b0;
      do begin
        @(posedge bus.clk_cfg);
        waited++;
      end while (!(bus.s_axil_bvalid && bus.s_axil_bready) && waited < 100);
      if (waited >= 100) fail($sformatf("no write response for %03h", address));
      #(skew_ns);
      write_busy = 1'b0;
    endtask

    // Transfers that must be taken at a given clk_cfg edge.
    task axi_write_at(logic [11:0] address, logic [31:0] data, longint take);
      at_cycle(take - 2);
      write_busy = 1'b1;
      bus.s_axil_awaddr = address;
      bus.s_axil_awvalid = 1'b1;
      bus.s_axil_wdata = data;
      bus.s_axil_wstrb = 4'hF;
      bus.s_axil_wvalid = 1'b1;
      @(posedge bus.clk_cfg);
      if (bus.cycle != take || !bus.s_axil_awready || !bus.s_axil_wready)
        fail($sformatf("write to %03h not taken at cycle %0d as planned", address, take));
      #(skew_ns);
      bus.s_axil_awvalid = 1'b0;
      bus.s_axil_wvalid = 1'b0;
      do @(posedge bus.clk_cfg); while (!(bus.s_axil_bvalid && bus.s_axil_bready) && bus.rst_cfg_n);
      #(skew_ns);
      write_busy = 1'b0;
    endtask

    task axi_read_at(logic [11:0] address, longint take, output logic [31:0] data);
      at_cycle(take - 2);
      read_busy = 1'b1;
      bus.s_axil_araddr = address;
      bus.s_axil_arvalid = 1'b1;
      @(posedge bus.clk_cfg);
      if (bus.cycle != take || !bus.s_axil_arready) fail($sformatf("read of %03h not taken at cycle %0d as planned", address, take));
      #(skew_ns);
      bus.s_axil_arvalid = 1'b0;
      do @(posedge bus.clk_cfg); while (!(bus.s_axil_rvalid && bus.s_axil_rready) && bus.rst_cfg_n);
      data = bus.s_axil_rdata;
      #(skew_ns);
      read_busy = 1'b0;
    endtask

    function longint next_cfg_edge(longint from);
      return from + (from % 2);
    endfunction

    // SETTINGS
    task write_register(int index, logic [31:0] data);
      axi_write(address_of(index), data);
    endtask

    task read_register(int index, output logic [31:0] data);
      axi_read(address_of(index), data);
    endtask

    task configure(int width, int height, int scale);
      write_register(REG_FRAME_SIZE, {16'(height), 16'(width)});
      write_register(REG_SCALE, 32'(scale));
    endtask

    task set_thresholds(int cut_sad, int cut_hd, int flash_sad, int fade_weight, int fade_offset,
                                  int weight_floor);
      write_register(REG_CUT_SAD_THR, 32'(cut_sad));
      write_register(REG_CUT_HD_THR, 32'(cut_hd));
      write_register(REG_FLASH_SAD_THR, 32'(flash_sad));
      write_register(REG_FADE_THR, {17'h0, 7'(fade_offset), 1'b0, 7'(fade_weight)});
      write_register(REG_WEIGHT_FLOOR, 32'(weight_floor));
    endtask

    task set_gop(int interval, int window, int max_b);
      write_register(REG_GOP, {5'h0, 3'(max_b), 8'(window), 16'(interval)});
    endtask

    // CHECKS
    task check_status(string where, logic [31:0] mask = 32'h3F);
      logic [31:0] value;
      pixel_idle(24);
      read_register(REG_STATUS, value);
      if ((value & mask) != (model.flags & mask) || (value & ~32'h3F) != 0)
        fail($sformatf("%s: STATUS %02h, expected %02h", where, value & mask, model.flags & mask));
      if (value != 0) write_register(REG_STATUS, value);
      model.flags = model.flags & ~value;
    endtask

    task check_counter(int index, longint expected_value, string name);
      logic [31:0] value;
      read_register(index, value);
      if (value !== 32'(expected_value)) fail($sformatf("%s reads %0d, expected %0d", name, value, 32'(expected_value)));
    endtask

    task check_counters();
      logic [31:0] value;
      check_counter(REG_FRAMES, model.frames_started, "FRAMES");
      check_counter(REG_PIXELS, model.pixels, "PIXELS");
      check_counter(REG_RECORDS, records_seen, "RECORDS");
      read_register(REG_CANDIDATES, value);
      if (longint'(value) < model.candidates || longint'(value) > model.candidates + model.aborted_candidates)
        fail($sformatf("CANDIDATES reads %0d, expected %0d to %0d", value, model.candidates,
                       model.candidates + model.aborted_candidates));
      if (model.last_mv_valid)
        check_counter(REG_MV_SUM, {16'(model.last_mv_sum_y), 16'(model.last_mv_sum_x)}, "MV_SUM");
      read_register(REG_SEARCH_CYCLES, value);
      if (longint'(value) < model.candidates) fail($sformatf("SEARCH_CYCLES %0d below the completed candidates", value));
    endtask

    task drain_records(longint limit);
      longint start = bus.cycle;
      while ((model.expected.size() != 0 || observed.size() != 0) && bus.cycle - start < limit) core_step();
      if (model.expected.size() != 0) begin
        fail($sformatf("%0d records never emitted, first %s", model.expected.size(),
                       describe_record(model.expected[0].data, model.expected[0].last)));
        model.expected.delete();
      end
      if (observed.size() != 0) begin
        fail($sformatf("%0d records emitted that the model never decided, first %s", observed.size(),
                       describe_record(observed[0].data, observed[0].last)));
        observed.delete();
      end
    endtask

    // A rejected frame is passed on at once and closes the open mini-GOP, so every decided record leaves.
    task flush_records();
      record_ready_percent = 100;
      settle(0);
      write_register(REG_FRAME_SIZE, 32'h0);
      pixel_beat(16'h0, 1'b1, 1'b0);
      pixel_idle(4);
      drain_records(4000);
      pixel_idle(64);
      if (model.expected.size() != 0 || observed.size() != 0) fail("records left after the flush");
    endtask

    task finish_test();
      flush_records();
      check_counters();
      check_status("end of test");
      response_ready_percent = 100;
      cfg_step();
      cfg_step();
      if (reads_taken != reads_answered + reads_dropped || writes_taken != writes_answered + writes_dropped)
        fail($sformatf("AXI4-Lite: %0d reads and %0d writes taken, %0d and %0d answered, %0d and %0d dropped by resets",
                       reads_taken, writes_taken, reads_answered, writes_answered, reads_dropped, writes_dropped));
    endtask

    function void finish_run();
      errors += model.error_count;
      $display("records %0d compared, %0d emitted, %0d lost to core resets; %0d flashes, %0d cuts, %0d fades, %0d overruns",
               records_compared, records_total, records_lost, model.flashes, model.cuts, model.fades, model.overruns);
      if (errors == 0) begin
        $display("BENCH PASS");
        $finish;
      end else begin
        $display("BENCH FAIL");
        $error("%0d errors in test %s", errors, test_name);
        $finish;
      end
    endfunction

    function void expect_count(string what, longint seen, longint least);
      if (seen < least) fail($sformatf("stimulus too weak: %0d %s, at least %0d wanted", seen, what, least));
    endfunction

    // RESET
    task reset_all();
      bus.rst_core_n = 1'b0;
      bus.rst_cfg_n = 1'b0;
      at_cycle(2);
      repeat (4) cfg_step();
      bus.rst_core_n = 1'b1;
      bus.rst_cfg_n = 1'b1;
      repeat (4) cfg_step();
    endtask

    // SCENES
    function scene texture(int unsigned seed, int cell_size, int base, int span, int noise);
      scene picture = new();
      picture.kind = SCENE_TEXTURE;
      picture.seed = seed;
      picture.cell_size = cell_size;
      picture.base = base;
      picture.span = span;
      picture.noise = noise;
      picture.noise_seed = seed * 7 + 1;
      return picture;
    endfunction

    function scene shifted(scene picture, int step_x, int step_y);
      return picture.moved(step_x, step_y, picture.noise_seed * 31 + 17);
    endfunction

    function scene brightened(scene picture, int gain, int offset);
      scene other = picture.copy();
      other.gain = gain;
      other.offset = offset;
      return other;
    endfunction

    // TESTS
    task play_with_write(scene picture, frame_shape shape, int index, logic [31:0] data);
      fork
        send_frame(picture, shape);
        begin
          at_cycle(bus.cycle + 12);
          write_register(index, data);
        end
      join
      settle(0);
      check_vectors();
    endtask

    // A frame whose TUSER beat is taken at the given edge.
    task play_at(scene picture, frame_shape shape, longint take);
      at_cycle(take - 1);
      play(picture, shape);
    endtask

    // Sustained 4Kp120 timing on a full 120 x 68 thumbnail: 240 x 136 at scale 2, 396,000 cycles of blanking.
    task test_workload();
      scene picture = new();
      frame_shape shape = new(240, 136);
      logic [31:0] analysis_max;
      logic [31:0] analysis_last;
      logic [31:0] pixels;
      logic [31:0] candidates;
      logic [31:0] search_cycles;
      logic [31:0] search_before;
      longint search_floor = longint'(135) * 2 * CANDIDATES_PER_PASS;
      watchdog_limit = 2_300_000;
      picture.kind = SCENE_MIXED;
      picture.seed = 101;
      picture.cell_size = 1;
      picture.base = 160;
      picture.span = 640;
      picture.noise = 3;
      picture.noise_seed = 5;
      shape.line_gap = 40;
      configure(240, 136, 1);
      search_before = 0;
      for (int index = 0; index < 4; index++) begin
        send_frame(picture, shape);
        pixel_idle(396_000);
        picture = shifted(picture, 2, 1);

        // Per-frame search figures, which a script scales to the full thumbnail
        read_register(REG_SEARCH_CYCLES, search_cycles);
        if (search_cycles != search_before) begin
          $display("FIGURE search_blocks %0d", ((240 / 2 + 7) / 8) * ((136 / 2 + 7) / 8));
          $display("FIGURE search_cycles %0d", search_cycles - search_before);
        end
        search_before = search_cycles;
      end

      read_register(REG_ANALYSIS_MAX, analysis_max);
      read_register(REG_ANALYSIS_LAST, analysis_last);
      read_register(REG_PIXELS, pixels);
      read_register(REG_CANDIDATES, candidates);
      read_register(REG_SEARCH_CYCLES, search_cycles);
      $display("FIGURE analysis_cycles %0d", analysis_max);
      $display("FIGURE pixels_per_cycle %0.6f", beats_presented == 0 ? 0.0 : real'(pixels) / real'(beats_presented));
      $display("FIGURE candidates_per_cycle %0.6f", search_cycles == 0 ? 0.0 : real'(candidates) / real'(search_cycles));
      $display("analysis last %0d, candidates %0d, search cycles %0d, pixels %0d of %0d beats", analysis_last, candidates,
               search_cycles, pixels, beats_presented);

      if (longint'(pixels) != beats_presented) fail("PIXELS differs from the active beats presented");
      if (longint'(candidates) != model.candidates) fail($sformatf("CANDIDATES %0d, expected %0d", candidates, model.candidates));
      if (longint'(search_cycles) < longint'(candidates)) fail("fewer search cycles than candidates at 64 lanes");
      if (longint'(analysis_max) < search_floor || analysis_max > 396_000)
        fail($sformatf("ANALYSIS_MAX %0d outside %0d .. 396000", analysis_max, search_floor));
      if (analysis_last > analysis_max || longint'(analysis_last) < search_floor) fail("ANALYSIS_LAST out of range");
      expect_count("analysed frames", model.analyses, 2);
      finish_test();
    endtask

    // Single-frame flashes, a flash on a due key frame and just before one, a brightness flash, fades.
    task test_flash();
      scene normal = texture(11, 0, 256, 128, 2);
      scene picture;
      frame_shape shape = new(16, 8);
      configure(16, 8, 0);
      set_thresholds(600, 120, 400, 6, 4, 16);
      set_gop(12, 2, 3);
      for (int index = 0; index < 28; index++) begin
        picture = normal;
        if (index == 4 || index == 12 || index == 24) picture = texture(23 + index, 0, 640, 128, 2);
        else if (index == 7) picture = brightened(normal, 96, 0);
        else if (index >= 17 && index <= 20) picture = brightened(normal, 64, -40 * (index - 16));
        else if (index > 20) picture = brightened(normal, 64, -160);
        play(picture, shape);
        normal = shifted(normal, 1, 0);
      end
      expect_count("flashes", model.flashes, 4);
      expect_count("fades", model.fades, 3);
      test_boundaries();
      finish_test();
    endtask

    // Each threshold set exactly at a frame's figure, where the strict compare must not fire, and one past it.
    task test_boundaries();
      scene moving = texture(131, 0, 256, 256, 1);
      scene other = texture(137, 0, 640, 256, 1);
      frame_shape shape = new(8, 8);
      frame_data figures;
      scene triple[3];
      int weight_step;
      int offset_step;
      configure(8, 8, 0);
      set_thresholds(4_000_000, 60_000_000, 0, 127, 127, 16);
      set_gop(1000, 0, 2);
      repeat (2) begin
        play(moving, shape);
        moving = shifted(moving, 1, 0);
      end
      for (int index = 0; index < 11; index++) begin
        triple[0] = moving;
        triple[1] = shifted(moving, 1, 0);
        triple[2] = shifted(moving, 2, 0);
        if (index < 3) triple[2] = shifted(other, index, 0);
        else if (index < 6) triple[2] = brightened(triple[2], 84, -60);
        else if (index < 8) triple[2] = brightened(triple[2], 44, 40);
        else if (index < 10) triple[1] = shifted(other, index, 1);
        else triple[2] = brightened(triple[2], 6, 200);
        figures = probe(triple[0], triple[1], triple[2]);
        weight_step = magnitude(figures.derived_weight - 64);
        offset_step = magnitude(figures.record.offset);
        if (index >= 3 && index < 6 && (weight_step == 0 || offset_step == 0)) fail("fade probe without a change");
        play(triple[0], shape);
        if (index >= 8 && index < 10) set_thresholds(4_000_000, 10, 0, 127, 127, 16);
        play(triple[1], shape);
        case (index)
          0: set_thresholds(int'(figures.record.sad1), int'(figures.record.hd) - 1, 0, 127, 127, 16);
          1: set_thresholds(int'(figures.record.sad1) - 1, int'(figures.record.hd), 0, 127, 127, 16);
          2: set_thresholds(int'(figures.record.sad1) - 1, int'(figures.record.hd) - 1, 0, 127, 127, 16);
          3: set_thresholds(4_000_000, 60_000_000, 0, weight_step, offset_step, 16);
          4: set_thresholds(4_000_000, 60_000_000, 0, weight_step - 1, 127, 16);
          5: set_thresholds(4_000_000, 60_000_000, 0, 127, offset_step - 1, 16);
          6: set_thresholds(4_000_000, 60_000_000, 0, 127, 127, figures.derived_weight);
          7: set_thresholds(4_000_000, 60_000_000, 0, 127, 127, figures.derived_weight + 1);
          8: set_thresholds(4_000_000, 10, int'(figures.record.sad2), 127, 127, 16);
          9: set_thresholds(4_000_000, 10, int'(figures.record.sad2) + 1, 127, 127, 16);
          default: begin
            // search and derived offsets differ below the weight floor, and the fade test takes the former
            if (offset_step == magnitude(figures.derived_offset)) fail("fade probe gives equal offsets");
            set_thresholds(4_000_000, 60_000_000, 0, 127,
                           offset_step < magnitude(figures.derived_offset) ? offset_step : magnitude(figures.derived_offset),
                           16);
          end
        endcase
        play(triple[2], shape);
        moving = shifted(moving, 3, 0);
      end
      set_thresholds(4_000_000, 60_000_000, 0, 127, 127, 16);
    endtask

    // Coding order around key frames and cuts, a hard cut to a flat picture, MAX_B of 3, 0 and 7.
    task test_gop();
      scene first = texture(31, 0, 200, 400, 2);
      scene second = texture(47, 0, 600, 160, 2);
      scene flat = new();
      scene picture;
      frame_shape shape = new(16, 8);
      flat.kind = SCENE_FLAT;
      flat.base = 700;
      configure(16, 8, 0);
      set_thresholds(600, 120, 400, 6, 4, 16);
      set_gop(10, 3, 3);
      // cuts at d + KEY_WINDOW = KEY_INTERVAL (key), at d = 3 (I) and at d + KEY_WINDOW = KEY_INTERVAL - 1 (I)
      for (int index = 0; index < 42; index++) begin
        if (index >= 7 && index <= 9) picture = second;
        else if (index >= 13 && index <= 16) picture = flat;
        else picture = first;
        if (index == 17) play_with_write(picture, shape, REG_GOP, {5'h0, 3'd0, 8'd3, 16'd10});
        else if (index == 27) play_with_write(picture, shape, REG_GOP, {5'h0, 3'd7, 8'd3, 16'd10});
        else play(picture, shape);
        first = shifted(first, 1, 0);
        second = shifted(second, 0, 1);
      end
      expect_count("cuts", model.cuts, 4);
      finish_test();
    endtask

    // Partial last box row at scale 4, scale 64 with partial boxes and saturated full boxes, and an odd
    // height whose last box row holds three lines.
    task test_scales();
      scene picture = texture(61, 2, 200, 500, 4);
      scene coarse = texture(67, 6, 500, 600, 3);
      scene fine = texture(71, 2, 200, 600, 2);
      frame_shape partial = new(240, 270);
      frame_shape coarse_shape = new(451, 450);
      frame_shape odd = new(75, 43);
      watchdog_limit = 2_000_000;
      configure(240, 270, 2);
      for (int index = 0; index < 3; index++) begin
        play(picture, partial);
        picture = shifted(picture, 4, 2);
      end
      configure(451, 450, 6);
      for (int index = 0; index < 3; index++) begin
        play(coarse, coarse_shape);
        coarse = shifted(coarse, 64, 0);
      end
      configure(75, 43, 2);
      for (int index = 0; index < 4; index++) begin
        play(fine, odd);
        fine = shifted(fine, 4, 4);
      end
      expect_count("analysed frames", model.analyses, 4);
      finish_test();
    endtask

    // Random TREADY, BREADY and RREADY with register traffic beside the frames.
    task test_ready();
      scene normal = texture(71, 0, 256, 128, 2);
      frame_shape shape = new(16, 16);
      bit frames_done = 1'b0;
      configure(16, 16, 0);
      set_thresholds(600, 120, 400, 6, 4, 16);
      set_gop(7, 2, 4);
      record_ready_percent = 50;
      response_ready_percent = 50;
      fork
        begin
          for (int index = 0; index < 18; index++) begin
            if (index >= 6 && index <= 8) play(texture(83, 0, 640, 128, 2), shape);
            else play(normal, shape);
            normal = shifted(normal, 1, 1);
            record_ready_percent = index % 3 == 0 ? 15 : (index % 3 == 1 ? 60 : 95);
          end
          frames_done = 1'b1;
        end
        begin
          logic [31:0] value;
          int choice;
          while (!frames_done) begin
            choice = random_below(8);
            case (choice)
              0: write_register(REG_CUT_SAD_THR, 32'(300 + random_below(1200)));
              1: write_register(REG_FLASH_SAD_THR, 32'(200 + random_below(600)));
              2: axi_write(address_of(REG_FADE_THR), random_next(), 4'(random_next()));
              3: write_register(REG_WEIGHT_FLOOR, 32'(random_below(80)));
              4: axi_write(12'h060 + 12'(4 * random_below(900)), random_next(), 4'hF);
              5: axi_read(12'(4 * random_below(16)), value);
              6: axi_read(12'h040 + 12'(4 * random_below(8)), value);
              default: axi_read(12'h080 + 12'(4 * random_below(900)), value);
            endcase
            repeat (random_below(6)) cfg_step();
          end
        end
      join
      if (reads_taken < 20 || writes_taken < 20) fail("too few register transfers beside the frames");
      finish_test();
    endtask

    // Short and long frames, missing and early TUSER, missing, stray and late TLAST, gaps.
    task test_malformed();
      scene picture = texture(91, 0, 256, 128, 2);
      frame_shape normal = new(16, 8);
      frame_shape shape;
      configure(16, 8, 0);
      set_thresholds(600, 120, 400, 6, 4, 16);
      set_gop(30, 2, 2);
      repeat (3) begin
        play(picture, normal);
        picture = shifted(picture, 1, 0);
      end

      // TUSER in the middle of a frame
      shape = new(16, 8);
      shape.stop_after = 60;
      send_frame(picture, shape);
      pixel_idle(5);
      play(picture, normal);
      check_status("frame cut short");
      play(shifted(picture, 1, 0), normal);

      // extra lines after the last active pixel
      shape = new(16, 8);
      shape.extra_lines = 2;
      play(shifted(picture, 2, 0), shape);
      check_status("long frame");

      // a whole frame without TUSER
      shape = new(16, 8);
      shape.without_user = 1'b1;
      play(picture, shape);
      check_status("missing TUSER");
      play(shifted(picture, 3, 0), normal);

      // TUSER one beat early
      shape = new(16, 8);
      shape.stop_after = 127;
      send_frame(picture, shape);
      play(picture, normal);
      check_status("early TUSER");
      play(shifted(picture, 1, 0), normal);

      // TLAST missing at the end of a line
      shape = new(16, 8);
      shape.missing_last = 3;
      play(picture, shape);
      check_status("missing TLAST");
      play(picture, normal);
      play(shifted(picture, 1, 0), normal);

      // TLAST inside a line
      shape = new(16, 8);
      shape.stray_last_x = 5;
      shape.stray_last_y = 2;
      play(picture, shape);
      check_status("stray TLAST");
      play(picture, normal);
      play(shifted(picture, 1, 0), normal);

      // a line one beat long
      shape = new(16, 8);
      shape.long_line = 4;
      play(picture, shape);
      check_status("long line");

      // good frames with gaps at any place
      shape = new(16, 8);
      shape.gap_percent = 40;
      shape.line_gap = 3;
      for (int index = 0; index < 4; index++) begin
        play(picture, shape);
        picture = shifted(picture, 1, 0);
      end
      expect_count("analysed frames", model.analyses, 4);
      finish_test();
    endtask

    // Starts of frame during an analysis, and during the histogram clear of an unanalysed frame.
    task test_overrun();
      scene picture = texture(95, 0, 256, 128, 2);
      frame_shape shape = new(16, 16);
      configure(16, 16, 0);
      set_thresholds(600, 120, 400, 6, 4, 16);
      set_gop(30, 2, 3);
      for (int index = 0; index < 12; index++) begin
        send_frame(picture, shape);
        case (index)
          3: pixel_idle(4000);
          4: pixel_idle(30);
          7: pixel_idle(3);
          default: begin
            settle(0);
            // an aborted search leaves MV_SUM with the last completed analysis
            vectors_checked = -1;
            check_vectors();
          end
        endcase
        picture = shifted(picture, 1, 1);
      end
      settle(0);
      check_status("overrun");
      if (model.overruns != 2) fail($sformatf("%0d overruns in the stimulus, 2 wanted", model.overruns));
      finish_test();
    endtask

    // Alternating partner bins around 447/448 and repeated bins at distances 1, 2 and 3.
    task test_bins();
      frame_shape shape = new(128, 64);
      frame_shape tie_square = new(24, 24);
      frame_shape tie_strip = new(24, 8);
      scene picture;
      scene_kind_t kinds[8] = '{SCENE_PARTNER, SCENE_REPEAT, SCENE_PARTNER, SCENE_REPEAT, SCENE_PARTNER, SCENE_PARTNER,
                                SCENE_REPEAT, SCENE_REPEAT};
      configure(128, 64, 3);
      set_gop(1, 0, 0);
      for (int index = 0; index < 8; index++) begin
        picture = new();
        picture.kind = kinds[index];
        picture.seed = 200 + index;
        picture.cell_size = 2;
        picture.noise = index % 4 == 0 ? 1 : 0;
        picture.noise_seed = 300 + index;
        shape.gap_percent = index == 5 || index == 6 ? 35 : 0;
        play(picture, shape);
      end

      // noise-free checkers and stripes moving by one pixel, whose best candidates tie away from the edges
      for (int index = 0; index < 6; index++) begin
        if (index == 0) configure(24, 24, 0);
        if (index == 3) configure(24, 8, 0);
        shape = index < 3 ? tie_square : tie_strip;
        picture = new();
        picture.kind = index < 3 ? SCENE_CHECKER : SCENE_STRIPES;
        picture.base = 300;
        picture.span = 400;
        picture.shift_x = index;
        play(picture, shape);
      end
      expect_count("analysed frames", model.analyses, 8);
      finish_test();
    endtask

    // Register access rules, sticky bits, core events at both clk_cfg phases and set against clear.
    task test_registers();
      logic [31:0] value;
      logic [31:0] early;
      longint planned;
      longint clear_edge;
      longint event_edge;
      int first_seen = -1;

      // reset values
      for (int index = 0; index < 24; index++) begin
        read_register(index, value);
        if ((index == REG_STATUS || index >= REG_FRAMES) && value != 0)
          fail($sformatf("register %0d reads %08h after reset", index, value));
      end
      for (int unmapped = 10; unmapped < 16; unmapped++) read_register(unmapped, value);
      axi_read(12'h060, value);
      axi_read(12'hFFC, value);

      // writes with byte strobes
      for (int round = 0; round < 3; round++) begin
        for (int index = REG_FRAME_SIZE; index <= REG_GOP; index++) begin
          axi_write(address_of(index), random_next(), round == 0 ? 4'hF : 4'(random_next()));
          read_register(index, value);
        end
      end

      // read-only and unmapped addresses
      axi_write(address_of(REG_ID), 32'hFFFF_FFFF);
      read_register(REG_ID, value);
      axi_write(address_of(REG_FRAMES), 32'h0000_1234);
      read_register(REG_FRAMES, value);
      if (value != 0) fail("a write changed FRAMES");
      axi_write(12'h060, 32'hFFFF_FFFF);
      axi_read(12'h060, value);
      axi_write(address_of(REG_CUT_SAD_THR) + 12'h2, 32'hFFFF_FFFF);
      axi_read(address_of(REG_CUT_SAD_THR) + 12'h1, value);
      read_register(REG_CUT_SAD_THR, value);

      // read and write of one register at one edge
      planned = next_cfg_edge(bus.cycle + 20);
      fork
        axi_write_at(address_of(REG_FADE_THR), 32'h0000_1234, planned);
        axi_read_at(address_of(REG_FADE_THR), planned + 2, early);
      join
      read_register(REG_FADE_THR, value);
      if (early == value) fail("read at the write's effect edge returned the new value");
      planned = next_cfg_edge(bus.cycle + 20);
      fork
        axi_write_at(address_of(REG_CUT_SAD_THR), 32'h0000_0777, planned);
        axi_read_at(address_of(REG_CUT_SAD_THR), planned, early);
      join

      // read at the first edge after the write's effect
      planned = next_cfg_edge(bus.cycle + 20);
      fork
        axi_write_at(address_of(REG_CUT_SAD_THR), 32'h0000_0999, planned);
        axi_read_at(address_of(REG_CUT_SAD_THR), planned + 4, value);
      join
      if (value != 32'h0000_0999) fail($sformatf("read after the write's effect edge returned %08h", value));

      // data beat ahead of its address beat, after a write to another register
      write_register(REG_CUT_SAD_THR, 32'h0000_0555);
      fork
        axi_write_data_first(address_of(REG_FLASH_SAD_THR), 32'h0000_0AAA, 6);
        begin
          repeat (3) cfg_step();
          read_register(REG_CUT_SAD_THR, value);
          if (value != 32'h0000_0555) fail($sformatf("CUT_SAD_THR %08h while a data beat waits for its address", value));
        end
      join
      read_register(REG_CUT_SAD_THR, value);
      if (value != 32'h0000_0555) fail($sformatf("CUT_SAD_THR %08h after a write to another register", value));
      read_register(REG_FLASH_SAD_THR, value);
      if (value != 32'h0000_0AAA) fail($sformatf("FLASH_SAD_THR %08h after a data beat ahead of its address", value));

      // write-1-to-clear with byte strobes
      stray_beat_at(bus.cycle + 4, 1'b0);
      pixel_idle(40);
      read_register(REG_STATUS, value);
      if (value != 32'h1 << FLAG_EXCESS) fail($sformatf("STATUS %02h after a stray beat", value));
      axi_write(address_of(REG_STATUS), 32'h0);
      axi_write(address_of(REG_STATUS), 32'h3F, 4'h0);
      read_register(REG_STATUS, value);
      if (value != 32'h1 << FLAG_EXCESS) fail("STATUS cleared without a 1 written to the bit");
      axi_write(address_of(REG_STATUS), 32'h1 << FLAG_EXCESS);
      read_register(REG_STATUS, value);
      if (value != 0) fail("STATUS not cleared");
      model.flags = 0;

      // edge at which a core event is seen, for beats at both clk_cfg phases
      for (int lead = 1; lead <= 40; lead++) begin
        planned = next_cfg_edge(bus.cycle + 50);
        fork
          stray_beat_at(planned - lead, 1'b0);
          axi_read_at(address_of(REG_STATUS), planned, early);
        join
        pixel_idle(40);
        read_register(REG_STATUS, value);
        if (!value[FLAG_EXCESS]) fail($sformatf("event of a beat %0d cycles before a read was lost", lead));
        if (early[FLAG_EXCESS] && first_seen < 0) first_seen = lead;
        if (!early[FLAG_EXCESS] && first_seen >= 0) fail("event seen by a later read but not by an earlier one");
        axi_write(address_of(REG_STATUS), 32'h3F);
        model.flags = 0;
        if (first_seen >= 0 && lead >= first_seen + 3) break;
      end
      if (first_seen < 0) fail("no read saw the event");
      $display("a beat at cycle c is seen by reads taken at cycle c + %0d and later", first_seen);

      // set and write-1-to-clear at one clk_cfg edge, and one edge apart, from both phases
      for (int target = -1; target <= 1 && first_seen > 0; target++) begin
        for (int phase = 0; phase < 2; phase++) begin
          clear_edge = next_cfg_edge(bus.cycle + 60);
          event_edge = clear_edge + 2 * target;
          fork
            stray_beat_at(event_edge + 2 - first_seen - phase, 1'b0);
            axi_write_at(address_of(REG_STATUS), 32'h1 << FLAG_EXCESS, clear_edge - 2);
          join
          pixel_idle(40);
          read_register(REG_STATUS, value);
          if (value[FLAG_EXCESS] != (target >= 0))
            fail($sformatf("event %0d clk_cfg edges from a clear, phase %0d: STATUS %02h", target, phase, value));
          axi_write(address_of(REG_STATUS), 32'h3F);
          model.flags = 0;
        end
      end

      // two events of one kind in adjacent cycles
      at_cycle(bus.cycle + 8);
      pixel_beat(16'h0, 1'b0, 1'b0);
      pixel_beat(16'h0, 1'b0, 1'b0);
      pixel_idle(40);
      read_register(REG_STATUS, value);
      if (value != 32'h1 << FLAG_EXCESS) fail($sformatf("STATUS %02h after adjacent events", value));
      axi_write(address_of(REG_STATUS), 32'h1 << FLAG_EXCESS);
      pixel_idle(40);
      read_register(REG_STATUS, value);
      if (value != 0) fail("STATUS set again after adjacent events were cleared");
      model.flags = 0;
      finish_test();
    endtask

    // Each reset alone in mid-traffic, with an access in the first cycle after it.
    task test_resets();
      scene picture = texture(101, 0, 256, 128, 2);
      frame_shape shape = new(16, 16);
      frame_shape partial = new(16, 16);
      frame_shape wide = new(16, 2);
      logic [31:0] value;
      logic [31:0] frames_before;
      logic [31:0] pixels_before;
      longint start;
      longint release_edge;
      configure(16, 16, 0);
      set_thresholds(600, 120, 400, 6, 4, 16);
      set_gop(6, 1, 2);
      record_ready_percent = 40;
      repeat (5) begin
        play(picture, shape);
        picture = shifted(picture, 1, 1);
      end
      pixel_beat(16'h0, 1'b0, 1'b0);
      pixel_idle(20);

      // core reset during active pixels
      partial.stop_after = 120;
      start = bus.cycle;
      fork
        begin
          send_frame(picture, partial);
          picture = shifted(picture, 1, 1);
          send_frame(picture, shape);
        end
        begin
          at_cycle(start + 80);
          bus.rst_core_n = 1'b0;
          at_cycle(start + 120);
          bus.rst_core_n = 1'b1;
        end
        begin
          at_cycle(start + 86);
          read_register(REG_FRAMES, value);
          if (value != 0) fail("FRAMES not zero during a core reset");
        end
      join
      settle(0);
      repeat (3) begin
        picture = shifted(picture, 1, 1);
        play(picture, shape);
      end

      // core reset during an analysis, TUSER in the first cycle after it
      picture = shifted(picture, 1, 1);
      send_frame(picture, shape);
      pixel_idle(2000);
      bus.rst_core_n = 1'b0;
      pixel_idle(10);
      bus.rst_core_n = 1'b1;
      picture = shifted(picture, 1, 1);
      play(picture, shape);
      repeat (3) begin
        picture = shifted(picture, 1, 1);
        play(picture, shape);
      end
      check_status("after core resets");

      // register reset during an analysis, with a write and a read waiting for their responses
      read_register(REG_FRAMES, frames_before);
      read_register(REG_PIXELS, pixels_before);
      picture = shifted(picture, 1, 1);
      send_frame(picture, shape);
      response_ready_percent = 0;
      fork
        write_register(REG_CUT_SAD_THR, 32'd777);
        read_register(REG_FLASH_SAD_THR, value);
        begin
          at_cycle(next_cfg_edge(bus.cycle + 60));
          bus.rst_cfg_n = 1'b0;
          at_cycle(bus.cycle + 6);
          pixel_beat(16'h0, 1'b0, 1'b0);
          pixel_idle(0);
          at_cycle(next_cfg_edge(bus.cycle + 40));
          response_ready_percent = 100;
          bus.rst_cfg_n = 1'b1;
          release_edge = bus.cycle;
          fork
            axi_read_planned(address_of(REG_FRAME_SIZE), release_edge, release_edge + 4, value);
            axi_write_planned(address_of(REG_CUT_SAD_THR), 32'd650, release_edge, release_edge + 4);
          join
        end
      join
      pixel_idle(40);
      model.flags = 0;
      read_register(REG_FRAMES, value);
      if (value != frames_before + 1) fail("FRAMES wrong across a register reset");
      read_register(REG_PIXELS, value);
      if (value != pixels_before + 256) fail("PIXELS wrong across a register reset");
      settle(0);

      // the next start of frame takes the reset settings: 3840 x 2160 at scale 32
      wide.stop_after = 32;
      send_frame(picture, wide);
      pixel_idle(20);
      configure(16, 16, 0);
      set_thresholds(600, 120, 400, 6, 4, 16);
      set_gop(6, 1, 2);
      for (int index = 0; index < 3; index++) begin
        picture = shifted(picture, 1, 1);
        play(picture, shape);
      end
      check_status("reset settings");

      // register reset during active pixels, settings written again before the next start of frame
      fork
        begin
          picture = shifted(picture, 1, 1);
          send_frame(picture, shape);
        end
        begin
          at_cycle(next_cfg_edge(bus.cycle + 20));
          bus.rst_cfg_n = 1'b0;
          repeat (4) cfg_step();
          bus.rst_cfg_n = 1'b1;
          configure(16, 16, 0);
          set_thresholds(600, 120, 400, 6, 4, 16);
          set_gop(6, 1, 2);
        end
      join
      settle(0);
      for (int index = 0; index < 2; index++) begin
        picture = shifted(picture, 1, 1);
        play(picture, shape);
      end
      expect_count("analysed frames", model.analyses, 2);

      // one-cycle core reset while records wait behind a low TREADY, TUSER in the first cycle after it
      record_ready_percent = 0;
      for (int index = 0; index < 8; index++) begin
        picture = shifted(picture, 1, 1);
        play(picture, shape);
      end
      if (!bus.m_axis_rec_tvalid) fail("no record waiting before the one-cycle core reset");
      bus.rst_core_n = 1'b0;
      core_step();
      bus.rst_core_n = 1'b1;
      record_ready_percent = 100;
      for (int index = 0; index < 4; index++) begin
        picture = shifted(picture, 1, 1);
        play(picture, shape);
      end
      expect_count("analysed frames after the one-cycle core reset", model.analyses, 2);
      finish_test();
    endtask

    task axi_read_planned(logic [11:0] address, longint present, longint take, output logic [31:0] data);
      at_cycle(present);
      read_busy = 1'b1;
      bus.s_axil_araddr = address;
      bus.s_axil_arvalid = 1'b1;
      do @(posedge bus.clk_cfg); while (!bus.s_axil_arready && bus.cycle < take + 20);
      if (bus.cycle != take) fail($sformatf("read of %03h taken at cycle %0d, expected %0d", address, bus.cycle, take));
      #(skew_ns);
      bus.s_axil_arvalid = 1'b0;
      do @(posedge bus.clk_cfg); while (!(bus.s_axil_rvalid && bus.s_axil_rready) && bus.cycle < take + 100);
      data = bus.s_axil_rdata;
      #(skew_ns);
      read_busy = 1'b0;
    endtask

    task axi_write_planned(logic [11:0] address, logic [31:0] data, longint present, longint take);
      at_cycle(present);
      write_busy = 1'b1;
      bus.s_axil_awaddr = address;
      bus.s_axil_awvalid = 1'b1;
      bus.s_axil_wdata = data;
      bus.s_axil_wstrb = 4'hF;
      bus.s_axil_wvalid = 1'b1;
      do @(posedge bus.clk_cfg); while (!(bus.s_axil_awready && bus.s_axil_wready) && bus.cycle < take + 20);
      if (bus.cycle != take) fail($sformatf("write to %03h taken at cycle %0d, expected %0d", address, bus.cycle, take));
      #(skew_ns);
      bus.s_axil_awvalid = 1'b0;
      bus.s_axil_wvalid = 1'b0;
      do @(posedge bus.clk_cfg); while (!(bus.s_axil_bvalid && bus.s_axil_bready) && bus.cycle < take + 100);
      #(skew_ns);
      write_busy = 1'b0;
    endtask

    // Settings written during a frame and at a start of frame, size and scale changes, rejected settings.
    task test_settings();
      scene picture = texture(111, 0, 256, 160, 2);
      frame_shape shape = new(16, 8);
      frame_shape other;
      int gains[8] = '{64, 64, 64, 48, 36, 27, 20, 15};
      longint take;
      configure(16, 8, 0);
      set_thresholds(600, 120, 400, 6, 4, 16);
      set_gop(20, 2, 2);

      // WEIGHT_FLOOR written during frame 3, at the start of frame 5 and two edges before frame 7
      for (int index = 0; index < 8; index++) begin
        scene frame_picture = brightened(picture, gains[index], 0);
        if (index == 3) begin
          play_with_write(frame_picture, shape, REG_WEIGHT_FLOOR, 32'd100);
        end else if (index == 5 || index == 7) begin
          take = next_cfg_edge(bus.cycle + 40);
          fork
            axi_write_at(address_of(REG_WEIGHT_FLOOR), index == 5 ? 32'd16 : 32'd100, take - 2);
            play_at(frame_picture, shape, index == 5 ? take : take + 2);
          join
        end else begin
          play(frame_picture, shape);
        end
        picture = shifted(picture, 1, 0);
      end

      // size written during a frame, then scale and size changes
      write_register(REG_WEIGHT_FLOOR, 32'd16);
      play_with_write(picture, shape, REG_FRAME_SIZE, {16'd12, 16'd20});
      other = new(20, 12);
      for (int index = 0; index < 3; index++) begin
        picture = shifted(picture, 1, 0);
        play(picture, other);
      end
      configure(48, 16, 1);
      other = new(48, 16);
      for (int index = 0; index < 3; index++) begin
        picture = shifted(picture, 2, 0);
        play(picture, other);
      end
      write_register(REG_FRAME_SIZE, {16'd24, 16'd48});
      other = new(48, 24);
      for (int index = 0; index < 3; index++) begin
        picture = shifted(picture, 2, 0);
        play(picture, other);
      end
      check_status("size changes");

      // rejected settings, whose beats set no flag
      configure(16, 8, 7);
      play(picture, shape);
      for (int index = 0; index < 5; index++) begin
        int widths[5] = '{121, 8, 7, 8, 7681};
        int heights[5] = '{8, 69, 8, 7, 8};
        configure(widths[index], heights[index], index == 4 ? 6 : 0);
        other = new(widths[index], heights[index]);
        other.stop_after = 400;
        play(picture, other);
      end
      check_status("rejected settings");

      // the largest thumbnail and the smallest ones are taken
      for (int index = 0; index < 3; index++) begin
        int widths[3] = '{120, 8, 15};
        int heights[3] = '{68, 8, 15};
        configure(widths[index], heights[index], index == 2 ? 1 : 0);
        other = new(widths[index], heights[index]);
        play(picture, other);
      end

      // KEY_INTERVAL 0 makes every frame a key frame
      set_gop(0, 0, 2);
      configure(16, 8, 0);
      for (int index = 0; index < 5; index++) begin
        picture = shifted(picture, 1, 0);
        play(picture, shape);
      end
      expect_count("analysed frames", model.analyses, 8);
      finish_test();
    endtask

    // Record store filled with TREADY low, then normal traffic through the wrapped ring.
    task test_full();
      scene picture = texture(121, 0, 256, 128, 2);
      frame_shape shape = new(16, 8);
      logic [31:0] value;
      record_ready_percent = 0;
      write_register(REG_FRAME_SIZE, 32'h0);
      for (int index = 0; index < 72; index++) begin
        pixel_beat(16'h0, 1'b1, 1'b0);
        pixel_idle(200 + random_below(8));
        if (index == 59) begin
          pixel_idle(100);
          read_register(REG_STATUS, value);
          if (value != 32'h1 << FLAG_SIZE) fail($sformatf("STATUS %02h with 60 records stored", value));
        end
      end
      pixel_idle(200);
      model.flags |= 1 << FLAG_FULL;
      check_status("record store full");
      full_window = 1'b1;
      full_first = 64;
      full_last = 71;
      record_ready_percent = 100;
      pixel_idle(2000);
      while (model.expected.size() > 0 && in_full_window(model.expected[0].frame)) begin
        void'(model.expected.pop_front());
        full_dropped++;
      end
      if (model.expected.size() != 0 || observed.size() != 0) fail("records left after the store drained");
      if (full_dropped < 6 || full_dropped > 8) fail($sformatf("%0d records discarded, 6 to 8 expected", full_dropped));
      $display("the record store kept %0d records with TREADY low", 72 - full_dropped);
      full_window = 1'b0;

      configure(16, 8, 0);
      set_thresholds(600, 120, 400, 6, 4, 16);
      set_gop(8, 2, 3);
      record_ready_percent = 70;
      for (int index = 0; index < 8; index++) begin
        play(picture, shape);
        picture = shifted(picture, 1, 0);
      end
      finish_test();
    endtask

    function new(virtual scd_bus handle);
      bus = handle;
      model = new();
      registers = new();
      if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8417;
      skew_ns = period_ns / 8.0;
    endfunction

    // MONITORS
    function void sample();
      sample_records();
      sample_pixels();
      if (bus.clk_cfg) sample_axi();
      compare_records();
      if (bus.cycle > watchdog_limit) begin
        fail($sformatf("watchdog: test %s still running at cycle %0d", test_name, bus.cycle));
        finish_run();
      end
    endfunction

    // MAIN
    task run();
      if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
      verbose = $test$plusargs("verbose");
      model.verbose = verbose;
      reset_all();
      $display("test %s", test_name);
      case (test_name)
        "workload": test_workload();
        "flash": test_flash();
        "gop": test_gop();
        "scales": test_scales();
        "ready": test_ready();
        "malformed": test_malformed();
        "overrun": test_overrun();
        "bins": test_bins();
        "registers": test_registers();
        "resets": test_resets();
        "settings": test_settings();
        "full": test_full();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
    endtask
  endclass

endpackage
