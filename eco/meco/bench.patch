--- a/tb/scd_suite.sv
+++ b/tb/scd_suite.sv
@@ -2320,6 +2320,299 @@
       finish_test();
     endtask
 
+    // CORE RESET NEAR A MATCHING START
+    task core_reset_edges(longint first, longint last);
+      at_cycle(first - 1);
+      bus.rst_core_n = 1'b0;
+      at_cycle(last);
+      bus.rst_core_n = 1'b1;
+    endtask
+
+    task core_reset_now(int cycles);
+      bus.rst_core_n = 1'b0;
+      wait_cycles(cycles);
+      bus.rst_core_n = 1'b1;
+    endtask
+
+    task drain_beats();
+      while (beats.size() > 0) core_step();
+    endtask
+
+    // The event of a beat taken just before a core reset may be lost with it, so those flags are left out, and
+    // STATUS and the model's flags are then cleared.
+    task check_status_except(string where, logic [31:0] uncertain);
+      check_status(where, 32'h3F & ~uncertain);
+      write_register(REG_STATUS, 32'h3F);
+      model.flags = 0;
+    endtask
+
+    // Core reset entered from E-4 to E4 and released from E-1 to E5 around a start that KEY_AT names, at both phases
+    // and both write counts.
+    task test_splice_reset_start();
+      scene picture = texture(211, 0, 256, 128, 2);
+      frame_shape shape = new(16, 8);
+      longint beat;
+      longint forced_before;
+      longint dropped_before;
+      bit taken;
+      bit arm_kept;
+      string where;
+      configure(16, 8, 0);
+      set_thresholds(600, 120, 400, 6, 4, 16);
+      set_gop(1000, 0, 2);
+      for (int parity = 0; parity < 2; parity++) begin
+        for (int phase = 0; phase < 2; phase++) begin
+          for (int first = -4; first <= 4; first++) begin
+            for (int last = first < -2 ? -1 : first + 1; last <= 5; last++) begin
+              where = $sformatf("phase %0d, count %0d, core reset from E%0d to E%0d", phase, parity, first, last);
+              core_reset_now(2);
+              if (parity) write_key_at(1'b0, 0);
+              write_key_at(1'b1, 0);
+              forced_before = forced_starts;
+              dropped_before = key_clears_dropped;
+              beat = phase_edge(bus.cycle + 20, phase);
+              fork
+                play_at(picture, shape, beat);
+                core_reset_edges(beat + first, beat + last);
+              join
+              taken = last < 0 || first > 0;
+              arm_kept = first <= 3 && last >= 0;
+              settle_key_clears();
+              expect_key_at(where, key_word(arm_kept, 0));
+              if (registers.words[REG_KEY_AT] !== key_word(arm_kept, 0)) fail("the bench model and the reset table disagree");
+
+              // frame 0 after the release takes the place of a dropped start
+              repeat (2) begin
+                picture = shifted(picture, 1, 0);
+                play(picture, shape);
+              end
+              settle_key_clears();
+              expect_key_at({where, ", frame 0 named again"}, key_word(1'b0, 0));
+              if (forced_starts - forced_before != 32'(taken) + 32'(arm_kept))
+                fail($sformatf("%s: %0d forced starts, %0d expected", where, forced_starts - forced_before,
+                               32'(taken) + 32'(arm_kept)));
+              if (key_clears_dropped - dropped_before != 32'(taken && arm_kept))
+                fail($sformatf("%s: the bench model dropped %0d forced starts", where, key_clears_dropped - dropped_before));
+              check_counter(REG_FRAMES, model.frames_started, "FRAMES");
+              check_status(where);
+            end
+          end
+        end
+      end
+      expect_count("starts dropped by a core reset", key_clears_dropped, 36);
+      finish_test();
+    endtask
+
+    // A counted write of KEY_AT at E0, one cycle either side and two cycles either side of a start, over both phases.
+    task test_splice_write_start();
+      scene picture = texture(221, 0, 256, 128, 2);
+      frame_shape shape = new(16, 8);
+      logic [3:0] strobes[2] = '{4'b1111, 4'b1000};
+      logic [31:0] old_value;
+      logic [31:0] new_value;
+      logic [31:0] written;
+      logic [31:0] seen;
+      logic [31:0] byte_mask;
+      logic [31:0] expected_value;
+      longint beat;
+      longint write_edge;
+      longint forced_before;
+      int frame;
+      bit forced;
+      bit next_forced;
+      configure(16, 8, 0);
+      set_thresholds(600, 120, 400, 6, 4, 16);
+      set_gop(1000, 0, 2);
+      play(picture, shape);
+      for (int phase = 0; phase < 2; phase++) begin
+        for (int offset = -2; offset <= 2; offset++) begin
+          for (int strobe = 0; strobe < 2; strobe++) begin
+            for (int variant = 0; variant < 4; variant++) begin
+              if (((phase + offset) & 1) != 0) continue;
+              frame = model.frame_number;
+              case (variant)
+                0: begin old_value = key_word(1'b1, frame); new_value = key_word(1'b0, frame); end
+                1: begin old_value = key_word(1'b0, frame); new_value = key_word(1'b1, frame); end
+                2: begin old_value = key_word(1'b1, frame); new_value = key_word(1'b1, frame); end
+                default: begin old_value = key_word(1'b1, frame); new_value = key_word(1'b1, frame + 1); end
+              endcase
+              write_register(REG_KEY_AT, old_value);
+              beat = phase_edge(bus.cycle + 20, phase);
+              write_edge = beat + offset;
+              byte_mask = {{8{strobes[strobe][3]}}, {8{strobes[strobe][2]}}, {8{strobes[strobe][1]}},
+                           {8{strobes[strobe][0]}}};
+              written = (old_value & ~byte_mask) | (new_value & byte_mask);
+              forced_before = forced_starts;
+              picture = shifted(picture, 1, 0);
+              fork
+                play_at(picture, shape, beat);
+                axi_write_at(address_of(REG_KEY_AT), new_value, write_edge - 2, strobes[strobe]);
+              join
+
+              // expected from the interface specification alone
+              seen = offset < 0 ? written : old_value;
+              forced = seen[31] && seen[15:0] == 16'(frame);
+              expected_value = written;
+              if (forced && offset < 0) expected_value[31] = 1'b0;
+              settle_key_clears();
+              expect_key_at($sformatf("phase %0d, WSTRB %04b, variant %0d, write at E%0d", phase, strobes[strobe],
+                                      variant, offset), expected_value);
+              next_forced = expected_value[31] && expected_value[15:0] == 16'(frame + 1);
+              picture = shifted(picture, 1, 0);
+              play(picture, shape);
+              settle_key_clears();
+              if (next_forced) expected_value[31] = 1'b0;
+              expect_key_at($sformatf("phase %0d, WSTRB %04b, variant %0d, write at E%0d, next frame", phase,
+                                      strobes[strobe], variant, offset), expected_value);
+              if (forced_starts - forced_before != 32'(forced) + 32'(next_forced))
+                fail($sformatf("phase %0d, WSTRB %04b, variant %0d, write at E%0d: %0d forced starts, %0d expected", phase,
+                               strobes[strobe], variant, offset, forced_starts - forced_before,
+                               32'(forced) + 32'(next_forced)));
+              write_key_at(1'b0, 0);
+            end
+          end
+        end
+      end
+      expect_count("cancelled ARM clears", key_clears_cancelled, 18);
+      finish_test();
+    endtask
+
+    // A forced start whose clear a counted write cancelled, then a start inside a core reset, at both phases.
+    task test_splice_cancel_reset();
+      scene picture = texture(231, 0, 256, 128, 2);
+      frame_shape shape = new(16, 8);
+      longint a_beat;
+      longint write_edge;
+      longint b_beat;
+      longint forced_before;
+      longint cancelled_before;
+      bit arm_kept;
+      string start_names[2] = '{"rejected", "cut short"};
+      string where;
+      set_thresholds(600, 120, 400, 6, 4, 16);
+      set_gop(1000, 0, 2);
+      for (int phase = 0; phase < 2; phase++) begin
+        for (int cut_short = 0; cut_short < 2; cut_short++) begin
+          for (int reset_edge = 2; reset_edge <= 4; reset_edge++) begin
+            where = $sformatf("phase %0d, A %s, reset from B's E%0d", phase, start_names[cut_short], reset_edge);
+            core_reset_now(2);
+            if (cut_short) configure(16, 8, 0);
+            else write_register(REG_FRAME_SIZE, 32'h0);
+            write_key_at(1'b1, 0);
+            forced_before = forced_starts;
+            cancelled_before = key_clears_cancelled;
+            a_beat = phase_edge(bus.cycle + 20, phase);
+            write_edge = next_cfg_edge(a_beat);
+            b_beat = write_edge + 1;
+            fork
+              axi_write_at(address_of(REG_KEY_AT), key_word(1'b1, 1), write_edge - 2);
+              begin
+                at_cycle(a_beat - 1);
+                queue_beat(16'h0, 1'b1, 1'b1, 1'b0);
+                repeat (b_beat - a_beat - 1) queue_beat(16'h0, 1'b0, 1'b0, 1'b0);
+                if (cut_short) send_frame(picture, shape);
+                else queue_beat(16'h0, 1'b1, 1'b1, 1'b0);
+                drain_beats();
+              end
+              core_reset_edges(b_beat + reset_edge, b_beat + reset_edge + 1);
+            join
+            settle(0);
+            settle_key_clears();
+            arm_kept = reset_edge <= 3;
+            expect_key_at(where, key_word(arm_kept, 1));
+
+            // numbering restarts, so frame 1 comes again
+            repeat (2) begin
+              picture = shifted(picture, 1, 0);
+              if (cut_short) play(picture, shape);
+              else rejected_starts(1);
+            end
+            settle_key_clears();
+            expect_key_at({where, ", frame 1 named again"}, key_word(1'b0, 1));
+            if (forced_starts - forced_before != (arm_kept ? 3 : 2))
+              fail($sformatf("%s: %0d forced starts, %0d expected", where, forced_starts - forced_before,
+                             arm_kept ? 3 : 2));
+            if (key_clears_cancelled - cancelled_before != 1) fail($sformatf("%s: the write cancelled no clear", where));
+            check_status_except(where, (32'h1 << FLAG_SHORT) | (32'h1 << FLAG_SIZE));
+          end
+        end
+      end
+      finish_test();
+    endtask
+
+    // A start that KEY_AT names inside a core reset of one or two cycles, then frame 0 in the first cycle after it, at
+    // both phases and both write counts.
+    task test_splice_reset_open();
+      scene picture = texture(241, 0, 256, 128, 2);
+      frame_shape shape = new(16, 8);
+      frame_shape follow;
+      string follow_names[4] = '{"cut short", "without a TLAST", "rejected", "whole"};
+      string where;
+      longint beat;
+      longint forced_before;
+      longint dropped_before;
+      set_thresholds(600, 120, 400, 6, 4, 16);
+      set_gop(1000, 0, 2);
+      for (int parity = 0; parity < 2; parity++) begin
+        for (int phase = 0; phase < 2; phase++) begin
+          for (int rejected = 0; rejected < 2; rejected++) begin
+            for (int length = 1; length <= 2; length++) begin
+              for (int kind = 0; kind < 4; kind++) begin
+                where = $sformatf("phase %0d, count %0d, start %s, %0d-cycle reset at E3, frame 0 %s", phase, parity,
+                                  rejected ? "rejected" : "accepted", length, follow_names[kind]);
+                core_reset_now(2);
+                configure(16, 8, 0);
+                play(picture, shape);
+                if (parity) write_key_at(1'b0, 0);
+                write_key_at(1'b1, 1);
+                if (rejected) write_register(REG_FRAME_SIZE, 32'h0);
+                forced_before = forced_starts;
+                dropped_before = key_clears_dropped;
+                follow = new(16, 8);
+                case (kind)
+                  0: follow.stop_after = 60;
+                  1: follow.missing_last = 3;
+                  default: ;
+                endcase
+                beat = phase_edge(bus.cycle + 20, phase);
+                picture = shifted(picture, 1, 0);
+                fork
+                  begin
+                    at_cycle(beat - 1);
+                    for (int column = 0; column < 3 + length; column++) begin
+                      if (rejected) queue_beat(16'h0, column == 0, column == 0, 1'b0);
+                      else queue_beat(picture.beat(column, 0), 1'b1, column == 0, 1'b0);
+                    end
+                    send_frame(picture, follow);
+                    drain_beats();
+                  end
+                  core_reset_edges(beat + 3, beat + 2 + length);
+                  if (rejected != (kind == 2))
+                    axi_write_at(address_of(REG_FRAME_SIZE), kind == 2 ? 32'h0 : {16'd8, 16'd16},
+                                 next_cfg_edge(beat + 1) - 2);
+                join
+                settle(0);
+                settle_key_clears();
+                expect_key_at(where, key_word(1'b1, 1));
+                if (kind == 2) configure(16, 8, 0);
+                repeat (2) begin
+                  picture = shifted(picture, 1, 0);
+                  play(picture, shape);
+                end
+                settle_key_clears();
+                expect_key_at({where, ", frame 1 named again"}, key_word(1'b0, 1));
+                if (forced_starts - forced_before != 2 || key_clears_dropped - dropped_before != 1)
+                  fail($sformatf("%s: %0d forced starts and %0d dropped, 2 and 1 expected", where,
+                                 forced_starts - forced_before, key_clears_dropped - dropped_before));
+                check_status_except(where, rejected ? 32'h1 << FLAG_SIZE : 32'h0);
+              end
+            end
+          end
+        end
+      end
+      finish_test();
+    endtask
+
     task run_splice(string name);
       case (name)
         "splice_phase": test_splice_phase();
@@ -2333,6 +2626,10 @@
         "splice_flagged": test_splice_flagged();
         "splice_full": test_splice_full();
         "splice_wrap": test_splice_wrap();
+        "splice_reset_start": test_splice_reset_start();
+        "splice_write_start": test_splice_write_start();
+        "splice_cancel_reset": test_splice_cancel_reset();
+        "splice_reset_open": test_splice_reset_open();
         default: fail($sformatf("unknown case %s", name));
       endcase
     endtask
