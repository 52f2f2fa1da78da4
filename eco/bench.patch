diff -ruN a/tb/scd_model.sv b/tb/scd_model.sv
--- a/tb/scd_model.sv	2026-12-21 22:23:48.613375021 +0000
+++ b/tb/scd_model.sv	2026-12-21 22:23:48.616344842 +0000
@@ -11,6 +11,7 @@
   localparam int REG_FADE_THR = 7;
   localparam int REG_WEIGHT_FLOOR = 8;
   localparam int REG_GOP = 9;
+  localparam int REG_KEY_AT = 10;
   localparam int REG_FRAMES = 16;
   localparam int REG_PIXELS = 17;
   localparam int REG_ANALYSIS_LAST = 18;
@@ -31,6 +32,10 @@
   localparam int FLAG_OVERRUN = 4;
   localparam int FLAG_FULL = 5;
 
+  // KEY_AT FIELDS
+  localparam logic [31:0] KEY_ARM = 32'h8000_0000;
+  localparam logic [3:0] KEY_COUNTED_STROBES = 4'b1011;
+
   // FRAME TYPES
   localparam int TYPE_KEY = 0;
   localparam int TYPE_I = 1;
@@ -92,10 +97,12 @@
     int key_interval;
     int key_window;
     int max_b;
+    int key_frame;
+    bit key_arm;
   } settings_t;
 
   class register_file;
-    logic [31:0] words[REG_GOP + 1];
+    logic [31:0] words[REG_KEY_AT + 1];
 
     function new();
       reset();
@@ -125,18 +132,19 @@
         REG_FADE_THR: return 32'h0000_7F7F;
         REG_WEIGHT_FLOOR: return 32'h0000_007F;
         REG_GOP: return 32'h07FF_FFFF;
+        REG_KEY_AT: return 32'h8000_FFFF;
         default: return 32'h0;
       endcase
     endfunction
 
     function void reset();
-      for (int index = 0; index <= REG_GOP; index++) words[index] = reset_value(index);
+      for (int index = 0; index <= REG_KEY_AT; index++) words[index] = reset_value(index);
     endfunction
 
     function void write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
       int index = int'(address[11:2]);
       logic [31:0] byte_mask;
-      if (address[1:0] != 2'b00 || index < REG_FRAME_SIZE || index > REG_GOP) return;
+      if (address[1:0] != 2'b00 || index < REG_FRAME_SIZE || index > REG_KEY_AT) return;
       byte_mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
       byte_mask = byte_mask & writable_bits(index);
       words[index] = (words[index] & ~byte_mask) | (data & byte_mask);
@@ -151,7 +159,7 @@
         value = ID_VALUE;
         return 1'b1;
       end
-      if (index >= REG_FRAME_SIZE && index <= REG_GOP) begin
+      if (index >= REG_FRAME_SIZE && index <= REG_KEY_AT) begin
         value = words[index];
         return 1'b1;
       end
@@ -173,6 +181,8 @@
       result.key_interval = int'(words[REG_GOP][15:0]);
       result.key_window = int'(words[REG_GOP][23:16]);
       result.max_b = int'(words[REG_GOP][26:24]);
+      result.key_frame = int'(words[REG_KEY_AT][15:0]);
+      result.key_arm = words[REG_KEY_AT][31];
       return result;
     endfunction
   endclass
@@ -186,6 +196,7 @@
     bit fade;
     bit error;
     bit analysed;
+    bit forced;
     int weight;
     int offset;
     longint hd;
@@ -209,6 +220,7 @@
     result.fade = 1'b0;
     result.error = 1'b0;
     result.analysed = 1'b0;
+    result.forced = 1'b0;
     result.weight = 64;
     result.offset = 0;
     result.hd = 0;
@@ -227,6 +239,7 @@
     data[20] = record.fade;
     data[21] = record.error;
     data[22] = record.analysed;
+    data[23] = record.forced;
     data[30:24] = 7'(record.weight);
     data[39:32] = 8'(record.offset);
     data[65:40] = 26'(record.hd);
@@ -242,11 +255,12 @@
 
   function automatic string describe_record(logic [127:0] data, bit last);
     string type_names[4] = '{"key", "I", "P", "B"};
-    return $sformatf("frame %0d %s%s%s%s%s%s w %0d o %0d hd %0d sad1 %0d sad2 %0d motion %0d%s%s",
+    return $sformatf("frame %0d %s%s%s%s%s%s%s w %0d o %0d hd %0d sad1 %0d sad2 %0d motion %0d%s%s",
                      data[15:0], type_names[data[17:16]], flag_text(data[18], " cut"), flag_text(data[19], " flash"),
                      flag_text(data[20], " fade"), flag_text(data[21], " error"), flag_text(data[22], " analysed"),
+                     flag_text(data[23], " forced"),
                      data[30:24], $signed(data[39:32]), data[65:40], data[87:66], data[109:88], data[122:110],
-                     flag_text(last, " last"), flag_text(data[23] || data[31] || (|data[127:123]), " reserved-bits-set"));
+                     flag_text(last, " last"), flag_text(data[31] || (|data[127:123]), " reserved-bits-set"));
   endfunction
 
   // FRAMES
@@ -256,6 +270,7 @@
     int thumb_width = 0;
     int thumb_height = 0;
     int history = 0;
+    bit forced = 1'b0;
     int unsigned luma[];
     int thumb[];
     int histogram[256];
@@ -301,6 +316,12 @@
     longint fades = 0;
     longint cuts = 0;
     longint overruns = 0;
+    longint forced_records = 0;
+    longint forced_cuts = 0;
+    longint forced_flashes = 0;
+    longint forced_flagged = 0;
+    longint discarded = 0;
+    longint forced_discarded = 0;
     int last_mv_sum_x;
     int last_mv_sum_y;
     bit last_mv_valid;
@@ -329,6 +350,10 @@
     int since_key;
     frame_data group[$];
 
+    // SPLICE POINT
+    bit start_forced;                   // the latest start matched KEY_AT
+    bit store_full;                     // the bench holds the record store full
+
     function new();
       flags = 0;
       error_count = 0;
@@ -369,6 +394,8 @@
       marks = null;
       since_key = 0;
       group.delete();
+      start_forced = 1'b0;
+      store_full = 1'b0;
     endfunction
 
     // CORE RESET
@@ -464,6 +491,8 @@
 
       frame = new();
       frame.number = frame_number;
+      frame.forced = snapshot.key_arm && snapshot.key_frame == frame_number;
+      start_forced = frame.forced;
       frame_number = (frame_number + 1) & 16'hFFFF;
       frames_started++;
       frame.settings = snapshot;
@@ -758,7 +787,25 @@
       bit key;
       int group_limit;
       frame.record.cut = cut;
-      key = frame.record.error || frame.history == 0 ||
+      frame.record.forced = frame.forced;
+
+      // A discarded record takes no part in type decisions.
+      if (store_full) begin
+        flags |= 1 << FLAG_FULL;
+        discarded++;
+        if (frame.forced) forced_discarded++;
+        if (verbose) $display("model: discards frame %0d", frame.number);
+        if (marks == frame) marks = null;
+        return;
+      end
+
+      if (frame.forced) begin
+        forced_records++;
+        if (cut) forced_cuts++;
+        if (frame.record.flash) forced_flashes++;
+        if (frame.record.error) forced_flagged++;
+      end
+      key = frame.forced || frame.record.error || frame.history == 0 ||
             (cut && distance + frame.settings.key_window >= frame.settings.key_interval) ||
             (distance >= frame.settings.key_interval && !frame.record.flash);
       if (cut) cuts++;
diff -ruN a/tb/scd_suite.sv b/tb/scd_suite.sv
--- a/tb/scd_suite.sv	2026-12-21 22:23:48.613508120 +0000
+++ b/tb/scd_suite.sv	2026-12-21 22:23:48.616520842 +0000
@@ -85,6 +85,7 @@
     longint records_compared = 0;
     longint records_lost = 0;           // expected records that a core reset discarded
     longint beats_presented = 0;        // valid beats since the last core reset
+    int records_to_release = 0;         // transfers still wanted with TREADY forced high
 
     // discard window of the record store test
     bit full_window = 1'b0;
@@ -92,6 +93,7 @@
     int full_last = -1;
     int full_dropped = 0;
     bit full_resumed = 1'b0;
+    bit full_scattered = 1'b0;          // drops may fall anywhere in the window
 
     function void sample_records();
       expected_t entry;
@@ -109,6 +111,7 @@
         observed.push_back(entry);
         records_seen++;
         records_total++;
+        if (records_to_release > 0) records_to_release--;
         if (verbose) $display("[%0d] record %s", bus.cycle, describe_record(entry.data, entry.last));
       end
       record_held = bus.m_axis_rec_tvalid && !bus.m_axis_rec_tready;
@@ -127,7 +130,7 @@
         seen = observed.pop_front();
         want = model.expected.pop_front();
         if (in_full_window(want.frame) && seen.frame != want.frame) begin
-          if (full_resumed) fail($sformatf("frame %0d discarded after later frames of the window were kept", want.frame));
+          if (full_resumed && !full_scattered) fail($sformatf("frame %0d discarded after later frames of the window were kept", want.frame));
           full_dropped++;
           observed.push_front(seen);
           continue;
@@ -141,11 +144,65 @@
       end
     endfunction
 
+    // ARM SELF-CLEAR
+    // Each forced start schedules the clear of ARM at the first clk_cfg edge four or more cycles after
+    // its beat. A counted write of KEY_AT from the beat's edge up to that edge cancels it.
+    typedef struct {
+      longint beat;
+      longint clear;
+    } key_clear_t;
+
+    key_clear_t key_clears[$];
+    longint forced_starts = 0;
+    longint key_clears_done = 0;
+    longint key_clears_cancelled = 0;
+    longint key_clears_dropped = 0;     // starts that a core reset dropped
+
+    function void schedule_key_clear(longint cycle);
+      key_clear_t entry;
+      entry.beat = cycle;
+      entry.clear = next_cfg_edge(cycle + 4);
+      key_clears.push_back(entry);
+      forced_starts++;
+      if (verbose) $display("[%0d] forced start, ARM clear due at %0d", cycle, entry.clear);
+    endfunction
+
+    // A core reset that begins within three cycles after a forced beat drops that start.
+    function void core_reset_key_clears(longint cycle);
+      for (int index = key_clears.size() - 1; index >= 0; index--) begin
+        if (cycle <= key_clears[index].beat + 3) begin
+          key_clears.delete(index);
+          key_clears_dropped++;
+        end
+      end
+    endfunction
+
+    function void write_key_clears(longint cycle, logic [11:0] address, logic [3:0] strobe);
+      if (address != address_of(REG_KEY_AT) || (strobe & KEY_COUNTED_STROBES) == 4'h0) return;
+      for (int index = key_clears.size() - 1; index >= 0; index--) begin
+        if (cycle >= key_clears[index].beat && cycle <= key_clears[index].clear) begin
+          key_clears.delete(index);
+          key_clears_cancelled++;
+        end
+      end
+    endfunction
+
+    function void apply_key_clears(longint cycle);
+      for (int index = key_clears.size() - 1; index >= 0; index--) begin
+        if (key_clears[index].clear <= cycle) begin
+          registers.words[REG_KEY_AT] = registers.words[REG_KEY_AT] & ~KEY_ARM;
+          key_clears.delete(index);
+          key_clears_done++;
+        end
+      end
+    endfunction
+
     // PIXEL MONITOR
     settings_t snapshot;                // settings at the latest TUSER beat
 
     function void sample_pixels();
       if (!bus.rst_core_n) begin
+        core_reset_key_clears(bus.cycle);
         if (core_reset_before) begin
           compare_records();
           model.core_reset(bus.cycle);
@@ -163,6 +220,7 @@
           beats_presented++;
           if (bus.s_axis_pix_tuser) snapshot = registers.settings();
           model.beat(bus.cycle, bus.s_axis_pix_tuser, bus.s_axis_pix_tlast, bus.s_axis_pix_tdata, snapshot);
+          if (bus.s_axis_pix_tuser && model.start_forced) schedule_key_clear(bus.cycle);
         end
         model.tick(bus.cycle);
       end
@@ -205,6 +263,7 @@
         if (read_state != 0) reads_dropped++;
         if (write_response_state != 0) writes_dropped++;
         registers.reset();
+        key_clears.delete();
         write_address_taken = 1'b0;
         write_data_taken = 1'b0;
         write_effect_due = 1'b0;
@@ -265,8 +324,10 @@
       // write effect of the previous edge's transfer
       if (write_effect_due) begin
         registers.write(write_address, write_data, write_strobe);
+        write_key_clears(bus.cycle, write_address, write_strobe);
         write_effect_due = 1'b0;
       end
+      apply_key_clears(bus.cycle);
 
       // write response
       case (write_response_state)
@@ -357,7 +418,9 @@
         bus.s_axis_pix_tuser = noise[16];
         bus.s_axis_pix_tlast = noise[17];
       end
-      if (record_ready_percent > 0 && record_ready_percent < 100)
+      if (records_to_release > 0)
+        bus.m_axis_rec_tready = 1'b1;
+      else if (record_ready_percent > 0 && record_ready_percent < 100)
         bus.m_axis_rec_tready = (ready_next() % 100) < record_ready_percent;
       else
         bus.m_axis_rec_tready = record_ready_percent >= 100;
@@ -602,13 +665,13 @@
     endtask
 
     // Transfers that must be taken at a given clk_cfg edge.
-    task axi_write_at(logic [11:0] address, logic [31:0] data, longint take);
+    task axi_write_at(logic [11:0] address, logic [31:0] data, longint take, logic [3:0] strobe = 4'hF);
       at_cycle(take - 2);
       write_busy = 1'b1;
       bus.s_axil_awaddr = address;
       bus.s_axil_awvalid = 1'b1;
       bus.s_axil_wdata = data;
-      bus.s_axil_wstrb = 4'hF;
+      bus.s_axil_wstrb = strobe;
       bus.s_axil_wvalid = 1'b1;
       @(posedge bus.clk_cfg);
       if (bus.cycle != take || !bus.s_axil_awready || !bus.s_axil_wready)
@@ -760,7 +823,7 @@
     task reset_all();
       bus.rst_core_n = 1'b0;
       bus.rst_cfg_n = 1'b0;
-      at_cycle(2);
+      if (bus.cycle < 2) at_cycle(2);
       repeat (4) cfg_step();
       bus.rst_core_n = 1'b1;
       bus.rst_cfg_n = 1'b1;
@@ -1204,17 +1267,20 @@
         if ((index == REG_STATUS || index >= REG_FRAMES) && value != 0)
           fail($sformatf("register %0d reads %08h after reset", index, value));
       end
-      for (int unmapped = 10; unmapped < 16; unmapped++) read_register(unmapped, value);
+      read_register(REG_KEY_AT, value);
+      if (value != 0) fail($sformatf("KEY_AT reads %08h after reset", value));
+      for (int unmapped = 11; unmapped < 16; unmapped++) read_register(unmapped, value);
       axi_read(12'h060, value);
       axi_read(12'hFFC, value);
 
       // writes with byte strobes
       for (int round = 0; round < 3; round++) begin
-        for (int index = REG_FRAME_SIZE; index <= REG_GOP; index++) begin
+        for (int index = REG_FRAME_SIZE; index <= REG_KEY_AT; index++) begin
           axi_write(address_of(index), random_next(), round == 0 ? 4'hF : 4'(random_next()));
           read_register(index, value);
         end
       end
+      write_register(REG_KEY_AT, 32'h0);
 
       // read-only and unmapped addresses
       axi_write(address_of(REG_ID), 32'hFFFF_FFFF);
@@ -1643,6 +1709,655 @@
       finish_test();
     endtask
 
+    // SPLICE POINTS
+    function logic [31:0] key_word(bit arm, int frame);
+      return (arm ? KEY_ARM : 32'h0) | 32'(frame & 16'hFFFF);
+    endfunction
+
+    task write_key_at(bit arm, int frame);
+      write_register(REG_KEY_AT, key_word(arm, frame));
+    endtask
+
+    task expect_key_at(string where, logic [31:0] expected_value);
+      logic [31:0] value;
+      read_register(REG_KEY_AT, value);
+      if ($isunknown(value) || value !== expected_value)
+        fail($sformatf("%s: KEY_AT reads %08h, expected %08h", where, value, expected_value));
+    endtask
+
+    // First edge at or after the given one with clk_cfg rising (phase 0) or not (phase 1).
+    function longint phase_edge(longint from, int phase);
+      return from + ((from % 2) != phase ? 1 : 0);
+    endfunction
+
+    function longint clear_edge_of(longint beat);
+      return next_cfg_edge(beat + 4);
+    endfunction
+
+    // With FRAME_SIZE 0 every start is rejected, so one beat makes a whole frame.
+    task rejected_starts(int count);
+      repeat (count) begin
+        pixel_beat(16'h0, 1'b1, 1'b0);
+        pixel_idle(200);
+      end
+    endtask
+
+    task settle_key_clears();
+      pixel_idle(24);
+      if (key_clears.size() != 0) fail("ARM clear still pending after its edge");
+    endtask
+
+    // ARM read at every clk_cfg edge from the forced beat to past its clear, at both phases.
+    task test_splice_phase();
+      scene picture = texture(141, 0, 256, 128, 2);
+      frame_shape shape = new(16, 8);
+      logic [31:0] value;
+      longint beat;
+      longint read_edge;
+      int frame;
+      write_register(REG_FRAME_SIZE, 32'h0);
+      rejected_starts(1);
+      for (int phase = 0; phase < 2; phase++) begin
+        for (int offset = 0; offset <= 7; offset++) begin
+          frame = model.frame_number;
+          write_key_at(1'b1, frame);
+          beat = phase_edge(bus.cycle + 20, phase);
+          read_edge = beat + offset;
+          if (read_edge % 2 != 0) continue;
+          fork
+            stray_beat_at(beat, 1'b1);
+            axi_read_at(address_of(REG_KEY_AT), read_edge, value);
+          join
+          if (value !== key_word(read_edge <= clear_edge_of(beat), frame))
+            fail($sformatf("phase %0d: KEY_AT %08h at E%0d, expected ARM %0d", phase, value, offset,
+                           read_edge <= clear_edge_of(beat)));
+          pixel_idle(200);
+          settle_key_clears();
+        end
+      end
+      expect_count("forced starts", forced_starts, 8);
+
+      // analysed frames forced at both phases
+      configure(16, 8, 0);
+      set_thresholds(600, 120, 400, 6, 4, 16);
+      set_gop(1000, 0, 2);
+      for (int index = 0; index < 7; index++) begin
+        if (index == 3 || index == 5) begin
+          write_key_at(1'b1, model.frame_number);
+          play_at(picture, shape, phase_edge(bus.cycle + 20, index == 3 ? 0 : 1));
+          expect_key_at("after an analysed forced frame", key_word(1'b0, model.frame_number - 1));
+        end else begin
+          play(picture, shape);
+        end
+        picture = shifted(picture, 1, 0);
+      end
+      expect_count("forced analysed frames", model.forced_records, 10);
+      finish_test();
+    endtask
+
+    // Writes of KEY_AT with every strobe class after a forced start and at its clear edge.
+    task test_splice_strobe();
+      logic [3:0] strobes[7] = '{4'b0000, 4'b0100, 4'b0011, 4'b0001, 4'b0010, 4'b1000, 4'b1000};
+      logic [31:0] value;
+      logic [31:0] data;
+      logic [31:0] expected_value;
+      logic [31:0] byte_mask;
+      longint beat;
+      longint write_edge;
+      int frame;
+      bit counted;
+      write_register(REG_FRAME_SIZE, 32'h0);
+      rejected_starts(1);
+      for (int phase = 0; phase < 2; phase++) begin
+        for (int at_clear = 0; at_clear < 2; at_clear++) begin
+          for (int index = 0; index < 7; index++) begin
+            frame = model.frame_number;
+            write_key_at(1'b1, frame);
+            beat = phase_edge(bus.cycle + 20, phase);
+            write_edge = at_clear ? clear_edge_of(beat) : next_cfg_edge(beat + 1);
+            data = index == 6 ? 32'hFFFF_FFFF : 32'h7F7F_0000 | 32'((frame + 2) & 16'hFFFF);
+            fork
+              stray_beat_at(beat, 1'b1);
+              axi_write_at(address_of(REG_KEY_AT), data, write_edge - 2, strobes[index]);
+            join
+            pixel_idle(20);
+
+            // a counted write wins, and bytes that it leaves keep the old FRAME and ARM
+            counted = (strobes[index] & KEY_COUNTED_STROBES) != 4'h0;
+            byte_mask = {{8{strobes[index][3]}}, {8{strobes[index][2]}}, {8{strobes[index][1]}}, {8{strobes[index][0]}}};
+            expected_value = (key_word(counted, frame) & ~byte_mask) | (data & byte_mask & 32'h8000_FFFF);
+            read_register(REG_KEY_AT, value);
+            if (value !== expected_value)
+              fail($sformatf("phase %0d, WSTRB %04b at E%0d: KEY_AT %08h, expected %08h", phase, strobes[index],
+                             write_edge - beat, value, expected_value));
+
+            // a FRAME rewritten while armed forces the frame that it names
+            rejected_starts(2);
+            settle_key_clears();
+            write_key_at(1'b0, 0);
+          end
+        end
+      end
+      expect_count("forced starts", forced_starts, 28);
+      finish_test();
+    endtask
+
+    // One write at each clk_cfg edge around a forced start, then writes as fast as the slave takes them.
+    task test_splice_write_window();
+      logic [31:0] value;
+      longint beat;
+      longint write_edge;
+      longint takes[$];
+      longint first_read;
+      int frame;
+      write_register(REG_FRAME_SIZE, 32'h0);
+      rejected_starts(1);
+      for (int phase = 0; phase < 2; phase++) begin
+        for (int arm = 0; arm < 2; arm++) begin
+          for (int offset = -2; offset <= 6; offset++) begin
+            frame = model.frame_number;
+            write_key_at(1'b1, frame);
+            beat = phase_edge(bus.cycle + 20, phase);
+            write_edge = beat + offset;
+            if (write_edge % 2 != 0) continue;
+            fork
+              stray_beat_at(beat, 1'b1);
+              axi_write_at(address_of(REG_KEY_AT), key_word(arm, frame + 1), write_edge - 2);
+            join
+            pixel_idle(20);
+            expect_key_at($sformatf("phase %0d, ARM %0d written at E%0d", phase, arm, offset), key_word(arm, frame + 1));
+            rejected_starts(1);
+            settle_key_clears();
+            write_key_at(1'b0, 0);
+          end
+        end
+      end
+
+      // AWVALID, WVALID and BREADY held high, with the forced beat at each offset of the write period and
+      // KEY_AT read every second clk_cfg edge
+      for (int lead = 0; lead < 12; lead++) begin
+        frame = model.frame_number;
+        write_key_at(1'b1, frame);
+        first_read = next_cfg_edge(bus.cycle + 20);
+        beat = first_read + 12 + lead % 6;
+        fork
+          stray_beat_at(beat, 1'b1);
+          axi_write_stream(address_of(REG_KEY_AT), key_word(1'b1, frame), 8, takes);
+          for (longint read_edge = first_read + 2 * (lead / 6); read_edge < first_read + 48; read_edge += 4)
+            axi_read_at(address_of(REG_KEY_AT), read_edge, value);
+        join
+        for (int index = 1; index < takes.size(); index++)
+          if (takes[index] - takes[index - 1] < 6) fail("two writes completed within three clk_cfg cycles");
+        pixel_idle(20);
+        expect_key_at($sformatf("write stream, beat %0d cycles after a write", lead), key_word(1'b1, frame));
+        settle_key_clears();
+        write_key_at(1'b0, 0);
+      end
+      expect_count("cancelled ARM clears", key_clears_cancelled, 14);
+      finish_test();
+    endtask
+
+    // The same write repeated with its valids held high; the cycles that take it are returned.
+    task axi_write_stream(logic [11:0] address, logic [31:0] data, int count, output longint takes[$]);
+      int waited = 0;
+      takes.delete();
+      while (write_busy) cfg_step();
+      write_busy = 1'b1;
+      cfg_step();
+      bus.s_axil_awaddr = address;
+      bus.s_axil_wdata = data;
+      bus.s_axil_wstrb = 4'hF;
+      bus.s_axil_awvalid = 1'b1;
+      bus.s_axil_wvalid = 1'b1;
+      while (takes.size() < count && waited < 100) begin
+        @(posedge bus.clk_cfg);
+        if (bus.s_axil_awready && bus.s_axil_wready) takes.push_back(bus.cycle);
+        waited++;
+      end
+      if (waited >= 100) fail("write stream stalled");
+      #(skew_ns);
+      bus.s_axil_awvalid = 1'b0;
+      bus.s_axil_wvalid = 1'b0;
+      do begin
+        @(posedge bus.clk_cfg);
+        waited++;
+      end while (!(bus.s_axil_bvalid && bus.s_axil_bready) && waited < 200);
+      #(skew_ns);
+      write_busy = 1'b0;
+    endtask
+
+    // Starts of frame in adjacent cycles, the first rejected or cut short, KEY_AT written at the first beat's edge.
+    task test_splice_back_to_back();
+      scene picture = texture(151, 0, 256, 128, 2);
+      frame_shape shape = new(16, 8);
+      longint beat;
+      longint write_edge;
+      int frame;
+      logic [31:0] old_value;
+      logic [31:0] new_value;
+      set_thresholds(600, 120, 400, 6, 4, 16);
+      set_gop(1000, 0, 2);
+      for (int phase = 0; phase < 2; phase++) begin
+        for (int short_first = 0; short_first < 2; short_first++) begin
+          if (short_first) configure(16, 8, 0);
+          else write_register(REG_FRAME_SIZE, 32'h0);
+          for (int variant = 0; variant < 4; variant++) begin
+            frame = model.frame_number;
+            case (variant)
+              0: begin old_value = key_word(1'b1, frame); new_value = key_word(1'b0, frame); end
+              1: begin old_value = key_word(1'b1, frame); new_value = key_word(1'b1, frame + 1); end
+              2: begin old_value = key_word(1'b0, frame); new_value = key_word(1'b1, frame); end
+              default: begin old_value = key_word(1'b1, frame + 1); new_value = key_word(1'b1, frame + 1); end
+            endcase
+            write_register(REG_KEY_AT, old_value);
+            beat = phase_edge(bus.cycle + 20, phase);
+            write_edge = next_cfg_edge(beat);
+            fork
+              axi_write_at(address_of(REG_KEY_AT), new_value, write_edge - 2);
+              begin
+                at_cycle(beat - 1);
+                queue_beat(16'h0, 1'b1, 1'b1, 1'b0);
+                if (short_first) send_frame(picture, shape);
+                else pixel_beat(16'h0, 1'b1, 1'b0);
+              end
+            join
+            settle(0);
+            settle_key_clears();
+            expect_key_at($sformatf("adjacent starts, phase %0d, variant %0d", phase, variant),
+                          registers.words[REG_KEY_AT]);
+            write_key_at(1'b0, 0);
+            picture = shifted(picture, 1, 0);
+          end
+        end
+      end
+      expect_count("forced starts", forced_starts, 10);
+      finish_test();
+    endtask
+
+    // Core reset first low at each edge from the forced beat on, at both phases and both write counts.
+    task test_splice_core_reset();
+      longint beat;
+      int length;
+      bit arm_kept;
+      write_register(REG_FRAME_SIZE, 32'h0);
+      for (int parity = 0; parity < 2; parity++) begin
+        for (int phase = 0; phase < 2; phase++) begin
+          for (int reset_edge = 0; reset_edge <= 5; reset_edge++) begin
+            rejected_starts(2);
+            if (parity) write_key_at(1'b0, 0);
+            write_key_at(1'b1, 2);
+            beat = phase_edge(bus.cycle + 20, phase);
+            length = parity ? 5 : 2;
+            fork
+              stray_beat_at(beat, 1'b1);
+              begin
+                at_cycle(beat + reset_edge - 1);
+                bus.rst_core_n = 1'b0;
+                at_cycle(beat + reset_edge + length - 1);
+                bus.rst_core_n = 1'b1;
+                pixel_beat(16'h0, 1'b1, 1'b0);
+              end
+            join
+            pixel_idle(200);
+            settle_key_clears();
+            arm_kept = reset_edge <= 3;
+            expect_key_at($sformatf("core reset at E%0d, phase %0d, count %0d", reset_edge, phase, parity),
+                          key_word(arm_kept, 2));
+
+            // numbering restarts, so frame 2 comes again
+            rejected_starts(2);
+            settle_key_clears();
+            expect_key_at("after the frame named once more", key_word(1'b0, 2));
+            bus.rst_core_n = 1'b0;
+            wait_cycles(2);
+            bus.rst_core_n = 1'b1;
+          end
+        end
+      end
+      expect_count("starts dropped by a core reset", key_clears_dropped, 12);
+      finish_test();
+    endtask
+
+    // Register reset first low around a forced start, and a read in the first cycle after the release.
+    task test_splice_cfg_reset();
+      logic [31:0] value;
+      longint beat;
+      longint reset_edge;
+      longint release_edge;
+      int frame;
+      write_register(REG_FRAME_SIZE, 32'h0);
+      rejected_starts(1);
+      for (int phase = 0; phase < 2; phase++) begin
+        for (int offset = -2; offset <= 5; offset++) begin
+          frame = model.frame_number;
+          write_key_at(1'b1, frame);
+          beat = phase_edge(bus.cycle + 20, phase);
+          reset_edge = beat + offset;
+          if (reset_edge % 2 != 0) continue;
+          fork
+            stray_beat_at(beat, 1'b1);
+            begin
+              at_cycle(reset_edge - 2);
+              bus.rst_cfg_n = 1'b0;
+              at_cycle(reset_edge + 4);
+              bus.rst_cfg_n = 1'b1;
+              release_edge = bus.cycle;
+              axi_read_planned(address_of(REG_KEY_AT), release_edge, release_edge + 4, value);
+              if (value !== 32'h0) fail($sformatf("KEY_AT %08h after a register reset", value));
+            end
+          join
+          write_register(REG_FRAME_SIZE, 32'h0);
+          pixel_idle(40);
+          read_register(REG_STATUS, value);
+          write_register(REG_STATUS, 32'h3F);
+          model.flags = 0;
+          rejected_starts(1);
+          settle_key_clears();
+        end
+      end
+      expect_count("forced starts", forced_starts, 6);
+      finish_test();
+    endtask
+
+    // Forced frames in the key window, on a cut, on a flash and one frame after a key frame.
+    task test_splice_gop();
+      scene normal = texture(161, 0, 256, 128, 2);
+      scene other = texture(167, 0, 600, 160, 2);
+      scene picture;
+      frame_shape shape = new(16, 8);
+      int forced[4] = '{10, 14, 26, 27};
+      configure(16, 8, 0);
+      set_thresholds(600, 120, 400, 6, 4, 16);
+      set_gop(12, 3, 2);
+      for (int index = 0; index < 42; index++) begin
+        picture = normal;
+        if (index >= 14 && index <= 16) picture = other;
+        else if (index == 26) picture = texture(173, 0, 640, 128, 2);
+        if (index inside {forced}) write_key_at(1'b1, index);
+        play(picture, shape);
+        normal = shifted(normal, 1, 0);
+        other = shifted(other, 0, 1);
+      end
+      expect_count("forced frames", model.forced_records, 4);
+      expect_count("forced cuts", model.forced_cuts, 1);
+      expect_count("forced flashes", model.forced_flashes, 1);
+      finish_test();
+    endtask
+
+    // Forced frames behind an open mini-GOP at MAX_B 4 and at MAX_B 0.
+    task test_splice_order();
+      scene picture = texture(181, 0, 256, 128, 2);
+      frame_shape shape = new(16, 8);
+      configure(16, 8, 0);
+      set_thresholds(600, 120, 400, 6, 4, 16);
+      set_gop(1000, 0, 4);
+      for (int index = 0; index < 22; index++) begin
+        if (index == 5 || index == 12 || index == 19) write_key_at(1'b1, index);
+        if (index == 14) set_gop(1000, 0, 0);
+        play(picture, shape);
+        picture = shifted(picture, 1, 0);
+      end
+      expect_count("forced frames", model.forced_records, 3);
+      finish_test();
+    endtask
+
+    // Forced frames cut short, bad, overrun and rejected, and frame 0 forced after a core reset.
+    task test_splice_flagged();
+      scene picture = texture(191, 0, 256, 128, 2);
+      frame_shape normal = new(16, 8);
+      frame_shape shape;
+      configure(16, 8, 0);
+      set_thresholds(600, 120, 400, 6, 4, 16);
+      set_gop(30, 2, 2);
+      repeat (3) begin
+        play(picture, normal);
+        picture = shifted(picture, 1, 0);
+      end
+
+      // cut short
+      write_key_at(1'b1, model.frame_number);
+      shape = new(16, 8);
+      shape.stop_after = 60;
+      send_frame(picture, shape);
+      pixel_idle(5);
+      play(picture, normal);
+      expect_key_at("after a forced frame cut short", key_word(1'b0, model.frame_number - 2));
+      repeat (2) begin
+        picture = shifted(picture, 1, 0);
+        play(picture, normal);
+      end
+
+      // TLAST missing
+      write_key_at(1'b1, model.frame_number);
+      shape = new(16, 8);
+      shape.missing_last = 3;
+      play(picture, shape);
+      repeat (3) begin
+        picture = shifted(picture, 1, 0);
+        play(picture, normal);
+      end
+
+      // overrun of the forced frame's analysis
+      write_key_at(1'b1, model.frame_number);
+      send_frame(picture, normal);
+      pixel_idle(30);
+      picture = shifted(picture, 1, 0);
+      play(picture, normal);
+
+      // rejected
+      write_key_at(1'b1, model.frame_number);
+      write_register(REG_FRAME_SIZE, 32'h0);
+      rejected_starts(1);
+      configure(16, 8, 0);
+      check_status("forced flagged frames");
+
+      // frame 0 after a core reset
+      write_key_at(1'b1, 0);
+      bus.rst_core_n = 1'b0;
+      wait_cycles(4);
+      bus.rst_core_n = 1'b1;
+      repeat (3) begin
+        picture = shifted(picture, 1, 0);
+        play(picture, normal);
+      end
+      expect_count("forced flagged records", model.forced_flagged, 4);
+      expect_count("forced records", model.forced_records, 5);
+      finish_test();
+    endtask
+
+    // Exactly count records leave, then TREADY falls. The driver reads the count itself, because the simulator
+    // dropped a write of record_ready_percent that only a wait loop followed.
+    task release_records(int count);
+      longint start = bus.cycle;
+      records_to_release = count;
+      while (records_to_release > 0 && bus.cycle - start < 4000) core_step();
+      if (records_to_release != 0)
+        fail($sformatf("only %0d of %0d records left the store", count - records_to_release, count));
+      records_to_release = 0;
+    endtask
+
+    // Forced frames whose records are discarded: record store full, then frame queue full.
+    task test_splice_full();
+      scene picture = texture(201, 0, 256, 128, 2);
+      frame_shape shape = new(16, 8);
+      logic [31:0] value;
+      int first_good;
+      int burst_first;
+      longint discarded_before = model.discarded;
+      longint forced_discarded_before = model.forced_discarded;
+
+      // store filled with flagged records
+      record_ready_percent = 0;
+      write_register(REG_FRAME_SIZE, 32'h0);
+      rejected_starts(72);
+      full_window = 1'b1;
+      full_first = 0;
+      full_last = 71;
+      full_dropped = 0;
+      full_resumed = 1'b0;
+
+      // Four records are released, so a key frame and three inter frames are kept, and the forced frame and
+      // the one after it are discarded. With K = 6 the next interval key frame then comes three frames earlier
+      // than it would if the discarded forced frame had restarted d.
+      configure(16, 8, 0);
+      set_thresholds(600, 120, 400, 6, 4, 16);
+      set_gop(6, 1, 2);
+      release_records(4);
+      first_good = model.frame_number;
+      for (int index = 0; index < 7; index++) begin
+        if (index == 4) write_key_at(1'b1, model.frame_number);
+        play(picture, shape);
+        picture = shifted(picture, 1, 0);
+        if (index == 4) model.store_full = 1'b1;       // last free slot taken
+      end
+      settle_key_clears();
+      expect_key_at("after a forced frame that the full store discarded", key_word(1'b0, first_good + 4));
+      expect_count("frames since the key frame at the discard", model.since_key, 3);
+      expect_count("forced frames discarded", model.forced_discarded - forced_discarded_before, 1);
+      if (model.discarded - discarded_before != 2)
+        fail($sformatf("%0d records discarded with the store full, 2 expected", model.discarded - discarded_before));
+
+      // drain, then the interval key frames
+      model.store_full = 1'b0;
+      record_ready_percent = 100;
+      pixel_idle(2000);
+      while (model.expected.size() > 0 && in_full_window(model.expected[0].frame)) void'(model.expected.pop_front());
+      full_window = 1'b0;
+      for (int index = 0; index < 10; index++) begin
+        play(picture, shape);
+        picture = shifted(picture, 1, 0);
+      end
+      model.flags |= 1 << FLAG_FULL;
+      check_status("forced frame discarded by the record store");
+
+      // rejected starts in adjacent cycles fill the frame queue, the last one forced
+      write_register(REG_FRAME_SIZE, 32'h0);
+      burst_first = model.frame_number;
+      write_key_at(1'b1, burst_first + 15);
+      full_window = 1'b1;
+      full_scattered = 1'b1;
+      full_first = burst_first;
+      full_last = burst_first + 15;
+      repeat (16) queue_beat(16'h0, 1'b1, 1'b1, 1'b0);
+      pixel_idle(400);
+      settle_key_clears();
+      expect_key_at("after a burst of starts that filled the frame queue", key_word(1'b0, burst_first + 15));
+      read_register(REG_STATUS, value);
+      if (!value[FLAG_FULL]) fail("FULL not set by a burst of sixteen adjacent starts");
+      pixel_idle(400);
+      while (model.expected.size() > 0 && in_full_window(model.expected[0].frame)) void'(model.expected.pop_front());
+      if (model.expected.size() != 0 || observed.size() != 0) fail("records left after the burst drained");
+      full_window = 1'b0;
+      full_scattered = 1'b0;
+      model.flags |= 1 << FLAG_FULL;
+      check_status("frame queue full");
+      finish_test();
+    endtask
+
+    // From power-up: a core reset of two cycles, ARM written, a second two-cycle core reset at the other phase.
+    task test_splice_power_up();
+      logic [31:0] value;
+      longint start;
+      bus.rst_cfg_n = 1'b0;
+      bus.rst_core_n = 1'b1;
+      at_cycle(3);
+      bus.rst_core_n = 1'b0;
+      core_step();
+      core_step();
+      bus.rst_core_n = 1'b1;
+      repeat (4) cfg_step();
+      bus.rst_cfg_n = 1'b1;
+      repeat (2) cfg_step();
+      write_key_at(1'b1, 2);
+      start = bus.cycle;
+      for (int index = 0; index < 6; index++) begin
+        axi_read_at(address_of(REG_KEY_AT), next_cfg_edge(bus.cycle + 2), value);
+        if ($isunknown(value) || value !== key_word(1'b1, 2))
+          fail($sformatf("KEY_AT %08h after power-up, written %08h", value, key_word(1'b1, 2)));
+      end
+      bus.rst_core_n = 1'b0;
+      core_step();
+      core_step();
+      bus.rst_core_n = 1'b1;
+      for (int index = 0; index < 6; index++) begin
+        axi_read_at(address_of(REG_KEY_AT), next_cfg_edge(bus.cycle + 2), value);
+        if ($isunknown(value) || value !== key_word(1'b1, 2))
+          fail($sformatf("KEY_AT %08h after a two-cycle core reset, written %08h", value, key_word(1'b1, 2)));
+      end
+      write_register(REG_FRAME_SIZE, 32'h0);
+      rejected_starts(4);
+      settle_key_clears();
+      expect_key_at("after the frame named", key_word(1'b0, 2));
+      expect_count("forced starts", forced_starts, 1);
+      finish_test();
+    endtask
+
+    // Flagged records leave one at a time, so the starts that wrap the frame number are spaced to keep the
+    // frame queue from filling.
+    int wrap_gap = 8;
+
+    // ARM written at the edge of the named frame's start, then met again after the frame number wraps.
+    task test_splice_wrap();
+      longint beat;
+      watchdog_limit = bus.cycle + 3_000_000;
+      write_register(REG_FRAME_SIZE, 32'h0);
+      rejected_starts(4);
+      beat = next_cfg_edge(bus.cycle + 20);
+      fork
+        stray_beat_at(beat, 1'b1);
+        axi_write_at(address_of(REG_KEY_AT), key_word(1'b1, 4), beat - 2);
+      join
+      pixel_idle(200);
+      expect_key_at("after ARM written at the named frame's start", key_word(1'b1, 4));
+      while (model.frame_number != 4) begin
+        pixel_beat(16'h0, 1'b1, 1'b0);
+        pixel_idle(wrap_gap);
+      end
+      rejected_starts(1);
+      settle_key_clears();
+      expect_key_at("after the frame number wrapped", key_word(1'b0, 4));
+      expect_count("forced starts", forced_starts, 1);
+      finish_test();
+    endtask
+
+    task run_splice(string name);
+      case (name)
+        "splice_phase": test_splice_phase();
+        "splice_strobe": test_splice_strobe();
+        "splice_write_window": test_splice_write_window();
+        "splice_back_to_back": test_splice_back_to_back();
+        "splice_core_reset": test_splice_core_reset();
+        "splice_cfg_reset": test_splice_cfg_reset();
+        "splice_gop": test_splice_gop();
+        "splice_order": test_splice_order();
+        "splice_flagged": test_splice_flagged();
+        "splice_full": test_splice_full();
+        "splice_wrap": test_splice_wrap();
+        default: fail($sformatf("unknown case %s", name));
+      endcase
+    endtask
+
+    // Each case after the run's own test starts from both resets and ends with its own checks.
+    task run_case(string name);
+      $display("case %s", name);
+      test_name = name;
+      watchdog_limit = bus.cycle + 3_000_000;
+      bus.rst_core_n = 1'b0;
+      bus.rst_cfg_n = 1'b0;
+      repeat (4) cfg_step();
+      bus.rst_core_n = 1'b1;
+      bus.rst_cfg_n = 1'b1;
+      repeat (4) cfg_step();
+      model.flags = 0;
+      vectors_checked = 0;
+      record_ready_percent = 100;
+      response_ready_percent = 100;
+      forced_starts = 0;
+      key_clears_cancelled = 0;
+      key_clears_dropped = 0;
+      run_splice(name);
+    endtask
+
     function new(virtual scd_bus handle);
       bus = handle;
       model = new();
@@ -1665,12 +2380,39 @@
 
     // MAIN
     task run();
+      string case_list = "";
+      string names[$];
+      int first = 0;
       if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+      void'($value$plusargs("cases=%s", case_list));
+      for (int index = 0; index <= case_list.len(); index++) begin
+        if (index == case_list.len() || case_list[index] == ",") begin
+          if (index > first) names.push_back(case_list.substr(first, index - 1));
+          first = index + 1;
+        end
+      end
       verbose = $test$plusargs("verbose");
       model.verbose = verbose;
+
+      // The power-up state exists only at time zero, so that case runs ahead of the test.
+      if (test_name == "splice_power_up") begin
+        $display("test %s", test_name);
+        test_splice_power_up();
+        finish_run();
+      end
+      foreach (names[index]) begin
+        if (names[index] == "splice_power_up") begin
+          $display("case splice_power_up");
+          test_splice_power_up();
+          names.delete(index);
+          break;
+        end
+      end
+
       reset_all();
       $display("test %s", test_name);
-      case (test_name)
+      if (test_name.substr(0, 6) == "splice_") run_splice(test_name);
+      else case (test_name)
         "workload": test_workload();
         "flash": test_flash();
         "gop": test_gop();
@@ -1685,6 +2427,7 @@
         "full": test_full();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
+      foreach (names[index]) run_case(names[index]);
       finish_run();
     endtask
   endclass
