diff -ruN a/tb/sra_cases_pkg.sv b/tb/sra_cases_pkg.sv
--- a/tb/sra_cases_pkg.sv	2026-12-24 06:50:31.221346201 +0000
+++ b/tb/sra_cases_pkg.sv	2026-12-24 06:50:31.226175901 +0000
@@ -23,6 +23,8 @@
         "collide":         run_collide();
         default:           super.run_test();
       endcase
+      if (model.stepping == "C")
+        run_stepping_c();
     endtask
 
     // protocol errors, classification order and host return checks
@@ -220,7 +222,12 @@
       expect_event(STALE_RETURN, f, 0);
       expect_event(STALE_RETURN, 509, 0);
       expect_event(RETURN_CLAMPED, a, 0);
-      expect_update(0, a, 1500 + (1 << 20));
+      if (model.stepping == "C") begin
+        expect_update(1, 3, (64'd1 << 40) + (1 << 21) - 1);
+        expect_no_update(0, a);
+      end else begin
+        expect_update(0, a, 1500 + (1 << 20));
+      end
 
       // masked events are counted but not sent
       set_event_mask((1 << FINAL_SIZE_ERROR) | (1 << STALE_RETURN));
@@ -1812,6 +1819,878 @@
       ready_mode[port] = READY_ALWAYS;
       cycles(200);
     endtask
+
+    // stepping C: a host return on a context whose final size is known sends the connection's update alone;
+    // the errors run adds checks of rules that the released runs leave open (tag compare, a connection over
+    // its limit, counters past 1024)
+    task run_stepping_c();
+      case (test)
+        "fin":        begin
+          known_size_returns();
+          known_return_fields();
+        end
+        "overflow":   fin_beside_return(1);
+        "collide":    begin
+          fin_beside_return(0);
+          known_return_burst();
+        end
+        "core_reset": known_returns_reset();
+        "ring":       identity_reads();
+        "errors":     begin
+          every_way_bit();
+          connection_over_limit();
+          event_count_past_1024();
+        end
+        default:      ;
+      endcase
+    endtask
+
+    // Tag compare: every bit of the stream ID and the slot, in each of the four ways, has to match at 0 and at
+    // 1. Four streams fill one set, and the four whose stream IDs and slots are their complements fill another.
+    task every_way_bit();
+      bit [8:0] slots[2];
+      bit [21:0] ids[2][4];
+      int sets[2];
+      int contexts[$];
+      longint points[$];
+      int handles[$];
+      bit [21:0] found_in[128][$];
+      scoreboard.record_outcomes = 1;
+      slots = '{9'h055, 9'h1aa};
+      sets = '{-1, -1};
+      for (int stream = 'h15a5a5; stream < 'h15a5a5 + 4096 && sets[0] < 0; stream++) begin
+        int set;
+        set = int'(tag_set(30'(stream), slots[0]));
+        if (ways_used[set] == 0 && found_in[set].size() < 4) begin
+          found_in[set].push_back(22'(stream));
+          if (found_in[set].size() == 4) begin
+            int other;
+            other = int'(tag_set(30'(~22'(stream)), slots[1]));
+            for (int i = 0; i < 4; i++)
+              if (int'(tag_set(30'(~found_in[set][i]), slots[1])) != other)
+                other = -1;
+            if (other >= 0 && other != set && ways_used[other] == 0) begin
+              sets = '{set, other};
+              for (int i = 0; i < 4; i++) begin
+                ids[0][i] = found_in[set][i];
+                ids[1][i] = ~found_in[set][i];
+              end
+            end
+          end
+        end
+      end
+      if (sets[0] < 0) begin
+        fail("bench found no pair of free sets for the tag compare check");
+        return;
+      end
+      install_connection(slots[0], 64'd1 << 40);
+      install_connection(slots[1], 64'd1 << 40);
+      for (int half = 0; half < 2; half++)
+        for (int way = 0; way < 4; way++) begin
+          int context_index;
+          longint point;
+          point = 64'(1000 * (4 * half + way + 1));
+          install_stream(slots[half], 30'(ids[half][way]), point, 1 << 20, context_index);
+          if (context_index != sets[half] * 4 + way)
+            fail($sformatf("bench placed stream %h in context %0d, not in way %0d of set %0d", ids[half][way],
+                           context_index, way, sets[half]));
+          contexts.push_back(context_index);
+          points.push_back(point);
+        end
+      foreach (contexts[i]) begin
+        int handle;
+        send_frame(contexts[i], points[i], 100, 0, handle);
+        handles.push_back(handle);
+      end
+      wait_quiet();
+      foreach (contexts[i])
+        expect_release(handles[i], points[i] + 100, 0, 0, 0);
+    endtask
+
+    // A connection whose total already exceeds its data limit refuses every frame, also one that adds nothing
+    // to the total (section "Frame processing", step 4), until a host return raises the limit past the total.
+    task connection_over_limit();
+      int k;
+      int id[8];
+      scoreboard.record_outcomes = 1;
+      install_connection(86, 5000);
+      install_stream(86, 940, 0, 1 << 20, k);
+      send_frame(k, 0, 3000, 0, id[0]);
+      wait_quiet();
+      expect_release(id[0], 3000, 0, 0, 0);
+      scoreboard.event_log.delete();
+      scoreboard.update_log.delete();
+      connection_add(86, 4000, 0);
+      wait_quiet();
+      expect_event(CONNECTION_FLOW_CONTROL_ERROR, 0, 0);
+      expect_update(1, 86, 5000);
+
+      // total 7000, limit 5000
+      send_frame(k, 0, 1000, 0, id[1]);
+      send_frame(k, 3000, 0, 0, id[2]);
+      send_frame(k, 1000, 2000, 0, id[3]);
+      send_frame(k, 3000, 10, 0, id[4]);
+      send_frame(k, 2990, 10, 1, id[5]);
+      wait_quiet();
+      for (int i = 1; i <= 5; i++) begin
+        expect_slow(id[i], PROTOCOL_ERROR);
+        expect_event(CONNECTION_FLOW_CONTROL_ERROR, k, id[i] % 1024);
+      end
+      if (scoreboard.event_log.size() != 0)
+        fail("frames on a connection over its limit raised more events than expected");
+      table_read(TABLE_CONNECTION, 86, 4);
+      if (model.connection_word[86] != make_connection(1, 5000, 7000))
+        fail("frames on a connection over its limit changed the connection word");
+
+      // a return raises the limit to 8000: frames that keep the total at or below it pass again
+      send_return(k, 3000);
+      wait_quiet();
+      expect_update(0, k, 3000 + (1 << 20));
+      expect_update(1, 86, 8000);
+      send_frame(k, 0, 1000, 0, id[6]);
+      send_frame(k, 3000, 1000, 0, id[7]);
+      wait_quiet();
+      expect_release(id[6], 3000, 1, 0);
+      expect_release(id[7], 4000, 0, 0, 0);
+      check_counters();
+    endtask
+
+    // Counters past bit 10: 1100 stale host returns give 1100 events, then every counter is read exactly.
+    task event_count_past_1024();
+      int k;
+      int stale;
+      install_connection(87, 64'd1 << 40);
+      install_stream(87, 941, 0, 1 << 20, k);
+      wait_quiet();
+      scoreboard.event_log.delete();
+      for (int i = 0; i < 1100; i++)
+        send_return(k, 1 + i % 7, 88);
+      wait_quiet();
+      stale = 0;
+      foreach (scoreboard.event_log[i])
+        if (int'(scoreboard.event_log[i][3:0]) == STALE_RETURN && int'(scoreboard.event_log[i][21:13]) == k)
+          stale++;
+      if (stale != 1100)
+        fail($sformatf("%0d of 1100 stale host returns gave a STALE_RETURN event", stale));
+      scoreboard.event_log.delete();
+      if (scoreboard.events < 1024)
+        fail($sformatf("bench raised only %0d events, not past 1024", scoreboard.events));
+      check_counters();
+    endtask
+
+    // port transfers, counted on a clock count of their own so that their distances are exact
+    bit watch_started = 0;
+    bit watching = 0;
+    longint watch_cycle = 0;
+    longint rel_cycles[$];
+    longint slow_cycles[$];
+    longint wup_cycles[$];
+    longint hret_cycles[$];
+    bit [63:0] wup_words[$];
+    bit [31:0] evt_words[$];
+
+    task watch_ports();
+      forever begin
+        @(posedge vif.clk);
+        watch_cycle++;
+        if (watching && vif.rst_n === 1'b1) begin
+          if (vif.rel_valid === 1'b1 && vif.rel_ready === 1'b1)
+            rel_cycles.push_back(watch_cycle);
+          if (vif.slow_valid === 1'b1 && vif.slow_ready === 1'b1)
+            slow_cycles.push_back(watch_cycle);
+          if (vif.wup_valid === 1'b1 && vif.wup_ready === 1'b1) begin
+            wup_cycles.push_back(watch_cycle);
+            wup_words.push_back(vif.wup_data);
+          end
+          if (vif.hret_valid === 1'b1 && vif.hret_ready === 1'b1)
+            hret_cycles.push_back(watch_cycle);
+          if (vif.evt_valid === 1'b1 && vif.evt_ready === 1'b1)
+            evt_words.push_back(vif.evt_data);
+        end
+      end
+    endtask
+
+    task watch();
+      if (!watch_started) begin
+        watch_started = 1;
+        fork
+          watch_ports();
+        join_none
+      end
+      rel_cycles.delete();
+      slow_cycles.delete();
+      wup_cycles.delete();
+      hret_cycles.delete();
+      wup_words.delete();
+      evt_words.delete();
+      watching = 1;
+    endtask
+
+    // the window updates seen at the port since the watch began, word for word
+    task expect_updates(string text, bit [63:0] expected[$]);
+      bit same;
+      same = wup_words.size() == expected.size();
+      foreach (expected[i])
+        if (same && wup_words[i] != expected[i])
+          same = 0;
+      if (!same) begin
+        fail($sformatf("%s: %0d window updates sent, %0d expected", text, wup_words.size(), expected.size()));
+        foreach (wup_words[i])
+          $display("    sent %h", wup_words[i]);
+        foreach (expected[i])
+          $display("    expected %h", expected[i]);
+      end
+    endtask
+
+    task expect_no_update(bit kind, int index);
+      foreach (scoreboard.update_log[i])
+        if (scoreboard.update_log[i][0] == kind && int'(scoreboard.update_log[i][9:1]) == index)
+          fail($sformatf("window update kind %0d index %0d sent: %h", kind, index, scoreboard.update_log[i]));
+    endtask
+
+    // a context written through the ring with its final size known, the tag last
+    task install_known(input bit [8:0] slot, input bit [29:0] stream_id, input longint delivered, input int limit,
+                       input int final_size, output int context_index);
+      int set;
+      set = tag_set(stream_id, slot);
+      if (ways_used[set] >= 4)
+        fail($sformatf("bench ran out of ways in set %0d", set));
+      context_index = set * 4 + ways_used[set];
+      ways_used[set]++;
+      table_write(TABLE_RANGES, context_index, '0);
+      table_write(TABLE_CONTEXT, context_index,
+                  256'(make_context(1, slot, delivered, limit, final_size, 1, final_size)));
+      table_write(TABLE_TAG, context_index, 256'(make_tag(1, stream_id[21:0], slot)));
+      settle_tables();
+    endtask
+
+    // every rule of a return on a context whose final size is known, one return at a time
+    task known_size_returns();
+      int k;
+      int e;
+      int g;
+      int n;
+      int id[4];
+      longint limit;
+      bit [63:0] expected[$];
+      scoreboard.record_outcomes = 1;
+      limit = 1000000;
+      install_connection(45, limit);
+      install_stream(45, 900, 0, 50000, k);
+
+      // final size known with the data below it missing
+      send_frame(k, 1000, 1000, 1, id[0]);
+      wait_quiet();
+      expect_release(id[0], 0, 0, 0, 1000);
+      watch();
+      send_return(k, 500);
+      wait_quiet();
+      limit += 500;
+      expected = {make_update(1, 45, limit)};
+      expect_updates("host return before the final size is reached", expected);
+      table_read(TABLE_CONTEXT, k, 4);
+      if (context_field(k, 70, 21) != 50500 || context_field(k, 69, 1) != 1)
+        fail("host return before the final size is reached did not raise the stream limit");
+
+      // final size reached
+      send_frame(k, 0, 1000, 0, id[1]);
+      wait_quiet();
+      expect_release(id[1], 2000, 0, 1, 0);
+      watch();
+      send_return(k, 700);
+      wait_quiet();
+      limit += 700;
+      expected = {make_update(1, 45, limit)};
+      expect_updates("host return after the final size is reached", expected);
+      table_read(TABLE_CONTEXT, k, 4);
+      if (context_field(k, 70, 21) != 50500 + 700 - 2000)
+        fail("host return after the final size is reached did not raise the stream limit");
+
+      // clamped: the stream limit stops 2^20 past the delivered point, the connection takes the whole amount
+      scoreboard.event_log.delete();
+      watch();
+      send_return(k, (1 << 20) + 3000);
+      wait_quiet();
+      limit += (1 << 20) + 3000;
+      expected = {make_update(1, 45, limit)};
+      expect_updates("clamped host return with the final size known", expected);
+      expect_event(RETURN_CLAMPED, k, 0);
+      table_read(TABLE_CONTEXT, k, 4);
+      table_read(TABLE_CONNECTION, 45, 4);
+      if (context_field(k, 70, 21) != (1 << 20) || longint'(model.connection_word[45][48:1]) != limit)
+        fail("clamped host return with the final size known left the wrong limits");
+
+      // stale: another slot, and a context whose valid bit is clear with its final size known
+      e = tag_set(30'd901, 9'd45) * 4 + ways_used[tag_set(30'd901, 9'd45)]++;
+      table_write(TABLE_CONTEXT, e, 256'(make_context(0, 45, 0, 1000, 0, 1, 0)));
+      settle_tables();
+      scoreboard.event_log.delete();
+      watch();
+      send_return(k, 100, 46);
+      send_return(e, 100, 45);
+      wait_quiet();
+      expected.delete();
+      expect_updates("stale host returns", expected);
+      expect_event(STALE_RETURN, k, 0);
+      expect_event(STALE_RETURN, e, 0);
+      if (scoreboard.event_log.size() != 0)
+        fail("stale host returns raised more than their events");
+
+      // connection add between returns of the context
+      watch();
+      send_return(k, 10);
+      connection_add(45, 0, 4000);
+      send_return(k, 20);
+      wait_quiet();
+      expected = {make_update(1, 45, limit + 10), make_update(1, 45, limit + 4010), make_update(1, 45, limit + 4030)};
+      limit += 4030;
+      expect_updates("connection add between host returns", expected);
+
+      // ring installs with and without the final size, returned to in adjacent slots
+      install_known(45, 902, 7000, 20000, 300, g);
+      install_stream(45, 903, 7000, 20000, n);
+      watch();
+      send_return(g, 900);
+      send_return(n, 900);
+      send_return(g, 5);
+      wait_quiet();
+      expected = {make_update(1, 45, limit + 900), make_update(0, n, 7000 + 20900), make_update(1, 45, limit + 1800),
+                  make_update(1, 45, limit + 1805)};
+      limit += 1805;
+      expect_updates("host returns on ring installs with and without the final size", expected);
+      table_read(TABLE_CONTEXT, g, 4);
+
+      // a refused fin sets no final size, a fin-only frame at the delivered point does
+      install_stream(45, 904, 0, 50000, n);
+      send_frame(n, 0, 2000, 0, id[0]);
+      send_frame(n, 0, 1000, 1, id[1]);
+      wait_quiet();
+      expect_release(id[0], 2000, 0, 0, 0);
+      expect_slow(id[1], PROTOCOL_ERROR);
+      watch();
+      send_return(n, 40);
+      wait_quiet();
+      expected = {make_update(0, n, 50040), make_update(1, 45, limit + 40)};
+      limit += 40;
+      expect_updates("host return after a refused fin", expected);
+      send_frame(n, 2000, 0, 1, id[2]);
+      wait_quiet();
+      expect_release(id[2], 2000, 1, 1, 0);
+      watch();
+      send_return(n, 60);
+      wait_quiet();
+      expected = {make_update(1, 45, limit + 60)};
+      limit += 60;
+      expect_updates("host return after a fin-only frame", expected);
+      table_read(TABLE_CONNECTION, 45, 4);
+      watching = 0;
+      check_counters();
+    endtask
+
+    // A host return next to a fin frame of its stream, in every phase of the slot. The distance between
+    // the frame's and the first update's transfers gives the slot order, and a return that takes the slot
+    // right after the frame must already see the final size. With overflowed set, every range is in use
+    // and the fin frame leaves on the slow path.
+    task fin_beside_return(bit overflowed);
+      int x;
+      int adjacent;
+      int first;
+      longint limit;
+      bit [8:0] slot;
+      string frame_text;
+      slot = overflowed ? 9'd47 : 9'd48;
+      frame_text = "fin frame";
+      if (overflowed)
+        frame_text = "fin frame that overflowed";
+      limit = 64'd1 << 30;
+      scoreboard.record_outcomes = 1;
+      install_connection(slot, limit);
+      install_stream(slot, overflowed ? 30'd910 : 30'd911, 0, 1 << 19, x);
+      adjacent = 0;
+      first = 0;
+      for (int round = 0; round < 16; round++) begin
+        int handle;
+        int offset;
+        longint frame_cycle;
+        bit [255:0] ranges;
+        bit [63:0] expected[$];
+        ranges = '0;
+        if (overflowed) begin
+          for (int i = 0; i < RANGES; i++) begin
+            ranges[40 * i +: 20] = 20'(1000 * (i + 1));
+            ranges[40 * i + 20 +: 20] = 20'(1000 * (i + 1) + 99);
+            ranges[240 + i] = 1;
+          end
+        end
+        table_write(TABLE_RANGES, x, ranges);
+        table_write(TABLE_CONTEXT, x, 256'(make_context(1, slot, 0, 1 << 19, overflowed ? 1000 * RANGES + 100 : 0)));
+        settle_tables();
+        wait_quiet();
+        cycles(round % 2 + 3);
+        offset = round / 2 - 3;
+        watch();
+        if (offset < 0) begin
+          send_frame(x, overflowed ? 1000 * RANGES + 1000 : 0, overflowed ? 100 : 1000, 1, handle);
+          cycles(-offset);
+          send_return(x, 100);
+        end else begin
+          send_return(x, 100);
+          cycles(offset);
+          send_frame(x, overflowed ? 1000 * RANGES + 1000 : 0, overflowed ? 100 : 1000, 1, handle);
+        end
+        wait_quiet();
+        watching = 0;
+        limit += 100;
+        if (overflowed)
+          expect_slow(handle, RANGE_OVERFLOW);
+        else
+          expect_release(handle, 1000, 0, 1, 0);
+        frame_cycle = overflowed ? (slow_cycles.size() == 1 ? slow_cycles[0] : -1) :
+                                   (rel_cycles.size() == 1 ? rel_cycles[0] : -1);
+        if (frame_cycle < 0 || wup_cycles.size() == 0) begin
+          fail($sformatf("fin frame beside a host return, round %0d: the transfers were not seen", round));
+          continue;
+        end
+        if (wup_cycles[0] > frame_cycle) begin
+          expected = {make_update(1, slot, limit)};
+          if (wup_cycles[0] == frame_cycle + 2)
+            adjacent++;
+        end else begin
+          expected = {make_update(0, x, (1 << 19) + 100), make_update(1, slot, limit)};
+          first++;
+        end
+        expect_updates($sformatf("host return %0d cycles from a %s, its update %0d cycles after the frame", offset,
+                                 frame_text, wup_cycles[0] - frame_cycle), expected);
+      end
+      $display("stepping C: %0d of 16 host returns took the slot right after the %s, %0d went first", adjacent,
+               frame_text, first);
+      if (adjacent == 0 || first == 0)
+        fail("host returns did not meet the fin frame in both orders and in the next slot");
+      check_counters();
+    endtask
+
+    // With wup_ready held low, the update queue's 17 entries take 16 returns that push one update each,
+    // or 8 that push two, since a return is issued only while two entries are free. The return buffer
+    // holds two more, so the host return port takes exactly 18 or 10 before it stops.
+    task credit_check(string text, int context_index, bit known);
+      int taken;
+      int still;
+      int expected;
+      longint returns_before;
+      expected = known ? 18 : 10;
+      wait_quiet();
+      ready_mode[PORT_WUP] = READY_HELD;
+      cycles(2);
+      returns_before = total_returns_in;
+      for (int i = 0; i < expected + 4; i++)
+        send_return(context_index, 1);
+      still = 0;
+      for (int waited = 0; still < 200 && waited < 5000; waited++) begin
+        longint last;
+        last = total_returns_in;
+        cycles(1);
+        still = (total_returns_in == last && return_list.size() < 4) ? still + 1 : 0;
+      end
+      taken = int'(total_returns_in - returns_before);
+      if (taken != expected)
+        fail($sformatf("%s: %0d host returns that push %0d updates each were taken with wup_ready low, not %0d",
+                       text, taken, known ? 1 : 2, expected));
+      if (vif.wup_valid !== 1'b1)
+        fail($sformatf("%s: no window update waits with wup_ready low", text));
+      ready_mode[PORT_WUP] = READY_ALWAYS;
+      wait_quiet();
+    endtask
+
+    // host returns offered in every cycle must be taken one per slot
+    task full_rate_check(string text, int context_index);
+      int slow_gaps;
+      wait_quiet();
+      watch();
+      for (int i = 0; i < 48; i++)
+        send_return(context_index, 1);
+      wait_quiet();
+      watching = 0;
+      slow_gaps = 0;
+      for (int i = 3; i < hret_cycles.size(); i++)
+        if (hret_cycles[i] - hret_cycles[i - 1] > 2)
+          slow_gaps++;
+      if (hret_cycles.size() != 48 || slow_gaps > 0)
+        fail($sformatf("%s: %0d of 48 host returns taken, %0d of them more than a slot after the one before", text,
+                       hret_cycles.size(), slow_gaps));
+    endtask
+
+    // returns back to back on contexts whose final size is known, with wup_ready at random, then a mix
+    task known_return_burst();
+      int known[3];
+      int clamp;
+      int open;
+      int id[2];
+      longint limit;
+      longint open_limit;
+      bit [63:0] expected[$];
+      int clamps;
+      int stale;
+      scoreboard.record_outcomes = 1;
+      limit = 64'd1 << 40;
+      install_connection(49, limit);
+      install_stream(49, 920, 0, 1 << 19, known[0]);
+      install_stream(49, 921, 0, 1 << 19, known[1]);
+      install_known(49, 922, 3000, 1 << 19, 0, known[2]);
+      install_known(49, 923, 0, 1 << 19, 5000, clamp);
+      install_stream(49, 924, 0, 1 << 19, open);
+      send_frame(known[0], 0, 500, 1, id[0]);
+      send_frame(known[1], 500, 500, 1, id[1]);
+      wait_quiet();
+      expect_release(id[0], 500, 0, 1, 0);
+      expect_release(id[1], 0, 0, 0, 500);
+      credit_check("before the bursts", known[0], 1);
+      credit_check("before the bursts", open, 0);
+      limit += 22 + 14;
+
+      // 96 returns with the final size known
+      ready_mode[PORT_WUP] = READY_RANDOM;
+      ready_percent[PORT_WUP] = 40;
+      watch();
+      expected.delete();
+      for (int i = 0; i < 96; i++) begin
+        send_return(known[i % 3], 1 + i);
+        limit += 1 + i;
+        expected.push_back(make_update(1, 49, limit));
+      end
+      wait_quiet();
+      watching = 0;
+      expect_updates("96 host returns with the final size known and wup_ready at random", expected);
+      if (hret_cycles.size() != 96)
+        fail($sformatf("%0d of 96 host returns seen", hret_cycles.size()));
+
+      // a mix with clamped, stale and open returns
+      ready_percent[PORT_WUP] = 65;
+      watch();
+      expected.delete();
+      scoreboard.event_log.delete();
+      open_limit = (1 << 19) + 14;
+      clamps = 0;
+      stale = 0;
+      for (int i = 0; i < 72; i++) begin
+        case (i % 9)
+          2: begin
+            send_return(open, 3 + i);
+            open_limit += 3 + i;
+            limit += 3 + i;
+            expected.push_back(make_update(0, open, open_limit));
+            expected.push_back(make_update(1, 49, limit));
+          end
+          5: begin
+            send_return(clamp, (1 << 20) + i);
+            limit += (1 << 20) + i;
+            expected.push_back(make_update(1, 49, limit));
+            clamps++;
+          end
+          7: begin
+            send_return(known[i % 3], 9, 50);
+            stale++;
+          end
+          default: begin
+            send_return(known[i % 3], 2 + i);
+            limit += 2 + i;
+            expected.push_back(make_update(1, 49, limit));
+          end
+        endcase
+      end
+      wait_quiet();
+      watching = 0;
+      expect_updates("72 host returns of every kind with wup_ready at random", expected);
+      for (int i = 0; i < clamps; i++)
+        expect_event(RETURN_CLAMPED, clamp, 0);
+      for (int i = 0; i < stale; i++)
+        expect_event(STALE_RETURN, known[(9 * i + 7) % 3], 0);
+      if (scoreboard.event_log.size() != 0)
+        fail("the mixed host returns raised more events than expected");
+      table_read(TABLE_CONTEXT, clamp, 4);
+      table_read(TABLE_CONTEXT, open, 4);
+      table_read(TABLE_CONNECTION, 49, 4);
+      ready_mode[PORT_WUP] = READY_ALWAYS;
+
+      // credits full again, and full rate
+      credit_check("after the bursts", known[1], 1);
+      credit_check("after the bursts", open, 0);
+      full_rate_check("final size known", known[2]);
+      full_rate_check("final size open", open);
+      check_counters();
+    endtask
+
+    // core resets while returns with the final size known are in flight, then the credits are full again
+    task known_returns_reset();
+      int known[2];
+      int open;
+      traffic.enabled = 0;
+      frame_percent = 100;
+      return_percent = 100;
+      install_connection(52, 64'd1 << 40);
+      install_stream(52, 930, 0, 1 << 19, known[0]);
+      install_known(52, 931, 100, 1 << 19, 0, known[1]);
+      install_stream(52, 932, 0, 1 << 19, open);
+      for (int trial = 0; trial < 4; trial++) begin
+        int id;
+        int waited;
+        longint returns_before;
+        send_frame(known[0], 0, 10, 1, id);
+        wait_quiet();
+        ready_mode[PORT_WUP] = READY_RANDOM;
+        ready_percent[PORT_WUP] = 30;
+        for (int i = 0; i < 300; i++)
+          send_return(i % 5 == 4 ? open : known[i % 2], 1);
+        cycles(120);
+
+        // rst_n falls 0, 2, 4 or 6 cycles after a host return is taken, with updates waiting
+        waited = 0;
+        do begin
+          returns_before = total_returns_in;
+          cycles(1);
+          waited++;
+        end while (!(total_returns_in != returns_before && vif.wup_valid === 1'b1) && waited < 2000);
+        if (waited >= 2000)
+          fail($sformatf("core reset %0d: no host return was taken with updates waiting", trial));
+        cycles(2 * trial);
+        return_list.delete();
+        core_reset(20.0);
+        wait_ready();
+        ready_mode[PORT_WUP] = READY_ALWAYS;
+        wait_quiet();
+        check_counters();
+
+        // the sweep cleared the contexts
+        install_connection(52, 64'd1 << 40);
+        install_stream(52, 930, 0, 1 << 19, known[0]);
+        install_known(52, 931, 100, 1 << 19, 0, known[1]);
+        install_stream(52, 932, 0, 1 << 19, open);
+        credit_check($sformatf("after core reset %0d", trial), known[1], 1);
+        credit_check($sformatf("after core reset %0d", trial), open, 0);
+        check_counters();
+      end
+    endtask
+
+    // the events seen at the port since the watch began, word for word
+    task expect_events(string text, bit [31:0] expected[$]);
+      bit same;
+      same = evt_words.size() == expected.size();
+      foreach (expected[i])
+        if (same && evt_words[i] != expected[i])
+          same = 0;
+      if (!same) begin
+        fail($sformatf("%s: the %0d events sent are not the %0d expected", text, evt_words.size(), expected.size()));
+        foreach (evt_words[i])
+          $display("    sent %h, slot %h, context %h", evt_words[i], evt_words[i][12:4], evt_words[i][21:13]);
+        foreach (expected[i])
+          $display("    expected %h, slot %h, context %h", expected[i], expected[i][12:4], expected[i][21:13]);
+      end
+    endtask
+
+    // a size-known return: the connection's update alone, for the slot and not the context
+    task expect_connection_only(string text, bit [8:0] slot, longint limit);
+      int streams;
+      streams = 0;
+      foreach (wup_words[i])
+        if (!wup_words[i][0])
+          streams++;
+      if (streams > 0)
+        fail($sformatf("%s: %0d stream window updates sent", text, streams));
+      if (wup_words.size() != 1 || !wup_words[0][0] || wup_words[0][9:1] != slot ||
+          longint'(wup_words[0][57:10]) != limit)
+        fail($sformatf("%s: %0d window updates sent, the first %h, expected one for slot %h with limit %0d", text,
+                       wup_words.size(), wup_words.size() > 0 ? wup_words[0] : 64'd0, slot, limit));
+    endtask
+
+    // a context at a chosen index, with a stream ID whose tag falls in its set
+    task install_at(input int context_index, input bit [8:0] slot, input longint delivered, input int limit,
+                    output bit [29:0] stream_id);
+      int set;
+      int way;
+      set = context_index / 4;
+      way = context_index % 4;
+      stream_id = '0;
+      for (int id = 'h3000; id < 'h3080 && stream_id == 0; id++)
+        if (int'(tag_set(30'(id), slot)) == set)
+          stream_id = 30'(id);
+      if (ways_used[set] > way)
+        fail($sformatf("bench expected context %h to be free", 9'(context_index)));
+      ways_used[set] = way + 1;
+      table_write(TABLE_RANGES, context_index, '0);
+      table_write(TABLE_CONTEXT, context_index, 256'(make_context(1, slot, delivered, limit)));
+      table_write(TABLE_TAG, context_index, 256'(make_tag(1, stream_id[21:0], slot)));
+      settle_tables();
+    endtask
+
+    // Contexts whose index and slot differ in every bit (0x1a5 in slot 0x05a, and the reverse), so that a
+    // record that takes a bit of one field from the other shows it. Each event enters an empty event queue
+    // and goes straight into its output register, except the second of the pair sent with evt_ready held.
+    task known_return_fields();
+      bit [8:0] contexts[2];
+      contexts = '{9'h1a5, 9'h05a};
+      scoreboard.record_outcomes = 1;
+      foreach (contexts[c]) begin
+        bit [8:0] k;
+        bit [8:0] slot;
+        bit [29:0] stream_id;
+        longint limit;
+        int id[3];
+        string text;
+        bit [63:0] updates[$];
+        bit [31:0] events[$];
+        k = contexts[c];
+        slot = ~k;
+        limit = 64'd1 << 30;
+        install_connection(slot, limit);
+        install_at(k, slot, 0, 1 << 19, stream_id);
+
+        // clamped return with the final size open
+        text = $sformatf("clamped host return on context %h in slot %h, final size open", k, slot);
+        watch();
+        send_return(k, 1 << 20);
+        wait_quiet();
+        limit += 1 << 20;
+        updates = {make_update(0, k, 1 << 20), make_update(1, slot, limit)};
+        events = {make_event(RETURN_CLAMPED, slot, k, 0)};
+        expect_updates(text, updates);
+        expect_events(text, events);
+
+        // final size reached at 3000
+        send_frame(k, 0, 1000, 0, id[0]);
+        send_frame(k, 1000, 2000, 1, id[1]);
+        wait_quiet();
+        expect_release(id[0], 1000, 0, 0, 0);
+        expect_release(id[1], 3000, 0, 1, 0);
+
+        // size-known returns, within the clamp and clamped
+        text = $sformatf("host return on context %h in slot %h, final size known", k, slot);
+        watch();
+        send_return(k, 700);
+        wait_quiet();
+        limit += 700;
+        expect_connection_only(text, slot, limit);
+        events.delete();
+        expect_events(text, events);
+
+        text = $sformatf("clamped host return on context %h in slot %h, final size known", k, slot);
+        watch();
+        send_return(k, 5000);
+        wait_quiet();
+        limit += 5000;
+        expect_connection_only(text, slot, limit);
+        events = {make_event(RETURN_CLAMPED, slot, k, 0)};
+        expect_events(text, events);
+        table_read(TABLE_CONTEXT, k, 4);
+        if (context_field(k, 70, 21) != (1 << 20))
+          fail($sformatf("%s: stream limit %0d", text, context_field(k, 70, 21)));
+
+        // two more with evt_ready held, so that the second event waits in the queue
+        text = $sformatf("clamped host returns on context %h in slot %h with evt_ready held", k, slot);
+        ready_mode[PORT_EVT] = READY_HELD;
+        watch();
+        send_return(k, 10);
+        send_return(k, 20);
+        cycles(60);
+        ready_mode[PORT_EVT] = READY_ALWAYS;
+        wait_quiet();
+        updates = {make_update(1, slot, limit + 10), make_update(1, slot, limit + 30)};
+        limit += 30;
+        events = {make_event(RETURN_CLAMPED, slot, k, 0), make_event(RETURN_CLAMPED, slot, k, 0)};
+        expect_updates(text, updates);
+        expect_events(text, events);
+
+        // a fin past the final size, then a stale return
+        text = $sformatf("fin frame past the final size of context %h in slot %h", k, slot);
+        watch();
+        send_frame(k, 3000, 10, 1, id[2]);
+        wait_quiet();
+        expect_slow(id[2], PROTOCOL_ERROR);
+        events = {make_event(FINAL_SIZE_ERROR, slot, k, 10'(id[2]))};
+        expect_events(text, events);
+
+        text = $sformatf("stale host return on context %h in slot %h", k, slot);
+        table_write(TABLE_CONTEXT, k, 256'(make_context(0, slot, 3000, 1 << 20)));
+        settle_tables();
+        watch();
+        send_return(k, 100);
+        wait_quiet();
+        watching = 0;
+        updates.delete();
+        events = {make_event(STALE_RETURN, slot, k, 0)};
+        expect_updates(text, updates);
+        expect_events(text, events);
+      end
+      scoreboard.event_log.delete();
+      scoreboard.update_log.delete();
+      check_counters();
+    endtask
+
+    task identity_read(string text);
+      bit [31:0] data;
+      int status;
+      bit answered;
+      ring_access(0, REG_ID, 0, status, data, answered);
+      if (!answered || status != STATUS_OK || data != model.id_value)
+        fail($sformatf("identity read %s answered %0d with %h (answered %0d)", text, status, data, answered));
+    endtask
+
+    // Accesses to 0x000: a refused write echoes its data, a read after idle cycles with the address held at
+    // 0x000 reads the identity, and a read while the core is not ready is BUSY with data 0. A read carries
+    // data bytes of its own, which a BUSY answer must not echo.
+    task identity_reads();
+      bit [31:0] values[4];
+      int idle[4];
+      bit [31:0] data;
+      int status;
+      bit answered;
+      int busy;
+      values = '{32'h0, 32'hffff_fffe, model.id_value & ~32'd1, 32'h0000_0001};
+      idle = '{1, 7, 40, 333};
+      wait_quiet();
+
+      // refused writes
+      foreach (values[i]) begin
+        ring_access(1, REG_ID, values[i], status, data, answered);
+        if (!answered || status != STATUS_ERROR || data != values[i])
+          fail($sformatf("write of %h to 0x000 answered %0d with %h (answered %0d)", values[i], status, data,
+                         answered));
+        cycles(idle[i]);
+        identity_read($sformatf("%0d idle cycles after a write of %h to 0x000", idle[i], values[i]));
+      end
+
+      // reads with the address held at 0x000
+      foreach (idle[i]) begin
+        cycles(idle[i]);
+        identity_read($sformatf("%0d idle cycles after a read of 0x000", idle[i]));
+      end
+
+      // core reset, then the sweep
+      vif.rst_n = 0;
+      cycles(6);
+      ring_access(0, REG_ID, 32'hffff_ffff, status, data, answered);
+      if (!answered || status != STATUS_BUSY || data != 0)
+        fail($sformatf("read of 0x000 during the core reset answered %0d with %h (answered %0d)", status, data,
+                       answered));
+      @(negedge vif.clk);
+      vif.rst_n = 1;
+      busy = 0;
+      status = STATUS_BUSY;
+      for (int attempt = 0; attempt < 50 && status == STATUS_BUSY; attempt++) begin
+        ring_access(0, REG_ID, 32'h0000_0001 << attempt % 32, status, data, answered);
+        if (!answered || (status == STATUS_BUSY && data != 0) || (status == STATUS_OK && data != model.id_value) ||
+            (status != STATUS_BUSY && status != STATUS_OK))
+          fail($sformatf("read of 0x000 after the core reset answered %0d with %h (answered %0d)", status, data,
+                         answered));
+        if (status == STATUS_BUSY)
+          busy++;
+      end
+      if (busy == 0)
+        fail("no read of 0x000 fell in the sweep");
+      $display("stepping C: %0d reads of 0x000 answered BUSY during the sweep", busy);
+      wait_ready();
+      wait_quiet();
+      identity_read("after the sweep");
+      check_counters();
+    endtask
   endclass
 
 endpackage
diff -ruN a/tb/sra_tb_pkg.sv b/tb/sra_tb_pkg.sv
--- a/tb/sra_tb_pkg.sv	2026-12-24 06:50:31.221470644 +0000
+++ b/tb/sra_tb_pkg.sv	2026-12-24 06:50:32.604672457 +0000
@@ -355,6 +355,37 @@
     endfunction
   endclass
 
+  // The scoreboard's state where two slot orders explained the outputs, and the operations that the order
+  // it did not take commits first.
+  class sra_checkpoint;
+    sra_ref model;
+    sra_op forced[$];
+    sra_op frames[$];
+    sra_op returns[$];
+    sra_op tables[$];
+    bit [127:0] seen_rel[$];
+    bit [127:0] seen_slow[$];
+    bit [127:0] seen_wup[$];
+    bit [127:0] seen_evt[$];
+    bit handle_out[int];
+    int handle_port[int];
+    sra_op reads[$];
+    bit [255:0] read_value[$][$];
+    bit [255:0] read_mask[$][$];
+    longint counts[9];
+    longint reason_count[8];
+    longint code_count[8];
+    bit [127:0] outcome[int];
+    int outcome_port[int];
+    int log_mark;
+    int event_mark;
+    int update_mark;
+  endclass
+
+  class sra_tie;
+    sra_op ahead[$];
+  endclass
+
   // predicts in slot order, which it learns from the outputs where two pending operations do not commute
   class sra_scoreboard;
     sra_ref model;
@@ -392,6 +423,23 @@
     bit [31:0] event_log[$];
     bit [63:0] update_log[$];
 
+    // Where both orders of a head and the operations ahead of it explain the outputs, the head is taken
+    // first and a checkpoint is kept. Outputs that neither order explains later send the scoreboard back
+    // to the newest checkpoint, which replays the operations and outputs seen since and takes the other
+    // order. This matters in stepping C, where a host return on a stream whose final size is known no
+    // longer shows the delivered point.
+    localparam int CHECKPOINTS = 8;
+    sra_checkpoint checkpoints[$];
+    sra_op forced[$];
+    sra_op log_op[$];
+    int log_port[$];
+    bit [127:0] log_data[$];
+    bit [31:0] events_logged[$];
+    bit [63:0] updates_logged[$];
+    bit replaying = 0;
+    longint checkpoints_made = 0;
+    longint checkpoints_taken = 0;
+
     function new(sra_ref reference);
       model = reference;
       errors = 0;
@@ -450,6 +498,11 @@
 
     function void add(sra_op op);
       int h;
+      if (checkpoints.size() > 0 && !replaying) begin
+        log_op.push_back(op);
+        log_port.push_back(-1);
+        log_data.push_back('0);
+      end
       h = op_handle(op);
       op.handle = h;
       if (h >= 0) begin
@@ -476,6 +529,11 @@
 
     function void observe(int port, bit [127:0] data);
       int h;
+      if (checkpoints.size() > 0 && !replaying) begin
+        log_op.push_back(null);
+        log_port.push_back(port);
+        log_data.push_back(data);
+      end
       h = -1;
       if (port == PORT_REL)
         h = int'(data[20:0]);
@@ -675,8 +733,44 @@
       return 1;
     endfunction
 
+    function void record_reads();
+      foreach (reads[i]) begin
+        bit [255:0] value;
+        value = model.get(reads[i].table_id, reads[i].index);
+        if (value != read_value[i][$]) begin
+          read_value[i].push_back(value);
+          read_mask[i].push_back(model.known_mask(reads[i].table_id, reads[i].index));
+        end
+      end
+    endfunction
+
+    // Operations of another queue that commute with the head may have taken their slots before it, and a table
+    // read between them returns a word that the committed order never holds. Those words are recorded too.
+    function void record_other_orders(sra_op x);
+      int kinds[3];
+      kinds = '{KIND_FRAME, KIND_RETURN, KIND_TABLE};
+      foreach (kinds[q]) begin
+        sra_op others[$];
+        int count;
+        if (kinds[q] == x.kind)
+          continue;
+        queue(kinds[q], others);
+        count = 0;
+        while (count < others.size() && commute(x, others[count]))
+          count++;
+        model.begin_trial();
+        for (int k = 0; k < count; k++) begin
+          void'(run_op(others[k]));
+          record_reads();
+        end
+        model.end_trial(0);
+      end
+    endfunction
+
     function void commit(sra_op x);
       sra_result r;
+      if (reads.size() > 0)
+        record_other_orders(x);
       r = run_op(x);
       for (int p = 0; p < 4; p++)
         for (int i = 0; i < r.count(p); i++)
@@ -702,10 +796,16 @@
           outcome[x.handle] = r.rel.size() > 0 ? r.rel[0] : r.slow[0];
           outcome_port[x.handle] = r.rel.size() > 0 ? PORT_REL : PORT_SLOW;
         end
-        foreach (r.evt[i])
+        foreach (r.evt[i]) begin
           event_log.push_back(r.evt[i][31:0]);
-        foreach (r.wup[i])
+          if (checkpoints.size() > 0)
+            events_logged.push_back(r.evt[i][31:0]);
+        end
+        foreach (r.wup[i]) begin
           update_log.push_back(r.wup[i][63:0]);
+          if (checkpoints.size() > 0)
+            updates_logged.push_back(r.wup[i][63:0]);
+        end
       end
       if (x.handle >= 0) begin
         handle_out.delete(x.handle);
@@ -716,14 +816,7 @@
         model.warning = "";
       end
       committed++;
-      foreach (reads[i]) begin
-        bit [255:0] value;
-        value = model.get(reads[i].table_id, reads[i].index);
-        if (value != read_value[i][$]) begin
-          read_value[i].push_back(value);
-          read_mask[i].push_back(model.known_mask(reads[i].table_id, reads[i].index));
-        end
-      end
+      record_reads();
       case (x.kind)
         KIND_FRAME:  void'(frames.pop_front());
         KIND_RETURN: void'(returns.pop_front());
@@ -733,6 +826,109 @@
         traffic.on_commit(x, r);
     endfunction
 
+    function void save(sra_op ahead[$]);
+      sra_checkpoint c;
+      c = new();
+      c.model = new model;
+      c.forced = ahead;
+      c.frames = frames;
+      c.returns = returns;
+      c.tables = tables;
+      c.seen_rel = seen_rel;
+      c.seen_slow = seen_slow;
+      c.seen_wup = seen_wup;
+      c.seen_evt = seen_evt;
+      c.handle_out = handle_out;
+      c.handle_port = handle_port;
+      c.reads = reads;
+      c.read_value = read_value;
+      c.read_mask = read_mask;
+      c.counts = '{releases, duplicates, slow, events, updates, committed, returns_committed, stale_returns,
+                   clamped_returns};
+      c.reason_count = reason_count;
+      c.code_count = code_count;
+      c.outcome = outcome;
+      c.outcome_port = outcome_port;
+      c.log_mark = log_op.size();
+      c.event_mark = events_logged.size();
+      c.update_mark = updates_logged.size();
+      checkpoints.push_back(c);
+      checkpoints_made++;
+      if (checkpoints.size() > CHECKPOINTS)
+        void'(checkpoints.pop_front());
+    endfunction
+
+    // back to the newest checkpoint, the model's words copied into the object that the bench shares
+    function bit go_back();
+      sra_checkpoint c;
+      if (checkpoints.size() == 0)
+        return 0;
+      c = checkpoints.pop_back();
+      model.tag_word = c.model.tag_word;
+      model.connection_word = c.model.connection_word;
+      model.context_word = c.model.context_word;
+      model.range_word = c.model.range_word;
+      model.known = c.model.known;
+      frames = c.frames;
+      returns = c.returns;
+      tables = c.tables;
+      seen_rel = c.seen_rel;
+      seen_slow = c.seen_slow;
+      seen_wup = c.seen_wup;
+      seen_evt = c.seen_evt;
+      handle_out = c.handle_out;
+      handle_port = c.handle_port;
+      reads = c.reads;
+      read_value = c.read_value;
+      read_mask = c.read_mask;
+      {releases, duplicates, slow, events, updates, committed, returns_committed, stale_returns,
+       clamped_returns} = {c.counts[0], c.counts[1], c.counts[2], c.counts[3], c.counts[4], c.counts[5],
+                           c.counts[6], c.counts[7], c.counts[8]};
+      reason_count = c.reason_count;
+      code_count = c.code_count;
+      outcome = c.outcome;
+      outcome_port = c.outcome_port;
+
+      // events and updates logged since, unless a test has taken them already
+      while (events_logged.size() > c.event_mark) begin
+        bit [31:0] e;
+        e = events_logged.pop_back();
+        for (int i = event_log.size() - 1; i >= 0; i--)
+          if (event_log[i] == e) begin
+            event_log.delete(i);
+            break;
+          end
+      end
+      while (updates_logged.size() > c.update_mark) begin
+        bit [63:0] u;
+        u = updates_logged.pop_back();
+        for (int i = update_log.size() - 1; i >= 0; i--)
+          if (update_log[i] == u) begin
+            update_log.delete(i);
+            break;
+          end
+      end
+
+      replaying = 1;
+      for (int i = c.log_mark; i < log_op.size(); i++) begin
+        if (log_op[i] != null)
+          add(log_op[i]);
+        else
+          observe(log_port[i], log_data[i]);
+      end
+      replaying = 0;
+      if (checkpoints.size() == 0) begin
+        log_op.delete();
+        log_port.delete();
+        log_data.delete();
+        events_logged.delete();
+        updates_logged.delete();
+      end
+      forced = c.forced;
+      checkpoints_taken++;
+      return 1;
+    endfunction
+
     function void explain(sra_op x);
       sra_result r;
       model.begin_trial();
@@ -792,6 +988,11 @@
         int queue_of[$];
         int pick;
         bit all_complete;
+        sra_tie ties[$];
+        if (forced.size() > 0) begin
+          commit(forced.pop_front());
+          continue;
+        end
         if (frames.size() > 0) begin
           heads.push_back(frames[0]);
           queue_of.push_back(KIND_FRAME);
@@ -812,6 +1013,7 @@
           bit consistent;
           bit complete;
           bit ok;
+          ties.delete();
           judge_alone(heads[i], consistent, complete);
           if (!complete)
             all_complete = 0;
@@ -845,8 +1047,14 @@
                     order = ahead;
                     order.push_front(heads[i]);
                     judge_order(order, head_consistent, head_complete);
-                    if (!(head_consistent && head_complete))
+                    if (!(head_consistent && head_complete)) begin
                       ok = 0;
+                    end else begin
+                      sra_tie tie;
+                      tie = new();
+                      tie.ahead = ahead;
+                      ties.push_back(tie);
+                    end
                   end
                 end
                 break;
@@ -859,6 +1067,8 @@
           end
         end
         if (pick < 0) begin
+          if (all_complete && go_back())
+            continue;
           if (all_complete) begin
             fail("no pending operation explains the outputs seen");
             dump();
@@ -868,6 +1078,8 @@
           end
           return;
         end
+        foreach (ties[t])
+          save(ties[t].ahead);
         commit(heads[pick]);
       end
     endfunction
@@ -911,6 +1123,13 @@
       seen_evt.delete();
       handle_out.delete();
       handle_port.delete();
+      checkpoints.delete();
+      forced.delete();
+      log_op.delete();
+      log_port.delete();
+      log_data.delete();
+      events_logged.delete();
+      updates_logged.delete();
       model.core_reset();
       clear_counts();
     endfunction
